Testbench
=========

The top-level testbench ``tb/dre_tb.sv`` (module ``dre_tb``) drives the ports of
``dre_top`` as the DMA, the MAC, the replay clock and the register host would,
and compares everything that leaves the engine with the generated cases in
``tests/cases/`` (see :doc:`verification`). It was written from
:doc:`interface` and :doc:`verification`, without the RTL's internals. One
check also rests on the parser's rule in :doc:`lane` (see `Checks`_). It
instantiates the design once as ``dut``, overrides no parameter, reaches into
no instance, uses no DPI and writes no file. It is built with
``verilator --binary --timing`` and runs from the project root, once per run
below, with ``+period_ns=`` appended for ``core_clk``.

Structure
---------

One process on the rising edge of ``core_clk`` does the cycle work: it drives
the DMA, ``mac_tready`` and ``replay_time``, checks the MAC and DMA ports, and
tracks the core reset. A second process on ``reg_clk`` checks the register
handshake. The run's sequence is a plain task per run, which changes the drivers'
modes on falling edges so that it never races the cycle process.

- Clocks. ``core_clk`` takes its period from ``+period_ns``. ``reg_clk`` runs at
  10.037 ns, with a random start phase and up to 20 ps of jitter on each half
  period, so its edges walk across the core cycle at either core period.
- DMA. Each lane's beats are kept in file order. The interleaving driver takes
  the next beat of a randomly chosen lane whose ``dma_lane_ready`` allows it;
  the in-order driver sends the file order as it stands. Both honour ``gap``.
  The driver sees ``dma_lane_ready`` 0, 1 or 2 edges late, and sends a beat after
  a fall only within the two-beat allowance, so every beat it sends keeps to the
  rule. One beat can be held back while the others go on.
- MAC. ``mac_tready`` is always high, random, random with stalls of 100 to 800
  cycles, or held low.
- Replay time. It either counts one a cycle from 10^6 above the case's highest
  stamp, or holds a value that the sequence steps.
- Register host. It works on the falling edge of ``reg_clk``, raises
  ``reg_req`` with the other inputs, waits for ``reg_ack``, lowers ``reg_req``
  and waits for ``reg_ack`` to fall. It drops its request when ``reg_rst_n``
  falls, as a host reset with the port would.

Checks
------

Every check fails the run with an ``ERROR`` line, and the last line is
``BENCH PASS`` or ``BENCH FAIL`` with the count and the first error.

- Each MAC beat taken is compared with ``mac.hex``: the kept bytes of
  ``mac_tdata``, ``mac_tkeep`` and ``mac_tlast`` exactly, and ``mac_tuser`` on
  the last beat. A beat beyond the case, or a case not finished in time, fails.
- A beat that waits for ``mac_tready`` must stay as it is.
- A packet's first beat may be on the port only once ``replay_time`` at the port
  has reached its stamp (unsigned) in an earlier cycle.
- Where packets are known to wait in the release buffer, the first beat must be
  on the port at most four cycles after the later of the first cycle with
  ``replay_time`` at or past the stamp and the cycle after the previous packet's
  last beat was taken.
- At the end of each case every counter is read and compared with
  ``summary.hex`` (``COUNT_OVERRUN`` with 0), and ``STATUS`` must read 0.
- A block whose header alone shows a length error (``decoded_length`` or
  ``compressed_length`` out of range) must be judged while the DMA holds back
  its last beat. Length is the highest code, so the lane's result is final once
  the header is read, and :doc:`lane` ends a block's ops at once on an error.
  The bench reads ``COUNT_LENGTH_ERRORS`` every 100 cycles, 40 times at most,
  and expects it to count every block with a length error whose sequence
  number is not after the held one's.
- Core reset. The reset acts three edges after ``core_rst_n`` is first sampled
  low, so the registered outputs show it from the fourth edge and release in
  the same way. In that window ``dma_tready`` and ``dma_lane_ready`` must be low
  and ``mac_tvalid`` low except for one closing beat (``mac_tlast``,
  ``mac_tuser``, ``mac_tkeep`` = 1) after a frame that the reset cut. That
  beat must come before anything else, and it must be taken once. No packet is
  one byte long, so a beat of that shape taken right after a closing beat fails
  any run. Outside the window ``dma_tready`` must be high.
- Register port. ``reg_ack`` may rise only after a request, must stay high
  until ``reg_req`` falls, must rise once for each access, and ``reg_rdata``
  must not change while it is high. ``reg_ack`` must be low while the register
  reset acts, timed as for the core.
- ``reg_ack`` must rise within 8 ``reg_clk`` cycles after ``reg_req`` rises
  (``REG_ACK_CYCLES``) for every access but a ``CTX_COMMAND`` write. An access
  that either reset overlaps, from the first edge that samples its port low
  until its release shows at the ports, is not held to it, because
  :doc:`interface` gives no bound there. Each run prints the accesses checked
  and the worst latency. The worst in the twelve runs was 6 cycles, which
  every run reached (in ``+test=registers`` first by the read of ``STATUS``
  after reset). Built with ``-GREG_ACK_CYCLES=3``, ``+test=registers`` failed
  on it (``BENCH FAIL 101 errors in registers, first: reg_ack not within 3
  reg_clk cycles of reg_req for the access to 000``).
- ``scan_en`` must be low at every ``core_clk`` edge. The functional
  constraints leave setup on the scan ports to the shift mode
  (``constraints/*_func.sdc``), and this check holds the bench to the mode
  that those exceptions assume. With ``scan_en`` tied high in a copy of the
  bench, the smoke run failed on it (``BENCH FAIL 100 errors in smoke, first:
  scan_en is not low in a functional run``; ``signoff run`` with only the
  bench, on 2026-12-25).
- Every check that cannot run fails: a missing case file, a file with fewer
  lines than ``summary.hex`` states, files that disagree, or a run in which a
  required event (a compared beat, a held packet, a cut frame, a seen context
  write, a register access held to the ``reg_ack`` bound) never happened. A
  cycle watchdog ends every run.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - drives
     - checks
   * - ``+test=workload``
     - ``workload``, interleaving DMA two edges late, MAC always ready, replay
       time far ahead, then 4,000 idle cycles
     - output and counters; prints the figures below
   * - ``+test=inorder``
     - ``workload``, blocks strictly one after another
     - output and counters; prints ``inorder_decoded_bytes_per_kcycle``
   * - ``+test=errors``
     - ``errors`` with random ``mac_tready`` (offset errors followed by length
       errors, a ``decoded_length`` that is no multiple of 8, and two blocks
       in a row whose first record is bad), with the last beat of the block
       whose header is bad held back; then ``workload`` backed up behind
       a stalled MAC, and six beats for one full lane, four of them outside
       the ``dma_lane_ready`` rule
     - the held block counted in ``COUNT_LENGTH_ERRORS`` before its last beat
       is sent; output and counters; ``COUNT_OVERRUN`` 1 to 4, one length error,
       and no other block lost
   * - ``+test=lengths``
     - ``lengths``, then ``records`` with random ``mac_tready``, then
       ``overruns`` with blocks strictly one after another and ``mac_tready``
       high in 60% of cycles
     - output and counters
   * - ``+test=history``
     - ``history``, DMA two edges late
     - output and counters, and the memory model's same-edge check
   * - ``+test=stalls``
     - ``small`` with replay time held and stepped through groups of up to 12
       packets and 20 rows, MAC ready always or random by group; ``small`` and
       ``workload`` with random and long MAC stalls
     - the four-cycle release bound on every packet of ``small``; output and
       counters
   * - ``+test=registers``
     - reset values and access of every register; ``smoke`` with one block
       withheld and passed over with ``SKIP``; ``EXPECTED_SEQ`` loaded two behind
       and one ahead; ``contexts`` with context writes and reads swept across
       the drain of each block, its last block ended by a bad first record
     - see `Registers and contexts`_
   * - ``+test=core_reset``
     - a core reset in each cycle of a register read, write and ``SKIP``; a
       request held through a reset that ends 0 to 15 cycles later; requests
       just after a reset; ``smoke`` cut in each cycle of its longest block
       transfer and of its longest frame, restarted each time; that frame cut
       after its second beat, 20 times, with ``mac_tready`` first high at a
       swept edge around the reset's end
     - see `Resets`_
   * - ``+test=reg_reset``
     - ``workload`` throttled by the DMA; a register reset of 8 to 10 cycles in
       each ``reg_clk`` cycle of a read and of a write
     - reads return ``ID``; a cut write leaves the old or the new value, and its
       repeat the new; traffic output and counters exact
   * - ``+test=both_resets +verilator+rand+reset+2 +verilator+seed+2``
     - both resets at their minimum lengths from a random start, then eight
       more in ``smoke`` traffic: together, core first, register first with the
       core ending last, and together with an access in flight
     - an access in the first cycle after each reset; counters and
       ``EXPECTED_SEQ`` 0; output after each restart and counters at the end
   * - ``+test=idle``
     - ``smoke``, 8,000 idle cycles, a core reset, then ``idle`` held through
       10,000 cycles with its stamps 10^6 ahead of the replay time and released
       in groups; every block starts with 40 empty sequences and reaches
       its lane after the lanes have gone idle, so the parser walks them
       before the copy engine has work
     - ``STATUS`` 0 when idle and bit 4 set while packets are held; the release
       bound; output and counters
   * - ``+test=smoke +seed=3``
     - ``smoke``, DMA two edges late, random ``mac_tready``
     - output and counters

Figures
-------

``+test=workload`` prints ``FIGURE decoded_bytes_per_kcycle N``: the decoded
bytes of all drained blocks (``summary.hex`` line 3) per 1,000 ``core_clk``
cycles. The window runs from the edge that takes the first DMA beat to the edge
that takes the last MAC beat of the case. The last drained row is not visible
at the ports, and polling ``STATUS`` through the register port would resolve it
to about 70 cycles only, so we take the last MAC beat instead. With the MAC
always ready and the replay time far ahead, that adds the record partition's
and the release path's latency of a few cycles, so the figure is slightly low.
``laneK_decoded_bytes_per_kcycle`` gives the bytes of the blocks of lane K over
the same window. ``load_start_ns`` and ``load_end_ns`` mark that window, and
``idle_start_ns`` and ``idle_end_ns`` the idle stretch after it, for power.
``+test=idle`` prints its own idle window (no blocks, nothing held, MAC idle).
Every run prints ``FIGURE cycles``.

Registers and contexts
----------------------

After reset every register with a stated reset value is read, and eight
unlisted addresses must read 0 and ignore writes. ``EXPECTED_SEQ`` and
``CTX_DATA0`` to ``CTX_DATA7`` take 32-bit patterns, ``CTX_FLOW`` its seven
bits, ``ID`` and ``STATUS`` ignore writes, ``COMMAND`` and ``CTX_COMMAND`` read
0, and every counter reads 0 after a write of a random value.

With one block of ``smoke`` withheld, output must stop before its packets and
``EXPECTED_SEQ`` must wait at its number until ``SKIP``. Loaded two behind, two
blocks are lost and the output is unchanged. Loaded one ahead, the first block
is stale and its packets are missing.

For ``contexts`` the bench watches the flow with the most packets. It holds
back each block's last beat, stages the access, lets the block go and issues
``CTX_COMMAND`` 0 to 94 cycles later, over eight passes of the case for writes
and eight for reads. A write W at a point where the model's context is C must
show up as C xor W in the first 32 bytes of every later packet of the flow in
that block, so some single point of the flow's packet sequence must explain
every packet. A read must return the context after some packet of the flow that
was on the MAC port before the request or within 256 cycles after the
acknowledge, zero after a block start, or what the flow held before the pass.

The last block of ``contexts`` has a bad first record, so it sends no packet
and only starts the contexts afresh. A read may therefore return zero once a
block after the flow's last packet has had its first beat taken. After each
pass ``STATUS`` must read 0 before the next one starts, so that the bad block
has left the engine.

After the last pass each flow of the case and six others must read zero,
since the last block cleared every context, and a write to a flow must read
back. ``COUNT_RECORD_ERRORS`` must then read 17, one for each pass. One
``CTX_COMMAND`` is issued with the MAC stalled and the release buffer full. Its
``reg_ack`` must come within 72 ``core_clk`` cycles and 8 ``reg_clk`` cycles of
``reg_req``: 64 for the access, and the two crossings with a registered stage
on each side.

Resets
------

A core reset in traffic is followed, once it has acted, by a restart at the
block of the first packet that the MAC had not wholly taken: ``EXPECTED_SEQ`` is
loaded with its sequence number, the DMA starts at its first beat, and the
expected output from its first packet. The counters at the end must count
only what followed the last reset. Around a core reset:

- an access in flight completes once, a read returns the value before or after
  the reset, and a write or ``SKIP`` leaves ``EXPECTED_SEQ`` at 0 or at its
  own result (and at 0 if the reset came after the access);
- a request raised during the reset is acknowledged no earlier than three
  cycles after ``core_rst_n`` rises, and its write holds;
- a request in the first cycles after the reset is performed.

The closing beat of a cut frame waits on the port until ``mac_tready``, also
after the reset has ended, so the record partition's clock must keep running
under it. ``+test=core_reset`` cuts the 1,500-byte frame of ``smoke`` 20 times
for this. The MAC takes the frame's first two beats, ``mac_tready`` falls, and
``core_rst_n`` falls in the next cycle for 16 cycles. ``mac_tready`` then stays
low until a given edge and is high from it on. That edge runs from 6 edges
before the first edge that samples ``core_rst_n`` high to 13 after it, which is
10 after the reset has released. Each time exactly one closing beat must be
taken.

The record partition's earlier RTL cleared its busy flag during the reset, so
its root clock gate closed for one edge after the reset. Built with it, the run
fails where ``mac_tready`` first rises at the fourth edge, and it passes with
the current RTL::

    ERROR 84952.920 ns: the closing beat of a frame cut by the core reset was taken twice
    BENCH FAIL 2 errors in core_reset, first: the closing beat of a frame cut by the core reset was taken twice

Records past a block's end
--------------------------

A record that runs past its block's decoded length must cost only its own
packet. It sends nothing, ``COUNT_RECORD_ERRORS`` counts one more, and every
later block's packets leave whole and in order. ``records`` has ten such blocks
of random layout. ``overruns`` places the packet so that one of its beats ends
exactly at the block's end, where the next beat would start in the next block,
which goes to another lane:

- at word 0 of a row, found in a later beat (the 399-byte packet of block 229,
  with 256 of its bytes in the block) or in its first beat;
- at word 3, 5 or 7 of a row, with a beat that ends in its second row, the
  block's last.

``+test=lengths`` sends it with blocks strictly one after another and
``mac_tready`` high in 60% of cycles. The aligner's earlier overrun check let a
beat that is not the packet's last and ends exactly at the block's end pass.
Built with it, the run fails where the packet of block 230 is due. The MAC gets
a 399-byte packet there instead, which ran on into block 230's rows::

    ERROR 3610.360 ns: MAC beat 14 (packet 4) differs: keep ffffffffffffffff/ffffffffffffffff last 0/0 user 0/0 first bad byte 5
    BENCH FAIL 79 errors in lengths, first: MAC beat 14 (packet 4) differs: keep ffffffffffffffff/ffffffffffffffff last 0/0 user 0/0 first bad byte 5

Each bad block was also run in a case of its own (not kept), with a good block
before it and the good block after it, against that check. Both packets at
word 0 fail. The three that start inside a row
pass, because the beat after the one that ends at the block's end starts in the
block's last row, where the check finds the overrun and drops the packet before
it is committed.

Limits
------

- The release bound is asserted only where the bench knows the packets wait in
  the release buffer (groups of at most 12 packets and 20 rows, after 300 cycles
  of settling). Elsewhere only the early-release check applies.
- The window for context reads and writes assumes that a packet reaches the MAC
  port within 256 cycles of its context update when the MAC is ready and the
  replay time is ahead. The specification gives no such bound.
- ``mac_tuser`` is compared on last beats only, and bytes outside ``tkeep``
  are not compared, because the specification leaves them undefined.
- The reset values of ``CTX_FLOW`` and ``CTX_DATA0`` to ``CTX_DATA7``, and the
  upper bits of ``CTX_FLOW``, are not stated, so they are not checked.
- A write to ``EXPECTED_SEQ`` or ``COMMAND`` during a drain, and counter events in
  the cycle of a clearing write, are not exercised.
- Scan ports are held at 0. Scan shift has its own simulation.
- Two changes to the RTL that the top's mutants check draws survive, and one
  that the lane's check draws (see `Mutants`_). The specification gives no
  rule that would tell the walker's one apart from the RTL, and the other two
  are not seen at the ports.
- A bank word read at the edge where it is written shows only where the lane
  uses the data. The memory model also prints a line, which the bench cannot
  read, so a read that nothing uses passes. The lane mutant on bank 7 of
  buffer 1 makes such reads in every run with traffic. A bound monitor caught
  it but breaks the ``design`` check's rule (see `Lane mutants`_).
- Two branches of the aligner are not reached (see `Coverage`_).
- The replay time is reloaded, lower, after a core reset between cases of one
  run.
- The both_resets run starts from a random state with seed 2 only. With seeds
  1, 3 and 5 the memory models once stopped on a same-edge read before the core
  reset could act; they now return the inverted word and print a line instead,
  but the other seeds have not been run again.

Coverage
--------

``signoff run signoff/dre_top.toml --only coverage`` counts the lines and
branches of the RTL that the twelve runs reach together. The run in
``build/verif/coverage`` gave the figures below, against a bar of 90% for
each. The run before the ``records`` case and the two ``history`` blocks of
sequence pairs were added (``build/verif/coverage0``) is shown beside it. Both
runs predate the last ``history`` block, the ``overruns`` case and the
closing-beat sweep in ``+test=core_reset``, and coverage has not been run since
they were added.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - now
   * - lines
     - 98.42% (1,685 of 1,712)
     - 100% (1,712 of 1,712)
   * - branches
     - 98.33% (708 of 720)
     - 99.72% (718 of 720)

The points that were missing before were packets shorter than 57 bytes, whose
first beat does not leave its row, headers with a bad field or an overrun in a
block's last row, records that run past their block and are cut by the aligner
in their first or a later beat, and a second short sequence in one write that
copies from the first sequence's literals. The ``records`` case and the pairs
in ``history`` now reach them.

Two branches are still not reached, both in ``rtl/dre_record_align.sv``: the
active packet (line 187) and the queue head (line 196) waiting for a row that
has not yet arrived. Rows of one block arrive one a cycle, and the walker
queues a packet only after its header row is in, so the aligner meets a
missing row only when the drain falls behind it inside a block. That needs
more than 12 rows in the credit loop, which :doc:`record` sizes at 10 to 12
cycles. We found no way to force it from the ports. These branches are not
excluded, so the figure above counts them as missed.

Mutants
-------

``signoff run signoff/dre_top.toml --only bench,mutants`` in
``build/verif/mutants`` caught 29 of 30 mutants drawn over all modules (bar 26)
and 19 of 20 in control logic (bar 14). The check proved three mutants
equivalent and set one aside by its own rule, without proof, because it changes
only a clock gate's test enable, which is seen in scan mode alone (number 24).
Each of these four was replaced by another draw.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - now
   * - ``rtl/dre_lane_parser.sv:537``, ``status == ERROR_LENGTH`` stuck at 0
       in ``error_move``, so a length error waits for the block's last beat
     - survived
     - caught by ``+test=errors`` (the held last beat)
   * - ``rtl/dre_record_align.sv:188``, ``active_check`` bit 3 inverted in
       the abort decision
     - survived
     - caught by ``+test=lengths`` (``records`` hangs)
   * - ``rtl/dre_record_walker.sv:152``, ``!(emit_packet || emit_drop)``
       stuck at 0 in ``step``
     - survived
     - survived
   * - ``rtl/dre_record_context.sv:202``, reset of ``write_valid`` lost
     - survived
     - survived

The walker mutant makes the walker wait for room in the descriptor queue
before it steps over a row that holds no header. This happens only while the
queue is full, and it costs the walker at most the rows of the last queued
packet that were already in the row buffer. The aligner can't overtake it,
because that packet is taken only after the three before it, and its beats
free its rows no faster than one a cycle. We rebuilt the bench with a line for
each MAC beat and each DMA cycle, and ran all twelve runs on the RTL and on the
mutant: the traces were the same in every cycle, although the stalled step
happens in ``+test=stalls`` (71 cycles), ``+test=lengths`` (5),
``+test=reg_reset`` (4) and ``+test=errors`` (1), counted by a copy of the
walker with a print added. It is not proved equivalent. A later descriptor can be
queued a few cycles late, and the specification bounds neither that nor the
packet's entry into the release buffer, which the release bound counts from.
It therefore stays a survivor without a test.

The context mutant is equivalent for every core reset that the specification
allows. Without its reset, ``write_valid`` takes the value of
``rebuild_beat || slot_valid`` at the first edge of the reset, and 0 from the
second edge on, because ``beat_valid`` and ``slot_valid`` are reset at the
first. The extra write stage in the first reset cycle reaches only these:

- the context memory, whose words read as zero until they are written again,
  because ``flow_valid`` is cleared by the same reset;
- ``done_context`` and ``match_done``, which are loaded again at the edge of
  every later write, and which no result uses during the reset, since
  ``beat_valid`` and ``slot_valid`` are low;
- ``running_high``, which is not used by the first packet after the reset,
  since that packet starts a block and takes the block's own stamp;
- the release buffer's row and stamp memories, written again by every packet
  before its commit, and ``committed``, which the reset holds at 0;
- ``busy``, which reaches ``sts_busy`` only through a flop that is in reset
  too.

The synchronizer passes the port's low time through unchanged, so the internal
reset lasts at least the 16 cycles that :doc:`interface` asks of
``core_rst_n``, and the second edge is always in reset. Only a reset of a single
cycle, which the specification does not allow, would let the stale stage write
a row and commit a packet after the reset.

Lane mutants
~~~~~~~~~~~~

``signoff run signoff/dre_lane.toml`` draws its own mutants in the lane and
runs the same twelve runs on them, with the lane as ``dut.u_lane0``. Its check in
``build/signoff/dre_lane_r3`` caught 28 of 30 mutants drawn over all modules
(bar 26) and 20 of 20 in control logic (bar 14), and proved one equivalent,
which was replaced. Two survived.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - now
   * - ``rtl/dre_lane_copy.sv:203``, ``d == 4'(candidate)`` stuck at 1 in the
       logic of ``repeat_b``, the repeat table of match B
     - survived
     - caught by ``+test=history`` (the last ``history`` block fails its CRC)
   * - ``rtl/dre_lane_buffer.sv:32``, ``copy_here`` of bank 7 of buffer 1 stuck
       at 1 in ``read_enable``, so that bank reads every cycle
     - survived
     - survived, not seen at the ports

The lane's mutants check has not been run again. The column "now" comes from
each mutant applied by hand to a copy of the RTL and built as in `Building`_,
and from the check's own build of the two mutants in
``build/signoff/dre_lane/mutants/bench0`` (``+signoff_mutant=4`` and ``27``),
run on the new cases. Both builds agree on the results below.

The ``repeat_b`` mutant is the compare with candidate 13 in the table entry
for match byte 13. With it, byte 13 of a short match B takes the first byte of its
pattern instead of byte 13 mod d, for every offset d from 2 to 12. Byte 13 lies
in the write only when match B runs 14 or 15 bytes, which leaves one or two
bytes for the segments ahead of it. A search of the earlier cases' ops, by the
model's op rule, found no such op at an offset from 2 to 12.
The last ``history`` block (sequence number 0x48, so lane 0) now holds 44 of
them, one at each offset for each of these shapes:

- two literals and a 14-byte match B;
- one literal in each segment and a 14-byte match B;
- one literal and a 15-byte match B;
- one literal and a one-byte match A, then a 14-byte match B, which the engine
  splits, so match B is written alone in the second half.

A 16-byte literal run fills the write ahead of each pair, so the pair starts a
write. The generator stops if a pair does not make one 16-byte write by the
model's op rule, if the block would go to another lane, or if byte 13 of
match B equals the first byte of its pattern. Each of these stops was seen once
on a changed copy of the generator. With the mutant, ``+test=history`` fails
(``BENCH FAIL 4 errors in history, first: case history not done after 26272
cycles``), because block 0x48 fails its CRC and its packet is never sent. The
RTL passes it, and the mutant passes the case as it was before.

The buffer mutant is not seen at the ports for any traffic. It reads bank 7 of
buffer 1 in every cycle in which the drain does not, at the copy engine's row.
The read address is never changed, so the mutant alters only the bank's read
data after a read that the RTL would not make, and nothing uses that data:

- The drain takes ``read_data`` only in the cycle after its own read, which
  enables every bank of the offered buffer in the RTL as well.
- The copy engine takes a bank byte only for a window byte that is not in the
  history. When a match's first source byte lies at most 64 + n' bytes behind
  the write pointer, n' being the bytes of the write ahead, ``far_a`` or
  ``far_b`` is low and ``near_from`` is at or below the match's first byte, so
  all its window bytes come from the history. A match further back reads the
  three banks that hold its 16 source bytes at the edge that starts C1.

The extra reads do hit words at the edge where they are written, which
:doc:`specification` rules out. The memory model returns such a word inverted,
and it sits in the read register until the next read replaces it. With the
mutant in every lane, the twelve runs pass and make 6,573 such reads, 1,831 of
them in lane 0. In a copy of the RTL with a print for each window byte taken
from a bank that was not read at the edge before, the twelve runs printed
nothing after the core reset had acted, against 78,942 bytes taken from bank 7
of buffer 1 after a read. Three bytes were printed at 2 ns in
``+test=both_resets``, from its random start state before the reset. The mutant
costs only the power of the extra reads. The check's proof cuts the bank out,
so the read enable becomes an output and the proof finds a difference in the
first cycle (``build/signoff/dre_lane_r3/mutants/proofs/proof4.log``). The
check did not set the mutant aside as a read that no output uses, so it stays a
survivor without a test.

A monitor bound to every ``fakeregfile_64x64`` and ``fakeregfile_128x64``
instance, failing the run on any such read after the core reset, was tried. It
failed the mutant in 8 of the 12 runs (first failure in ``+test=workload``, bank
7 of buffer 1 in lane 2, word 0, at 460.2 ns), and the RTL passed all 12 runs
at the lane and at the top with no such read. It was not kept, because the
sign-off ``design`` check allows no bench to reach inside the design and counts
a ``bind`` as such a reach (``bench/inside``). A check of this rule would have
to sit in the memory model or in the RAM wrapper instead.

Misses
------

No run fails on the RTL, so ``tb/pending`` lists nothing.

Building
--------

The bench builds with the RTL, the memory models and the kit's sequential cell
models, which hold the clock gate ``ICGx1_ASAP7_75t_R``. Verilator ignores the
cells' specify blocks, but the gate still opens and closes as it should (checked
with a short enable sequence), so the bench needs no model of its own::

    verilator --binary --timing -Wno-fatal -j 2 --top-module dre_tb \
        rtl/dre_pkg.sv $(ls rtl/*.sv | grep -v dre_pkg) models/*.sv tb/dre_tb.sv \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    obj_dir/Vdre_tb +test=workload +period_ns=1.0395

Two plusargs help when a run fails: ``+verbose`` prints each block as its last
beat is taken and each packet as its last beat leaves, and ``+lag=N`` makes the
DMA driver see ``dma_lane_ready`` N edges late (0 to 2) in every phase.
