Routing the record and the top, and the ECO round
=================================================

This pass moved the record's west pins to face the corridor, routed the record
and the top again, and added a post-route ECO round to the flow
(``flow/scripts/eco.tcl``, ``make eco-LEVEL``). Figures are from the flow's
logs at the slow corner unless a sign-off run is named. Figures that involve
the banks rest on their typical-only view and are estimates.

Record pins within the corridor
-------------------------------

With the record's context pins 40 to 100 um above the corridor line, the top's
global routing kept about 2,800 edges of overflow in the 6.48 um channel beside
lane 1 (:doc:`clock_trees`). All 1,120 west pins now stand on M4 and M6 around
the corridor line (``flow/scripts/pins_dre_record.tcl``).

.. list-table::
   :header-rows: 1

   * - record floorplan
     - record global route
     - top global route
   * - pins within the corridor's 64.8 um, west strip 5.4 um
       (``build/flow/dre_record``, record run 6)
     - 240 edges of overflow after 30 iterations, all in the west strip and
       over the context column at the corridor (M3 63, M4 17, M5 69, M6 91)
     - 0 overflow (top run 5, on the record's placed and clocked views);
       setup -84.0 ps at a clock gate's enable and hold -30.6 ps at
       ``u_record/mac_tready``, as the last line of the stage's repair gives
       them
   * - pins within 40 um of the corridor line, west strip 10.8 um
       (record run 7)
     - at a 10% layer reduction, about 100 to 120 gcells of overflow after 15
       to 30 iterations, in rounds that dropped the clock nets' spacing rules,
       at the west strip around the corridor line, on ``ctx_wdata``,
       ``drain_data`` and ``ctx_rdata``; without a reduction, 0
     - 0 overflow (top run 6); setup -62.8 ps at ``mac_tdata[9]`` and hold
       -69.1 ps at ``u_record/mac_tready``, as the last line of the stage's
       repair gives them

The record's context column stands 8.36 um wide right behind the west strip,
and its macros block M1 to M4, so every wire from the west pins either crosses
the column on M6 or runs along the strip to one of its ends. At 5.4 um the
strip had too few tracks for that; at 10.8 um, and with the pins 7.6 um beyond
the corridor at each end, about half the overflow remained at a 10% layer
reduction.

Two ways on were tried side by side from the same clocked record. Letting
global routing end with the overflow (``-allow_congestion``) needed the
stage's incremental routes and its parasitics from the routes taken out,
since both stop on a congested result (GRT-0116, EST-0005). Without any layer
reduction, global routing ended with no overflow after 30 iterations (usage
M2 to M6 33.9% in all), and the stage's repair then ran: setup +40.1 ps
against the 40 ps margin and hold +9.2 ps after 4 hold buffers (record
run 7). The record now routes without a reduction
(``flow/dre_record/config.mk``), and the congested way was dropped.

Record run 7's detailed routing
-------------------------------

Detailed routing of record run 7 (8 threads, about 24 GB) converged too slowly
to finish, and was stopped in its eighth pass after 3 hours 10 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - record run 5 (pins spread, 10% reduction)
     - record run 7 (pins at the corridor, no reduction)
   * - 0
     - 49,122
     - 69,149
   * - 1
     - 13,314
     - 31,661
   * - 2
     - 11,494
     - 30,184
   * - 3
     - 1,378
     - 16,392
   * - 4
     - 466
     - 14,046
   * - 5
     - 262
     - 13,134
   * - 6
     - 166
     - 12,775
   * - 7
     - 104
     - 12,558 at 90% of the pass; stopped

After pass 5, the violations lie where the west pins enter (x 0 to 10 um,
y 120 to 180 um) and in the logic between the two macro columns near the
corridor line (x 20 to 50 um, y 140 to 180 um). They are mostly end-of-line
keep-outs and shorts on M3 (6,027 of 13,134 on M3, 2,161 on M4, 2,018 on M5),
on the ``ctx_rdata``, ``ctx_wdata`` and ``drain_data`` nets
(``5_route_drc.rpt-5.rpt``). Global routing without a layer reduction showed
no overflow there because it counted every track; detailed routing cannot use
them all where 1,120 pins enter over 77 um and each needs an M3 track to fan
out in the 1.08 um between the die edge and the core. The next floorplan of
the record needs more room at that edge (a wider west margin, or the pins
three tracks apart over a longer span) rather than a lower layer reduction.

The top's partition pins on M6
------------------------------

The first detailed route of the top (top run 6) stopped after three minutes
with DRT-0255: no path into the record's ``drain_data`` pins on M6. The record
stands 6.48 um up the top, which is no whole number of M6's 0.064 um pitch, so
the record's M6 pins lay 0.016 um off the top's M6 tracks, inside the record's
obstruction. The top now lays its M6 tracks from the record's origin
(``flow/scripts/pins_dre_top.tcl``). M4's 0.048 um pitch divides 6.48 um, so
the M4 pins were on track already.

The routed top
--------------

.. image:: top_routed.png

The routed top (``build/flow/dre_top``, top run 7, on the record's clocked
views of record run 7 and the routed lane's views): four lanes and the record
strip (orange), the corridor's and the channels' cells (blue). Global routing
ended without overflow (usage M2 to M7 18.9% in all), and detailed routing
reached no violation after 39 minutes at 6 threads (15 GB at most). Its clock
tree held the top's registers back to 582 to 694 ps with 5 pad buffers against
the partitions' 704 ps read from their slow views.

.. image:: top_congestion.png

Routing congestion of top run 7, as the flow's final report draws it
(``final_congestion``, scaled down with ImageMagick): the partitions are
blocked (dark red), and the corridor's use runs highest in the middle of its
northern half and at its east end, before the record's pins.

The flow's final report on it, with the partitions' views, read at the slow
corner for setup and the fast corner for hold:

.. list-table::
   :header-rows: 1

   * - check
     - worst
     - where
   * - setup, ``core_clk``
     - -75.2 ps (TNS -1,166 ps)
     - ``mac_tdata[9]``, from the record's view to the port's 400 ps budget;
       then the record-side drain registers ``record_data[*]`` at -56 to
       -23 ps
   * - hold, ``core_clk``
     - -82.7 ps
     - ``u_record/mac_tready`` from the port, then ``u_record/drain_data[*]``,
       ``replay_time[*]`` and ``ctx_wdata[*]`` at -22 to -15 ps
   * - setup and hold, ``reg_clk``
     - +4,119 ps, +13.2 ps
     -
   * - scan ports in the functional mode
     - no path
     - none from ``scan_in``, to ``scan_out`` or through a partition's
       ``scan_in`` (``report_checks`` on ``6_final.odb``)
   * - static drop, the flow's own analysis
     - VDD 0.72%, VSS 17.9% (113 mV)
     - VSS only, in the corridor's first and last rows, where they meet the
       lanes' halos, and in the rows east of the record strip

A partial sign-off run on the routed top (``signoff run signoff/dre_top.toml
--only parasitics,slack,clocks,electrical``, ``build/signoff/top_r7_timing``;
the partitions timed by their Liberty views, not flat, with record run 7's
clocked views) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - parasitics
     - pass (3 of 3)
   * - clocks
     - pass (16 of 16): clock-pin slew, and port registers within their
       bound of the mean arrival, at every corner
   * - slack
     - fail: setup -55.7 ps at SS from ``u_lane1/drain_valid`` to
       ``record_data[435]`` (84 of 11,230 endpoints, -1.09 ns in all);
       ``mac_tdata[9]`` -111.3 ps against its output budget; hold -100.2 ps
       at TT and -98.5 ps at FF from ``mac_tready`` into the record (186
       endpoints at FF, -2.2 ns in all)
   * - electrical
     - fail: 128 pins over the 320 ps slew limit at SS (worst 499 ps); no
       port buffer on ``scan_in[10]`` and ``scan_out[11]``

The hold misses at the record's inputs are read against the record's clocked
views, whose latencies are those of the record before routing; the top is to
be judged again on the routed record's views. The
port misses at the MAC need the MAC budget of the top and the record looked at
together. The VSS drop lies in the corridor's first and last rows. Their VSS rails, at
126.36 and 189.0 um on the edges of the lanes' halos, have vias up to M5 only
at the channels' ends (3 each, against 80 on every inner rail), because the
corridor's VSS straps on M5 end at the next VSS rail inside (126.88 to
188.48 um). A partition grid whose halo stopped 0.054 um short of the
placement halo left those vias as they were (top run 8, stopped after the
floorplan and taken out again). Keeping those two rows free of cells, or
straps that reach the halos' edges, is left to the next pass. The flow's
analysis feeds the mesh at every top strap, so sign-off with bump sources is
the figure that counts, and it has not run.

The record's netlist mismatch
-----------------------------

Record run 5's final netlist differed from synthesis at one bank input, and the
restitch's handling of a shared port buffer was suspected and changed
(d4fce23). Record run 7, built with that change, still failed ``equiv``, at
other points and for another cause, from its tree stage on (8 to 12 of 14,538 registers and one of
1,736 bank inputs, ``signoff run --only equiv`` on copies of the record's
``signoff/dre_record.toml`` naming each stage's database), while its placed
database passed. The second chain stitch after the tree moves ``scan_out[1]``
onto a new chain end and leaves the old chain end's net, which placement had
buffered and which still drives logic, under the name ``scan_out[1]``. A
netlist written out by names then has two nets of one name, and they become
one: the old chain end's loads (through a buffer to bank 5's
``wdata_in[45]``) were joined to the new chain end (``u_input.row_data[5][43]``,
whose loads feed ``beat_data[43 + 64k]``). With that net renamed, the same
clocked database passed ``equiv`` (6 of 6 items). The stitch now renames the
released net (``flow/scripts/scan_util.tcl``), the ECO's port buffers do the
same, and the finishing stage renames any net that carries a port's name
without the port (``flow/scripts/final_prepare.tcl``); the routed top had one
such net (``scan_out[10]``), the routed lane none, and record run 5's filled
database none, so its own mismatch is not of this kind and is not explained
further.

The ECO round
-------------

Detailed routing adds wire that placement and global routing did not see. The
routed lane missed setup by 91 ps on the bank read nets and had 192 slew misses
(:doc:`signoff`), and nothing in the stock flow repairs after detailed routing.
The ECO round reads the routed layout with its fill cells and the parasitics
of its own extraction, buffers output ports that meet logic without a buffer,
runs ``repair_design`` and ``repair_timing`` for setup and then hold, lets
only new and resized cells move, removes the wires of every net whose pins or
connections changed, and routes those nets again.

.. list-table::
   :header-rows: 1

   * - lane ECO try
     - repair
     - detailed routing's first pass
   * - extraction in the ECO's own session
     - 54 buffers and 3 resizes for slew, 364 resizes, 213 pin swaps and 4
       clones for setup, 160 hold buffers, 2 port buffers; 3,832 nets changed
     - 1,240,375 violations at 40%; stopped
   * - the same, with guides only on the changed nets
     - the same
     - 1,244,095 violations at 30%; stopped
   * - the unchanged layout, no ECO (a test of detailed routing alone)
     - none
     - 382 violations at 30%; stopped
   * - extraction in a session of its own (``flow/scripts/eco_extract.tcl``)
     - the same as the first try
     - 11,886 violations at 30% and 33,715 at the end of the first pass after
       45 minutes at 6 threads; stopped there to free memory for the record
   * - threshold swaps only, no new wires
     - 1,110 cells from RVT to LVT
     - no routing; setup stayed at -91.1 ps (TNS -2,438 to -2,372 ps), slew
       misses 192 to 187, so the try was dropped

An extraction inside the ECO's session left the wires in a state that
detailed routing read as over a million violations; with the extraction in a
session of its own, the first pass came out as an ordinary one. The worst
lane paths run from the banks' outputs through long wires into flops, with no
RVT cell on them, so threshold swaps cannot reach them: they need the
buffers of the full round. The ECO round is in the flow (``make eco-LEVEL``;
``make final-LEVEL`` does not call it), but no level has finished it in this
pass.
