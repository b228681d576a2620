Top-level microarchitecture
===========================

The top's own logic sits in the corridor between the lane rows. It holds the
dispatcher, which carries DMA beats east to the lanes, the drain controller
and drain chain, which bring decoded rows east to the record partition, the
register block and the root clock enables of the five partitions. Every stage
is a plain register stage, every top output comes from a flop, and data
registers load with an enable so that synthesis can put them behind clock
gates.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``dre_top``
     - resets, partition instances, scan wiring
   * - ``dre_top_dispatcher``
     - DMA port register, west and east repeaters, input FIFO accounting
   * - ``dre_top_drain_control``
     - expected sequence number, block decisions, row reads, credits
   * - ``dre_top_drain_chain``
     - the two 512-bit row stages and the row tags (first, last, bytes, stamp)
   * - ``dre_top_register_port``
     - ``reg_clk`` side of the register handshake
   * - ``dre_top_register_file``
     - ``core_clk`` end of the crossing, register map, counters, context access
   * - ``dre_top_clock_enable``
     - ``cfg_clock_on`` flops and the delivered-edge flags

Dispatcher
----------

The DMA inputs arrive 450 ps into the cycle, so every one of them is registered
at the west edge before any decision. From that port stage a beat for lane 0 or
2 goes into the west repeater, which drives ``in_`` of both west lanes, and a
beat for lane 1 or 3 passes the west repeater into the east repeater. Each
repeater keeps one valid flop per lane, so ``in_valid`` comes straight from a
flop.

.. list-table::
   :header-rows: 1

   * - cycle
     - lanes 0 and 2
     - lanes 1 and 3
   * - c
     - beat on the DMA port
     - beat on the DMA port
   * - c + 1
     - port stage, counted
     - port stage, counted
   * - c + 2
     - ``in_valid``
     - west repeater
   * - c + 3
     -
     - ``in_valid``

We count each lane's input FIFO from the port stage on. A beat adds one when it
is accepted in the port stage and ``in_pop`` takes one away, so the count covers
the FIFO and the beats still in the repeaters. A beat is accepted while the
count, after this cycle's pop, is below 8. Otherwise it is dropped and
``COUNT_OVERRUN`` counts it.

``dma_lane_ready[k]`` is registered and is decided from the count one cycle
ahead. When ready is high in cycle x, the DMA may still send in cycles up to
x + 3 (the cycle whose edge saw ready high, then two more). At the time ready
for cycle x is decided, the beats of cycles x - 1 and x are not yet counted, so
five beats are uncounted in the worst case. Ready is therefore high only while
the count is at most 3, and the FIFO can reach exactly 8 beats with a DMA that
reacts as late as the rule allows. ``dma_tready`` is high in every cycle after
the core reset has ended.

Drain controller
----------------

The controller keeps the expected sequence number E. Each lane's
``drain_offer``, sequence number and status are registered, and only the
registered offer of lane E mod 4 is looked at. A decision takes two cycles. In
the check cycle we register, for that lane, whether D = S - E is zero and its
sign as a signed 32-bit number, with the status and the length from the lane
port. The decision in the next cycle is made from these flops alone. A check is
made only while no drain runs and no update is pending, and a check is dropped
in the cycle of a decision, so a decision never acts on a check taken before E
or the lane changed.

.. list-table::
   :header-rows: 1

   * - offer
     - action
     - E
   * - good, D = 0
     - drain the block
     - E + 1
   * - failed, D = 0
     - ``drain_free``
     - E + 1
   * - failed, D not 0
     - ``drain_free``
     - unchanged
   * - good, D < 0
     - ``drain_free``
     - unchanged
   * - good, D > 0
     - keep the offer
     - E + 1

The error counters count every failed offer, and ``COUNT_STALE`` every offer
that is freed without advancing E. ``COUNT_BLOCKS`` counts a block when its
drain starts.

A drain reads ceil(length/64) rows, one per cycle while credits remain, and
sends ``drain_free`` with the last ``drain_read``. The length is registered in
the check cycle and the stamp is taken from the lane port, because the offer
holds its values until ``drain_free``. The next check is made in the cycle after
the last read and the decision in the cycle after that, so blocks follow each
other with two idle rows between them. A block takes 40 to 64 rows, so the
second idle row costs little throughput.

E is loaded with E + 1 from a register that follows E one cycle later. That
register is always current at a decision, because E never changes between a
check and the decision that uses it.

The old offer can stay on a lane's port for a cycle after the free reaches it,
and the east lanes see the free a cycle later than the west lanes. The
controller therefore ignores a lane's offer for four cycles after freeing it.

Writes to ``EXPECTED_SEQ`` and ``COMMAND`` are kept as one pending update (a
load value, or an offset of skips from E, or a load followed by skips) and are
applied without a drain running. The new E is registered a cycle ahead, and it
is applied only after a cycle in which neither E nor the pending update
changed, so an update takes effect one or two cycles after the drain ends. No
check or decision is made while an update is pending. A read of ``EXPECTED_SEQ`` returns E itself, so it shows the old
value until the update is applied. A skip is counted in ``COUNT_LOST`` when it
is written.

Credits
~~~~~~~

The controller starts with ``DRAIN_CREDITS`` credits, spends one for each row
read and regains one for each ``drain_credit``. A credit that arrives in a
cycle can be spent in the same cycle, which keeps the round trip short. With
the command flop, the lane latency of 3 and the two row stages, a row reaches
the record partition five cycles after its read command, and the record
partition frees it two or three cycles later. The round trip of 10 to 12 cycles
is covered by the 12 credits, so one row per cycle is sustained.

Drain chain
-----------

Reads to the west lanes come straight from the controller's command flops, and
reads to the east lanes pass one more register at the east pair. Each row is
then registered once at the west pair (a 2:1 mux of lanes 0 and 2) and once at
the east pair (a 3:1 mux of the west stage and lanes 1 and 3), which drives the
record partition. Both paths have the same latency, so rows from different
lanes never meet in the east stage.

.. list-table::
   :header-rows: 1

   * - cycle
     - west lane
     - east lane
   * - t
     - ``drain_read`` from the command flop
     - command flop
   * - t + 1
     -
     - ``drain_read`` from the east register
   * - t + 3
     - ``drain_valid``
     -
   * - t + 4
     - west stage
     - ``drain_valid``
   * - t + 5
     - ``drain_valid`` at the record partition
     - ``drain_valid`` at the record partition

The muxes select by the lanes' own ``drain_valid``. The row's tags
(``drain_first``, ``drain_last``, ``drain_bytes``) travel through four tag
stages beside the data and a fifth register at the record port, which also
drives ``drain_valid``. The block stamp only needs to be valid with ``drain_first``.
First rows are at least two cycles apart, so the stamp is held in three
registers instead of five, loaded when the first row passes command stage,
tag stage 1 and tag stage 3.

Register block
--------------

The ``reg_clk`` side registers the access (write, address bits 11 to 2, data)
when ``reg_req`` rises and raises ``request``. These holding registers have no
reset, so a register reset in mid-access cannot change what the core may still
take. The core end synchronizes ``request`` (``dre_sync``, three flops), copies
the held access into its own flops and performs it in the next cycle. It loads
the read data into a holding register and raises ``acknowledge``. The
``reg_clk`` side synchronizes ``acknowledge``, takes the read data, raises
``reg_ack`` and drops ``request``. The core drops ``acknowledge`` when it sees
``request`` low, and ``reg_ack`` falls after ``reg_req`` falls. A new access
starts only once the synchronized ``acknowledge`` is low. Address, data and
read data are stable for at least two cycles of the receiving clock before they
are sampled.

A ``CTX_COMMAND`` write with bit 0 or 1 set raises ``ctx_req`` and holds it,
with ``CTX_FLOW`` and the eight ``CTX_DATA`` words, until ``ctx_ack``. Only then
is the write acknowledged. A context read loads ``CTX_DATA`` from
``ctx_rdata``.

Resets and the crossing
~~~~~~~~~~~~~~~~~~~~~~~

The core end's handshake flops (the copy flag, the context wait and
``acknowledge``) are not cleared by the core reset. An access is performed only
outside the core reset, so a request that arrives during the reset waits for
its end. A performed access keeps its acknowledge and read data through a later
core reset. A context access in flight ends when the core reset acts, because
the record partition is reset with it, and is then acknowledged once.

The handshake flops fall back to idle whenever the request seen by the core is
low. That request is masked by ``reg_rst_n`` synchronized to ``core_clk``,
because the ``reg_clk`` side's flops are unknown until its own synchronizer
has acted. With this, the core end comes up idle at power-up as soon as
``reg_rst_n`` is low, whichever reset ends first. A context access that the
register port gives up always ends within 64 cycles, which is inside the
shortest register reset, so it is never acknowledged to a later request.

Clock enables
-------------

Each partition's ``cfg_clock_on`` is an ungated top flop. It is set while the
core reset is asserted and otherwise in every cycle in which the partition is
busy or a transfer reaches it.

.. list-table::
   :header-rows: 1

   * - partition
     - enable terms, each registered one cycle ahead
   * - lane k
     - ``sts_busy``; a beat for lane k in the port stage or a repeater; a drain
       of lane k, or lane k selected by E with an offer; a read or free
       command for lane k; ``in_valid``, ``drain_read`` or ``drain_free`` in
       this or the previous cycle
   * - record
     - ``sts_busy``; credits outstanding (rows read and not yet credited); a
       context access about to start or in progress; ``drain_valid`` or
       ``ctx_req`` in this or the previous cycle

The enable lags ``sts_busy`` by one cycle, and a partition may set
``sts_busy`` a cycle after it captures its input. The two cycles of hold after
a transfer cover both. A flop in a partition whose clock is stopped keeps its
value, so a pulse output (``in_pop``, ``drain_valid``, ``drain_credit``,
``ctx_ack``, ``sts_packet``, ``sts_record_error``) is only taken when the
partition's clock was on for the edge that made it.

Resets and scan
---------------

``core_rst_n`` and ``reg_rst_n`` each pass a ``dre_reset_sync`` of three flops
in their own domain, and ``reg_rst_n`` passes a third one in ``core_clk`` for
the crossing. Every partition gets the synchronized ``core_rst``. All other
flops have a synchronous reset or none (data). ``dma_tready`` and
``dma_lane_ready`` are cleared with every other flop, at the first edge that
sees the synchronized reset, and rise one cycle after it falls.

``scan_en`` goes to every partition. ``scan_in`` and ``scan_out`` chains 0 to 7
connect to the lanes (2k and 2k + 1 for lane k) and chains 8 and 9 to the
record partition. Chains 10 (top ``core_clk`` flops) and 11 (top ``reg_clk``
flops) are stitched after placement, so their ``scan_out`` bits are tied low
in the RTL.

Timing notes
------------

The deepest top paths are the sequence check (4:1 mux of the registered offer
and a 32-bit compare with E into the check flops) and the credit check,
which takes ``drain_credit`` from the record partition across the corridor
without a register. The 512-bit stages carry only a 2:1 or 3:1 mux, and the
register read mux closes into a holding flop. Paths between ``reg_clk`` and
``core_clk`` are the held access, ``request``, ``acknowledge`` and the read
data, all sampled by flops of the other clock after a synchronizer or under a
synchronized qualifier.
