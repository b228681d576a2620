Top run 18: ports moved, margins closed, leaves split by span
==============================================================

Top run 18 rebuilt the top from its synthesis (``1_synth.odb`` of top run
17, whose RTL and flow for that stage are unchanged) on lane run 3's
abstracts and record run 9's, from the floorplan on (flow of commit
e72d11a). Figures are from the flow's logs at the slow corner unless a
sign-off run is named. Figures that involve the banks rest on their
typical-only view and are estimates.

Causes in top run 17
--------------------

- All 47 slew misses (worst 766 ps at ``wire14489/A``) lay on the register
  port's inputs: their ports stood under the channel between lanes 2 and 3,
  their registers beside the record, and global routing ran each of them
  213 um east along the south margin under lane 3 on M2
  (``net14487``: 211.5 um of M2 guides). No cell can stand in that margin, so
  repair could not buffer them, and M7, the one layer over the lanes, runs
  north to south.
- ``dma_tready``'s register came 83 ps after the mean of the port registers
  (``clocks``): its leaf's far group had been copied 120 um from the driver
  of the leaf's input net, whose wire gave the copy 200 ps of input slew
  (``clkbuf_leaf_0_core_clk_regs_split_1``, 120 ps).
- The dispatcher leaf with the slowest clock pins (124.7 ps at TT) held 30
  registers over 112 um, none of them 70 um from its buffer, so the split by
  reach left it whole.

Changes
-------

- ``flow/scripts/pins_dre_top.tcl``: the register port ends at the channel
  between lane 3 and the record, under which its wires lead north to the
  register file; the scan ports stand on the west edge in the 22 um just
  south of the corridor, where the chains start and end.
- ``flow/scripts/grt_prepare.tcl`` with ``TOP_MARGIN_ADJUSTMENT = 1.0``:
  global routing gets no horizontal track in the margins under and over
  the lanes, save within 10 um of a pin, with the region reaching 5 um into
  the lane (ending at the lane's edge, a trial still ran a wire 212 um
  along the straddling gcell row).
- ``flow/scripts/clock_util.tcl``: leaves split at 50 um by reach or by span;
  a far group hangs on the tree net whose arrival, with 40 ps for each
  repeater its distance takes, best matches its own, and gets the repeaters.

Trials
------

Each trial started from top run 17's synthesis on lane run 2's abstracts
and stopped after global routing (variants ``t19`` to ``t23`` in
``build/flow/dre_top``):

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - global route: overflow, setup, slew misses
   * - top run 17
     - none
     - none, +40.8 ps, 27
   * - ``t19``
     - leaves (tree stage only) and a resistance-aware global route
     - none, +40.1 ps, 13
   * - ``t20``
     - register port moved
     - none, +23.3 ps, 10 (the scan ports' wires)
   * - ``t20``, margins closed
     - and the lanes' margins closed
     - none, +29.0 ps, 11 (the scan ports' wires)
   * - ``t21``
     - register port moved, setup margin 80 ps
     - none, +4.2 ps, 10
   * - ``t22``
     - register port left, margins closed
     - 720 gcells
   * - ``t23``
     - register port and scan moved, margins closed
     - none, -43.3 ps, 0

At the tree stage of ``t19`` (placement parasitics, slow corner), the split
by span with the hang on a matching net left no register clock pin over
60 ps (50 in top run 17's tree) and put ``dma_tready``'s register 12 ps
before the mean of the top's registers, against 124 ps after. The
resistance-aware route raised M7's share from 1.1% to 1.5% and was not
adopted. ``t23``'s -43.3 ps lay on a clock-gate enable (``_24782_/ENA``)
driven from ``u_lane0/in_pop``, whose gate stood where that placement put
it; the other trials met it.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - top run 17
     - top run 18
   * - leaves split
     - 6 moved, 7 copies
     - 18 moved, 13 copies (9 hung on a nearer net, 10 through repeaters)
   * - lanes' registers (from their views), pad buffers at lanes 0 and 2 / 1 and 3
     - 551.4 and 686.7 ps, 13 / 7
     - 617.5 and 752.8 ps, 11 / 5
   * - partitions' registers, top's registers
     - 853.1 ps; 522.6 to 818.5 ps
     - 870.7 ps; 547.2 to 835.0 ps
   * - tree stage after repair: setup, hold, hold buffers
     - +31.7 ps, +5.7 ps, 1,955
     - -2.6 ps, +17.7 ps, 2,163
   * - global route: slew violations found, hold buffers
     - 472, 217
     - 350, 242
   * - global route after repair: overflow, setup, hold, slew misses
     - none, +40.8 ps, +18.5 ps, 27
     - none, +17.5 ps, +19.8 ps, none

Routing
-------

Detailed routing (7 threads; the project's CI ran beside it for half an hour)
ended with no violation after 8 passes in 55 min at a peak of 13.8 GB:
13,040, 3,003, 2,360, 208, 67, 2, 2, 0. The flow's final report
(``6_report.json``) read setup -28.7 ps, hold +10.7 ps and 8 slew misses.
The first attempt stopped at the floorplan, since the top's database from
top run 17 held lane run 2's abstract (``check_abstracts``); the run then
started again from ``do-1_synth``, which reads the same netlist into a
database with the current abstracts.

Sign-off
--------

``signoff run --only`` with every check but ``drc``, ``bench``,
``coverage`` and ``mutants`` (``build/signoff/dre_top_r18``, 10 threads), so
it is no sign-off: ``drc`` takes over an hour at the top, and the other three
judge the RTL, which is unchanged since top run 17's whole run passed them.
Against top run 17's whole run (``build/signoff/dre_top_r17``):

.. list-table::
   :header-rows: 1

   * - check
     - top run 17
     - top run 18
   * - slack, setup at SS
     - -33.0 ps, 9 endpoints, -0.08 ns
     - -28.7 ps, 23 endpoints, -0.17 ns
   * - slack, hold
     - met
     - met
   * - electrical, slew at SS
     - 47 pins, worst 766 ps (register port inputs)
     - 8 pins, worst 353.9 ps (``east_data`` nets)
   * - clocks, clock-pin slew at TT
     - 65 of 4,117 pins, worst 124.7 ps
     - 13 of 4,117 pins, worst 72.2 ps
   * - clocks, port skew at SS
     - 82.8 ps at ``dma_tready``'s register (6 over)
     - within 52 ps
   * - ir
     - VSS 1.43%, VDD 1.65%
     - VSS 1.44%, VDD 1.66%
   * - drc
     - pass (327 windows)
     - not run

The verdict was SIGNOFF PARTIAL with 20 checks passed (lvs, equiv, rtl,
gatesim, ir, macros, routing, crossings and power among them); slack, clocks,
electrical and levels are open; bench, coverage, mutants and drc were not
run.

What is left
------------

- Setup: the worst paths start at lane 2's ``drain_valid``, which fans out
  through three buffers to about 100 multiplexers of the drain chain; the
  last gate drives 23 fF of wire through a BUFx2 (108 ps). In the lane's own
  run, ``drain_valid``'s register is the latest port register (52.9 ps
  after the mean, ``runs/lane_run3.rst``), so the lane hands the top that
  delay as well. Global routing read +17.5 ps; the routed extraction reads
  46 ps worse (top run 17: +40.8 against -33.0, 74 ps).
- Slew: 8 nets from the dispatcher's ``east_data`` registers, each an INVx3
  that drives lane 1's and lane 3's inputs across the corridor (up to 155 um),
  which global routing's estimate left unbuffered.
- Clock-pin slew: 13 pins up to 72.2 ps at TT.
- Both would go to a repair round on the routed database with its own
  extraction, which has not been run to its end at any level.
- A trial of that round on top run 17 (``flow/scripts/eco.tcl`` with every
  net's guides kept, variant ``eco17``) opened 7,371 nets around 1,271
  changed cells; its first routing pass covered the whole die like a new
  route, and it was stopped in that pass twice to leave memory to the lane's
  routing (27.4 GB).

.. figure:: top_run18_routed.png

   Top run 18, routed (``build/flow/dre_top``, flow of commit e72d11a): the
   four lanes and the record strip (orange), and the corridor's and channels'
   cells (blue).
