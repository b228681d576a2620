Record partition
================

``dre_record`` turns the drained row stream into packets. Rows enter a small
buffer, a walker finds the record headers, an aligner cuts each packet out at
byte 0 of a beat, the context pipeline rebuilds the first 32 bytes, and the
release buffer holds the packets until the replay time reaches their stamps.
Every flop sits behind the root clock gate (``dre_clock_gate``, enable
``cfg_clock_on``, test enable ``scan_en``).

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - work
   * - row buffer
     - ``dre_record_input.sv``
     - twelve rows in flops, header checks per word, a header read port and a realigning window port
   * - walker
     - ``dre_record_walker.sv``
     - header checks, record boundaries, a four-entry descriptor queue
   * - aligner
     - ``dre_record_align.sv``
     - one beat a cycle, release space reservation, row credits
   * - context pipeline
     - ``dre_record_context.sv``
     - context read, rebuild and write back, register slot, running stamp
   * - release buffer
     - ``dre_record_release.sv``
     - packet memory, 32 descriptors, release compare, skid and MAC output registers

Row buffer and credits
----------------------

The buffer has ``DRAIN_CREDITS`` rows (12) and never refuses one. A row is
written at the edge that sees ``drain_valid`` and is freed when the aligner
moves its head past it. The stamp is kept only for rows that carry
``drain_first``. As a row is written, each of its eight words is also checked
as if it were a header: the range checks on length, flow and flags, and the
word after the record, counted from word 0 of the row. The walker reads these
results instead of forming them in its own loop. Row pointers count modulo 12
and carry a wrap bit, so a full buffer differs from an empty one and the rows
between two pointers are their difference, less 4 when the wrap bits differ.

The aligner can free several rows in one cycle (the end of a bad block), but
``drain_credit`` is one pulse per cycle, so the rest are owed and returned in
the cycles that follow. ``drain_credit`` is registered at the same edge that
moves the head, so it is high in the first cycle in which the row is free. In
steady streaming a row is freed two cycles after it reaches the port when its
packet starts at word 0, and three cycles after when the packet is shifted,
because a shifted beat needs the next row too.

The drain runs at one row per cycle only when the top's round trip, from
spending a credit to spending the returned one, stays within 12 cycles with
these two or three included. The top's loop is three cycles in the lane, two
chain stages, the hold above, and the credit's register in the top, about 10
to 11 cycles, so 12 rows leave one or two cycles of margin. With 8 rows the
same loop ran the drain at about 80% of cycles.

Header walker
-------------

The walker keeps the distance in 8-byte words from word 0 of its row to the
next header. Each cycle it either checks one header in its row or steps to the
next row, so a row with two headers takes two cycles. Rows never hold more
than two headers, because the shortest record is 40 bytes.

The walker's loop selects the row buffer's check of the header word and
compares the record's end with the row's valid words. The length sum was made
when the row was written. The header word is selected by one flop for each
word of the buffer, loaded one-hot with the walker's next row and word, which
are decoded for every outcome before the step decision picks one. The header
read itself has a second copy of these flops without reset, so the loop's
selects drive only the check bits.

A header is bad when its length is outside 32 to 2048, flow bit 7 or any of
flags bits 7 to 1 is set, or it sits in a block's last row and its record ends
past the row's valid bytes. For a bad header the walker pulses
``sts_record_error`` and queues a drop descriptor for every row it walks up to
the block's last row, so a bad block longer than the buffer still drains. A
record whose header was good but which runs past a later last row is found in
that row, with the same pulse and drop.

A descriptor carries the row and word of the packet's first byte, the length,
the number of beats, flow, flags bit 0, the delta, and a flag for the first
descriptor of a block. It also carries what the aligner checks on a first
beat: the row after the first row, whether the packet fits in one beat, and
the end of the first beat's words. The queue entry at the write pointer is
loaded in every cycle in which a push could happen, so its enable does not
wait for the walker's decision. The fields that the aligner's decision reads
(drop, rows, word, one-beat flag, end word and beats) are also copied into
head registers, loaded with the entry that is the head after each edge, so
the decision starts at flops rather than behind the read pointer's select.
While the queue is empty the head registers take the values being written,
because a pushed entry becomes the head at the same edge. A drop descriptor carries only the row up to
which the rows are freed, and clears the contexts when it is the first of its
block.

Aligner
-------

The window port builds a beat from row A, which holds the packet's next byte,
and row B after it. Column c comes from row A when c is at or above the shift
and from row B below it, and the columns are then rotated down by the shift.
Each column first picks its row number, so every data bit passes one 12-to-1
row select and one 8-to-1 rotate. Both choices are registered one-hot a cycle
ahead, as a row for each column, a column for each output word and the row of
the stamp. The aligner forms them from the packet's new head when the packet
goes on, and otherwise from the queue head's window as it will be after the
cycle's pop or push, which the walker offers both ways. Each select flop
therefore drives only its own 64 bits.

A packet's first beat waits for the rows it needs and for room in the release
buffer: all of its rows (``ceil(length/64)``) and one descriptor are reserved
at once. The row checks (rows present, overrun, rows freed) are formed in
parallel for the active packet and for the queue head, without waiting for the
decision, which then picks one set. The active packet keeps the row after its
head and its next beat's length checks in registers, which are loaded with
each beat. After that the pipeline behind it never waits, which is what lets a
register access reach its slot in bounded time. Later beats advance one row
each. Bytes past the packet's end are cleared, so ``mac_tdata`` is zero under
the unused bytes of a last beat. The beat registers are read only in the cycle
after a beat is sent, so they are loaded in every cycle in which the aligner
holds a packet or a descriptor. The same holds for the descriptor's length and
flag in the release buffer, which are written to the free entry at the
allocation pointer whenever a packet could be taken.

When a beat would need words past the last row of its block, the packet is
aborted. Its reservation is given back and its written rows are overwritten by
the next packet. No descriptor is committed for it. A packet that ends exactly
at its block's end frees its last rows at once, so an idle partition holds no
rows.

Context pipeline
----------------

The pipeline has three stages and one forwarding register:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - read
     - the aligner's cycle, in which the queue head's context is read ahead and the forwarding matches and the flow's valid bit are registered
   * - rebuild
     - memory output or forwarded context, XOR into bytes 0 to 31 of a first beat
   * - write
     - context memory write, packet memory write, descriptor stamp and commit
   * - done
     - the context written at the last edge

The four ``dre_ram_128x64`` hold one quarter of the context each, at address
flow. A read of the flow that the write stage writes at the same edge is
skipped, and the rebuild stage then forwards from the done register. The
rebuild stage takes, in this order: the write stage's context when that entry
writes the same flow, the done register when the entry before it did, the
memory when the flow's valid bit was set, and zero otherwise.

Each flow has a valid bit. The first packet of a block, or a drop descriptor
that starts a block, clears all 128 at the edge that moves it into the write
stage. The write that lands at that same edge is older than the clear and
loses to it. The read stage masks the valid bit and the done match of the entry
right behind a clear, which sees the vector before it is cleared.

A register access takes the read stage for one cycle instead of the aligner.
A read returns the rebuild stage's context in ``ctx_rdata``. A write puts
``ctx_wdata`` into the write stage, where the forwarding orders it against
packets as any other writer. ``ctx_ack`` follows three cycles after
``ctx_req`` reaches the port. A new access is taken only after ``ctx_req`` has
been seen low, so the request must fall for at least one cycle between two
accesses.

The running stamp is split into halves. The rebuild stage adds the delta to
the low half (or to the block stamp's low half for a block's first packet),
and the write stage adds the carry to the high half, so the full stamp is
written with the packet's first beat.

Release buffer
--------------

Packets are written in arrival order into eight ``dre_ram_64x64``, each packet
from byte 0 of a row, and a descriptor (stamp, length, flags bit 0) is kept in
flops for each. A descriptor becomes visible to the release side when its last
beat is written. The first row of a packet is the read pointer itself, since
packets are contiguous, so it is not stored.

Two head registers hold the next packet to release and the one after it. Both
stamps are compared with the registered ``replay_time`` every cycle, in 32-bit
halves, and the result for the new head is taken when the previous head
leaves, so back-to-back one-beat packets go out one per cycle.

The packet memory's read port holds its data until the next read, and serves
as the stage in front of a one-beat skid register and the output register.
The head packet's first row is read as soon as the row before it leaves the
read port, and waits there for its release. A released beat leaves the read
port whenever the skid register is empty. It goes into the output register
when that register is free or its beat is taken, and into the skid register
otherwise, and the output register takes the skid register's beat first. The
read enable therefore depends only on flops (the read port's and the skid
register's occupancy and the release result), and the read port and the skid
register together keep the port at one beat per cycle after a stall.
``mac_tready`` only enables the output register and decides whether the
skid register stays full. It is the only input that is not captured by a flop
first.

.. list-table::
   :header-rows: 1

   * - event
     - first beat on ``mac_``
   * - ``replay_time`` at the port reaches the head's stamp in cycle T
     - T + 3
   * - previous packet's last beat taken in cycle L
     - L + 1
   * - the packet's last beat written into the packet memory in cycle C
     - C + 5

A packet is released only when it is whole in the packet memory, because its
descriptor becomes visible at its last beat's write. The interface's release
rule counts four cycles from the latest of the time match, the cycle after the
previous packet's last beat, and the cycle after the last row's write, so the
bounds above are T + 4, L + 5 and C + 5. The last of these is met with no
cycle to spare. The top-level testbench checks the bound only for packets that
wait for their stamp (``+test=stalls`` and ``+test=idle``). The case of a
packet that is released as soon as it is written was measured on the partition
alone, where every packet's first beat came at most C + 5, with a scratch bench
that is not part of the repository.

The output register carries one AXI4-Stream beat with ``tkeep``, ``tlast`` and
``tuser`` built from the descriptor. Its control flops have no plain reset.
In a core reset a frame that the MAC has already started is closed by one beat
with ``tlast`` and ``tuser`` set and one byte kept, which is held until
``mac_tready``, also after the reset. A first beat that was not taken is
withdrawn, and a beat in the skid register or the read port is discarded. The
output register loads in every cycle in which it may, so ``mac_tdata`` is
undefined while ``mac_tvalid`` is low. ``mac_tlast`` and ``mac_tuser`` are then
0 and ``mac_tkeep`` is all ones, which keeps the four-state check free of
unknown control outputs. ``sts_packet`` is not pulsed for the
closing beat.

Timing
------

The stages are cut for about 20 gate levels at 1.0 ns. In the placed
partition the row buffer spreads over most of the strip, so a select that
fans out across it costs several buffer stages and long wires, and the
deep decisions were moved off those selects:

- The walker's loop is the select of the row buffer's per-word check, a
  compare with the row's valid words and the step. The header itself only
  feeds the queue entry.
- The header read, the window and the stamp read are AND-OR selects behind
  one-hot flops, each of which drives 64 bits. The window is a 12-to-1 row
  select, an 8-to-1 rotate and a byte mask.
- The aligner's cycle decision takes row checks formed from registers for
  the active packet and for the queue head. The new head, the credit count and
  the release space counters are formed for every outcome beside the
  decision, which only selects one.
- Registers that are read only in the cycle after they are loaded (the beat
  registers) or that stay unused until the decision claims them (the queue
  entry at the write pointer, the release descriptor at the allocation
  pointer) take an enable that does not depend on the decision.
- The 64-bit stamp add and the 64-bit release compare are each split into
  32-bit halves over two stages.
- ``mac_tready`` passes one gate to the enables of the output register
  (about 600 flops) and to the skid register's valid flop. The packet memory
  read and the head registers do not depend on it.
- A row or descriptor freed by a read is registered in the aligner and added
  to its space counter in the next cycle, where the room check adds it as
  well, so the aligner sees the same counts as with an immediate update and
  the release side stays out of its decision.

Status
------

``sts_busy`` is registered from the units' state and from ``drain_valid`` and
``ctx_req``, so it is high in the cycle after a row or request arrives. It
stays high while rows, descriptors, packets, owed credits, a register access
or a MAC beat are held. A packet that waits for a far stamp keeps it high.

Storage
-------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - row buffer (12 rows of 512 data, 64 stamp, 5 flag bits, 80 header check bits)
     - 7,932
   * - descriptor queue (4 entries and the head registers)
     - 342
   * - walker state and the two one-hot header selects
     - about 210
   * - aligner beat register, state and one-hot window selects
     - about 900
   * - context pipeline (write stage, done register, valid bits, register data)
     - about 1,300
   * - release descriptors (32 of 77 bits), head registers, skid register, output register
     - about 3,820

Limits
------

- A record that runs past its block's end is found only when the block's last
  row arrives. By then its first beat may have rebuilt and written its flow's
  context, which stays until the next block clears it.
- ``drain_first`` must follow the ``drain_last`` of the previous block.
- At power-up the output flops start in any state (unknown in a four-state
  simulation). They settle in the reset once ``mac_tready`` has been high for a
  cycle, and until then the port may offer a closing beat, also after the
  reset.
