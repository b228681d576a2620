Runs
====

One row per run that decided something. Times are in ps at the slow corner;
overflow, hold and DRC are given once a run reaches the stage that measures
them. Records: :doc:`first_synthesis`, :doc:`first_placement`,
:doc:`bench_throughput`, :doc:`top_placement`, :doc:`clock_trees`,
:doc:`signoff`, :doc:`own_checks`, :doc:`routing`, :doc:`balance`, :doc:`closure`, :doc:`leaves`, :doc:`lane_run2`, :doc:`top_run17`, :doc:`lane_run3`, :doc:`top_run18`, :doc:`eco_round1`, :doc:`eco_round2`, :doc:`revb`, :doc:`flat_timing`, :doc:`record_run11`, :doc:`top_run19`, :doc:`record_run12`, :doc:`record_run13`, :doc:`record_run14`.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells / area (um2)
   * - ``build/flow/dre_lane`` first
     - 7fd9437
     - lane
     - detailed placement
     - -260.88
     - -64,750
     - not run
     - not run
     - not run
     - 66,067 / 11,621 (synthesis)
   * - ``build/flow/dre_record`` first
     - 9f3fc36
     - record
     - detailed placement
     - -423.51
     - -72,106
     - not run
     - not run
     - not run
     - 48,234 / 9,302 (synthesis)
   * - ``build/parser_flow_final``
     - 30655f8
     - lane
     - detailed placement
     - +34.40
     - 0
     - not run
     - not run
     - not run
     - 62,013 / 11,127 (synthesis)
   * - ``build/record_flow``
     - 64a2223
     - record
     - detailed placement
     - -193.75
     - -48,039
     - not run
     - not run
     - not run
     - not recorded
   * - ``build/record_flow_v9``
     - 8119cb6
     - record
     - global placement
     - -60.78
     - -1,366
     - not run
     - not run
     - not run
     - 44,352 / 10,139 (synthesis)
   * - ``build/record_flow_w1``
     - 86397e5
     - record
     - detailed placement
     - 0 failing
     - 0
     - not run
     - not run
     - not run
     - 46,059 / 10,400 (synthesis)
   * - ``build/record_flow_x1``
     - 86397e5, outline 73.872 x 304.56
     - record
     - detailed placement
     - 0 failing (-29.0 at global placement)
     - 0
     - not run
     - not run
     - not run
     - 46,059
   * - ``build/top_flow`` (third)
     - c257992
     - top
     - detailed placement
     - -294 top only, -155 drain control; partition pins not judged
     - not meaningful
     - not run
     - not run
     - not run
     - 15,607 / 2,093 own (synthesis)
   * - ``build/top_flow2``
     - f43c9b0
     - top
     - detailed placement
     - -294 top only (``scan_out[10]``); partition pins not judged
     - not meaningful
     - not run
     - not run
     - not run
     - own logic at synthesis, as above
   * - ``build/flow/dre_lane`` tree, first
     - 0bbebed
     - lane
     - clock tree
     - +34.2
     - 0
     - +9.8 after 6,453 hold buffers
     - not run
     - not run
     - not recorded
   * - ``build/flow/dre_lane`` tree, chains by clock net
     - 0bbebed
     - lane
     - clock tree
     - +29.7
     - 0
     - +9.3 after 1,505 hold buffers
     - 19 at 25% layer reduction
     - not run
     - not recorded
   * - ``build/flow/dre_lane``
     - 0bbebed
     - lane
     - final
     - -91.1 (signoff, SS)
     - -2,438
     - -6.1 (signoff, FF), 1,159 + 309 hold buffers
     - 0 at 20%
     - 0 (DRT), drc check passes
     - 61,917 at synthesis / 8,719 cell area
   * - ``build/flow/dre_record`` tree, ICGx1 root gate
     - 0bbebed
     - record
     - clock tree
     - -78.4
     - not recorded
     - +7.6 after 801 hold buffers
     - about 8,800 gcells at 20%
     - not run
     - not recorded
   * - ``build/flow/dre_record`` tree, ICGx4, pin channels
     - 0bbebed
     - record
     - global route
     - +11.7 at the tree
     - 0
     - +9.7 after 402 hold buffers
     - 0 at 10%; repair then stopped on congestion
     - not run
     - not recorded
   * - ``build/flow/dre_top`` tree, partitions on their own trunk
     - 0bbebed
     - top
     - clock tree
     - -508 (scan ports only)
     - not recorded
     - -60.7 after 2,659 hold buffers
     - about 5,300 edges beside lane 1
     - not run
     - not recorded
   * - record run 6, west pins within the corridor's 64.8 um
     - 0bbebed
     - record
     - global route
     - +25.8 at the tree (40 ps margin counted)
     - not recorded
     - +9.4 at the tree
     - 240 edges at 10% after 30 iterations; stopped (GRT-0116)
     - not run
     - 12,012 um2 placed, 55%
   * - record run 7, pins within 40 um of the corridor line, 10.8 um west strip
     - 0bbebed
     - record
     - global route
     - +40.1 after the stage's repair (margin counted)
     - 0
     - +9.2 after 4 hold buffers
     - 0 at no layer reduction; about 100 gcells at 10%
     - 12,775 after 7 passes of detailed routing; stopped, not converging
     - 12,009 um2 placed, 55%
   * - top run 5, on the record run 6 views
     - 0bbebed
     - top
     - global route
     - -84.0 after the stage's repair
     - not recorded
     - -30.6 after 182 hold buffers
     - 0 at 20%
     - not run
     - not recorded
   * - top run 6, on the record run 7 views
     - 0bbebed
     - top
     - detailed route
     - -62.8 after the stage's repair
     - not recorded
     - -69.1 after 100 hold buffers
     - 0 at 20%
     - stopped at once: no path into the record's M6 pins (DRT-0255)
     - not recorded
   * - top run 7, M6 tracks on the record's
     - 0bbebed
     - top
     - final report (no GDS: the record's is not yet written)
     - -75.2 (``mac_tdata[9]``)
     - -1,166
     - -82.7 (``u_record/mac_tready``, fast)
     - 0 at 20%
     - 0 after 39 minutes
     - 28,331 nets routed
   * - lane ECO round (``build/flow/dre_lane``, not kept)
     - 0bbebed
     - lane
     - ECO after detailed routing
     - -91.1 before; not measured after
     - -2,438 before
     - -6.1 before
     - not applicable
     - over a million in the first pass with an extraction in the same
       session; 33,715 after the first pass with it in a session of its own,
       stopped there
     - 3,832 nets changed
   * - record run 8 try a: context column opened 86.4 um at the corridor,
       10.8 um west strip (``build/flow/dre_record``, variant ``ctxa``)
     - 0bbebed
     - record
     - global route
     - -30.2 at the tree (40 ps margin counted)
     - not recorded
     - +0.7 at the tree after 3 hold buffers
     - 69 gcells at 10% after 30 iterations, all at x 0 to 20 um, y 190 to
       200 um; stopped (GRT-0116)
     - not run
     - 12,092 um2 placed, 56%
   * - record run 8 try b: the same with a 5.4 um west strip (variant
       ``ctxb``, then ``base``)
     - 0bbebed
     - record
     - global route
     - +35.6 at the tree (margin counted); +9.0 after the stage's repair at
       5% (margin not counted)
     - 0 at 5%
     - +10.0 after 6 hold buffers at 5%
     - 47 gcells at 10% (the same corner); 0 at 5%
     - 8 after pass 34 of detailed routing (4 h 35 min), stopped unfinished;
       :doc:`balance`
     - 12,074 um2 placed, 56%
   * - record run 8 try c: gap 97.2 um, 5.4 um west strip (variant ``ctxc``)
     - 0bbebed
     - record
     - global route
     - +22.1 at the tree (margin counted); -7.9 after the stage's repair at
       10% (margin not counted)
     - not recorded
     - +6.8 at the tree; 4 hold buffers at global route
     - 0 at 10%
     - not run; try b was already in detailed routing
     - 12,073 um2 placed, 56%
   * - top run 8, partitions held back to the record, corridor edge rows out
     - 0bbebed
     - top
     - global route
     - -150.8 (``u_record/core_rst``) after the stage's repair
     - -11,889
     - -6.8 (``u_record/mac_tready``) after 2,442 and 123 hold buffers
     - 0 at 20%
     - detailed routing stopped for top run 9
     - not recorded
   * - top run 9, reset synchronizer at its loads, no dummy loads
     - 0bbebed
     - top
     - global route
     - -153.7 (``u_drain_control.update_target[22]``) after the stage's repair
     - -11,293
     - +7.4 after 1,876 and 359 hold buffers
     - 0 at 20%
     - see :doc:`balance`
     - not recorded
   * - top run 10, a strap pair east of the record strip (variant ``r10``)
     - 0bbebed
     - top
     - final report (no GDS: the record's is not yet written)
     - -122.6 (``u_drain_control.update_target[22]``)
     - -1,310
     - +7.5 at global route after 359 hold buffers
     - 0 at 20%
     - 0 after 5 passes, 44 minutes
     - not recorded
   * - record run 9: try c routed, 40-pass bound, 12 threads (``base``)
     - 0bbebed
     - record
     - signoff run (``build/signoff/dre_record_r9``)
     - -74.9 at SS (``u_walker.entry_delta[1][25]``)
     - -6,292 (294 endpoints)
     - -32.2 at FF (10 endpoints)
     - 0 at 10%
     - 0 after 17 passes, 1 h 34 min; drc passes
     - 12,635 um2, 58% (flow's final report)
   * - top run 11: partition branches repeated by hand (variant ``r11``)
     - 0bbebed
     - top
     - clock tree
     - -94.9 after the stage's repair
     - not recorded
     - +3.5 after 1,738 hold buffers
     - not run
     - not run
     - not recorded
   * - top run 12: east straps under the mesh's stubs, placed again (variant
       ``r12``)
     - 0bbebed
     - top
     - global route
     - -439.3 (``ctx_wdata[193]``, in a report on the saved database)
     - -8,722
     - -11.4 (``u_record/mac_tready``)
     - 7,095 edges at 20%; 0 with the MAC port buffers beside their ports
     - detailed routing stopped
     - 831 mm of half-perimeter wire at global placement
   * - top run 13: the record's pin front cut, placement timing-driven only
       (variant ``r13``)
     - 0bbebed
     - top
     - global route
     - +19.2 after the stage's repair
     - 0
     - -5.0 (``u_record/mac_tready``)
     - 0 at 20%
     - detailed routing stopped in its first pass
     - 755 mm of half-perimeter wire after legalization
   * - top run 14: top run 13's placement on record run 9's final views
       (variant ``r14``)
     - 0bbebed
     - top
     - signoff run, stopped in drc (``build/signoff/dre_top_r14``)
     - -65.0 (``record_data[420]``)
     - -1,666 (80 endpoints)
     - -32.2 at FF (``request_word[8]``)
     - 0 at 20%
     - 0 after 9 passes, 45 minutes; layout made on an older record abstract
     - not recorded
   * - top run 15: the whole top flow from the floorplan (variant ``r15``,
       then ``base``)
     - 0bbebed
     - top
     - signoff run (``build/signoff/dre_top_r15``)
     - -68.4 (``u_drain_chain.west_data[43]``)
     - -972 (46 endpoints)
     - -9.2 at FF (``request_data[9]``, 3 endpoints)
     - 0 at 20%
     - 0 after 6 passes, 46 minutes; lvs passes, drc fails on M6.W.2 and M7.W.2 at the grid's via stacks
     - 752 mm of half-perimeter wire after legalization
   * - record run 9's repair round after routing (variant ``eco``)
     - 0bbebed
     - record
     - repair round, stopped
     - not measured
     - not measured
     - not measured
     - not run
     - 64,528, then 9,089; stopped in the third pass by DRT-1231
     - 49 slew and 215 hold buffers, 487 resized cells
   * - top run 16: from synthesis on the final abstracts, bounded via stacks,
       leaves split (``base``, also variant ``r16``)
     - 0bbebed
     - top
     - signoff run (``build/signoff/dre_top_r16``)
     - -59.7 (``u_drain_chain.west_data[507]``)
     - -413 (33 endpoints)
     - -6.5 at FF (``core_rst``, 1 endpoint)
     - 0 at 20%
     - 0 after 7 passes, 43 minutes; lvs and drc pass
     - 733.6 mm of half-perimeter wire after legalization
   * - top run 16's repair round after routing (``base``)
     - 0bbebed
     - top
     - repair round, stopped
     - not measured
     - not measured
     - not measured
     - not run
     - 18,060, 1,255, 765, 293, 220, 207, 206 four times, 188 six times; stopped
     - 136 slew and 36 hold buffers, 133 resized cells
   * - record run 10: record run 9's placement, leaves split (variant ``r10``),
       not adopted
     - 0bbebed
     - record
     - signoff run (``build/signoff/dre_record_r10``)
     - -209.4 (``u_input.row_data[1][53]``)
     - -13,140 (359 endpoints)
     - -14.1 at FF (20 endpoints)
     - 0 at 10%
     - 0 after 17 passes, 1 h 59 min
     - not recorded
   * - lane run 2: lane run 1's placement, bank clocks fed, leaves split at
       50 um (``build/flow/dre_lane``)
     - 0bbebed
     - lane
     - tree
     - +40.5 against the 40 ps margin
     - not recorded
     - +9.8 after 829 hold buffers
     - not run
     - not run
     - not recorded
   * - lane run 2
     - 0bbebed
     - lane
     - global route, after repair
     - -17.6 (``u_copy.recent[68]``)
     - -24.9
     - +10.1 after 194 hold buffers
     - 0
     - not run
     - 612 slew buffers on 353 nets
   * - lane run 2
     - 0bbebed
     - lane
     - signoff run (``build/signoff/dre_lane_r2``)
     - -57.0 (``u_copy.recent[77]``)
     - -875 (59 endpoints)
     - -6.0 at FF (3 endpoints)
     - 0
     - 0 after 6 passes, 1 h 23 min; lvs and drc pass
     - 8,708.9 cell area
   * - top trial ``t17``: top run 16's placement, slew margin 25% and hold
       margin 20 ps
     - 0bbebed
     - top
     - global route, after repair
     - +11.8
     - not recorded
     - +20.0 after 330 hold buffers
     - 0
     - not run
     - 927 slew buffers on 692 nets
   * - top trial ``t17b``: as ``t17`` with M9 straps of 0.544 um at 3.6 um, from
       the floorplan on lane run 1's views
     - 0bbebed
     - top
     - detailed route
     - +11.4 at global route
     - not recorded
     - +20.0 at global route
     - 0
     - 0 after 6 passes (11,445, 2,649, 1,913, 120, 15, 0), 66 min at 4 threads
     - not recorded
   * - top run 17: from synthesis on lane run 2's views, M9 at 3.6 um, slew
       margin 25%, hold margin 20 ps (``build/flow/dre_top``)
     - 0bbebed
     - top
     - global route, after repair
     - +40.8 against the 40 ps margin
     - not recorded
     - +18.5 after 217 hold buffers
     - 0
     - not run
     - 511 slew buffers on 446 nets
   * - top run 17
     - 0bbebed
     - top
     - signoff run (``build/signoff/dre_top_r17``)
     - -33.0 (``u_drain_chain.west_data[327]``)
     - -76 (9 endpoints)
     - met at FF
     - 0
     - 0 after 8 passes, 45 minutes; lvs and drc pass
     - 811.0 mm of global-route wire
   * - top trial ``t18``: top run 17's placement, leaves split at 50 um
     - 0bbebed
     - top
     - tree
     - +31.7 against the 40 ps margin
     - not recorded
     - +5.7 after 2,038 hold buffers
     - not run
     - not run
     - 8 leaf buffers moved, 9 copies

   * - lane run 3: lane run 2's synthesis, M5 at 2.7 um and over the banks,
       repeated bank feeds, lead 60 ps, leaves split by span
       (``build/flow/dre_lane``, flow of 53aa289)
     - 0bbebed
     - lane
     - global route, after repair
     - +16.4 against the 40 ps margin
     - not recorded
     - +9.1 after 183 hold buffers (tree stage)
     - 0
     - 0 after 6 passes (42,712, 10,464, 8,654, 403, 5, 0), 1 h 51 min at 8 threads
     - 58 leaf buffers moved, 52 copies
   * - lane run 3
     - 0bbebed
     - lane
     - signoff run (``build/signoff/dre_lane_r3``)
     - -33.8 (``u_copy.recent[15]``)
     - -469 (37 endpoints)
     - -9.3 at FF (12 endpoints)
     - 0
     - 0; lvs, drc and ir pass (``ir`` failed on its stale pending row)
     - VSS 0.42%, VDD 0.41% static drop
   * - top run 18: lane run 3's views, register port and scan moved, lanes'
       margins closed to global routing, leaves split by span
       (``build/flow/dre_top``, flow of e72d11a)
     - 0bbebed
     - top
     - global route, after repair
     - +17.5 against the 40 ps margin
     - not recorded
     - +19.8 after 2,163 (tree) and 242 hold buffers
     - 0
     - 0 after 8 passes (13,040, 3,003, 2,360, 208, 67, 2, 2, 0), 55 min at 7 threads
     - 350 slew violations found at global route
   * - top run 18
     - 0bbebed
     - top
     - signoff run without drc, bench, coverage, mutants (``build/signoff/dre_top_r18``)
     - -28.7 (``u_drain_chain.west_data[134]``)
     - -168 (23 endpoints)
     - met at FF
     - 0
     - 0; lvs passes, drc not run
     - VSS 1.44%, VDD 1.66% static drop
   * - ECO round 1 on lane run 3 with wires (leaves split, hold and slew
       buffers; ``build/flow/dre_lane``, not kept)
     - 0bbebed
     - lane
     - ECO detailed route, stopped
     - +5.2 after 314 swaps (before routing)
     - 0
     - +5.4 after 30 hold buffers (before routing)
     - 0
     - 7,631 left after 64 passes in the session that DRT-1231 had stopped;
       405 after 3 passes in a fresh session
     - 2,890 nets opened
   * - ECO round 1 on lane run 3, swaps alone (``build/flow/dre_lane``)
     - 0bbebed
     - lane
     - ECO, swaps
     - +5.2 (ECO's own timing)
     - 0
     - -9.3 at FF
     - 0
     - routing unchanged
     - 314 cells to LVT, 3 slew drivers to LVT, 1 cell to RVT
   * - ECO round 1 on top run 18 (``build/flow/dre_top``)
     - 0bbebed
     - top
     - ECO detailed route
     - +4.9 (flow's final report)
     - 0
     - met (flow's final report)
     - 0
     - 0 after 5 passes (2,883, 323, 290, 4, 0), 37 min at 6 threads, 14.5 GB
     - 126 cells to LVT, 2 leaves split, 221 drivers upsized, 5 slew and 1 hold
       buffers; 1 slew miss (322.3 ps) in the final report
   * - ECO round 1 on record run 9, swaps alone (``build/flow/dre_record``)
     - 0bbebed
     - record
     - signoff run (``build/signoff/dre_record_r9e``)
     - -5.7 (4 endpoints)
     - -11 (4 endpoints)
     - -25.6 at FF (7 endpoints)
     - 0
     - routing unchanged; SIGNOFF OPEN, 23 checks pass
     - 1,088 cells to LVT, 27 slew drivers to LVT, 47 cells to RVT
   * - revision B's lane: ECO round of swaps alone on lane run 3 with ECO
       round 1, at 1.0 GHz (``build/flow/dre_lane``, variant ``revb``)
     - 0bbebed
     - lane
     - ECO, swaps, finished to GDS
     - +5.1 (flow's final report)
     - 0
     - -9.3 at FF (revision A's endpoints)
     - 0
     - routing unchanged
     - 2,033 cells one threshold faster (3.6%); SLVT 540 of 65,869 cells (0.8%)
   * - ECO round 1 with wires on lane run 3, from a clean database
       (``build/lane_eco_dbg``, copied into ``build/flow/dre_lane``)
     - 0bbebed
     - lane
     - signoff run, slack and electrical (``build/signoff/dre_lane_r3w``, stopped)
     - -21.8 (6 endpoints)
     - -83
     - -3.8 at FF (13 endpoints)
     - 0
     - 0 after 7 passes (22,297, 1,984, 1,371, 26, 1, 1, 0), 1 h 21 min at 8
       threads, 26.8 GB
     - 314 cells to LVT, 7 leaves split, 35 slew and 30 hold buffers; 2 slew
       misses (380.2 ps)
   * - ECO round 2 on the lane (``build/flow/dre_lane``, ``5_5_eco2``)
     - 0bbebed
     - lane
     - signoff run (``build/signoff/dre_lane_r3w3``)
     - +5.5
     - 0
     - +5.5 at FF
     - 0
     - 0 after 5 passes (3,452, 540, 498, 8, 0), 40 min at 8 threads, 27.1 GB
     - 41 cells to LVT, 2 to RVT, 9 slew buffers, 2 drivers upsized, 64 hold
       buffers; SIGNOFF PASS, 28 checks pass
   * - ECO round 2 on top run 18 (``build/flow/dre_top``, ``5_5_eco2``)
     - 0bbebed
     - top
     - signoff run (``build/signoff/dre_top_r18w``)
     - +8.1
     - 0
     - +13.8 at FF
     - 0
     - 0 after 4 passes (385, 119, 106, 0), 31 min at 7 threads, 13.4 GB
     - 5 slew buffers, 2 drivers upsized, 3 cells to LVT; SIGNOFF FAIL, 27 checks pass (drc among them), failed macros and record, levels open
   * - ECO round 1 with wires on record run 9, trial (``build/rec_eco_w``)
     - 0bbebed
     - record
     - ECO global route, stopped
     - +6.2 after the swaps (ECO's own timing)
     - 0
     - -17.5 after 655 hold buffers (ECO's own timing)
     - not finished
     - not run
     - 213 leaves split, 57 slew buffers; 9,692 nets opened; incremental
       global routing had not ended after 60 min
   * - revision B's lane on the lane of ECO round 2, at 1.0 GHz
       (``build/flow/dre_lane``, variant ``revb``)
     - 0bbebed
     - lane
     - signoff run (``build/signoff/dre_lane_revb_g``)
     - +5.1 at 1.0 GHz
     - 0
     - +5.5 at FF
     - 0
     - routing unchanged
     - 1,714 cells one threshold faster; SIGNOFF FAIL on clocks alone (port skew 51.17 ps against 50.0); SLVT 450 of 66,019 cells (0.7%)
   * - revision B's lane with the latest port leaf's two clock buffers in SLVT, at
       1.0 GHz (``build/flow/dre_lane``, variant ``revb``)
     - 0bbebed
     - lane
     - signoff run (``build/signoff/dre_lane_revb_i``)
     - +5.1 at 1.0 GHz
     - 0
     - +5.5 at FF
     - 0
     - routing unchanged
     - 2 clock buffers and 1,714 cells one threshold faster; port skew 45.70 ps against 50.0; SIGNOFF PASS, 29 checks
   * - record run 11, variant ``r11p``: gates copied, leaves split, denser grid
       (``build/flow/dre_record``), not adopted
     - 0bbebed
     - record
     - global route
     - +20.6 at the tree stage
     - not recorded
     - +12.0 at the tree stage
     - 27 edges (22 on M5), failed
     - not run
     - latest port register 26.4 ps after the mean at the tree stage (70.4 in record run 9)
   * - record run 11, variant ``r11c``: gates copied, leaves split
     - 0bbebed
     - record
     - detailed route, ended by the out-of-memory killer
     - -9.6 at global route
     - -42.6
     - met after 363 hold buffers
     - 0
     - 15,268 after the second pass
     - 146 copies of 52 clock gates; latest port register 46.9 ps after the mean at the tree stage
   * - record run 11, variant ``r11m``: gates copied, leaves split, banks' own M5 straps
     - 0bbebed
     - record
     - detailed route
     - -2.1 at global route
     - -2.1
     - met after 1,723 + 52 hold buffers
     - 0
     - 4 after 40 passes at 12 threads (5 h 19 min), all on copied gates' root wires (:doc:`record_run11`)
     - M3 68.3%, M5 46.4% at global route; up to 51 gates and root buffers within 3 um
   * - record run 11, variant ``r11s``: as ``r11m``, with the clock gates in slots of
       4.32 um through the tree (``CLOCK_GATE_SLOT``), from ``r11m``'s placement
     - 0bbebed
     - record
     - detailed route, ECO round placed
     - -6.3 at global route; -2.5 after the round's repairs, before its wires (routed extraction, ``drain_valid`` at 380 ps)
     - -8.4 at global route
     - met after 1,927 + 440 hold buffers; -5.9 before the round, 31 hold buffers placed
     - 0
     - 0 after 22 passes at 12 threads (3 h 3 min); the round's routing stopped three times on DRT-1231 (:doc:`record_run11`)
     - at most 12 gates and root buffers within 3 um; latest port register 40.4 ps after the mean at the tree stage
   * - top run 19: the top from its floorplan on the lane's final abstract, ECO
       rounds 1 and 2 with wires and round 3 of swaps (``build/flow/dre_top``)
     - 0bbebed
     - top
     - signoff run (``build/signoff/dre_top_r19``)
     - +14.4
     - 0
     - +7.7 at FF
     - 0
     - 0 after 7 passes (35 min); rounds clean after 5 and 6 passes; drc and lvs pass
     - SIGNOFF OPEN, 28 checks pass (macros among them); open: levels (the record)
   * - record run 12: the mended RTL from synthesis, hold at the banks
       repaired after global routing, ECO round 1 with wires, round 2 of SLVT
       swaps, round 3 with the word 5 registers clocked later
       (``build/flow/dre_record``, :doc:`record_run12`)
     - 90eb760
     - record
     - signoff run (``build/signoff/dre_record_r12e3``)
     - +5.3 (-50.2 at global route, -53.6 after round 1's repairs, -27.6
       after round 2)
     - 0
     - +4.7 at FF
     - 0
     - 0 after 20 passes at 12 threads (3 h 48 min); round 1 clean after 15
       passes in its second session (DRT-1231 stopped the first); round 3
       clean after 10 passes (2 h 31 min)
     - SIGNOFF FAIL on the stale slack row (removed); 24 checks pass; open:
       port skew 118.2 ps, IR 0.501% on VSS
   * - top early IR estimate: the top on the partitions' placed views
       (``build/flow/dre_top``, :doc:`record_run12`)
     - 90eb760
     - top
     - detailed route bounded at 5 passes; power and ir alone
     - not judged
     - not judged
     - not judged
     - 957 edges, routed with congestion allowed
     - 507 after 5 passes
     - the planned bumps as sources; see :doc:`record_run12`
   * - top early IR estimate with M8 straps over the partitions
       (``flow/scripts/pdn_top_m8.tcl`` on the same routed database,
       ``build/signoff/dre_top_early_ir_m8b``, :doc:`record_run12`)
     - 90eb760
     - top
     - power and ir alone
     - not judged
     - not judged
     - not judged
     - as above
     - as above
     - ir: VSS 4.69%, VDD 3.58% at the lanes' power nodes; the top's cells
       2.50% and 2.33% (estimates)
   * - record run 13: port registers balanced at the tree stage, bank buffers
       on the VSS M5 strap (``build/flow/dre_record``, flow of 4a1f398,
       :doc:`record_run13`)
     - 90eb760
     - record
     - global route; detailed routing not finished
     - -32.9 (-23.0 at the tree stage)
     - -319.4
     - +6.7 at the tree stage; 10.0 at the banks' inputs at FF after their
       repair
     - 0
     - 17 after 20 passes at 14 threads (3 h 55 min), not finished
     - port registers 14.5 to 48.6 ps after the registers' mean at global
       routing with placement's estimate (41.7 ps before to 119.9 ps after
       without the balancing)
   * - lane run 4: lane run 3's flow again from synthesis
       (``build/flow/dre_lane``, :doc:`record_run13`)
     - 90eb760
     - lane
     - global route
     - +9.0
     - 0
     - 215 hold buffers at global routing
     - 0
     - not run
     - detailed routing not started: it needs about 27 GB, as the record's
       does, and the two can't run together
   * - record run 14: record run 13's flow again from synthesis, detailed
       routing bounded at 18 passes (``build/flow/dre_record``, flow of
       4a1f398, :doc:`record_run14`)
     - 90eb760
     - record
     - global route; detailed routing not finished
     - -32.9 at global route, as record run 13
     - -319.4 at global route
     - as record run 13 to global routing
     - 0
     - 52,732, 15,532 and 14,063 after 3 passes at 14 threads (3 h 37 min); stopped with the session
     - no routed database; bounded at 18 passes on the command line, not reached
   * - lane run 5: lane run 3's flow again from synthesis
       (``build/flow/dre_lane``, :doc:`record_run14`)
     - 90eb760
     - lane
     - global route
     - +9.0
     - 0
     - 215 hold buffers at global routing
     - 0
     - not run
     - lane run 4's figures again; detailed routing not started beside the
       record's (27 GB each)
