Top run 17: the M9 mesh at 3.6 um, slew and hold margins
=========================================================

Top run 17 rebuilt the top from synthesis on lane run 2's abstracts and
record run 9's, with a denser M9 mesh, a slew margin of 25% in every repair
and a hold margin of 20 ps. Figures are from the flow's logs at the slow
corner unless a sign-off run is named. Figures that involve the banks rest
on their typical-only view and are estimates.

IR drop
-------

In top run 16 the sign-off run read VSS 3.85% (26.9 mV) and VDD 3.00%
against 2.5%. Its voltage file shows each partition as one node: 27 mV at
``u_lane0`` and ``u_lane2``, 20 mV at ``u_lane1`` and ``u_lane3``, 6.6 mV at
``u_record``. We reproduced that figure with OpenROAD's own drop analysis on
the top's floorplan (the same partition powers, the M9 straps as sources,
0.401 ohm a square on M8 and M9) and then scaled one part of the grid at a
time:

- the partitions' M6 pins at a thousandth of their resistance: 0.10%;
- the stacked vias from M6 to M9 at a thousandth: 3.18%;
- so about 22 of the 27 mV lay along the 0.288 um M6 pins, between the point
  where the analysis draws a partition's current and the nearest stack, and
  about 4.6 mV in the stacks.

The ratio between the lanes follows the distance from that point to the
nearest VSS straps on each side (4.6 and 6.2 um for lane 0, 2.0 and 8.8 um
for lane 1), so more cuts per stack could not reach 2.5%, and closer
crossings along the pins could.

.. list-table::
   :header-rows: 1

   * - M9 straps (``flow/scripts/pdn_top.tcl``)
     - VDD
     - VSS
     - widest M6 / M7 pad
   * - 1.6 um at 10.8 um, stacks held to 4 x 4 (top run 16)
     - 3.00%
     - 3.85%
     - 0.396 / 0.628 um
   * - the same without the bound (top run 15's stacks)
     - 2.18%
     - 3.18%
     - 1.536 / 1.540 um, over M6.W.2 and M7.W.2
   * - 0.544 um at 3.6 um, offset 0.9 um, stacks held to 4 x 4
     - 1.65%
     - 1.43%
     - 0.396 / 0.516 um

These are our own estimates on the floorplan, without the top's own cells
(11.4 mW of 491 mW). At offsets of 0.3 and 1.5 um the M5 pairs in the
channel beside the record strip and in the rows east of it lost their feed
(PDN-0179, PSM-0038); 0.7 to 1.1 um keep it. The new mesh keeps the metal
share of M9 (30.2% against 29.6%) and the cut pitch of 0.114 um.

Slew and hold margins
---------------------

The routed top of run 16 had 336 slew misses at SS, many on the ``wire``
buffers that repair at global routing had placed on long nets, and one hold
miss of 6.5 ps at FF from the core reset synchronizer's last stage to
``core_rst``. Every repair now works to 75% of the slew limit
(``SLEW_MARGIN`` in ``flow/common.mk``), and the top repairs hold to 20 ps
(``flow/dre_top/config.mk``). Two trials on the old lane views came first:
``t17`` from top run 16's placement reached +11.8 ps of setup and +20.0 ps
of hold at global routing, and ``t17b``, from the floorplan with the new
mesh, routed with no violation after 6 passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - top run 16
     - top run 17
   * - tree stage, hold buffers
     - 1,463
     - 1,955
   * - global route, slew repair
     - 194 nets, 316 buffers
     - 446 nets, 511 buffers
   * - global route, setup after repair (40 ps margin)
     - +7.9 ps
     - +40.8 ps
   * - global route, overflow
     - 0
     - 0
   * - detailed route, violations by pass
     - 11,190, 2,448, 1,878, 115, ... 0 (7 passes, 43 min)
     - 11,757, 2,384, 1,577, 40, 8, 7, 7, 0 (8 passes, 45 min, 7 threads)
   * - final report, setup
     - -59.7 ps, TNS -413 ps, 33 endpoints
     - -33.0 ps, TNS -76.5 ps, 9 endpoints
   * - final report, slew and hold
     - 336 slew misses, 1 hold miss
     - 47 slew misses, no hold miss

Whole sign-off run with ``--record`` (``build/signoff/dre_top_r17``, ``-j 5``)
against top run 16's (``build/signoff/dre_top_r16``):

.. list-table::
   :header-rows: 1

   * - check
     - top run 16
     - top run 17
   * - slack, setup at SS
     - -59.7 ps, 33 endpoints, -0.41 ns
     - -33.0 ps, 9 endpoints, -0.08 ns (``u_lane2/drain_valid`` to
       ``u_drain_chain.west_data[327]``)
   * - slack, hold at FF
     - -6.5 ps, 1 endpoint
     - pass
   * - electrical, slew at SS / TT / FF
     - 336 / 40 / 32 pins, worst 865 ps
     - 47 / 27 / 26 pins, worst 766 ps (``wire14489/A``)
   * - ir
     - VSS 3.85%, VDD 3.00%
     - pass: VSS 1.43%, VDD 1.65%
   * - clocks, clock-pin slew at TT
     - pass
     - 65 of 4,117 pins, worst 124.7 ps (``u_dispatcher.port_data[299]``)
   * - clocks, port skew at SS
     - pass
     - 82.8 ps against 52 (``dma_tready``'s register, 6 of 585 over)
   * - drc
     - pass on 327 windows
     - pass on 327 windows

The drop came out as our own analysis had it on the floorplan. Hold and
most slew misses went with the margins; the 47 left are ``wire`` buffers
on nets that cross the lanes on M7, where no buffer can stand, so their
spacing follows the partition's width rather than the slew.

The clocks check is new. The worst pins hang on
``clknet_leaf_13__12974_``, which drives 30 dispatcher registers over
112 um of half-perimeter; at 70 um the leaf split left it whole. A tree
stage on top run 17's placement with 50 um (variant ``t18``, not routed)
moved 8 leaf buffers and added 9 copies, and split that leaf: the longest leaf net with more than one register
then spans 84 um. The port skew
comes from ``dma_tready``'s register, clocked 83 ps after the mean of the
port registers; it was not traced further.

The verdict was SIGNOFF FAIL: 24 checks passed; ``ir`` failed only on its
own pending row, which is now removed, and ``clocks`` on the figures above,
for which a row is added; slack, electrical and levels are open. The run
wrote its figures to ``runs/signoff.csv``.

.. figure:: top_run17_routed.png

   Top run 17, routed (``build/flow/dre_top``): the four lanes and the record
   strip (orange) and the corridor's cells (blue).
