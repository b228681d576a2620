ECO round 1: threshold swaps and routed repair on every level
=============================================================

The first repair round after detailed routing that ran to its end at every
level. It starts from each level's routed database with its fill cells (lane
run 3, record run 9, top run 18) and the layout's own extraction, read in a
session of its own. Figures are at the slow corner unless named otherwise.
The ``ECO before`` figures are the round's own timing on that extraction, and
equal the sign-off runs' (lane: setup -33.8 ps, hold -9.3 ps, 2 slew misses;
top: -28.7 ps, 8 slew misses). Figures that involve the banks rest on their
typical-only view and are estimates.

What the round does
-------------------

- Threshold swaps first (``flow/scripts/eco_util.tcl``). Every cell on a path
  under 5 ps of setup slack moves one threshold faster (RVT to LVT; SLVT is
  not loaded in revision A), and cells on paths under 5 ps of hold slack one
  slower where their setup slack keeps 60 ps (20 ps on the lane). The
  twins share outline and
  pins, so no wire changes. Clock gates are left alone.
- With ``ECO_ROUTE`` (the top): leaves whose register clock pins see
  over 58 ps at SS are split into groups of 25 um, the registers named in
  ``ECO_EARLY_REGISTERS`` are clocked one stage earlier, and slew,
  setup and hold are repaired with margins of 5% and 5 ps. The drivers of
  nets still over 304 ps are upsized. The changed nets, and those of the
  cells beside a changed cell, lose their wires, and detailed routing runs
  again with every net's guides.
- The record and the lane take the swaps alone (``ECO_ROUTE = 0``), where
  the drivers of nets over 304 ps also move one threshold faster. The
  record's slow leaves are most of its tree, and splitting them rerouted the
  partition as a whole (record run 10, :doc:`leaves`). The lane's round with
  wires did not route clean (below).

Swaps
-----

.. list-table::
   :header-rows: 1

   * - level
     - setup before
     - swapped to LVT
     - setup after the swaps
     - hold before, after
   * - lane run 3
     - -33.8 ps (37 endpoints)
     - 314 cells
     - +5.2 ps
     - -9.3 ps, -9.3 ps (1 cell to RVT)
   * - top run 18
     - -28.7 ps (23 endpoints)
     - 126 cells
     - +5.3 ps
     - +12.9 ps, unchanged
   * - record run 9
     - -74.9 ps (294 endpoints)
     - 1,093 cells
     - +6.2 ps
     - -40.7 ps, -34.1 ps (47 cells to RVT)

The lane's bank read paths kept their 210 ps of unrepeated bank wire; the
swaps recovered the time in the logic behind it.

What failed on the way
----------------------

- The first lane trial stopped in repair_design with ``[ERROR EST-0104]
  inconsistent parasitics state``: the leaf split timed its arrivals with
  ``estimate_parasitics -placement``, which replaced the read extraction.
  The ECO now keeps the extraction (``clock_util::estimate``).
- The first top round routed clean but its final report read setup
  -112.4 ps and 14 slew misses: repair_design had used the freed HB1xp67
  delay cell as a wire buffer (``wire14336``, 366 ps of slew and 194 ps on
  15.6 fF once routed), and left the dispatcher's long ``east_data`` nets
  as they were, since it judges a net by its unrouted estimate
  (``_19127_/Y`` 350.9 ps). The delay cells are now freed only for hold
  repair, and the drivers of nets still over the limit are upsized
  (``eco_util::slew_upsizes``).
- A swap round on the record crashed (signal 11 in ``sta::Path::vertex``):
  it read paths after a swap had invalidated them. Each round now reads all
  its paths before the first swap.
- The lane's round with wires (7 slow leaves split, with 9 copies of their buffers,
  ``drain_valid`` clocked one stage earlier, 35 slew buffers, 2 drivers
  upsized, 30 hold buffers; 231 changed cells, 644 beside them, 2,890 nets
  opened) did not route clean. Detailed routing stopped 40% into its first
  pass with ``[ERROR DRT-1231] Pin drain_offer_stamp\[49\]$_DFFE_PP_/SE
  does not have access point``, on a flop whose nets the round had not
  opened. The round read the pin from its log, removed the wires of that
  flop's four nets and routed again in the same session (the first run of
  that path). That second routing counted 29,941, 9,612, 9,001, 7,664 and
  then 7,631 violations through 64 passes (1 h 15 min, 29.6 GB at most)
  and wrote its database. A routing of that database in a fresh session
  counted 148 violations at 30% of its first pass, so most of the 7,631
  were the stopped run's. That session ended its first pass at 405
  violations and its second and third at 405 again, and was stopped.
  Detailed routing now runs in sessions of its own
  (``flow/scripts/eco_route.tcl``), and any violation left fails the round.
  Why the 405 do not move was not found in this round; the lane takes the
  swaps alone until it is.
- The top's session failed after writing its results, with ``invalid
  command name "b::dbWire_destroy"`` on the script's last line, which holds
  no such command. The script now ends with ``exit`` once its results are
  written.

Revision B
----------

Revision B's lane (``make revb``, variant ``revb``) is the same swap round
on a copy of revision A's final lane, with SLVT loaded and the 1.0 GHz
constraints (``constraints/revb/dre_lane_func.sdc``: 1000 ps and the port
budgets unchanged). Its setup uncertainty stays at the locked 31.2 ps: a
first sign-off run with 30 ps, which is 3% of 1.0 ns, failed ``sdc``
(``uncertainty/func``, at least 0.0312 ns), since the lane's limits hold
revision A's figure. Revision A's lane read -34.3 ps there (TNS -2,718 ps).
2,005 and then 27 cells moved one threshold faster, RVT to LVT or LVT to
SLVT, and the last slew miss took one SLVT driver: setup +5.1 ps by the
round's own timing, hold -9.3 ps as in revision A. That is 2,033 cells,
3.6% of the lane's 56,471, against the 4% that a revision B round may
touch. The round moved no cell and no wire. (With 30 ps the same round had
swapped 1,881 cells.) SLVT is 540 of the 65,869 placed cells (0.8%).

Its whole sign-off run (``build/signoff/dre_lane_revb``) gave SIGNOFF FAIL
with 26 checks passing: ``record`` failed only because the run was made
without ``--record``, so ``runs/signoff.csv`` has no row for it yet. It passes
setup at 1.0 GHz at every corner, ``drc``, ``mutants``, ``gatesim``, ``frozen`` (no start cell moved or
removed, the clock tree and the pins unchanged), ``sdc``, ``electrical``,
``equiv``, ``rtl``, ``lvs``, ``routing``, ``ir`` and ``bench``. Open are hold
-9.3 ps on revision A's 12 endpoints, and clock-pin slew on 23 pins and
port skew (52.9 ps against 50.0 at 1.0 GHz), both from revision A's tree.

Results
-------

Each level was finished, written to GDS and given new views after the round,
and judged by a ``signoff run``: whole at the lane and the record (with
``--record``), and at the top without ``drc``, ``bench``, ``coverage`` and
``mutants``.

.. list-table::
   :header-rows: 1

   * - check
     - lane (``dre_lane_r3`` to ``dre_lane_r3e``)
     - record (``dre_record_r9b`` to ``dre_record_r9e``)
     - top (``dre_top_r18`` to ``dre_top_r18e``)
   * - setup at SS
     - -33.8 ps (37 endpoints) to +5.2 ps
     - -74.9 ps (294) to -5.7 ps (4)
     - -28.7 ps (23) to +4.9 ps
   * - hold at FF
     - -9.3 ps (12) to -9.3 ps (12)
     - -32.2 ps (10) to -25.6 ps (7)
     - met to met (+12.6 ps)
   * - slew misses at SS
     - 2 (334.8 ps) to 1 (320.6 ps)
     - 163 (520 ps) to 122 (423.7 ps)
     - 8 (353.9 ps) to 1 (322.3 ps)
   * - clock-pin slew over 60 ps at TT
     - 23 pins (200.8 ps), unchanged
     - 1,020 pins (212 ps), unchanged
     - 13 pins (72.2 ps) to none (45.9 ps at most)
   * - port skew at SS
     - 52.9 ps against 52.0, unchanged
     - 103 ps, unchanged
     - met to met (23.9 ps)
   * - verdict
     - FAIL (23 pass) to OPEN (24 pass)
     - FAIL to OPEN (23 pass)
     - PARTIAL to FAIL on removed pending rows (20 pass)

At the lane, drc, lvs, equiv, rtl, gatesim, mutants and ir (VSS 0.42%, VDD
0.41%) pass again on the swapped netlist. At the top, slack and clocks failed
only because their pending rows had nothing left to cover; the rows are
removed. The top's ir read VSS 0.44% and VDD 0.54% against top run 18's
1.44% and 1.66%; the cause of that difference was not examined. The top's
one slew miss sits at the input of an east_data inverter that the round
upsized from INVx3 to INVx13, whose input net now carries the larger load.

Open after the round
--------------------

- Lane: hold on 12 endpoints whose one inverter is RVT already, one slew
  pin 0.6 ps over, the slow leaf between the west banks and the late
  ``drain_valid`` register. All need wires, so they wait for a lane round
  that routes clean.
- Record: hold on the drain inputs, 122 slew misses, its tree (port skew and
  clock-pin slew) and IR drop.
- Top: one slew pin, and the partitions' own runs (levels).
- Not rerun after the round: ``make check-scripts`` (flat timing and clock
  tree, scan shift, area and thresholds, idle power), and ``drc`` at the top.
