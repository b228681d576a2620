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
     - no row in ``runs/signoff.csv`` yet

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
