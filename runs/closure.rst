Record run 9 and top runs 11 to 14
==================================

This pass routed the record partition to GDS and judged it by a whole sign-off
run, traced the top's own clock spread to a repair step, fed the rows east of
the record strip from the mesh, and rebuilt the top's placement around the
record's pin front. Figures are from the flow's logs and reports at the slow
corner unless a sign-off run is named. Figures that involve the banks rest on
their typical-only view and are estimates.

Record run 9: try c routed
--------------------------

Record run 9 is try c of record run 8 (:doc:`balance`): the context column
opened 97.2 um at the corridor line, a 5.4 um west strip, and a 10% layer
reduction at global route (``flow/dre_record/config.mk``), which left no
overflow. Its detailed routing is bounded at 40 passes
(``DETAILED_ROUTE_END_ITERATION``), so that a run always writes its database.
It ran at 12 threads (``build/flow/dre_record``, ``base``; 28.5 GB at most)
and reached no violation after 17 passes in 1 h 34 min:

.. list-table::
   :header-rows: 1

   * - pass
     - record run 8 (try b, gap 86.4 um, 5%)
     - record run 9 (try c, gap 97.2 um, 10%)
   * - 0
     - 49,482
     - 45,055
   * - 1
     - 16,258
     - 12,326
   * - 2
     - 14,795
     - 11,555
   * - 3
     - 3,604
     - 1,383
   * - 4
     - 2,116
     - 401
   * - 5 to 16
     - 1,765 down to 104 by pass 16; 8 after pass 34, stopped
     - 285, 148, 148, 117, 65, 27, 27, 13, 4, 4, 4, 0

The wider gap took the congestion out of the lower corner of the upper
quarters, where record run 8's last violations stood against the supply
shapes. For part of the run two detailed-routing processes of the top (top
runs 12 and 13), orphaned when their make jobs were stopped, shared the cores,
so the time is not a clean figure.

The flow's final report gives setup -74.9 ps (TNS -6.1 ns, 286 endpoints),
163 slew misses and no capacitance miss, and a supply drop of 3.5 mV. The GDS
was written, and the partition's views were written from the final database,
one corner a session (``make views-dre_record VIEW_SOURCE=6_final``).

Whole sign-off run (``signoff run signoff/dre_record.toml --out
build/signoff/dre_record_r9``), 21 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - record run 5 (:doc:`signoff`)
     - record run 9
   * - equiv, rtl, gatesim, power, structure
     - fail: one write-data input of release bank 6 differed from
       synthesis; the workload failed on the final netlist
     - pass; they read FAIL only because their pending rows still stood, and
       the rows are now removed (``rtl``: 1 of 46,261 compare points rests on
       20,000 random cycles)
   * - lvs, drc, routing, parasitics, sdc, macros, grid, design, corners,
       exceptions, constrained, crossings, bench, coverage, mutants, size,
       placement, lock
     - pass
     - pass (drc on 50 of 248 windows, as the tool draws them)
   * - slack
     - setup -311 ps at SS (1,203 endpoints), hold -46 ps
     - setup -74.9 ps at SS (``header_select[78]`` to
       ``u_walker.entry_delta[1][25]``, 294 endpoints, -6.29 ns in all); hold
       -32.2 ps at FF (``drain_data[428]`` to ``u_input.row_data[8][428]``,
       10 endpoints), -7.7 ps at TT
   * - electrical
     - 811 slew misses at SS (worst 899 ps), 3 capacitance misses
     - 163 slew misses at SS (worst 520 ps), 31 at TT, 21 at FF; no
       capacitance miss; ``scan_out[0]`` has no port buffer
   * - clocks
     - port registers up to 127 ps from the mean; clock-pin slew up to
       511 ps at TT on 1,681 pins
     - port registers up to 103 ps from the mean at SS against 52 (602 of
       9,459 over); clock-pin slew up to 212 ps at TT on 1,020 of 14,537 pins
   * - ir
     - not run (no activity)
     - 0.81% on VSS and 0.84% on VDD against 0.5%, at release banks 3 and 1
       (x 64 um); estimate
   * - record
     - no row
     - no row in this run; written by the second run below

A second whole run with ``--record`` (``build/signoff/dre_record_r9b``) gave
the same figures: 23 checks pass, the open ones stay open, and 24 figures were
written to ``runs/signoff.csv``. Its only failure was the ``record`` check's
own pending row, which is now removed, so the record's remaining failures all
stand on the pending list.

The record's netlist now matches synthesis and the RTL, and the workload runs
on its final netlist. What is left is repair after detailed routing (slack and
slew), the record's own clock tree (port skew and clock-pin slew) and its
grid's drop at the release banks.

Top run 11: the top's own spread traced
---------------------------------------

Top run 10's registers arrived between 902 and 1,402 ps at global route
(808 registers straight on the tree from 913 to 1,402 ps; the gated groups
from 929 to 1,022 ps on average). The late ones hung on chains of ``wire*``
and ``max_length*`` buffers: ``feed_partitions`` called ``repair_clock_nets
-max_wire_length 60`` to put repeaters on the partitions' trunk, and that
command repairs every clock net, so it also cut 21 long nets of the top's own
tree after the tree builder had balanced it (50 buffers;
``ctx_wdata[146]``'s clock passed five of them and arrived 390 ps late). The
partitions' branches now get their repeaters by hand, every 60 um along each
branch (``clock_util::repeat_path``), and no other clock net is touched.

Top run 11 (variant ``r11``) is top run 10's placement with that change. At
the tree stage (placement parasitics, SS) the top's registers arrive between
842 and 976 ps, the partitions' registers at 858 ps against 939 ps, and the
stage's repair ends at setup -94.9 ps against -117.3 ps with 1,738 hold
buffers against 1,876. Its worst path is still ``expected[3]`` to
``u_drain_control.update_target[22]``: the launch clock arrives late at
957 ps and the capture clock early at 771 ps, and with the SDC's 5% derates
only the first 59 ps of their common path are credited back.

Top run 12: the east straps and the placer
------------------------------------------

In top run 10 the east strap pair stood in the middle of the rows east of the
record strip. The mesh's M8 straps stop short of the record's halo, and pdngen
drops an M8 stub that meets no strap below it: the VSS strap (x 506.952 um)
stood west of the stubs and met the mesh by 3 via stacks, against 28 for the
VDD strap. The pair now stands at the rows' east end, 0.2 um inside the core
(``flow/scripts/pdn_top.tcl``): in top run 12's floorplan VSS meets the mesh
by 32 stacks and VDD by 32.

Top run 12 (variant ``r12``, record run 9's clocked views) placed the top
again, and global placement came out differently: its routability mode
converged to 10% overflow with 831 mm of half-perimeter wire, where top run
10's had reverted to an earlier iteration at 662 mm. Two things followed:

- The MAC port buffers stood up to 23 um above or below their ports, so each
  of the 580 nets needed upright jogs in the 2.16 um of rows east of the
  record, and global routing ended with 7,095 edges of overflow, most of them
  over the record. The buffers now go back beside their ports after global
  placement (``flow/scripts/place_top_ports.tcl``); with that, global routing
  had no overflow.
- The logic crowded the record's pin front: cells covered 39 to 40% of the
  25 um bins within 50 um of the record's west pins, against 13 to 25% in top
  run 10. After the stage's repair, global routing sent the two-pin net
  ``_12452_`` between cells 18 um apart over 38 fF of detour, and
  ``ctx_wdata[193]`` missed setup by 439 ps (TNS -8.7 ns).

Top run 13: the record's pin front kept free
--------------------------------------------

The record's 1,120 west pins enter within 80 um on M4 and M6, and their wires
take most of those layers' tracks in front of the pins. The rows now end
10.8 um short of the record's halo over the pins' span and 2.16 um beyond it
(``flow/scripts/macros_dre_top.tcl``, 299 rows cut), so that no cell stands
there; rows are cut rather than blocked, since tap cells are placed into
blocked rows. With the front cut, routability-driven placement diverged
(GPL-0305). Placement is now timing-driven only
(``GPL_ROUTABILITY_DRIVEN = 0``, ``flow/dre_top/config.mk``): the top's routing
demand is led by the wires into the record's pins, which inflating the cells
around them cannot relieve, and global routing judges the congestion.

Top run 13 (variant ``r13``): 755 mm of half-perimeter wire after
legalization; at the tree stage setup +25.7 ps and hold -17.2 ps; at global
route no overflow, and after the stage's repair setup +19.2 ps (the clock
gate ``_24782_``'s enable), TNS 0, and hold -5.0 ps at
``u_record/mac_tready``. Its detailed routing was stopped in its first pass
for top run 14.

Top run 14: on record run 9's final views
-----------------------------------------

Top run 14 (variant ``r14``) is top run 13's placement with its tree and
everything after it built on record run 9's final views. At the tree stage
the partitions' registers arrive at 840 ps (lanes 0 and 2 held back by 11
buffers, lanes 1 and 3 by 5), the top's registers move from 517 to 822 ps by
14 buffers ahead of the tree, and the stage's repair ends at setup +25.7 ps
and hold +2.5 ps.

Detailed routing reached no violation after 9 passes in 45 minutes at 8
threads (20 GB at most; 12,065, 2,582, 2,046, 77, 23, 17, 16, 16, 0). The
flow's final report gives setup -65.0 ps (TNS -1.67 ns, 80 endpoints), 3 hold
misses, 542 slew misses and no capacitance miss, and a supply drop of 3.7 mV
on VSS, against 74.3 mV in top run 10: the east straps now reach the mesh.

A sign-off run on top run 14 (``build/signoff/dre_top_r14``) was stopped in
its drc check, since its layout had been made with record run 9's clocked
abstract: the ``macros`` check found the record's obstructions 0.18 um shorter
than in the final abstract (303.503 against 303.683 um). The checks that had
run:

- pass: lock, size, placement, design, equiv, rtl, parasitics, corners,
  bench, grid, coverage, gatesim, power, exceptions, constrained, routing,
  sdc, mutants, lvs;
- clocks: the port registers now pass; clock-pin slew over 60 ps at TT on 88
  of 4,117 pins (worst 328 ps at ``request_word[9]``), on leaf nets of the
  small gated groups that span over 100 um (``clknet_2_3_0__12959_`` drives 10
  pins from y 24 to 146 um), which ``repair_clock_nets`` had cut before;
- slack: setup -65.0 ps (``u_lane1/drain_valid`` to ``record_data[420]``, 80
  endpoints), hold -32.2 ps at FF (``reg_addr[10]`` to ``request_word[8]``,
  2 endpoints);
- electrical: 542 slew misses at SS (worst 757 ps, the scan enables of the
  register port's flops);
- ir, with the bumps as sources: VSS 3.19% (22.3 mV, in lane 2) against 2.5%;
  VDD passes;
- structure: ``reg_addr[1:0]`` unread (the port takes word-aligned byte
  addresses); crossings: the scan inputs reach the partitions' ``scan_in``
  pins under a false path in the functional mode. Both are now listed in
  ``signoff/dre_top.toml`` with their reasons.

Top run 15: the final abstract
------------------------------

Top run 15 (variant ``r15``, then ``base``) is the whole top flow again from
the floorplan on record run 9's final abstract and views.
Its placement came out close to top run 13's (752 mm of half-perimeter wire
after legalization). At the tree stage the partitions' registers arrive at
849 ps and the top's registers move from 527 to 825 ps by 14 buffers; at
global route there is no overflow, and the stage's repair ends at setup
+31.9 ps and hold +10.0 ps. Detailed routing reached no violation after six
passes in 46 minutes at 10 threads (15.5 GB at most; 11,062, 2,568, 1,960,
112, 15, 0), with sign-off runs and CI sharing the cores. The flow's final
report gives setup -68.4 ps (TNS -0.97 ns, 46 endpoints), 3 hold misses, 341
slew misses, no capacitance miss, and a supply drop of 4.6 mV at most.

.. image:: top_run15_routed.png

Top run 15 routed (``build/flow/dre_top``, ``base``): the four lanes and the
record strip (orange), the corridor's cells (blue), and the rows cut in front
of the record's west pins (the white notch at the corridor's east end).

.. image:: record_run9_routed.png

Record run 9 routed (``build/flow/dre_record``, ``base``): the twelve banks
and the context quarters, two below and two above the 97.2 um gap at the
corridor line.

Whole sign-off run on top run 15 (``signoff run signoff/dre_top.toml --record
--out build/signoff/dre_top_r15``, the partitions timed by their final
Liberty views):

.. list-table::
   :header-rows: 1

   * - check
     - top run 15
   * - lock, size, placement, structure, design, crossings, rtl, equiv,
       bench, parasitics, corners, grid, coverage, gatesim, power,
       exceptions, constrained, sdc, routing
     - pass (structure and crossings with the two entries above)
   * - macros
     - fail: the top was placed and routed from its synthesis database of an
       earlier pass, which carries the record's abstract of that time
       (obstructions to 303.503 um against 303.683 um in the final one). The
       variants of this pass started from the floorplan and reused that
       database; ``make`` builds the top's synthesis after the partitions'
       abstracts, which these runs skipped
   * - slack
     - setup -68.4 ps at SS (``u_lane2/drain_valid`` to
       ``u_drain_chain.west_data[43]``, 46 endpoints, -0.97 ns in all); hold
       -9.2 ps at FF (``reg_wdata[9]`` to ``request_data[9]``, 3 endpoints)
   * - electrical
     - 341 slew misses at SS (worst 743 ps), 66 at TT, 65 at FF;
       ``scan_out[10]`` has no port buffer
   * - clocks
     - port registers pass; clock-pin slew over 60 ps at TT on 100 of 4,117
       pins (worst 228 ps at ``clock_on[2]``)
   * - ir
     - VDD passes; VSS 3.19% (22.3 mV, inside lane 2) against 2.5%
   * - mutants, lvs
     - pass (lvs traced the GDS's metal and vias to the cells' and the
       partitions' pins)
   * - drc
     - fail, on the 327 of 1,632 windows that the tool drew: M6.W.2 (566
       markers, M6 shapes over 640 nm tall) and M7.W.2 (563, M7 shapes over
       640 nm wide), repeating every 5.4 um at the supply straps in the
       corridor (x 343.74 and 349.14 um) and over the record (x 502.74 um);
       that points to the M6 and M7 pads of the grid's via stacks to the
       1.6 um M8 and M9 straps, not yet traced in the layout
   * - levels
     - fail: the lane's and the record's own runs do not pass
   * - record
     - 25 figures written to ``runs/signoff.csv``

Verdict: SIGNOFF FAIL, 22 checks passed; macros, ir, drc, slack, clocks,
electrical and levels failed. Rows for all of them now stand in
``signoff/pending``.

Against top run 9's partial run (:doc:`balance`), setup moved from -121.6 to
-68.4 ps and its worst path from the top's own registers to a lane's output,
the port registers now pass, and the flow's drop in the rows east of the
record fell from 133 mV to under 5 mV. The clock-pin slew and the slew
misses grew, since the top's small gated groups keep their long leaf nets.

The stale abstract is now caught at the top's floorplan: the macro placement
hook sources ``flow/scripts/check_abstracts.tcl``, which compares each
hardened master in the database with its LEF in ``MACRO_LEFS`` in size,
obstructions and pin shapes and stops the stage on a difference. Run on top
run 15's synthesis database it failed (``dre_record``: 10 shapes differ); run
on a synthesis database rebuilt from the same netlist on the current abstracts
(variant ``abs``, ``do-1_synth``) it passed for both partitions. Top run 15
itself was not built again: a whole top flow takes about 80 minutes and its
sign-off run about 40, which this pass had no time left for.

The grid's via stacks are now bounded (``flow/scripts/pdn_top.tcl``): the
arrays from M5 to M8 in the core grid and from the partitions' M6 pins to M9
hold at most four rows and four columns of cuts. In top run 15's floorplan
3,045 M6 pads stood over 640 nm tall (up to 1,536 nm) and 8,144 M7 pads over
640 nm wide (up to 1,542 nm); in a floorplan with the bound (variant ``pdn``)
there are none (396 nm and 630 nm at most). This is checked only at the
floorplan: no top with the bound has been placed, routed or judged by drc, and
the fewer cuts per stack will raise the drop somewhat.
