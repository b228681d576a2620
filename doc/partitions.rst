Partition ports
===============

The lanes and the record partition are hardened once each and placed by the top.
Their ports are fixed here, and their budgets are derived in the specification
from the top's floorplan. Every partition output is driven by a flop, and every
input is captured by a flop within the partition unless stated otherwise.
``core_rst`` is the top's synchronized core reset, active high.

Sizes shared by the RTL stand in ``rtl/dre_pkg.sv``: ``LANE_BYTES`` (16),
``DRAIN_CREDITS`` (12 rows) and ``LANE_DRAIN_LATENCY`` (3 cycles).

dre_lane
--------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, gated at the partition's root
   * - ``core_rst``
     - in
     - synchronous reset
   * - ``scan_en``
     - in
     - shift enable and clock gate test enable
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - two chains; outputs tied low in the RTL
   * - ``cfg_clock_on``
     - in
     - enable of the root clock gate, from an ungated top flop
   * - ``in_valid``
     - in
     - a DMA beat for this lane
   * - ``in_data[511:0]``, ``in_keep[63:0]``, ``in_last``
     - in
     - the beat, as at the DMA port
   * - ``in_pop``
     - out
     - one entry of the 8-beat input FIFO was freed in this cycle
   * - ``drain_offer``
     - out
     - a decoded block waits in a buffer
   * - ``drain_offer_seq[31:0]``
     - out
     - its sequence number
   * - ``drain_offer_length[12:0]``
     - out
     - its decoded length in bytes (from the header)
   * - ``drain_offer_stamp[63:0]``
     - out
     - its stamp
   * - ``drain_offer_status[1:0]``
     - out
     - its result code (0 good, 1 CRC, 2 offset, 3 length)
   * - ``drain_read``
     - in
     - read the next 64-byte row of the offered block, row 0 first
   * - ``drain_free``
     - in
     - free the offered buffer; may come with the last ``drain_read``
   * - ``drain_valid``
     - out
     - a row, exactly ``LANE_DRAIN_LATENCY`` cycles after its ``drain_read``
   * - ``drain_data[511:0]``
     - out
     - the row, byte 0 of the row in byte 0
   * - ``sts_busy``
     - out
     - the lane holds input, a block in decode or an offer

The offer stays with the same values until ``drain_free``. The lane may keep
the old values for up to three cycles after ``drain_free``, and the top ignores
the offer for four cycles after it. The top counts input FIFO entries from
``in_pop`` and never sends a beat to a full FIFO. The lane's clock must be on
in every cycle in which ``in_valid``, ``drain_read`` or ``drain_free`` is high,
and while ``sts_busy`` is high.

dre_record
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``, ``core_rst``, ``scan_en``, ``cfg_clock_on``
     - in
     - as for the lane
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - two chains; outputs tied low in the RTL
   * - ``drain_valid``
     - in
     - a row of the drained stream
   * - ``drain_data[511:0]``
     - in
     - the row
   * - ``drain_first``
     - in
     - first row of a block
   * - ``drain_last``
     - in
     - last row of a block
   * - ``drain_bytes[6:0]``
     - in
     - valid bytes of the row, 64 except on a last row (8 to 64)
   * - ``drain_stamp[63:0]``
     - in
     - the block's stamp, valid with ``drain_first``
   * - ``drain_credit``
     - out
     - one row of the input buffer was freed in this cycle
   * - ``replay_time[63:0]``
     - in
     - straight from the top's port, captured by the partition
   * - ``mac_tdata[511:0]``, ``mac_tkeep[63:0]``, ``mac_tlast``, ``mac_tuser``, ``mac_tvalid``
     - out
     - straight to the top's ports
   * - ``mac_tready``
     - in
     - straight from the top's port
   * - ``ctx_req``
     - in
     - a context access, held until ``ctx_ack``
   * - ``ctx_write``, ``ctx_flow[6:0]``, ``ctx_wdata[255:0]``
     - in
     - held with ``ctx_req``
   * - ``ctx_ack``
     - out
     - one-cycle pulse, the access is done
   * - ``ctx_rdata[255:0]``
     - out
     - the context read, valid from ``ctx_ack`` until the next access
   * - ``sts_busy``
     - out
     - packets are held, rows are in flight, or a MAC beat waits
   * - ``sts_packet``
     - out
     - pulse, a packet's last beat was taken
   * - ``sts_record_error``
     - out
     - pulse, a block was ended by a bad record

The top holds ``DRAIN_CREDITS`` credits after reset, spends one for each row it
reads from a lane and regains one for each ``drain_credit``. The record
partition never refuses a row. Its clock must be on while ``sts_busy`` is high
and in every cycle in which a row or a context request reaches it.
