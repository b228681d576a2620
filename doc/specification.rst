Specification
=============

hedonic-dre decodes the compressed capture blocks of one replay port of a
400GbE recording appliance and sends the rebuilt packets to the MAC when the
replay time reaches their stamps. It is built in ASAP7 (SS, 0.63 V, 100 C) and
closed first at 962 MHz as revision A, then at 1.0 GHz as revision B by timing
ECOs on the routed databases. The ports, formats and registers are fixed in
:doc:`interface`, and the partition ports in :doc:`partitions`.

Levels
------

Four copies of one lane partition decode blocks. One record partition rebuilds
the packets and holds them until their release. The top carries the ports, deals
blocks to the lanes, drains them in order and holds the registers.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (planned)
     - macros
   * - top
     - ``dre_top``
     - 1
     - 10,000 own
     - none
   * - lane partition
     - ``dre_lane``
     - ``u_lane0`` to ``u_lane3``
     - 24,000 each
     - 16 x ``fakeregfile_64x64``
   * - record partition
     - ``dre_record``
     - ``u_record``
     - 20,000
     - 8 x ``fakeregfile_64x64``, 4 x ``fakeregfile_128x64``

That is 126,000 cells and 76 macros. The syntheses so far lie far above this
plan. The lane maps to 62,013 cells and the record partition to 44,352
(``runs/first_synthesis.rst``), and to 46,059 once it had the skid register of
its MAC output (run ``build/record_flow_w1``). The planned total is therefore
not met, and it stays open.

Every level has its own sign-off configuration (``signoff/dre_top.toml``,
``signoff/dre_lane.toml``, ``signoff/dre_record.toml``), and revision B has its
own beside them.

Data flow
---------

Data moves from west to east.

#. The storage DMA sends compressed blocks of at most 4 KB on the 512-bit
   ``dma_`` stream. Block n belongs to lane n mod 4 and its beats carry
   ``dma_tdest`` = n mod 4. The dispatcher registers each beat at the west end
   of the corridor and sends it east to that lane's 8-beat input FIFO.
#. A lane parses the LZ sequences of one block, writes ``LANE_BYTES`` decoded
   bytes per cycle into one of its two 4 KB block buffers, serves matches from
   the buffer it is filling and checks the block's CRC-32. A buffer is eight
   banks of 64 words of 64 bits, so a 64-byte row spans the eight banks.
#. A finished buffer is offered to the top with its sequence number, decoded
   length, stamp and result, and the lane goes on in its other buffer.
#. The top drains the offers in sequence order, one 64-byte row per cycle and
   ceil(length/64) rows a block, through a registered chain of 512-bit muxes
   along the corridor. The record partition paces the chain with credits.
#. The record partition splits the rows into records, rebuilds the first 32
   bytes of each packet from its flow's 256-bit context, adds the record's delta
   to the running stamp and writes the packet into the 4 KB release buffer.
#. The head packet leaves on the ``mac_`` stream once ``replay_time`` is at
   least its stamp. Packets leave in decoded order.

The register port runs on its own clock and reaches the core's registers and
the flow contexts through a qualified crossing in the top.

Throughput and LANE_BYTES
-------------------------

Throughput is measured by the sustained workload run of the testbench
(``+test=workload``). It prints ``FIGURE decoded_bytes_per_kcycle N``, the
decoded bytes of all blocks per 1,000 ``core_clk`` cycles from the first DMA beat
accepted to the last row drained, with ``mac_tready`` held high and
``replay_time`` far ahead. Its traffic is the simple IMIX (64, 576 and 1,500-byte
frames, 7:4:1 by count), with the payload content given in :doc:`workload`.

- Each lane sustains 14 to 16 decoded bytes per cycle on this traffic.
- The figure is at least 56,000, four lanes at 14.
- The four lanes together never need more than the drain and the MAC carry at
  their peak, 64 B per cycle. This holds for every allowed width, since
  4 x 16 = 64.

The width is not the sustained rate. A sequence of L bytes costs
ceil(L/``LANE_BYTES``) cycles, and small frames break into sequences of 8 to 24
bytes, so the parser puts a literal run and its match into one write and adds a
second short sequence when both fit. :doc:`workload` derives the lane's rate
from the workload's sequence lengths.

``LANE_BYTES`` stands in ``rtl/dre_pkg.sv`` at 16 and may be 14, 15 or 16. It is
set once, before RTL freeze, in this order:

#. Rate. A width at which :doc:`workload` predicts less than 14 B per cycle for
   a lane is out. Note that a width of 14 would have to fill every write to
   sustain 14, so in practice the choice lies between 15 and 16.
#. Size. For each width left, the first synthesis and a trial placement with
   hold repair give the placed cells of every level, and we keep the width whose
   total comes nearest to 126,000.

The workload rules out 14 and 15 (13.20 and 14.49 B per cycle derived, and the
measured rate lies about 6% under the derived one), so the width is 16 and the
size step has no choice left. ``runs/first_synthesis.rst`` records this.

No logic is added or removed to reach a cell count. Hold repair is counted
because the banks' typical-only view asks 50 ps of hold at every corner, which
would cost about two buffers on each of some 10,000 bank input pins if the
clock plan below did not absorb most of it.

DMA input
---------

The DMA interleaves the beats of up to four open blocks, one per lane, and
sends a beat for lane k only under the ``dma_lane_ready[k]`` rule of
:doc:`interface`. At most two beats for lane k may arrive after
``dma_lane_ready[k]`` falls, so the top deasserts it while the lane still has
room for the beat of that cycle and those two. A beat sent outside the rule is
dropped and counted in ``COUNT_OVERRUN``.

We need this condition because each lane buffers only 8 beats of compressed
input. With a plain in-order stream, the dispatcher waits on one lane for most
of each block, and four lanes give about 20 B per cycle at 2:1 compression.
Buffering a whole compressed block in each lane would take 64 beats, beyond the
memories of the plan. A DMA that sends blocks strictly one after another still
gets correct output, at the rate of one lane (``+test=inorder``).

Blocks for one lane arrive in sequence order. After a core reset the DMA
restarts at the first beat of a block and never sends the rest of a block that
the reset cut.

Block order and lost blocks
---------------------------

The top holds the expected sequence number E and drains only lane E mod 4. The
outcome of each offer is tabled in :doc:`interface`. The rules that keep the
engine from hanging or replaying out of order are these:

- A good block whose sequence number is ahead of E means that block E was lost.
  The top counts it in ``COUNT_LOST``, advances E and keeps the offer for its
  turn.
- When the DMA will not send block n, the controller first stops the DMA from
  starting any block on lane n mod 4. It then reads ``STATUS`` and
  ``EXPECTED_SEQ``, in that order, until ``EXPECTED_SEQ`` has passed n. Whenever
  ``EXPECTED_SEQ`` reads n and the lane reads idle, it writes ``SKIP``
  (``COMMAND`` bit 0), which advances E as a lost block, and waits until
  ``EXPECTED_SEQ`` has changed. Then it lets the DMA go on with that lane. A
  later block of the lane need not come, since the other lanes can fill and stop
  the DMA, so this holds for a loss anywhere in a recording.
- The controller loads ``EXPECTED_SEQ`` before each replay and after each core
  reset, which leaves E at 0. The DMA discards blocks older than E, including a
  block that a core reset cut part way. A good block behind E that reaches a lane
  anyway is freed and counted in ``COUNT_STALE``.
- A failed block advances E only when its sequence number equals E, because the
  header of a failed block can't be trusted otherwise.

Every block is self-contained. Its header carries the absolute stamp of its
first record, and every flow's first record in a block is coded against a
cleared context, so a lost or failed block loses only its own packets.

Lane
----

The lane's notes are in :doc:`lane`. In summary:

- The input FIFO holds 8 beats and reports each entry it frees on ``in_pop``.
- The parser cuts the sequences into writes of at most ``LANE_BYTES`` bytes in
  output order, each holding up to two sequences, and checks offsets and
  lengths. It takes two cycles for each sequence header, so runs of sequences
  of 16 bytes or less decode more slowly.
- The copy engine is the critical loop. It runs from a bank read through a
  24-byte rotate and bypass select into the write ports, in four stages (source
  address, bank read with rotate and select, align with byte masks, registered
  write).
- The hazard is per word, because after short writes a word can still be in the
  pipeline five or more writes later. The lane keeps the last 64 written bytes
  by position and serves every source byte within 64 bytes of the write pointer
  from them. No bank word is read at the edge where it is written. If one
  is, the memory model returns the stored word inverted and prints a line, so
  the bench sees wrong data (``+test=history``).
- The CRC-32 takes the written 8-byte words in order, two a cycle at most.
- A drain read returns a row ``LANE_DRAIN_LATENCY`` (3) cycles later.

Record partition
----------------

The record partition's notes are in :doc:`record`. In summary:

- An input buffer of ``DRAIN_CREDITS`` (12) rows takes every row of the drain
  chain and returns a credit for each row it frees.
- A realigner shifts each packet to byte 0 of a beat in 8-byte steps, since a row
  may hold the end of one record and the start of the next.
- A packet enters the context pipeline only after its space in the release
  buffer is reserved, so no packet waits inside the pipeline for the MAC or the
  replay time.
- The context pipeline reads, rebuilds and writes back in three cycles at most,
  with forwarding from each later stage, so back-to-back packets of one flow see
  the updated context. A register access to a context takes its own slot in the
  same pipeline, within 64 cycles, and is ordered against packets by the same
  forwarding.
- The release buffer is eight 64 x 64 banks as 64 rows of 64 bytes. The release
  compare is pipelined, and the head packet's first row is read ahead so the
  release does not wait on the memory.
- A one-beat skid register stands between the release buffer's read port and
  the MAC output register. ``mac_tready`` reaches only the output register's
  enable and the skid register's valid flop, and the port still sends one beat
  per cycle after a stall.
- A frame cut by a core reset is closed with ``mac_tuser`` on its last beat.

Top
---

The top's notes are in :doc:`top`. Its logic lies in the corridor between the
lane rows.

- The dispatcher registers each DMA beat and routes it by ``dma_tdest``. The DMA
  bus runs east with one register stage at each lane pair. The dispatcher counts
  each lane's FIFO entries and the beats in flight to it from ``in_pop``, and
  drives ``dma_lane_ready`` and ``dma_tready`` from flops.
- The drain control holds E, judges each offer and reads rows while it holds
  credits. It marks a block's first and last rows and the valid bytes of the
  last.
- The drain chain is one registered 512-bit mux stage at each lane pair, so a
  single bus reaches the record partition. ``DRAIN_CREDITS`` (12) covers the
  chain's round trip of 10 to 12 cycles, from a drain read through the lane's
  latency, the chain stages and the record partition's input buffer to the
  credit's return. Credits are needed because the MAC side can be slower than the drain.
- The register block holds the registers and counters on ``core_clk``. The
  request and acknowledge of the ``reg_clk`` handshake cross through plain-flop
  synchronizers, with address, data and read data held stable across the
  crossing. The core performs each access exactly once.
- One ungated flop per partition drives its ``cfg_clock_on``. It is forced on
  while the core reset is asserted, and on while the partition is busy or
  traffic for it is due. A release buffer that holds packets counts as busy.

Latencies
---------

These bounds are fixed by the architecture.

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - from and to
   * - copy recurrence
     - 4 cycles
     - a bank read starting to the written bytes being readable
   * - short offset
     - 1 cycle
     - an offset under ``LANE_BYTES`` repeats its pattern within one write
   * - lane drain read
     - 3 cycles
     - ``drain_read`` to ``drain_valid``
   * - context update
     - 3 cycles
     - context read to write back
   * - release
     - 4 cycles
     - the later of the first cycle in which ``replay_time`` at the port reaches
       the packet's stamp and the cycle after the previous packet's last beat
       was taken, to the packet's first beat on ``mac_``
   * - context access
     - 64 ``core_clk`` cycles
     - a ``CTX_COMMAND`` write reaching the core to its completion, whatever the
       MAC and ``replay_time`` do

The release bound counts from the end of the previous packet because small
frames can arrive faster than the port sends them, and the drain chain cannot
be stopped at once.

Small frames
~~~~~~~~~~~~

The ``mac_`` port sends one 64-byte beat per cycle and starts at most one packet
per beat, so a frame of N bytes takes ceil(N/64) beats. On the wire the MAC adds
a 4-byte FCS, 8 bytes of preamble and delimiter and a 12-byte gap, 24 bytes in
all. At 400 Gb/s the wire moves 50 bytes per ns, which is 51.975 bytes per
``core_clk`` cycle at 962 MHz.

- A 64-byte frame takes 88 / 51.975 = 1.69 cycles on the wire and one beat at
  the port, so it is not limited.
- A 66-byte frame takes 90 / 51.975 = 1.73 cycles on the wire but two beats, so
  the port falls 0.27 cycle behind with each such frame.
- Two beats keep pace only when N + 24 is at least 2 x 51.975 = 103.95 bytes,
  that is from N = 80. At 1.0 GHz (50 bytes a cycle) this point moves to
  N = 76.

The specification therefore does not promise 400GbE line rate for frames that
need two beats (65 to 127 bytes). Frames of 65 to 79 bytes fall behind even when
sent back to back. Frames of 80 to 127 bytes keep pace only while packets leave
without a gap.

Clocks and modes
----------------

SDC clock names equal the port names at every level. Both clocks run through the
same ports in both modes.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``func``
     - 1.0395 ns (revision A), 1.000 ns (revision B)
     - 3% of the period (31.2 ps, 30 ps)
     - 8 ps
   * - ``reg_clk``
     - ``func``
     - 10 ns, asynchronous to ``core_clk``
     - 300 ps
     - 8 ps
   * - both
     - ``shift``
     - 10 ns
     - 300 ps
     - 8 ps

The ``shift`` mode holds ``scan_en`` at 1 by case analysis, and ``func`` holds it
at 0. Timing is signed off at the slow and fast corners with 5% OCV on cells and
nets and 10% on the macros, whose view is typical only.

The top's port budgets count from the mean clock arrival at the registers on the
port paths. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 3 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - budget outside, each way
   * - ``dma_``
     - west
     - ``core_clk``
     - 450 ps
   * - ``mac_``
     - east
     - ``core_clk``
     - 400 ps
   * - ``replay_time``
     - south, east end
     - ``core_clk``
     - 400 ps (input)
   * - register port
     - south
     - ``reg_clk``
     - 5 ns
   * - ``core_clk``, ``core_rst_n``
     - west, at the corridor
     - none
     - none
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west, just south of the corridor
     - both, in ``shift``
     - 5 ns

The crossings between ``reg_clk`` and ``core_clk``, in both directions, and the
paths from the reset ports to their synchronizers carry a maximum delay of one
``core_clk`` period, with clock latency ignored and no hold check. The request
and acknowledge pass three-flop synchronizers, and the address, write data and
read data that travel with them are held stable until the other side has seen
the synchronized edge, so one period is enough for them to settle before they
are sampled.

Resets
------

Both resets are active low and asynchronous at their ports. Each is synchronized
in its own domain by three plain flops (``dre_reset_sync``), and every other flop
has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. A reset therefore needs its clock running to act. The partitions receive
the synchronized core reset as ``core_rst`` and capture it in a flop of their
own.

What each reset does is given in :doc:`interface`. In short:

- A core reset alone empties the lanes, the dispatcher, the drain chain, the
  context pipeline and the release buffer, clears the counters and sets E to 0.
  ``dma_tready`` and ``dma_lane_ready`` are low meanwhile, a MAC frame that it
  cuts is closed with ``mac_tuser``, and a register access in flight completes
  once with stable read data. A new access waits until the reset has ended.
- A register reset alone clears only the register port's handshake. Traffic and
  core state are untouched. A write whose request had reached the core may or
  may not take effect, so the host repeats it. A ``SKIP`` is repeated only if
  ``COUNT_LOST`` has not changed, since a second one skips another block.
- Both together, in either order, leave the core as a core reset does and the
  handshake idle. An access in flight is abandoned, and the host repeats it once
  both resets have ended.

The minimum lengths are 16 ``core_clk`` cycles for ``core_rst_n`` and 8
``reg_clk`` cycles for ``reg_rst_n``. The core count is made up as follows:

- 3 cycles for the synchronizer to act;
- 2 cycles before the root clock gates pass an edge, one for the ungated enable
  flop to see the reset and one for the gate's latch;
- 1 cycle for each partition's own capture of ``core_rst``;
- 1 edge with the reset at every flop, since every valid bit, pointer and credit
  count has a synchronous reset and data flops follow their valid bits.

That is 7 cycles. The 16 required leave room for a deeper synchronizer or an
extra capture stage in a later revision without a change at the ports. The register count is 3 cycles
for its synchronizer, 1 for the cleared request to leave its flop, 1 for the
core to see it and drop the acknowledge (four ``core_clk`` cycles, well under one
``reg_clk`` period) and 3 for the acknowledge's synchronizer. A context access
can take longer than that, so the register side forwards a new request only
after the synchronized acknowledge has been seen low.

Partition budgets
-----------------

Every partition port is driven or captured by a flop on both sides of the
boundary, except the record partition's ``mac_`` and ``replay_time`` ports,
which run straight to the top's ports. A lane's ports face the corridor, and the
corridor flop at the other end lies at most about a lane's width away.
:doc:`floorplan` derives the budgets from the top's floorplan (section
"Partition port budgets"), and each partition's SDC and sign-off configuration
carries them, in ps for revision A's period.

Whether the levels' budgets match is checked by the project's flat timing run
across the hierarchy, not by each level's sign-off.

Clock plan
----------

``core_clk`` enters on the west edge at the corridor. The top's tree runs east
along the corridor as a trunk with a tap at each lane pair, where the two
partition clock pins face each other across the corridor, and one at the record
partition. It also feeds the corridor's own flops. The trunk is balanced end to
end and not grown from the west, because the dispatcher's port registers at the
west end and the record partition's ``mac_`` and ``replay_time`` registers at
the east end must all lie close to the mean arrival. The flow balances it by
buffers at the nearer partitions' clock pins, which hold their registers back
to those of the record partition, and by a chain ahead of the top's own tree.

- Each partition has one clock gate at its root for idle. Its enable
  (``cfg_clock_on``) comes from an ungated top flop that is forced open while the
  core reset is asserted, so the reset reaches every flop after idle. The gate's
  delay is part of the insertion delay, and its enable is timed against the
  early clock at the root.
- Synthesis infers enable gates on register banks. Every clock gate's test
  enable is ``scan_en``, so shift reaches every flop.
- The banks are clocked about 40 ps ahead of the flops that drive them, or of
  the earliest flop that captures their read data where that one comes first.
  Their typical-only view asks 50 ps of hold at every corner, and the early
  clock takes most of it off the hold buffers and gives the read paths the same
  time. The HB delay cells are freed for hold repair.
- The target is at most 595 ps of insertion delay and at most 100 ps of skew
  across the hierarchy, measured flat. We count the banks' 40 ps inside the
  100 ps, so the flops of all levels are planned within 60 ps of one another.

The flat figures come from the project's flat timing run on the routed levels,
since each level's sign-off counts only its own registers.

``reg_clk`` has a small tree of its own in the register block. In ``shift``
both clocks run at 10 ns, and no chain mixes them.

Power
-----

The grid is planned as follows:

- M1 and M2 carry the rails at every level.
- Each partition has straps on M5 and M6 and its supply pins on M6.
- The top has a mesh on M8 and M9, with stacked vias to the partitions' M6 pins
  and to the corridor's own M5 and M6 straps. It is fed at bump sites on M9 at a
  50 um pitch per rail, each modelled as a pad footprint on the straps. We take
  a 20 um square pad centred on the nearest strap of its rail, fed at three
  points on each of the five straps of that rail under it, which gives 60 bumps
  and 900 feed points per rail.

Static IR drop is at most 3% of the supply on each rail in all. The drops of the
levels add, so the budget is divided as 0.5% within a partition and 2.5% at
the top. The macros are taken at 1.5 mW for each ``fakeregfile_64x64`` and
2.0 mW for each ``fakeregfile_128x64``. A lane's sixteen banks alone then draw
24 mW on about 0.015 mm2, about 1.6 W/mm2, which is why the top's share is the
larger one. The drop is measured by the ``ir`` check of each level's sign-off on
its routed layout.

Standard-cell power at idle (no blocks, MAC idle) is at most 15% of its power at
full load, and at least 90% of the flops sit behind clock gates. The root gates
close the idle partitions, and the inferred gates cover the register banks. The
full-load activity comes from ``+test=workload`` and the idle activity from
``+test=idle``. The share of gated flops is counted on the synthesized netlist.

Scan
----

Flops are swapped to ``SDFH`` scan flops after synthesis and stitched in the
order of their placement. There are twelve chains, laid out in :doc:`interface`:
two in each lane, two in the record partition, one on the top's ``core_clk``
flops and one on its ``reg_clk`` flops. Every chain stays in one clock domain
and lies wholly in one level, and none ends on a synchronizer's first stage. The
ASAP7 scan flop has only an inverted output, so the data may invert along a
chain. The scan shift simulation runs a pattern through every chain of the
stitched netlist.

Vt and layers
-------------

LVT and RVT cells come first. SLVT is used only where timing needs it and is at
most 32% of the cells at every level. Revision A keeps it at or below 28% in
each partition and at the top, so that the 4% of instances that a revision B
ECO may touch can all be Vt swaps without passing the limit.

Partitions route signals on M2 to M6 (M1 carries rails and cell pins). The top
routes signals on M2 to M7, and M8 and M9 carry power only. The top routes
nothing east to west over a partition, because its only layer above theirs, M7,
is vertical.

Floorplan
---------

The die is 509.328 um by 315.36 um (1.615:1). :doc:`floorplan` derives it from
the synthesized and placed sizes of the partitions, which are far above the
plan's cells, and it is fixed at RTL freeze.

- The lanes form two rows of two, 206.928 um by 120.96 um each at 50%
  utilization. Lanes 0 and 1 are placed R0 above the corridor with their pins on
  the south edge, and lanes 2 and 3 mirrored about the x axis below it with
  their pins on the north edge, so every lane's pins face the corridor. Each
  lane's sixteen banks sit in two groups of eight, one per buffer, around the
  copy engine.
- The corridor is top logic 64.8 um high, carrying the DMA bus, the drain
  bus and the ``cfg_``, ``sts_`` and ``ctx_`` wires east on M2, M4 and M6.
- The record partition is a strip on the east edge, 73.872 um by 304.56 um at
  54%, with the release buffer toward the MAC pins and the contexts toward the
  drain input.
- Plain channels between partitions are at most 12 um wide. The floorplan uses
  6.48 um.

RTL freeze
----------

The RTL was frozen at commit 0bbebed. A later change to the RTL needs a reason
from a report, a review or a failing test, and the change names that reason.
Since the freeze the record partition has changed once, at commit 90eb760, for
two faults that bench cases found (a packet that ran past its block's end, and
a closing beat offered twice after a core reset). Revision A is built from
``rtl/`` as it stands, and every ECO round of revision B is proved equivalent to
that RTL.

The outline is fixed at the same commit. The lanes are sized for 50%
utilization and the record partition for 54%, and :doc:`floorplan` derives the
outlines from those targets. The values below stand as ``DIE_AREA`` in
``flow/dre_top/config.mk``, ``flow/dre_lane/config.mk`` and
``flow/dre_record/config.mk``.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - made up of
   * - ``dre_top``
     - 509.328 x 315.36 (1.615:1)
     - width: two lane columns, the record strip, two 6.48 um channels and two
       4.32 um margins; height: two lanes, the 64.8 um corridor and two margins
   * - ``dre_lane``
     - 206.928 x 120.96
     - a core of 204.768 x 118.80 for the placed cells and sixteen banks at 50%
   * - ``dre_record``
     - 73.872 x 304.56
     - a core of 71.712 x 302.40 for the placed cells and twelve macros at
       54%; the height of two lanes and the corridor less one 2.16 um step, so
       that its supply pins lie under the top's M8 straps of their own net

Placed at these outlines, the lane reached 49.9% (run
``build/parser_flow_final``, the lane RTL as frozen) and the record partition
55.3% (run ``build/record_flow_x1``, RTL of commit 86397e5), both within the
three points that ``scripts/check_floorplan.py`` allows.

Revision B
----------

Revision B closes at 1.0 GHz for the MAC's next stepping, which shares that
clock. It starts from revision A's routed databases after netlist freeze and
changes them only by timing ECO rounds:

- cells may be resized, swapped to another Vt, buffered or moved;
- at most 4% of the instances of each partition are touched, and we hold the
  top's own cells to the same share;
- no flop is added, no logic is restructured, and no macro, pin or outline
  changes;
- the lane's ECO is one change to the lane and must hold in all four
  placements;
- each round is proved equivalent to the frozen RTL and signed off again.

The frozen RTL and scripts stay as they are, so that make rebuilds revision A,
and each ECO is a script on that database with its own sign-off configurations.
Revision A is signed off at 1.0395 ns but placed, clocked and repaired with a
setup margin that stands for 1.0 ns. At 1.0395 ns a path has 1039.5 - 31.2 =
1008.3 ps, and at 1.000 ns it has 1000 - 30 = 970 ps, so revision A's repair
keeps a setup margin of at least 38.3 ps, rounded to 40 ps.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - measured by
   * - throughput
     - ``decoded_bytes_per_kcycle`` at least 56,000
     - ``+test=workload``
   * - cells
     - 126,000 placed in all, at the chosen ``LANE_BYTES``
     - the trial placement, then each level's routed layout
   * - insertion delay and skew of ``core_clk``
     - 595 ps and 100 ps, flat across the hierarchy
     - the flat timing run on the routed levels
   * - static IR drop
     - 0.5% per partition, 2.5% at the top, 3% in all
     - the ``ir`` check of each level
   * - idle power
     - at most 15% of full load, with at least 90% of flops gated
     - power of the routed levels with the activity of ``+test=idle`` and
       ``+test=workload``
   * - SLVT
     - at most 32% of cells at every level
     - each level's final netlist
   * - revision B ECO
     - at most 4% of instances per partition
     - each ECO round's change list

The throughput measures 58,189 in the bench run ``+test=workload`` (the bench
check in ``build/verif/mutants``, RTL of commit 0bbebed, see :doc:`workload`).
The cells have been counted at synthesis and placement (see `Levels`_), and
the other targets wait for the clock trees, routing and sign-off. Each figure
is recorded in ``runs/`` with the run that made it, and figures that rest on
the typical-only memory view are marked as estimates.
