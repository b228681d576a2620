Design review
=============

The plan was checked before design work by working concrete cases through it:
sizes and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each case
below shows a fault, and the plan now carries its fix. The first fourteen come
from the review of the plan. The last four come from a second review of the
block-order, DMA and register rules, which the first fixes had changed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 17 10

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - At 16 bytes a write, a sequence of L bytes takes ceil(L/16) cycles. A
       66-byte frame breaks into sequences of 8 to 24 bytes and decodes at about
       11.4 B per cycle, so four lanes reach about 45,700 per kcycle, short of
       56,000.
     - high
     - The workload is fixed as the simple IMIX with stated payload, and the
       lane rate is derived from its sequence lengths before the RTL. The parser
       puts a literal run and its match in one write, and a second short
       sequence too when both fit.
     - ``+test=workload``, with the total and each lane's rate
     - run, passed (58,189 in the bench check of ``build/verif/mutants``)
   * - 2
     - After writes of 3, 4 and 16 bytes and two more, a match at offset 55
       reads a word five writes old from the bank, at the same edge at which an
       older write still lands in it. A bank returns unknown data there.
     - high
     - The hazard is taken per word. The lane keeps the last 64 written bytes by
       position and takes every source byte within 64 bytes of the write pointer
       from them, so no word is read at the edge where it is written.
     - ``+test=history``, short sequences followed by matches at every offset
       from 1 to 80, with the memory model returning the stored word inverted
       on such a read and printing a line
     - run, passed
   * - 3
     - 66-byte frames need two MAC beats but arrive 1.73 cycles apart at line
       rate. The backlog grows 0.27 cycle a frame until the four-cycle release
       bound breaks, and the registered drain chain can't be stopped at once.
     - high
     - The release bound counts from the later of the time match and the cycle
       after the previous packet's last beat. The record partition returns
       credits to the drain chain. The specification states that line rate is
       not promised for 65 to 127-byte frames.
     - ``+test=stalls``, a burst of back-to-back small frames under a release
       latency assertion, and long MAC stalls
     - run, passed
   * - 4
     - A 3,056-byte block ends 48 bytes into row 47. Draining 64 rows wastes 17
       of them, and draining 48 sends 16 stale bytes that the record parser
       takes for a header.
     - medium
     - The lane passes the decoded length. The top drains ceil(length/64) rows
       and marks the last with ``drain_last`` and its valid byte count.
     - ``+test=lengths``, blocks of every length in 8-byte steps modulo 64
     - run, passed
   * - 5
     - Block 9 fails its CRC and is skipped. Its stamp deltas are lost, so every
       later packet leaves early, and flows with a packet in block 9 rebuild all
       later headers from a stale context.
     - high
     - Blocks are self-contained. The header carries the absolute stamp of the
       first record, and each flow's first record in a block is coded against a
       cleared context.
     - ``+test=errors``, CRC and offset errors in mid-stream, every later packet
       checked against the model
     - run, passed
   * - 6
     - A core reset alone while the DMA holds the last beat of an old block.
       After the reset that beat is taken first, lane 2 fails it, the top skips
       slot 2 and the replay stays out of order. A reset in mid-frame drops
       ``mac_tvalid`` without ``mac_tlast``, and the MAC joins two frames.
     - high
     - Blocks carry a sequence number. The top drains by sequence number, drops
       blocks behind the expected one and skips a failed one. A frame cut by a
       core reset is closed with ``mac_tuser``.
     - ``+test=core_reset``, a reset in each cycle of a block transfer and of a
       MAC frame
     - run, passed
   * - 7
     - A core reset alone while the core answers a register read clears the
       acknowledge and read data in the middle of the crossing. The host takes
       zero or a changing word as a good read.
     - high
     - The core end of the handshake completes an access in flight once, with
       stable data. A new access waits until the core reset has ended.
     - ``+test=core_reset``, ``+test=reg_reset`` and ``+test=both_resets``, a
       reset in each cycle of a register read and write
     - all three run, passed
   * - 8
     - With the root clock gates closed at idle, a core reset reaches no flop.
       Inferred gates have their test enable tied low, so shift misses their
       flops. Packets that wait for a far stamp look idle and are never
       released.
     - high
     - Root enables come from ungated top flops that are forced open during the
       core reset. Every gate's test enable is ``scan_en``. A release buffer
       that holds packets counts as busy.
     - ``+test=idle``, a reset after idle with the gates closed and a release
       after a long idle, and the scan shift simulation through every chain
     - ``+test=idle`` run, passed; scan shift simulation not run
   * - 9
     - A register write to flow 7's context lands between a packet's context
       read and its write back. The result matches neither order of the two.
     - medium
     - A register access to a context takes its own slot in the context
       pipeline and is ordered by its forwarding. The 256 bits are staged and
       committed in one slot.
     - ``+test=registers``, context writes and reads interleaved with packets of
       the same flow
     - run, passed
   * - 10
     - The banks' typical-only view asks 50 ps of hold at every corner. Some
       10,000 bank input pins need about two buffers each, about 20,500 cells
       or 16% of the design, which ``LANE_BYTES`` can't steer.
     - high
     - The banks are clocked about 40 ps ahead of the flops that drive them,
       and the HB delay cells are freed for hold repair. ``LANE_BYTES`` is set
       after a trial placement with hold repair.
     - the trial placement's hold buffer count, recorded in ``runs/``
     - not run
   * - 11
     - The plan took 56,000 per kcycle as enough whatever ``LANE_BYTES`` is. At
       16 the drain's and the MAC's peak of 64 B per cycle leaves no headroom.
     - high
     - Each lane must sustain 14 to 16 B per cycle and the total at least four
       times 14. ``LANE_BYTES`` is set for rate first and cells second. The
       width is not the sustained figure, since a width of 14 can't sustain 14
       with any sequence overhead.
     - ``+test=workload``
     - run, passed (58,189 in the bench check of ``build/verif/mutants``)
   * - 12
     - The requirements describe blocks on one stream dealt out by the
       dispatcher, but the plan needs the DMA to interleave four open blocks by
       ``dma_tdest`` under ``dma_lane_ready``. With blocks in order and an
       8-beat FIFO, four lanes give about 20 B per cycle at 2:1.
     - high
     - The DMA's duty is stated in the interface and the integration notes. The
       engine stays correct with a DMA that sends blocks one after another, at
       one lane's rate. The alternative, 64 beats of buffer in each lane, is
       beyond the memories.
     - ``+test=inorder``, checked for correct output
     - run, passed
   * - 13
     - A corridor 45 um high carries about 1,200 east-west wires, but M4 and M6
       give about 1,160 tracks there after straps and the stock adjustment.
     - medium
     - The corridor is 64.8 um high. The die, first estimated at 425 um by
       265 um, is 509.328 um by 315.36 um in :doc:`floorplan`.
     - the top's global route, with its congestion map in ``runs/``
     - run: top run 7 routes globally without overflow (M2 to M7 at 18.9%)
       and in detail without violation, once the record's pins face the
       corridor; map in ``runs/routing.rst``; top run 9, with the partitions'
       clocks balanced, likewise (``runs/balance.rst``); top run 15, with the
       rows in front of the record's west pins cut after top run 12's logic
       crowded them, routes without overflow and without violation, and its
       GDS passes the ``routing`` and ``lvs`` checks (``runs/closure.rst``);
       top run 16, rebuilt from synthesis, likewise (``runs/leaves.rst``);
       top run 17, with the denser M9 mesh, likewise (``runs/top_run17.rst``);
       top run 18, with the lanes' margins closed to global routing, likewise
       (``runs/top_run18.rst``)
   * - 14
     - The lane banks draw 1.6 W/mm2. At that density the drop from the bumps
       alone reads 1.3% to 2.7% at the top, against a planned top share of
       2.0%.
     - medium
     - The drop is divided as 0.5% in each partition and 2.5% at the top.
       Bumps are modelled as pad footprints on the M9 straps.
     - the ``ir`` check at every level
     - run in part: with every M9 strap as an ideal source, not the bump
       model that this case chose, the top reads VSS 1.43% and VDD
       1.65% against 2.5% (top run 17, ``build/signoff/dre_top_r17``,
       ``runs/top_run17.rst``), after 3.85% in top run 16, and VSS 1.44% and
       VDD 1.66% in top run 18 (``build/signoff/dre_top_r18``); the lane
       passes its 0.5% share with VSS 0.42% and VDD 0.41% (lane run 3,
       ``build/signoff/dre_lane_r3``, ``runs/lane_run3.rst``), after 1.00% in
       lane run 2; the record misses it with 0.501% on VSS and 0.464% on
       VDD (record run 12, ``build/signoff/dre_record_r12e3``), after 0.84%
       in record run 9 (``runs/closure.rst``), and record run 14, whose bank
       buffers stand on VSS M5 straps, has not run the check, since its detailed routing did not finish
       (``runs/record_run14.rst``);
       estimates, since the banks have a typical view only; with the bump
       sources of ``signoff/dre_top.toml`` (60 bumps a rail, 20 um pads), an
       early top on the partitions' placed views reads VSS 11.73% and VDD
       12.32% (``build/signoff/dre_top_early_ir2``,
       ``runs/record_run12.rst``), and its rows east of the record strip read
       11.96% on VDD with the top's cells alone, since pdngen's M8 straps
       stop at every partition's halo; with M8 straps drawn over the
       partitions (``flow/scripts/pdn_top_m8.tcl``) the same top reads VSS
       4.69% and VDD 3.58% at the lanes' power nodes and 2.50% and 2.33% at
       its own cells (``build/signoff/dre_top_early_ir_m8b``): the top misses
       its 2.5% on that estimate, and no finished top has run the check
   * - 15
     - Block E is lost and block E + 4 reaches its lane. The top waits for E
       on that lane for ever, and every later block stalls behind it.
     - high
     - A good block ahead of E means block E was lost. The top counts it in
       ``COUNT_LOST``, advances E and keeps the offer. When the DMA will not
       send block n, the controller first stops the DMA from starting any
       block on lane n mod 4, then reads ``STATUS`` and ``EXPECTED_SEQ``, in
       that order, until ``EXPECTED_SEQ`` has passed n. Whenever
       ``EXPECTED_SEQ`` reads n and the lane reads idle, it writes ``SKIP``,
       which advances E, and waits until ``EXPECTED_SEQ`` has changed; then
       it lets the DMA go on with that lane. This holds wherever the loss is
       in the recording.
     - ``+test=errors``, a block missing in mid-stream, and
       ``+test=registers``, a block withheld and passed over with ``SKIP``
     - both run, passed
   * - 16
     - The DMA sends a beat for lane k in the cycle in which
       ``dma_lane_ready[k]`` falls, and another before it has reacted, into a
       full FIFO. If the engine holds the beat, lane k waits for a free buffer
       behind the drain, the drain waits for a block of another lane, and that
       lane's beats are stuck behind the held one. The engine deadlocks.
     - high
     - Up to two beats may follow the fall of ``dma_lane_ready[k]``, and it is
       deasserted while the lane still has room for them. A beat outside the
       rule is dropped and counted in ``COUNT_OVERRUN``.
     - ``+test=workload`` and ``+test=stalls``, with a DMA that uses both beats
       of slack and ``COUNT_OVERRUN`` checked at 0, and ``+test=errors``, with
       four beats outside the rule counted
     - all three run, passed
   * - 17
     - The expected sequence number has no defined start. After a core reset or
       at a new replay, the first blocks are taken as stale or as lost depending
       on what E happened to hold.
     - high
     - The controller loads ``EXPECTED_SEQ`` before each replay and after each
       core reset. The DMA discards blocks older than E, including one that a
       reset cut part way.
     - ``+test=core_reset``, a restart after each reset, and
       ``+test=registers``, ``EXPECTED_SEQ`` loaded two behind and one ahead;
       every run loads ``EXPECTED_SEQ`` before its first beat
     - both run, passed
   * - 18
     - A register access to a context waits behind packets that are stalled in
       the context pipeline by a stopped MAC or a replay time far behind, and
       the host's access never completes.
     - medium
     - Packets enter the context pipeline only once their space in the release
       buffer is reserved, and a register access gets a slot within 64 cycles
       whatever the MAC and the replay time do.
     - ``+test=registers``, a context access with the MAC stalled and the
       release buffer full, acknowledged within 72 ``core_clk`` cycles; a
       replay time held behind is not tried on its own
     - run, passed

Every bench run of ``design.json`` (the eleven named above and
``+test=smoke``) has been run on the RTL of commit 0bbebed with ``signoff run
signoff/dre_top.toml --only bench,mutants`` (``build/verif/mutants``), and all
twelve pass. The figure of cases 1 and 11 is recorded in :doc:`workload`.

Two flow runs have not been run yet: the hold buffer count after a trial
placement with hold repair (case 10) and the ``ir`` check of each level's
routed layout with bump sources at the top (case 14). The top's global route
with its congestion map (case 13) has run (:doc:`../runs/routing`). The one
hold repair so far, after the lane's stock clock tree in
lane run 6 of :doc:`floorplan`, did not count its buffers. The scan shift
simulation of case 8 has not been run, although the top's chains 10 and 11 are
now stitched in its placement (``build/top_flow2``).
Each result goes into ``runs/`` when it exists.
