ECO round 2: rounds with wires at the lane, a second round at the lane and the top
==================================================================================

This pass gave the lane its first ECO round with wires that routed clean,
added a second round from the first one's routed database at the lane and the
top, and tried the record's round with wires. Figures are at the slow corner
unless named otherwise. Figures that involve the banks rest on their
typical-only view and are estimates.

The lane's 405 violations
-------------------------

ECO round 1 left the lane's round with wires at 405 routing violations
(M1 90, M2 312, M3 3, all metal spacing) that three passes did not change
(:doc:`eco_round1`). That run routed a copy of ``5_4_eco_placed.odb`` that
had been written back after a routing run stopped in the round's own session.
A count of the nets without wires in that database (``openroad -python``)
gave 92 of the 2,890 that the round had opened, so the database still held
the stopped run's wires, and the router took them as its starting point.

The round was run again from the routed database of lane run 3
(``5_3_fillcell.odb``), with detailed routing in sessions of its own
(``flow/scripts/eco_route.tcl``):

- The round made the same changes as before: 314 cells RVT to LVT, 7 slow
  leaves split (7 buffers moved, 9 copies), ``drain_valid`` clocked one stage
  earlier, 35 slew buffers, 30 hold buffers, 231 changed cells and 644
  beside them, 2,890 nets opened.
- The first routing session stopped in its first pass with ``[ERROR
  DRT-1231] Pin drain_offer_stamp\[49\]$_DFFE_PP_/SE does not have access
  point``. The script opened that flop's 4 nets and wrote the database back.
  3,116 nets had no wires in it, so nothing of the stopped run was kept.
- The second session routed clean after 7 passes (22,297, 1,984, 1,371, 26,
  1, 1, 0) in 1 h 21 min at 8 threads, 26.8 GB at most.

The lane's configuration takes the round with wires again
(``flow/dre_lane/config.mk``).

A second round
--------------

The lane's first round with wires did not hold up once routed. A sign-off run
on it (``build/signoff/dre_lane_r3w``, stopped after ``slack`` and
``electrical``) gave:

- setup -21.8 ps (6 endpoints) from bank 4 of buffer 0 to
  ``u_copy.recent[96]``, through ``place12760`` (BUFx12), whose net had been
  opened as a neighbour's and routed again longer;
- two pins on that net at 380.2 ps of slew (``_103338_/B`` and
  ``_064531_/B``, 320.6 ps before);
- hold -3.8 ps at FF (13 endpoints, ``u_copy.c0_literal[93]`` to
  ``u_copy.c1_literal[93]``).

The round times new and opened nets by their unrouted estimate, and the router
may lay them longer. The top's first round had shown the same once
(``_19219_/A`` at 322.3 ps, :doc:`eco_round1`). A second round now starts from
the first round's routed database and its own extraction, at the levels in
``ECO_SECOND_ROUND`` (the lane and the top). The registers that the first
round clocked early stay where they are.

At the top the second round found one slew miss, buffered 4 nets, upsized two
drivers (``_19253_`` INVx6 to INVx13, ``place9294`` BUFx5 to BUFx10), moved 3
cells one threshold faster and opened 28 nets. Routing ended clean after 4
passes (385, 119, 106, 0) in 31 min at 7 threads, 13.4 GB at most. A sign-off
run with ``--only slack,electrical`` (``build/signoff/dre_top_r2t``) passed both:
setup +4.8 ps, hold +13.8 ps, no slew miss.

At the lane the second round moved 41 cells one threshold faster and 2
flops one slower, buffered 18 nets (9 buffers), upsized ``place12760`` (BUFx12
to BUFx24) and one other driver, and added 64 hold buffers, with 75 changed
cells and 240 beside them (585 nets opened). Routing ended clean after 5
passes (3,452, 540, 498, 8, 0) in 40 min at 8 threads, 27.1 GB at most.

The lane after two rounds
-------------------------

The lane's whole sign-off run (``build/signoff/dre_lane_r3w3``) gave SIGNOFF
PASS with 28 checks passing, after the lane's three pending rows (slack,
electrical, clocks) were removed. A run before their removal
(``build/signoff/dre_lane_r3w2``) had failed those three checks only because
their rows had nothing left to cover.

.. list-table::
   :header-rows: 1

   * - check
     - lane run 3 with round 1, swaps (``dre_lane_r3e``)
     - round 1 with wires (``dre_lane_r3w``)
     - round 2 (``dre_lane_r3w3``)
   * - setup at SS
     - +5.2 ps
     - -21.8 ps (6 endpoints)
     - +5.5 ps
   * - hold at FF
     - -9.3 ps (12 endpoints)
     - -3.8 ps (13 endpoints)
     - +5.5 ps
   * - worst slew at SS
     - 320.6 ps (1 pin over)
     - 380.2 ps (2 pins over)
     - 302.7 ps
   * - clock-pin slew at TT
     - 200.8 ps on 23 pins over 60
     - not run
     - passes
   * - port skew at SS
     - 52.9 ps against 52.0
     - not run
     - 51.17 ps against 51.975
   * - verdict
     - OPEN, 24 pass
     - stopped
     - PASS, 28 pass

``ir`` reads 0.414% on VSS and 0.414% on VDD against 0.5%, ``drc`` passes
on the windows drawn, and ``mutants`` catches 29 of 30 drawn over all modules
(the repeat-table survivor is now caught by the history sweep; the bank 7
read-enable survivor stays, see ``doc/testbench.rst``). ``record`` passes
against the figures recorded for lane run 3 with round 1, within its
tolerances, so the run was made without ``--record``.

Revision B on the new lane
--------------------------

Revision B was made again from the lane of round 2 (``make revb``). The swap
round moved 1,714 cells one threshold faster (about 3.0% of the lane's
cells), took setup at 1.0 GHz from -34.0 ps to +5.1 ps by its own timing,
needed no hold swap (+5.5 ps) and moved no cell or wire. SLVT is 450 of the
66,019 placed cells (0.7%). The whole run with ``--record``
(``build/signoff/dre_lane_revb_g``) passed 27 checks, setup and hold at 1.0
GHz, ``frozen``, ``drc``, ``lvs``, ``equiv`` and ``ir`` among them, and failed
``clocks`` alone::

   fail port_skew/func/SS/core_clk: 0.05117 ns (at most 0.05),
   u_fifo.entry_data[1][142]$_DFFE_PP_/CLK at 0.4527, mean 0.4015;
   3 of 4741 port registers over

Revision B keeps revision A's tree, where these registers pass against 52.0
ps. A revision A round that clocks the three FIFO registers one stage
earlier, as was done for ``drain_valid``, would close it.

Nets of moved registers
-----------------------

A register that a leaf split moves to a new leaf keeps its place and cell,
but the round opened every one of its nets, and those of its neighbours. The
round now opens only the nets that such a cell's pins left or joined, and only
new, resized or moved cells open their neighbours' nets. On the record's trial
below this took the opened nets from 23,158 to 9,692.

The record's round with wires
-----------------------------

The record's round with wires was tried on record run 9 in a folder of its own
(``build/rec_eco_w``). It found 213 slow leaves (up to 212 ps of clock-pin
slew at TT), and then 444 hold endpoints, mostly on the drain inputs, where it
added 655 hold buffers and still ended at -17.5 ps. Its global routing of the
9,692 opened nets had not ended after 60 minutes, with the non-default rules
dropped on 14 clock nets for congestion, and it was stopped. The record takes
swaps alone for now.

Timing after the swaps
----------------------

The round's own report after the threshold swaps read -617.0 ps at the lane
(second round) and -1,213.8 ps in revision B's round on the first round's
lane, against -21.8 ps and -61.3 ps before the swaps. In both, the second
setup round still found at most one path under 5 ps, so the figure dropped
after the hold swaps, which had moved two flops from LVT to RVT
(``u_copy.u_crc.check_valid`` and ``u_copy.u_crc.c4_last``). The same swaps,
repeated in a session of its own with 2 and with 8 threads, gave +5.3 ps, and
the repair later in the lane's round found no setup miss. The cause was not
found. The round uses the figure for nothing, and the sign-off runs time the
result afresh.

The top after the second round
------------------------------

The top's whole sign-off run (``build/signoff/dre_top_r18w``) gave SIGNOFF
FAIL with 27 checks passing: ``drc`` (327 of the die's 1,632 windows),
``lvs``, ``equiv``, ``gatesim``, ``bench``, ``coverage``, ``mutants``,
``slack`` (setup +8.1 ps with the lane's new views, hold +13.8 ps), ``electrical``, ``clocks``,
``routing`` and ``ir`` among them.

- ``macros`` failed: the lane's abstract written after its two rounds covers
  up to y 120.899 um on every obstruction layer (LVTN to M6), against 120.857
  um in the abstract that the top was built on. A search of the top's wires on
  M1 to M6 (``openroad -python``) found none in that strip of any lane. A
  rebuild of the top reads the final abstract, since the top's synthesis waits
  for the partitions' abstracts; the mismatch is listed.
- ``record`` failed, because the run's figures had moved from those recorded
  for top run 17. Runs of ``power`` and ``ir`` alone and of ``slack`` alone,
  with ``--record``, renewed them.
- ``levels`` stayed open on the record. It was judged before the lane's own
  run had finished; a run of ``levels`` alone afterwards
  (``build/signoff/dre_top_levels``) finds the lane passing.
- The whole run's ``power`` counted no power for the lanes (93.6 mW), since
  no recorded run of the lane matched its new layout; top run 18's earlier
  runs read 0.44% and 0.54% of drop for the same reason. After the lane's
  power was recorded, the top reads 492.25 mW and a static drop of 1.44% on
  VSS and 1.66% on VDD against 2.5% (``build/signoff/dre_top_r18w_power``).

Own checks
----------

``make check-scripts`` ran on lane run 3 with both rounds, record run 9 with
round 1 and top run 18 with both rounds (flat timing, clock tree and idle
power; scan shift, area and four-state ran on lane run 3 with round 1 with
wires, whose scan chains and outline are the same).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state
     - PASS, 5,499 samples over 786 core cycles
   * - scan shift
     - PASS at every level (12 chains at the top, longest 7,269 flops)
   * - area
     - PASS: 50.0% lane, 55.7% record, widest channel 6.48 um, aspect
       1.615, SLVT 0.0% in revision A, 98.5% of flops gated over all levels
   * - idle power
     - PASS: 2.56% of the load's standard-cell power (3.09 mW against
       120.78 mW, typical corner, banks left out), against 15%
   * - clock tree
     - FAIL: insertion 928.1 ps and skew 188.3 ps at SS (978.4 and 238.7 ps
       before the lane's leaves were split), 624.6 and 181.5 ps at FF; the
       latest flop is ``u_record/u_input.row_data[8][99]``
   * - flat timing
     - FAIL: functional setup -43.5 ps at SS and hold -12.6 ps at FF, shift
       setup -2,878 ps at SS

The functional setup miss runs from the top's ``east_data[106]`` register into
lane 1's FIFO. The lane's second round put a 319.6 ps HB4xp67 hold cell
(``hold15593``) on that input to meet the lane's own minimum input budget,
next to two older hold cells, and the lane and the top both meet the path with
the lane's Liberty view. The flat hold miss is the record's open input hold.
The shift miss runs from ``scan_en`` through about 7 ns of buffers to the
record's clock gates. The flat session moves the shift constant from
``scan_en`` to the scan flops' enables (:doc:`own_checks`), so it times a path
that the shift SDC holds constant.

What is left
------------

- Record: hold on the drain inputs, 122 slew misses, its tree (port skew and
  clock-pin slew) and IR drop. Its round with wires did not get through
  global routing.
- Revision B: port skew at three FIFO registers of revision A's tree, and no
  revision B round yet at the record and the top.
- Top: the lane's new abstract (42 nm more obstruction at its north edge), and
  the record's run (levels).
- Across the hierarchy: clock insertion and skew, the flat setup miss at the
  lane's FIFO input, and the cell count.
