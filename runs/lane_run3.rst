Lane run 3: the lane's grid, repeated bank feeds and leaves split by span
==========================================================================

Lane run 3 rebuilt the lane from lane run 2's synthesis (``1_synth.odb``,
flow of commit 53aa289) through floorplan, placement, tree, routing and the
final stage, with a new grid, repeaters on the banks' clock feeds, a lead of
60 ps and leaves split by their span. Figures are at the slow corner unless
named otherwise. Figures that involve the banks rest on their typical-only
view and are estimates.

IR drop
-------

Lane run 2's sign-off run read 1.00% on VSS and 0.99% on VDD against 0.5%.
Its voltage file puts the worst nodes at the banks, which draw about 5.3 mW
each (85 mW of the lane's 99.5 mW) through the one or two M5 straps that
cross a bank of 8.36 um at a 5.4 um pitch, each meeting the bank's eighteen
M4 stripes with a single V4 cut. We replaced the grid on a copy of lane run
2's routed database (``6_final.odb``, wires kept) and ran sign-off's own
drop script (``build/signoff/dre_lane_r2/ir/VDD.tcl`` and ``VSS.tcl``, with
their powers and sources) on each copy:

.. list-table::
   :header-rows: 1

   * - grid (``flow/scripts/pdn_partition.tcl``)
     - VDD
     - VSS
     - worst node
   * - lane run 2: M5 straps at 5.4 um, banks under the core straps
     - 0.99%
     - 1.00%
     - bank ``g_buffer[1].g_bank[0]``
   * - banks with M5 straps of their own at 2.16 um
     - 0.53%
     - 0.51%
     - bank clock buffers in the rows between two banks
   * - the same at 1.08 um
     - 0.53%
     - 0.51%
     - the same rows
   * - core M5 straps at 2.7 um, banks' own at 2.16 um
     - 0.48%
     - 0.44%
     - banks
   * - core M5 straps at 2.7 um, banks' own at 1.08 um (lane run 3)
     - 0.41%
     - 0.39%
     - bank clock buffers between two banks

The rows between two banks form channels of 3.9 um, whose rails reach a
strap only at their ends when no core strap falls inside; at a 2.7 um pitch
each channel holds a pair. The same two settings on a copy of record run 9
read 0.31% (VDD) and 0.34% (VSS) against its 0.84%; the record does not set
them yet, since its routing rests on M5 (``flow/dre_record/config.mk``).
The lane's global routing used 27.2% of M5 with the new grid, against 25.4%.

Bank clocks and leaves
----------------------

In lane run 2 the bank buffers took up to 86 ps on their feeds' unrepeated
wires of 100 to 146 um, so the routed banks came about 40 ps later than the
tree stage had planned, and the worst read path missed by 57.0 ps
(``runs/lane_run2.rst``). ``flow/scripts/clock_util.tcl`` now:

- puts a repeater of the feed's type (BUFx24) every 50 um of a feed's path
  (``BANK_CLOCK_FEED_STEP``), and counts a measured step (36.8 ps) for each
  repeater that a candidate net's distance takes, when it picks the tree net
  to hang a bank on;
- runs five passes and then hangs each bank on the net that came nearest to
  its lead in any pass, since the pick moved between nets at different
  distances from pass to pass (lane run 3's first tree run, stopped, left
  one bank 6.4 ps ahead after three passes);
- hangs the banks 60 ps ahead of their earliest reading register
  (``BANK_CLOCK_LEAD``; 40 before), since write setup had 150 ps or more to
  spare;
- splits a leaf also when its registers span more than the diameter, not only
  when one lies beyond the reach from its buffer: lane run 2's slowest clock
  pins (75.5 ps at TT) sat on three leaves of 31 registers over 54 x 43 um,
  none 50 um from its buffer;
- hangs a moved or copied leaf buffer more than 50 um from its input's driver
  on the tree net whose arrival, with 40 ps for each repeater its distance
  takes, best matches that driver's, and repeats the rest of the way
  (``CLOCK_LEAF_FEED_STEP``);
- splits the leaves before it hangs the banks, so that the hang measures the
  split tree.

.. list-table::
   :header-rows: 1

   * - tree stage (``4_1_cts.log``)
     - lane run 2
     - lane run 3
   * - leaves split
     - 13 moved, 14 copies
     - 58 moved, 52 copies (6 hung on a nearer net, 25 through repeaters)
   * - banks ahead of their earliest reading register
     - 12.5 to 90.9 ps (lead 40)
     - 29.7 to 73.1 ps (lead 60)
   * - setup after repair (40 ps margin)
     - +40.5 ps
     - +38.3 ps
   * - hold after repair, hold buffers
     - 829 buffers
     - +6.7 ps, 183 buffers
   * - global route: overflow, setup, hold, slew misses
     - none, -17.6 ps, not recorded, repaired (612 buffers)
     - none, +16.4 ps, +9.1 ps, none

Routing
-------

Detailed routing (8 threads) ended with no violation after 6 passes in 1 h
51 min at a peak of 27.4 GB: 42,712, 10,464, 8,654, 403, 5, 0 (lane run 2:
34,393, 7,056, 5,433, 143, 6, 0 in 1 h 23 min). The flow's final report
(``6_report.json``) read setup -33.8 ps, hold -9.6 ps and 2 slew misses.

The flow's ``do-finish`` target writes no GDS. The first sign-off run of
lane run 3 read lane run 2's ``6_final.gds`` and failed ``lvs`` (every cell
out of place); it was stopped, ``do-gds`` wrote the GDS, and the run below
started again. The ``make`` targets (``final-dre_lane``) run the whole
finishing stage, GDS included.

Sign-off
--------

Whole sign-off run with ``--record`` (``build/signoff/dre_lane_r3``) against
lane run 2's (``build/signoff/dre_lane_r2``):

.. list-table::
   :header-rows: 1

   * - check
     - lane run 2
     - lane run 3
   * - slack, setup at SS
     - -57.0 ps, 59 endpoints, -0.87 ns
     - -33.8 ps, 37 endpoints, -0.47 ns
   * - slack, hold at FF
     - -6.0 ps, 3 endpoints
     - -9.3 ps, 12 endpoints
   * - electrical, slew at SS
     - 1 pin, 333 ps
     - 2 pins, worst 334.8 ps (``_103338_/B``)
   * - clocks, clock-pin slew at TT
     - 54 of 8,774 pins, worst 75.5 ps
     - 23 of 8,774 pins, worst 200.8 ps
   * - clocks, port skew at SS
     - 28.0 ps
     - 52.9 ps against 52.0 (``drain_valid``)
   * - ir
     - VSS 1.00%, VDD 0.99%
     - VSS 0.42%, VDD 0.41%, within 0.5%

The verdict was SIGNOFF FAIL with 23 checks passed: ``ir`` failed only on
its pending row (nothing failed under it), which is removed, and slack,
clocks and electrical are open; lvs, drc, equiv, rtl, gatesim, crossings and
power pass. With the row removed, ``signoff run --only ir``
(``build/signoff/dre_lane_r3_ir``) passed, 2 of 2 items. The drop came out as
the copy of lane run 2 with the new grid had predicted. The run wrote its figures to ``runs/signoff.csv``.

What is left
------------

- Setup: every failing path is a bank read into ``u_copy.recent``. The
  banks now stand where the hang put them: routed, with sign-off's SS
  extraction, 15.3 to 80.5 ps ahead of their earliest reading register
  (tree stage: 29.7 to 73.1 ps). The worst path's bank is 56.2 ps ahead; its
  read pin drives 48.8 fF of wire that takes 210 ps to the first gate, with
  no buffer on it. A bound on wire length in the placement's repair, or a
  buffer at each bank read pin, is the next step.
- Hold: registers one inverter apart (``u_copy.c0_literal`` to
  ``c1_literal``), met at global routing (+9.1 ps) and 9.3 ps short after
  detailed routing; a repair round after routing would mend them.
- Clock-pin slew: the worst leaf, ``clknet_leaf_3__057944_``, drives 23
  registers that placement put in the rows between the west banks, where
  its wires run around the banks (123.7 um of M3 in its guides), and gives
  them up to 200.8 ps at TT. Lane run 2's picture shows cells in those
  channels as well; they now also hold the grid's M5 pairs. Whether the
  new pairs lengthened that leaf's wires was not measured.
- Port skew: one port register, ``drain_valid``, 0.9 ps over the bound.

.. figure:: lane_run3_routed.png

   Lane run 3, routed (``build/flow/dre_lane``, flow of commit 53aa289): the
   sixteen banks (orange) and the lane's cells (blue), with registers in the
   channels between the banks.
