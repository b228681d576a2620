Lane
====

A lane decodes one compressed block at a time. Beats enter an 8-beat FIFO, the
parser turns the sequences into writes of at most ``LANE_BYTES`` (W, 16) bytes,
and the copy engine writes those bytes into one of two 4 KB block buffers while
it checks the block's CRC-32. A finished buffer is offered to the top, which
drains it one 64-byte row per cycle, and the lane goes on decoding into the
other buffer.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dre_lane.sv``
     - partition top: root clock gate, reset capture, instances, ``sts_busy``
   * - ``dre_lane_fifo.sv``
     - input FIFO of eight beats in flops
   * - ``dre_lane_parser.sv``
     - block header, sequence walk and checks, op planning
   * - ``dre_lane_copy.sv``
     - copy engine, history, bank read and write ports
   * - ``dre_lane_rotate.sv``
     - one source window of W bytes out of 64 bytes held by position
   * - ``dre_lane_crc.sv``
     - CRC-32 over the written words and the block result
   * - ``dre_lane_buffer.sv``
     - the sixteen banks and the merge of the copy and drain read ports
   * - ``dre_lane_drain.sv``
     - buffer states, offers and the drain read port

Every flop of the lane runs on the clock behind ``dre_clock_gate``, whose
enable is ``cfg_clock_on`` and whose test enable is ``scan_en``. ``core_rst`` is
captured in one flop, and only control flops are reset.

Ops
---

The parser hands the copy engine one op per cycle, registered at its output.
An op holds at most W decoded bytes in output order, as up to four segments:
literals A, match A, literals B, match B. Segment A finishes a sequence, or
carries W bytes of it, and segment B is a whole second sequence that fits in
the same op. A long match is cut into ops of W bytes with the same offset.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``op_valid``, ``op_ready``
     - 1, 1
     - handshake; ``op_ready`` comes from the copy engine
   * - ``op_first``
     - 1
     - first op of a block, with ``op_seq``, ``op_length``, ``op_crc`` and ``op_stamp``
   * - ``op_last``
     - 1
     - last op of a block, with ``op_error``; it may carry no bytes
   * - ``op_literal``
     - 128
     - literal bytes of A from byte 0, those of B right after
   * - ``op_literal_a``, ``op_match_a``, ``op_offset_a``
     - 5, 5, 16
     - segments A; the offset is 1 to 4096
   * - ``op_literal_b``, ``op_match_b``, ``op_offset_b``
     - 5, 5, 16
     - segments B
   * - ``op_seq``, ``op_length``, ``op_crc``, ``op_stamp``
     - 32, 13, 32, 64
     - block header fields
   * - ``op_error``
     - 2
     - the parser's result: 0, 2 (offset) or 3 (length)

The source of a match byte written at position q is q - offset, so a match
whose offset is under W repeats its pattern within the op. The parser checks
offsets and lengths, and after an error it writes nothing more of the block.

Parser
------

The parser reads compressed beats from the input FIFO and issues at most one op
a cycle. Five registered steps run at the same time:

- The window holds two consecutive beats of the current block. Beats of the
  next block enter only after the block has sent its ``op_last`` and taken its
  last beat.
- The scanner walks the sequence headers. The block header and the first
  sequence header are read at their fixed places in beat 0. Every later 4-byte
  header, at any byte position of the window, is read into a register in one
  cycle and stepped over in the next, so the byte-variable read and the add
  that finds the next header are in different cycles.
- The checker tests each header against ``compressed_length``,
  ``decoded_length`` and the bytes decoded so far, and puts good sequences into
  a four-entry queue.
- The planner cuts the head of the queue into ops of at most W bytes. When the
  head's remainder fits in an op, the whole next sequence joins it if both fit
  in W bytes.
- The extraction step takes 20 bytes from the window at the planned position.
  ``op_literal`` is the literals of A followed by those of B, which start 4
  bytes later because B's header lies between them.

The planner must know whether the next sequence joins before it sends the
head's last op. The next sequence can rule out the join while it is still in
the checker, so the two-cycle walk does not hold back that op, and the ops are
the same as with a walk of one header a cycle.

The walk sets the rate for short sequences. Each sequence takes at least two
cycles, so a run of sequences of 16 bytes or less decodes at most W bytes every
two cycles. A sequence of more than 16 bytes needs two ops or more and keeps
pace, as every sequence of the sustained workload does. About four to five
cycles are lost between blocks (``runs/bench_throughput.rst``).

An error stops the ops of the block at once. After an offset error the scanner
goes on walking, so that a later length error is still found and the higher
code is reported. The block then ends with an ``op_last`` that carries no bytes
and holds ``op_error``. After a length error (a bad header field, a sequence
check or a misplaced last beat) this ``op_last`` leaves at once, and the
block's remaining beats are discarded as they arrive. After an offset error it
waits until the walk has reached the block's end and the last beat has been
taken. An op with no bytes is dropped unless it carries ``op_last``.

Block buffers
-------------

Each buffer is eight banks of 64 words of 64 bits (``dre_ram_64x64``). Byte
position p of a block (0 to 4095) is placed as follows:

.. list-table::
   :header-rows: 1

   * - bits of p
     - use
   * - 11 to 6
     - row, the bank address
   * - 5 to 3
     - bank
   * - 2 to 0
     - byte lane within the word

A 64-byte row is therefore one address across the eight banks, and byte m of
any 64-byte window (m = p mod 64) always sits in bank m / 8, byte lane m mod 8.
The copy engine and the history use the same mapping, so no byte is ever moved
between lanes of the banks.

Blocks alternate between the buffers, block 0 after reset in buffer 0. A block
waits at its first op until its buffer is free.

.. list-table::
   :header-rows: 1

   * - state
     - entered on
     - left on
   * - free
     - reset, or ``drain_free`` of its offer
     - the first op of a block taken into C0
   * - decode
     - the first op taken
     - the block result from the CRC unit
   * - done
     - the block result
     - the offer
   * - offer
     - ``drain_offer`` set for this buffer
     - ``drain_free``

Copy loop
---------

The engine takes one op a cycle. The op's bytes are numbered from its end:
byte i (0 to W-1) of a write that ends at position e lies at e - W + i. Bytes
below W - n, for an op of n bytes, are the W - n bytes written before it. With
this numbering the same W-byte register holds the last W bytes after every
write, and no shift by n sits in the loop.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - intake
     - op taken from the parser or the second half of a split op; split
       decision; write position; far windows and their bank rows and read
       enables, registered in the flops that drive the banks' read ports
   * - C0
     - bank read address held at the macros, which take it at the edge that
       ends C0; the source of each of the W bytes (literal, recent register
       or window) with its index; history mask and rotate amount
   * - C1
     - bank read (about 218 ps clock to output in the typical-only view, 10%
       derate), history or bank per byte, one 64-to-W rotate for the window,
       and a three-way select per byte into the recent register
   * - C2
     - the recent register rotated to its position and written into the
       history with byte enables; bank rows and byte masks registered at the
       macro
   * - C3
     - bank write, with the data taken straight from the history flops; the
       words completed by the write are taken from the history for the CRC

The intake stage sits ahead of the read, so it adds latency from the parser
to the banks but is not part of the copy recurrence.

A write whose bank read is issued at the edge that starts its C1 has its bytes
written at the edge that ends its C3, and a read issued at the next edge sees
them. That is the four cycles of the copy recurrence. The loop itself is one
cycle: the recent register feeds the next write's select directly.

Sources of a byte
~~~~~~~~~~~~~~~~~

Each byte of a write comes from one of three places, chosen in C0:

- the literal bytes of the op, through a 16-to-1 pick;
- the recent register, the last W bytes before the write, through a 16-to-1
  pick; it serves the bytes kept from earlier writes, long matches whose source
  lies at most W bytes back, and the repeat of a short offset;
- the window, the W source bytes of one match, rotated out of 64 bytes held
  by position.

The window serves the match whose source reaches past the recent register,
which is match A when its offset is more than W plus literal A, and match B
when its offset is more than W plus the bytes of the op before it. At most
one match of a write uses the window, because an op where both do is split.
The window takes each of its 64 bytes either from the history or from the bank
read of C1. While a write is in C1, the history holds the 64 bytes that end
where the write ahead of it (n' bytes, now in C2) starts, so it covers every
source byte from 64 + n' bytes behind the write pointer. Older bytes come from
the banks.

Literal copy uses the same select and the same alignment as match copy.

Short offsets
~~~~~~~~~~~~~

An offset d under W repeats its pattern inside one write. C0 looks up j mod d
for the match bytes (a constant table per d, shifted to the bytes of the
match) and turns each byte into a literal index or a recent-register index.
The pattern can lie in the recent register, in literal A or in literal B. A
short match B whose pattern reaches back into match A would need A's bytes
before they exist, so that op is split (see below).

Hazard
~~~~~~

The hazard is per word, not per write. A word can still be in flight five or
more writes after it was first touched, because short writes advance the
pointer slowly. The engine keeps every source byte within 64 bytes of the write
pointer in the history or the recent register, and reads a bank only for a
match whose first source byte lies further back. The three words of such a read
end at most 22 bytes above that byte.

At the edge where C1 of a write starts, the write three places ahead writes its
bank words. Its bytes lie at most n' + 32 bytes behind the write pointer, and
its first word starts at most 39 + n' bytes back. A far read ends at least
42 + n' bytes back, so no bank word is read at the edge where it is written.
If it ever is, the memory model returns the stored word inverted and prints a
line, so the bench sees wrong data.

Split ops
~~~~~~~~~

Two cases take two cycles. The first cycle writes segments A, the second
segments B, and ``op_ready`` is low in the second.

- Both matches reach past the recent register, so both would need the
  window.
- Match B has an offset under W and its pattern reaches back into match A.

``op_ready`` depends only on flops: it is low for the second half of a split,
and at a block's first op while the next buffer is not free. The split itself
is decided in the intake stage, and every op taken is kept in a register that
serves as the second half when a split follows.

Both tests use only the op's own counts and offsets, not the write pointer,
to keep the split off the path from the parser's registers into the write
position. Bank reads are issued for the whole op before the split is known. A
bank that both matches want takes the row of match A, and the second half
reads the words of match B again.

In the workload's op stream no op has two matches that reach past the recent
register, so this split costs the workload no rate. Streams of short random
two-sequence ops are split more often than they would be with two windows.

CRC
---

The CRC-32 (reflected, polynomial 0x04C11DB7, start 0xFFFFFFFF, final
inversion) takes the words that each write completes, in order. A write of at
most 16 bytes completes at most two words, and they are read from the history
in C3, where the block's earlier bytes of the first word still are. The update
runs in C4 and the compare in C5. One matrix over 128 input bits serves both
counts. Two words enter as they are, with the state XORed into the first. A
single word enters as the second word, with the state XORed into it, behind a
zero word, which leaves a zero state unchanged. A block's last word may be
written over several ops, and ``decoded_length`` is a multiple of 8, so a good
block ends on a whole word.

The result is the higher of the parser's code (2 offset, 3 length) and the
CRC code (1). The expected value is kept per buffer from the block's first op.

Drain port
----------

``drain_read`` and ``drain_free`` are captured by flops. A captured read drives
the read port of the offered buffer with the next row, the banks return the row
one cycle later, and ``drain_data`` is registered at the output.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - t
     - ``drain_read`` high at the port
   * - t+1
     - read captured, row address at the eight banks
   * - t+2
     - row at the bank outputs
   * - t+3
     - ``drain_valid`` and ``drain_data`` (``LANE_DRAIN_LATENCY``)

The offer outputs are flops loaded from the buffer's block record when the
offer starts. A ``drain_free`` in cycle t drops the offer at the edge that ends
cycle t+1, and the other buffer's block may be offered at that same edge, so
the next offer appears in cycle t+2 at the earliest. The old offer stays on the
port in cycle t+1. A free may come with the last read: the read is issued in
cycle t+1, and the buffer becomes free for decoding at the same edge as the
offer drops. The copy engine writes a new block's first bytes four cycles after
its first op, so the last drain read is never met by a write.

A buffer is read only by the copy engine while it is decoded and only by the
drain while it is offered, so the two read ports merge into the banks' single
read port with a plain select.
