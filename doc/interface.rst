Interface
=========

hedonic-dre takes compressed capture blocks from the storage DMA, decodes them in
four lanes and sends the rebuilt packets to the MAC when the replay time reaches
their stamps. This note gives what is seen at the ports and registers of
``dre_top``, and the formats that cross them. Byte order is little-endian
everywhere: byte 0 of a field is its least significant byte, and byte 0 of a
512-bit beat is ``tdata[7:0]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, 1.0395 ns (revision A) or 1.000 ns (revision B); 10 ns in shift
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous at the port
   * - ``reg_clk``
     - in
     - register port clock, 10 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - register port reset, active low, asynchronous at the port

Each reset is synchronized in its own domain by three plain flops, so it acts
three cycles of its clock after the port falls and releases three cycles after
the port rises. Until it acts, the logic behind it works as before. Counting the
first ``core_clk`` rising edge that samples ``core_rst_n`` low as edge 1, every
output port behaves as in reset from edge 4 on, at power-up too. The flops
inside the partitions take up to 7 cycles to see it.

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles. This covers the
synchronizer, the root clock gates, which open during the reset, and the
registered drain chain. ``reg_rst_n`` must stay low for at least 8 ``reg_clk``
cycles, which covers its synchronizer and the return of the request and
acknowledge across the crossing. Both resets may be asserted together, in any
order, and both must be asserted at power-up.

A core reset alone does the following:

- every block in the lanes, the dispatcher, the drain chain, the release buffer
  and the context pipeline is discarded, every counter reads 0 afterwards, and
  every context reads as zero;
- ``dma_tready`` and ``dma_lane_ready`` are low from the cycle the reset acts,
  and rise within four cycles after ``core_rst_n`` rises; the DMA channel must be
  reset or flushed together with the engine, since a beat presented when the
  reset acts is taken as soon as ``dma_tready`` returns;
- a MAC frame cut by the reset is closed by one more beat with ``mac_tlast`` and
  ``mac_tuser`` set (data and ``mac_tkeep`` are then 1 byte, content undefined),
  which stays on the port until ``mac_tready``; nothing else leaves before it,
  and ``mac_tvalid`` is otherwise low during the reset; the output register
  can't tell a power-up from such a reset, so at power-up the port may offer
  that one beat until ``mac_tready`` has been high for a cycle during the reset,
  and a MAC that holds ``mac_tready`` low through the power-up reset receives it
  afterwards as a bad one-byte frame;
- the expected sequence number is 0 afterwards;
- a register access in flight completes once (see `Register port`_).

A register reset alone clears the register port's own handshake. ``reg_ack`` is
low during it. A write whose request had reached the core before the reset may
or may not take effect, so the host repeats it, except a ``SKIP`` (see `Block
order and sequence numbers`_). Core state and traffic are not disturbed.

DMA input
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``dma_tdata[511:0]``
     - in
     - 64 bytes of a compressed block
   * - ``dma_tkeep[63:0]``
     - in
     - byte enables, all ones except on a block's last beat, where they are contiguous from byte 0; not used by the engine, since ``compressed_length`` ends the block
   * - ``dma_tlast``
     - in
     - last beat of a block
   * - ``dma_tdest[1:0]``
     - in
     - lane of the block, sequence number modulo 4
   * - ``dma_tvalid``
     - in
     - beat valid
   * - ``dma_tready``
     - out, registered
     - high whenever the core is out of reset
   * - ``dma_lane_ready[3:0]``
     - out, registered
     - lane k can take more beats

Block n is decoded by lane n mod 4, and the DMA tags each of its beats with
``dma_tdest`` = n mod 4. A block starts on a new beat. The DMA may interleave the
beats of up to four open blocks, one per lane, in any order.

The DMA may present a beat for lane k in a cycle whose rising edge saw
``dma_lane_ready[k]`` high, and in the two cycles after the last such cycle, to
allow for the DMA's own reaction time. The engine takes those beats.
``dma_lane_ready[k]`` is high only while lane k has room for the beats that this rule still allows, so a beat presented under the rule is
never lost and never stalls the beats of other lanes. The engine counts as
outstanding every beat it has not yet seen leave the lane's FIFO, plus five for
those the rule allows it not to have seen yet (the beat of the cycle in which
``dma_lane_ready[k]`` is sampled high, two more after it falls, and two register
stages). A beat presented outside the rule may be dropped, and every dropped
beat is counted in ``COUNT_OVERRUN``.

Blocks for one lane must be sent in sequence order. A DMA that sends blocks
strictly one after another also works, at the rate of one lane.

After a core reset the DMA must start at the first beat of a block. It must not
send the rest of a block that the reset cut, and the controller loads
``EXPECTED_SEQ`` before the DMA resumes.

Compressed block format
-----------------------

A block is a 32-byte header followed by LZ sequences.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - description
   * - 0 to 3
     - ``seq``
     - block sequence number
   * - 4 to 5
     - ``decoded_length``
     - bytes of decoded data, 8 to 4096, a multiple of 8 (a value that is no multiple of 8 is out of range)
   * - 6 to 7
     - ``compressed_length``
     - bytes of the whole block with its header, 36 to 4096
   * - 8 to 11
     - ``crc``
     - CRC-32 of the decoded data (IEEE 802.3: reflected, polynomial 0x04C11DB7, start 0xFFFFFFFF, final inversion)
   * - 12 to 15
     - reserved
     - zero, not checked
   * - 16 to 23
     - ``stamp``
     - stamp of the block, the base of its first record's delta
   * - 24 to 31
     - reserved
     - zero, not checked

A sequence is a 4-byte header followed by its literal bytes.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - description
   * - 0
     - ``literal_length``
     - 0 to 255 literal bytes that follow the header
   * - 1
     - ``match_length``
     - 0 to 255 bytes copied after the literals; 0 means no match
   * - 2 to 3
     - ``offset``
     - distance back from the write position to the first source byte, 1 to the bytes decoded so far; ignored when ``match_length`` is 0

The sequences are packed byte by byte and the last one ends exactly at
``compressed_length``. A match may overlap its own output (offset smaller than
the match length), which repeats the last ``offset`` bytes.

A lane checks each block and reports one result. When several errors occur, the
higher code is reported.

.. list-table::
   :header-rows: 1

   * - code
     - result
     - condition
   * - 0
     - good
     - none of the below
   * - 1
     - CRC error
     - the CRC-32 of the decoded data differs from ``crc``
   * - 2
     - offset error
     - an offset of 0, or beyond the bytes decoded so far
   * - 3
     - length error
     - ``decoded_length`` or ``compressed_length`` out of range; the beat with ``dma_tlast`` is not the one that holds byte ``compressed_length`` - 1; a sequence runs past ``compressed_length``; or the decoded bytes differ from ``decoded_length``

After an error the lane consumes the block's beats up to ``dma_tlast`` and
writes nothing more into the buffer. A block with a length error is closed as
soon as the error is found, for a bad header field once beat 0 is read. It is
then offered and judged in its turn, and counted, without waiting for its last
beat. A block with an offset error is closed only after its last beat, because
a later length error would still raise its code, and a CRC error is known only
once the last word is written. The lane takes no beat of its next block before
the last beat of the failed one.

Decoded data and records
------------------------

The decoded data of a block is a whole number of records, and records never
cross blocks. A record is an 8-byte header and a packet, padded with zeros to a
multiple of 8 bytes.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - description
   * - 0 to 1
     - ``length``
     - packet length in bytes, 32 to 2048
   * - 2
     - ``flow``
     - flow number in bits 6 to 0; bit 7 must be 0
   * - 3
     - ``flags``
     - bit 0: the frame was captured with an error, and is sent with ``mac_tuser``; bits 7 to 1 are 0
   * - 4 to 7
     - ``delta``
     - stamp delta, unsigned

Each flow has a 256-bit context, its last rebuilt packet header. The first 32
bytes of a packet are stored as the exclusive OR of the packet's bytes and the
flow's context. The record partition rebuilds the bytes with the same
operation, and the rebuilt 32 bytes become the flow's new context. At the start
of every block all contexts read as zero, so each flow's first record in a block
is coded against a cleared context and a lost block loses only its own packets.

The stamp of a packet is the running stamp plus its ``delta``, and becomes the
new running stamp. The running stamp is loaded from the block's ``stamp`` before
its first record. All stamp arithmetic is modulo 2^64.

A record whose ``length`` is out of range, whose flow bit 7 or flags bits 7 to 1
are set, or that runs past the block's decoded length ends the block: the rest
of the block is discarded and ``COUNT_RECORD_ERRORS`` counts it. Packets before
it in the block are sent normally.

Block order and sequence numbers
--------------------------------

The top holds the expected sequence number E and drains only the lane E mod 4.
When that lane offers a decoded block with sequence number S, the top compares
D = S - E as a signed 32-bit number.

.. list-table::
   :header-rows: 1

   * - offer
     - action
     - counter
   * - good, D = 0
     - drain the block, E = E + 1
     - ``COUNT_BLOCKS``
   * - failed, D = 0
     - free the buffer, E = E + 1
     - ``COUNT_CRC_ERRORS``, ``COUNT_OFFSET_ERRORS`` or ``COUNT_LENGTH_ERRORS``
   * - failed, D not 0
     - free the buffer, E unchanged, because its header can't be trusted
     - the error counter, and ``COUNT_STALE``
   * - good, D < 0
     - free the buffer (a block left over from before a reload or reset)
     - ``COUNT_STALE``
   * - good, D > 0
     - keep the offer, E = E + 1 (block E was lost)
     - ``COUNT_LOST``

E advances when a block's drain starts, so ``EXPECTED_SEQ`` names the next
block while the drained block's lane still reads busy.

The engine passes over a lost block by itself only when a later block reaches
lane E mod 4, which need not happen, since the other lanes can fill and stop the
DMA. When the DMA will not send block n, the controller first stops the DMA
from starting any block on lane n mod 4. It then reads ``STATUS`` and
``EXPECTED_SEQ``, in that order, until ``EXPECTED_SEQ`` has passed n. Whenever
``EXPECTED_SEQ`` reads n and the lane reads idle, it writes ``SKIP`` to
``COMMAND``, which advances E as a lost block, and waits until
``EXPECTED_SEQ`` has changed. Then it lets the DMA go on with that lane. A
write to ``EXPECTED_SEQ`` or ``COMMAND`` during a drain takes effect after that
block's last row, in the order written, and ``EXPECTED_SEQ`` reads the old value
until then. A ``SKIP`` is counted in ``COUNT_LOST`` when the core performs the
write. Unlike other writes it is not idempotent, so a ``COMMAND`` write cut by a
register reset is repeated only if ``COUNT_LOST`` has not changed.

Drained rows go to the record partition at one 64-byte row per cycle, so a
block of L bytes takes ceil(L/64) rows.

MAC output
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``mac_tdata[511:0]``
     - out, registered
     - packet data, the packet's byte 0 in byte 0 of its first beat
   * - ``mac_tkeep[63:0]``
     - out, registered
     - all ones except on the last beat, where they are contiguous from byte 0
   * - ``mac_tlast``
     - out, registered
     - last beat of a packet
   * - ``mac_tuser``
     - out, registered
     - on the last beat: the frame is bad (captured with an error, or cut by a core reset)
   * - ``mac_tvalid``
     - out, registered
     - beat valid; once high it stays with its beat until ``mac_tready``
   * - ``mac_tready``
     - in
     - the MAC takes the beat
   * - ``replay_time[63:0]``
     - in
     - replay time in stamp units, counting up

Packets leave in decoded order. A packet is released once it is whole in the
release buffer and ``replay_time`` is at least its stamp (unsigned compare). Its
first beat is on the port at most four cycles after the latest of these:

- the first cycle in which ``replay_time`` at the port reaches its stamp;
- the cycle after the previous packet's last beat was taken;
- the cycle after the packet's last row was written into the release buffer,
  which is not visible at the ports.

After a packet's first beat, each beat is on the port in the cycle after the
one before it is taken.

A packet of N bytes takes ceil(N/64) beats, and the MAC appends the frame check
sequence. The release buffer holds 4 KB, and at least one packet of any length
fits in it. The port peaks at 64 bytes a cycle, but a packet that needs one more
beat than its share of line rate falls behind, so short frames can't run at
400GbE line rate. The specification gives the lengths concerned.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``reg_req``
     - in
     - request, held high until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr[11:0]``
     - in
     - byte address, a multiple of 4, held with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out, registered
     - the access is done; stays high until ``reg_req`` falls, then falls
   * - ``reg_rdata[31:0]``
     - out, registered
     - read data, stable while ``reg_ack`` is high

The port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with the other inputs stable, waits for ``reg_ack``, lowers
``reg_req``, and waits for ``reg_ack`` to fall before the next request. The core
performs each access exactly once. Out of reset, ``reg_ack`` rises within 8
``reg_clk`` cycles after ``reg_req`` rises for every register but
``CTX_COMMAND``, whose bound is given below. A request that arrives during a
core reset waits until the reset has ended. A core reset that acts after the core has
taken a request does not break it: the core completes the handshake once, with
read data that stays stable until ``reg_req`` falls. A read then returns the
value at the time the core performed it.

Unlisted addresses read 0 and ignore writes. Counters (access WC) are read-only
32-bit values that wrap and are cleared by a write of any value. A counter event
in the cycle of its clearing write is lost.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x44524501
   * - 0x004
     - ``STATUS``
     - RO
     - bits 3 to 0: lane k busy (beats in its FIFO, a block decoding, or a decoded block not yet freed); bit 4: record partition busy (packets held, rows in flight, or a closing beat waiting); bit 5: a drain in progress
   * - 0x008
     - ``EXPECTED_SEQ``
     - RW
     - the expected sequence number E; a write loads it
   * - 0x00C
     - ``COMMAND``
     - WO
     - bit 0: skip block E, counted in ``COUNT_LOST``; reads 0
   * - 0x020
     - ``COUNT_BLOCKS``
     - WC
     - blocks drained
   * - 0x024
     - ``COUNT_CRC_ERRORS``
     - WC
     - blocks with a CRC error
   * - 0x028
     - ``COUNT_OFFSET_ERRORS``
     - WC
     - blocks with an offset error
   * - 0x02C
     - ``COUNT_LENGTH_ERRORS``
     - WC
     - blocks with a length error
   * - 0x030
     - ``COUNT_STALE``
     - WC
     - blocks freed without draining and without advancing E
   * - 0x034
     - ``COUNT_LOST``
     - WC
     - sequence numbers skipped
   * - 0x038
     - ``COUNT_PACKETS``
     - WC
     - packets whose last beat was taken by the MAC
   * - 0x03C
     - ``COUNT_OVERRUN``
     - WC
     - DMA beats dropped for lack of room
   * - 0x040
     - ``COUNT_RECORD_ERRORS``
     - WC
     - blocks ended by a bad record
   * - 0x100
     - ``CTX_FLOW``
     - RW
     - bits 6 to 0: flow of the next context access, 0 after a core reset; bits 31 to 7 read 0
   * - 0x104
     - ``CTX_COMMAND``
     - WO
     - bit 0: read the context of ``CTX_FLOW`` into ``CTX_DATA``; bit 1: write ``CTX_DATA`` to it (bit 1 wins); reads 0
   * - 0x120 to 0x13C
     - ``CTX_DATA0`` to ``CTX_DATA7``
     - RW
     - 256-bit staging, 0 after a core reset; ``CTX_DATAi`` holds context bytes 4i to 4i+3

A ``CTX_COMMAND`` write is acknowledged after the context access is done,
within 64 ``core_clk`` cycles whatever the MAC and replay time do. The access
takes its own slot in the context pipeline, so against a packet of the same flow
it is ordered as if it came entirely before or entirely after that packet: a
read returns either the context before the packet or the packet's rebuilt
header, and a write either is seen by the packet or is overwritten by it. Which
of the two is free. The 256 bits are read or written in one slot. A context
written by the register port stays in force until the flow's next packet or the
next block's start, when all contexts read as zero again.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable; also the test enable of every clock gate
   * - ``scan_in[11:0]``
     - in
     - chain inputs
   * - ``scan_out[11:0]``
     - out
     - chain outputs

Chains 0 to 7 run through the lanes (two each, lane k on chains 2k and 2k+1),
chains 8 and 9 through the record partition, chain 10 through the top's
``core_clk`` flops and chain 11 through its ``reg_clk`` flops. Each chain holds
flops of one clock, and none ends on a synchronizer's first stage. In the RTL the scan outputs are tied low and the
chains are stitched after placement.
