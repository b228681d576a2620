Floorplan
=========

hedonic-dre is laid out west to east along its data flow. The DMA enters on the west edge into
a horizontal corridor of top-level logic, four lane partitions sit above and below the corridor,
and the record partition takes the east side of the die, where the MAC port leaves. This note
derives the sizes and margins that the flow uses. The numbers are set in ``flow/*/config.mk``
and the scripts under ``flow/scripts``, and ``scripts/check_floorplan.py`` holds a placed
database to them.

.. code-block:: text

        west                                                              east
        +--------------------------------------------------------------------+
        |  u_lane0 (R0)            |  u_lane1 (R0)            |              |
        |  pins on its south edge  |  pins on its south edge  |              |
  DMA ->+== corridor: dispatcher, drain chain, register block =| u_record (R0)|-> MAC
  clock |  u_lane2 (MX)            |  u_lane3 (MX)            |              |
  scan  |  pins on its north edge  |  pins on its north edge  |              |
        +--------------------------------------------------------------------+
                                                  register port  replay time

Outline
-------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - target utilization
   * - ``dre_top``
     - 509.328 x 315.36
     - 3.24 to 508.248, 3.24 to 312.12
     - none (partitions and corridor)
   * - ``dre_lane``
     - 206.928 x 120.96
     - inset 1.08 on every side
     - 50%
   * - ``dre_record``
     - 73.872 x 304.56
     - inset 1.08 on every side
     - 54%

The die is 1.615:1. Every height is a whole number of 2.16 um steps, which is eight rows and 45
M4 tracks, so a lane placed mirrored (MX) keeps its rows and its M4 pins on the top's grid. Every
width is a whole number of 0.432 um steps, which keeps sites and the M3 and M5 tracks of the pins
in line wherever a partition stands.

Utilization is counted as sign-off counts it: placed cells, taps and macros over the core. It is
measured on the placed database, so it includes the scan flops and the buffers of placement
repair, but not the clock tree and the hold buffers, which added 6 points in lane run 6. ``check_floorplan.py`` allows 3 points either way.

Partition outlines
------------------

We size each partition from a synthesis and a placement of its RTL, so that the flow's own
additions are counted. Scan swaps every DFFHQN (0.2916 um2) for the SDFH of the same drive
(0.3645 um2), so each flop grows by 0.0729 um2. Placement repair and the taps then added 4% to
the lane's cells and 7% to the record's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dre_lane`` (lane run 3)
     - ``dre_record`` (record run 2)
   * - cells after synthesis
     - 61,748
     - 53,511
   * - flops
     - 8,774
     - 12,599
   * - standard-cell area after synthesis (um2)
     - 7,434
     - 7,282
   * - with scan flops (um2)
     - 8,074
     - 8,200
   * - placed cells with taps (um2)
     - 8,409
     - 8,779
   * - macros (um2)
     - 3,745 (16 x 8.36 x 28)
     - 2,996 (8 x 8.36 x 28, 4 x 8.36 x 33.6)
   * - core at the target (um2)
     - 24,308 at 50%
     - 21,806 at 54%
   * - core chosen (um)
     - 204.768 x 118.80 (24,326)
     - 71.712 x 302.40 (21,686)

The RTL changed between runs, and both partitions were placed at earlier outlines (lane run 3 at
47.5% of a 211.68 x 120.96 um core, record run 2 at 60.9% of a 62.64 x 308.88 um core). The
outlines above are derived from those runs' figures and are placed again in lane run 4 and record
run 3. They are not derived again at RTL freeze. The outline is fixed there as it stands, because
the latest placements at these outlines lie within three points of their targets (see
:doc:`specification`, section "RTL freeze").

The lane height follows from the top: two lanes and the corridor fill the die's height less its
margins. The lane width then gives the lane's core area, and the die width follows, so the three
were solved together for an aspect ratio near 1.6. The record strip spans the height of both lanes
and the corridor less one 2.16 um step (see `Power grid`_), and its width gives its own core
area, 53.4% for the cells of record run 3.

Note that the partitions hold about 2.6 and 2.7 times the cells that the plan expected (24,000
and 20,000). The outlines carry the measured sizes, so the die is larger than the plan's first
estimate of 425 x 265 um.

Corridor
--------

The corridor is 64.8 um high and runs from the west edge to the record strip. It carries the
registered DMA bus to the east lane pair, the drain bus toward the record partition, and the
register, context and status wires. The busiest cross-section is between the two lane columns:

* the east copy of the DMA beat (512 data, 64 keep, last): 577 wires;
* the drain row after the west mux stage, its stamp and its control: 586 wires;
* register port, configuration and status: about 100 wires.

That is about 1,260 wires. Partitions use M1 to M6 and the top's only layer above them, M7, is
vertical, so every east-west wire stays in the corridor on M2, M4 or M6. We count M4 and M6 and
leave M2 to the cells:

* M4 at a 0.048 um pitch gives 1,350 tracks in 64.8 um;
* M6 at a 0.064 um pitch gives 1,012 tracks, all free, because the corridor's grid has no M6
  straps (see `Power grid`_);
* the stock global-route adjustment of 0.25 leaves 1,012 on M4 and 759 on M6, 1,771 in all.

So the long wires fill 71% of the corridor. At 45 um it would offer 1,230 tracks, fewer than the
wires. The register file should sit at the east end of the corridor, next to the record
partition, because its 522 context wires then stay short and off the busiest cross-section.

Channels and margins
--------------------

* The channels between the lane columns, and between the east lanes and the record strip, are
  6.48 um wide (three 2.16 um steps), under the 12 um limit. The one beside the record carries the
  register port's wires from the south edge up to the register file; both hold the top's
  repeaters.
* The margins between the die edge and the partitions are 4.32 um. The top's core ends 1.08 um
  outside the partitions, at their halos, so the margins hold only pins and wires. A narrower core
  edge strip gets no M5 strap of one net, which pdngen reports as a channel it can't repair.
* No cell stands in the margins, so a wire along one can't be buffered. Global routing gets no
  horizontal track in the margins under and over the lanes, save within 10 um of a pin
  (``TOP_MARGIN_ADJUSTMENT`` in ``flow/dre_top/config.mk``, ``flow/scripts/grt_prepare.tcl``): in
  top run 17 the register port's inputs ran 213 um along the south margin under lane 3 on M2 and
  reached 766 ps of slew.

Lane macros
-----------

The sixteen banks form two groups of eight, one per block buffer, each four columns of two banks
in a northern corner of the lane. Buffer 0 stands in the north-west corner with its pins facing
east (MY), buffer 1 in the north-east corner with its pins facing west (R0), so every bank faces
the copy engine, which is placed between the groups. The input FIFO, the parser and the drain
registers take the southern part, next to the pins.

* Each column keeps a 6.05 um channel on its pin side. A bank has 210 signal pins on M4 at a
  0.096 um pitch along 25.7 um, and each pin must reach its own vertical track. M3 and M5 together
  give 48.6 tracks per um of channel, so 210 pins need 4.3 um. The rest holds the hold buffers
  of the bank inputs.
* A placement halo of 1.08 um surrounds every bank, and rows are cut 1.08 um from it.
* Banks are placed on the M4 track grid (0.048 um) in y, so that their pins sit on tracks, and on
  the site grid in x. Stacked banks step by 28.032 um, the bank height rounded up to the grid.

The banks are found by query, by master, and the generate indices in their names give the
buffer (the index that takes two values) and the bank (the index that takes eight).

Record macros
-------------

* The release buffer (eight banks) stands in one column along the east side, centred on the
  corridor line, with its pins facing west. A 4.32 um strip between it and the east edge holds
  the MAC output flops, which drive the MAC pins directly.
* The four context quarters stand in one column near the west side with their pins facing east,
  two below the corridor line and two above it, with a gap between the pairs
  (``RECORD_CONTEXT_GAP``) that spans the west pins and some rows more at each end. The drained
  rows and the context port run straight in from the west pins through the gap, where no macro
  blocks M1 to M4, and the ports' input flops stand there. A 5.4 um strip between the quarters
  and the west edge carries the wires that run along the column (``RECORD_WEST_STRIP``). With
  the column whole in front of the west pins, every wire from them had to cross it on M6 or run
  along the strip to its ends, and detailed routing of record run 7 did not converge
  (``runs/routing.rst``).
* Each column shares its write and read buses among its macros, so those nets run the column's
  height along its pin edge, where the macros and their M5 straps leave no vertical track. A
  4.32 um strip along each pin edge is kept free of cells by a soft blockage
  (``RECORD_PIN_CHANNEL``). Without it, global routing overflowed by about 8,800 gcells
  (``runs/clock_trees.rst``).

Pins
----

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - interfaces
   * - ``dre_lane``
     - south (north when mirrored)
     - 1,215 on M3 and M5
     - ``in_*`` on the west part, ``drain_*`` on the east part, clock, control and scan in the
       middle 16 um
   * - ``dre_record``
     - west
     - 1,120 on M4 and M6
     - ``drain_*``, ``ctx_*``, clock, control and scan, all within 40 um of the corridor line
       (``RECORD_PIN_SPAN``), which is 7.6 um beyond the corridor at each end
   * - ``dre_record``
     - east
     - 580 on M4 and M6
     - ``mac_*``
   * - ``dre_record``
     - south
     - 64 on M3 and M5
     - ``replay_time``
   * - ``dre_top``
     - west
     - 587 + 25 on M4 and M6
     - ``dma_*`` over the corridor's height, ``core_clk`` and ``core_rst_n`` at its centre; scan
       in the 22 um just south of the corridor (since top run 18; before, on the south edge at the
       west end)
   * - ``dre_top``
     - east
     - 580 on M4 and M6
     - ``mac_*``, each level with the record's pin of the same name and on its layer
   * - ``dre_top``
     - south
     - 64 + 81 on M5 and M7
     - ``replay_time`` under the record strip, the register port west of it, ending at the
       channel between lane 3 and the record (since top run 18; before, around the channel
       between lanes 2 and 3)

Pins are at least two tracks apart. A lane's south edge has 4.1 slots per pin on M3 and M5 at
that spacing. Pins are placed in the floorplan and fixed there, because the mirrored lanes and
the corridor depend on their order.

Every top port has a buffer. The MAC ports' buffers stand in two rows' width of core that the
top keeps east of the record strip, level with their pins, so that no MAC wire runs along the
strip. The record's west pins all stand within 40 um of the corridor line, on M4 and M6, which
give 1,458 places at two tracks apart for the 1,120 pins. With its context pins 40 to 100 um above
the corridor line, facing the 6.48 um channel beside lane 1, the top's global routing ended
with about 2,800 edges of overflow in that channel (``runs/clock_trees.rst``). The record stands 6.48 um up
the top, a whole number of M4's 0.048 um pitch but not of M6's 0.064 um, so the top lays its M6
tracks from the record's origin (``flow/scripts/pins_dre_top.tcl``); on the platform's M6 tracks
the record's M6 pins lay 0.016 um off track and detailed routing found no path into them
(``runs/routing.rst``).

Power grid
----------

Partitions have rails on M1 and M2 (0.018 um at a 0.54 um pitch), straps on M5 (0.12 um, pitch
5.4 um) and M6 (0.288 um, pitch 5.4 um), and their supply pins on the M6 straps. The banks bring
their supply on M4 stripes across their width, which the M5 straps cross. Over a bank, each M5
strap crosses every stripe of its net.

A lane at 1.6 W/mm2 draws about 40 mW, 64 mA at 0.63 V. Between two M5 straps an M2 rail
carries the current of 1.46 um2 of cells, about 3.7 uA, and drops I R L / 8 = 0.1 mV over
5.4 um. The straps feed the rails at every crossing, so we expect the partition's own drop to stay
a small part of its 0.5% (3.2 mV) share. This is an estimate, and the ``ir`` check has not been
run.

The top has the same rails and M5 straps in the corridor, and a mesh of M8 (horizontal) straps
1.6 um wide at a 10.8 um pitch and M9 (vertical) straps 0.544 um wide at a 3.6 um pitch for each
pair of nets. The drop analysis draws each partition's current from the middle of its M6 pins,
and with M9 at 10.8 um most of the top's drop lay along those pins before the next stack (top
run 16, 3.85%); at 3.6 um a stack of each net is within 1.8 um of any point on them (top run 17,
1.65%). M7 stays free for signals. The mesh lands on the corridor's M5 straps by stacked vias from M8, and on the
partitions' M6 pins by stacked vias from M9. pdngen builds no stack through a layer that the same
grid uses for straps, so the corridor has no M6 straps, and the partitions' stacks are built in a
grid of their own. The cut pitch of every stacked connection is 0.114 um.

pdngen cuts the core grid's M8 straps at each partition's halo, and builds no stack from M9 to a
partition's M6 pin through a layer that the partitions' grid uses for straps. Over the partitions
the M9 straps then had no cross-link: with the mesh fed at the bumps (specification, "Power"), a
strap between two bump columns was fed only through the partition's own M6 grid, and the rows
east of the record strip, between its halo and the core's edge, only through M8 stubs. On an
early top on the partitions' placed views the ``ir`` check read 11.73% (VSS) and 12.32% (VDD),
and 11.96% on VDD in those rows with the top's cells alone (``runs/record_run12.rst``). The M8
straps over the partitions are therefore drawn after pdngen (``flow/scripts/pdn_top_m8.tcl``):
one 1.6 um strap every 5.4 um, VSS and VDD in turn, each at the first place in its slot where it
clears every M8 shape and via of the other net by 0.12 um, with a via wherever it crosses a
0.544 um M9 strap of its own net. Over the record they run on to the core's edge and stack down
to the M5 pair of the rows east of the strip. On the same early top this reads 4.69% (VSS) and
3.58% (VDD), all of it at the nodes where the check draws a lane's whole power, and the top's own
cells stay within 2.50% and 2.33% (``build/signoff/dre_top_early_ir_m8b``, ``runs/record_run12.rst``;
estimates, since the banks have a typical view only). The record strip stands 2.16 um higher than the lanes' margin,
at 6.48 um, a step taken so that its pins would meet no M8 strap of the other net; the drawn
straps find their places without it.

The corridor's first and last rows take their VSS rail on the lanes' halo edges. The corridor's
M5 straps end at the next VSS rail inside, so that rail meets a via only in the channels, about
210 um apart, and the flow's drop analysis of top run 7 read 17.9% on VSS there
(``runs/routing.rst``). Those two rows are kept free of cells along each lane by placement
blockages (``flow/scripts/macros_dre_top.tcl``), so the rail carries no current there.

Timing margins
--------------

* Revision A closes at 1.0395 ns, but placement and repair aim at 1.0 ns: the flow repairs setup
  to a margin of 40 ps, the difference of the two periods. The setup uncertainty changes by only
  1.2 ps between them. This leaves revision B's ECO rounds a layout already placed for 1.0 GHz.
* Hold is repaired to a margin of 10 ps, because the partitions are timed flat in the top, where a
  path inside a partition reads a few ps worse than in the partition alone. The top repairs to
  20 ps, since its routed clock paths moved by more than 10 ps (top run 16).
* Slew is repaired to 75% of the limit, since routed slews on long nets came out up to a third
  over global routing's estimate.
* LVT is the first threshold, so flops and clock buffers are LVT, and RVT is the second. SLVT is
  left out of revision A and kept for revision B's swaps.
* The HB delay cells are barred from placement's buffering and freed only for hold repair after
  the clock tree.

Partition port budgets
----------------------

A partition's inputs come from flops in the corridor and its outputs go to flops there, except
the record's MAC and replay-time ports, which run straight to the top's pins. The budgets below
are written in the partitions' SDC and sign-off configurations.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the partition (ps)
     - reason
   * - lane and record inputs from the corridor
     - 420 of 1,039.5
     - clock to output of the corridor flop, up to 110 um of buffered wire from the nearest
       repeater stage, and the partition's input buffer
   * - ``drain_valid`` (record)
     - 380 of 1,039.5
     - it enables the row buffer's clock gates, whose copies beside their registers take the
       clock about 175 ps before the registers' mean (record run 11); the top's path from its
       ``record_valid`` register reached the pin about 304 ps after the record's mean in top
       run 19 at SS (record run 9's mean, about 441 ps behind its clock pin)
   * - lane and record outputs to the corridor
     - 520 of 1,039.5
     - the wire to the corridor's drain mux stage and that stage's 2:1 mux and setup
   * - ``mac_*``, ``replay_time`` (record)
     - 450
     - the top's 400 ps budget, and the wire across the 4.32 um margin and its port buffer
   * - every port in shift
     - 5,500 of 10,000
     - the top's 5 ns at its own pins and the wire to the partition

Scan
----

Every flop except the first two stages of each synchronizer becomes an SDFH on the database
after the floorplan, and every clock gate's test enable is moved to ``scan_en``. Once the cells
have their global places, the flops of each clock are ordered in a serpentine over 10 um bands of
rows and cut into equal runs. Each partition has two chains, and the top has chain 10 on
``core_clk`` and chain 11 on ``reg_clk``. ``build/flow/LEVEL/reports/.../scan_chains.txt`` lists
every chain in order.

Runs
----

Every run used ``NUM_CORES=4`` and the RTL of its day, which was still changing between runs.
Slack is at the slow corner with ideal clocks, against the 1,039.5 ps period, after detailed
placement.

.. list-table::
   :header-rows: 1

   * - run
     - placement repair
     - cells placed
     - utilization
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - lane run 1
     - electrical only
     - 75,099
     - 50.6%
     - -260.9
     - -64,750
     - -13.7
   * - lane run 2
     - setup, no margin
     - 68,160
     - 47.8%
     - -7.8
     - -8.1
     - -11.6
   * - lane run 3
     - setup, 40 ps margin
     - 67,378
     - 47.5%
     - +35.5
     - 0
     - -11.9
   * - lane run 4
     - setup, 40 ps margin
     - 67,131
     - 49.9%
     - +34.4
     - 0
     - -13.5
   * - lane run 5
     - setup, 40 ps margin
     - 67,285
     - 50.0%
     - +40.0
     - 0
     - -11.5
   * - lane run 6
     - setup, 40 ps margin
     - 67,120
     - 49.9%
     - +38.1
     - 0
     - -12.7
   * - record run 1
     - electrical only
     - 56,033
     - 52.6%
     - -423.5
     - -72,106
     - -12.1
   * - record run 2
     - setup, 40 ps margin
     - 62,057
     - 60.9%
     - -193.7
     - -48,039
     - -12.2
   * - record run 3
     - setup, 40 ps margin
     - 51,953
     - 53.0%
     - +35.4
     - 0
     - -12.0

Lane runs 1 to 3 and record runs 1 and 2 used earlier outlines, and lane run 4 and record run 3
the outlines above. The RTL kept changing: record run 3 synthesized to 43,322 cells (13,890
flops, 113 clock gates) against 53,511 in run 2, and still filled 53.0%, because its flops grew.
A setup slack of +34 ps against 1,039.5 ps is 6 ps short of the 1.0 ns aim, before the clock tree.

The worst path of lane run 1 (the parser's scan position, 24 levels of logic behind a buffered
fanout of 126) and that of record run 1 (the record walker's gap, 16 levels, with three
long-wire buffers) come from logic depth more than from distance.

Lane run 5 went on to the clock tree. Right after the tree, with the port budgets taken from the
mean clock arrival, 1,184 endpoints were within the 40 ps margin and the worst, at -242.7 ps, was
the test enable of the lane's root clock gate, driven from ``scan_en`` through its buffer tree.
``scan_en`` changes only between shift and capture, at the 10 ns shift clock, so the flow now
drops its setup checks while it keeps ``scan_en`` free for the hold repair of the shift paths.
The run was stopped there.

Lane run 6 repeats run 5 with that change and goes through the clock tree and its repair
(``make cts-dre_lane``, 23.5 minutes). Its figures after the tree, at the slow corner unless
stated:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
   * - setup WNS (ps)
     - -339.7
     - +7.4
   * - hold WNS (ps, fast corner)
     - -543.9
     - -52.1
   * - hold TNS (ps)
     - -2,313,510
     - -1,041
   * - cell area
     - not read
     - +6.1%
   * - utilization
     - 52.3%
     - 55.6%
   * - setup skew (ps)
     - 317.6
     - 317.3
   * - mean clock arrival (ps, slow and fast)
     - not read
     - 476 and 302

The hold repair began at -116 ps on the banks' write data pins, as the banks' typical view
predicts, and stopped at -52.1 ps on one shift path (``u_fifo.entry_data[7][433]`` at its scan
input). The skew of 317 ps comes from the stock tree builder, which balances the gated and the
ungated branches and the banks coarsely. It is far over the 100 ps that the hierarchy allows, so
the tree needs its own structure (banks on the register tree, clock wires on M5) before the
hold and skew figures mean much. The tree and its repair are not part of this floorplan.

Lane run 4 took 13 minutes from RTL to the placed database: synthesis 1.6, floorplan 1.3,
global placement 5.3, repair and detailed placement 4.7. Record run 3 took 21 minutes, of which
global placement took 12.6, and its setup repair after global placement took 11.5 minutes in
record run 2, where the walker's paths could not be met.

Lane run 7 repeats lane run 6 through placement with the flow as it stands now, where the rows
keep 1.08 um from the banks and the cells added by repair get their supply connections before
the placement check. Its figures equal those of run 6, it passes ``check_floorplan.py``, and no
supply pin is left unconnected.

Lane runs 4 and 7 and record run 3 pass ``check_floorplan.py`` and ``signoff run --early`` (lock, taps,
SDC, constraints and exceptions in both modes). On lane runs 4 and 7, each of the four faults of
``make check-floorplan-faults`` made its own item fail.

What was not run
----------------

* The top was floorplanned here only as a trial, on abstracts written from the placed partitions
  of lane run 4 and record run 3. It confirmed the partition placement (lanes 2 and 3 mirrored,
  every lane's pins facing the corridor), the top's pins by edge and the corridor's dimensions.
  Its SDC passed the early sign-off checks on its synthesized netlist, except that
  ``design.json`` gives ``core_clk`` a target of 1.0 ns while revision A's SDC runs at 1.0395 ns.
  The top's own placement and the record strip's move are in the run record "Top placement on
  placed partition views".
* The clock tree was built once, in lane run 6, with the stock tree builder. Routing, IR drop
  and sign-off have not been run on any level, so the power grid's drop and the via cut pitches
  are not yet checked.
