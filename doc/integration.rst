Integration notes
=================

hedonic-dre serves one replay port. It takes compressed capture blocks from the
storage DMA on the west edge and sends rebuilt packets to the MAC on the east
edge when ``replay_time`` reaches their stamps. The appliance has one engine per
replay port, each with its own register port. The ports and registers are
specified in :doc:`interface`, and the port sides and budgets in
:doc:`specification`.

DMA
---

The DMA has these duties:

- Tag every beat of block n with ``dma_tdest`` = n mod 4, and start every block
  on a new beat.
- Send a beat for lane k only while ``dma_lane_ready[k]`` allows it. At most two
  beats for lane k may follow after it falls, to cover the DMA's own reaction
  time. A beat beyond those is dropped and counted in ``COUNT_OVERRUN``.
- Interleave the beats of up to four open blocks, one per lane, to reach the
  engine's full rate. Blocks sent strictly one after another are decoded
  correctly, but at the rate of one lane.
- Send the blocks of one lane in sequence order, and no block older than the
  ``EXPECTED_SEQ`` that the controller has loaded.
- After a core reset, restart at the first beat of a block and discard the rest
  of any block that the reset cut. AXI4-Stream does not let a source withdraw a
  beat that it presents, so the DMA's channel must be reset or flushed together
  with the engine. A beat still held when ``dma_tready`` returns would be taken
  as the start of a block.

``dma_tready`` is high whenever the core is out of reset, so flow control is by
``dma_lane_ready`` alone.

Controller
----------

After power-up or a core reset:

#. Hold ``core_rst_n`` and, at power-up, ``reg_rst_n`` low for their minimum
   lengths with both clocks running.
#. Read ``ID`` (0x44524501) to check the port.
#. Write ``EXPECTED_SEQ`` with the sequence number of the first block that the
   DMA will send. A core reset leaves it at 0.
#. Start the DMA at the first beat of that block.

Before each replay, wait until ``STATUS`` reads 0, write ``EXPECTED_SEQ`` with
the first block's sequence number, clear the counters that are wanted (a write
of any value clears one), and start the DMA.

A lost block anywhere in a recording can leave the engine waiting, since the
other lanes fill and stop the DMA before a later block reaches the lost one's
lane. One rule covers every case. When the DMA will not send block n, the
controller first stops the DMA from starting any block on lane n mod 4. It then
reads ``STATUS`` and, after it, ``EXPECTED_SEQ``, and repeats the two reads until
``EXPECTED_SEQ`` has passed n. Whenever ``EXPECTED_SEQ`` reads n and lane n mod 4
reads idle, it writes 1 to ``COMMAND`` (``SKIP``) and waits until
``EXPECTED_SEQ`` has changed before it reads again. Then it lets the DMA go on
with that lane. The hold comes before the reads, since a later block of the lane
that is judged before the ``SKIP`` acts passes n by itself, and the ``SKIP``
then passes over a block that will be sent. ``STATUS`` is read first, because a
drain that starts between the two reads advances E and leaves the drained lane
busy, and the wait is needed because a ``SKIP`` written during a drain waits
for the drain's last row. Sequence numbers compare modulo 2^32, as in the
engine. When the last block is Z, the replay is over once
``EXPECTED_SEQ`` is Z + 1 and ``STATUS`` reads 0.

To stop a replay before its end, assert the core reset and follow the steps
after reset.

A flow context is read by writing ``CTX_FLOW``, then bit 0 of ``CTX_COMMAND``,
then reading ``CTX_DATA0`` to ``CTX_DATA7``. It is written by writing
``CTX_DATA0`` to ``CTX_DATA7`` and ``CTX_FLOW``, then bit 1 of ``CTX_COMMAND``.
The ``CTX_COMMAND`` write is acknowledged once the access is done. The core
takes at most 64 ``core_clk`` cycles for it, whatever the MAC and the replay time
do, and the crossing adds its synchronizers. Contexts read as zero at the start
of every block, so a written context lasts only until the flow's next packet or
the next block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``core_clk``
     - 1.0395 ns in revision A, 1.000 ns in revision B, 10 ns in scan shift
   * - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - low for at least 16 ``core_clk`` cycles with ``core_clk`` running
   * - ``reg_rst_n``
     - low for at least 8 ``reg_clk`` cycles with ``reg_clk`` running

Both resets are synchronized inside the engine, and neither acts without its
clock. They may be asserted alone or together, in any order. A register reset
alone leaves traffic untouched, and a write in flight may or may not take
effect, so the host repeats it. A ``SKIP`` is the exception, because a second
one skips another block. The host reads ``COUNT_LOST``, which counts a ``SKIP``
when the core performs it, and writes ``COMMAND`` again only if the count has
not changed. A core reset alone completes a register access
in flight once, and the next access waits until the reset has ended.

MAC
---

The ``mac_`` port is synchronous to ``core_clk``. A beat stays on the port until
``mac_tready``, and the MAC may stall for as long as it likes. The engine then
fills its release buffer and stops the lanes, and ``dma_lane_ready`` falls.

``mac_tuser`` on a last beat marks a bad frame, which the MAC must not pass on
as good. It is set for a frame that was captured with an error, and for a frame
cut by a core reset, which is closed by a one-byte beat with ``mac_tlast`` and
``mac_tuser``.

The port starts at most one packet per beat, so a frame of N bytes takes
ceil(N/64) beats. Line rate is not promised for frames of 65 to 127 bytes, and
the arithmetic is in :doc:`specification`. A recording of back-to-back frames
in that range plays out more slowly than it was captured, and the packets then
leave later than their stamps.

Replay time
-----------

``replay_time`` is a 64-bit count in the units of the capture stamps. It must
count up and be synchronous to ``core_clk``, because the record partition
captures it without a synchronizer. A packet leaves once ``replay_time`` is at
least its stamp, within the release bound of :doc:`specification`, so a fixed
latency of the MAC path is allowed for by an offset in ``replay_time``.

Scan
----

``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]`` are on the west edge, just
south of the corridor. ``scan_en`` is also the test enable of every clock gate, so it must be
low in functional operation. In shift both clocks run at 10 ns through their
own ports. Chains 0 to 10 are on ``core_clk`` and chain 11 on ``reg_clk``, and
their lengths are recorded in ``runs/`` once they are stitched.

Revisions
---------

Two revisions are delivered, each with its routed databases, GDS, partition
abstracts and reports.

.. list-table::
   :header-rows: 1

   * - revision
     - ``core_clk``
     - for
   * - A
     - 962 MHz (1.0395 ns)
     - the MAC's current stepping
   * - B
     - 1.0 GHz (1.000 ns)
     - the MAC's next stepping, which shares this clock

Revision B is revision A after timing ECOs on the routed layout. Its function,
registers, ports, pin positions and outline are the same, and only cell sizes,
Vt, buffers and cell positions differ.
