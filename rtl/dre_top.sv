// Top of the decompression engine: dispatcher, drain chain, registers and partitions.
module dre_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [511:0] dma_tdata,
  input  logic [63:0]  dma_tkeep,
  input  logic         dma_tlast,
  input  logic [1:0]   dma_tdest,
  input  logic         dma_tvalid,
  output logic         dma_tready,
  output logic [3:0]   dma_lane_ready,

  output logic [511:0] mac_tdata,
  output logic [63:0]  mac_tkeep,
  output logic         mac_tlast,
  output logic         mac_tuser,
  output logic         mac_tvalid,
  input  logic         mac_tready,
  input  logic [63:0]  replay_time,

  input  logic         reg_req,
  input  logic         reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  reg_addr,      // bits 1 and 0 are always zero
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [dre_pkg::CHAINS_TOP-1:0] scan_in,   // chains 10 and 11 are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [dre_pkg::CHAINS_TOP-1:0] scan_out
);

  localparam int RECORD = dre_pkg::LANE_COUNT;

  // RESETS
  logic core_rst;
  logic reg_rst;
  logic register_reset;

  dre_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  dre_reset_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // The core end of the register crossing needs the register port's reset
  // in its own domain, to ignore the port until that reset has acted.
  dre_reset_sync u_register_reset_sync (
    .clk   (core_clk),
    .rst_n (reg_rst_n),
    .rst   (register_reset)
  );

  // LANE PORTS
  logic [3:0]                lane_in_valid;
  logic [511:0]              west_data;
  logic [63:0]               west_keep;
  logic                      west_last;
  logic [511:0]              east_data;
  logic [63:0]               east_keep;
  logic                      east_last;
  logic [3:0]                lane_in_pop;
  logic [3:0]                lane_offer;
  logic [3:0][31:0]          lane_offer_seq;
  logic [3:0][12:0]          lane_offer_length;
  logic [3:0][63:0]          lane_offer_stamp;
  logic [3:0][1:0]           lane_offer_status;
  logic [3:0]                lane_drain_read;
  logic [3:0]                lane_drain_free;
  logic [3:0]                lane_drain_valid;
  logic [3:0][511:0]         lane_drain_data;
  logic [3:0]                lane_busy;
  logic [3:0][dre_pkg::CHAINS_LANE-1:0] lane_scan_out;

  // RECORD PORTS
  logic         record_valid;
  logic [511:0] record_data;
  logic         record_first;
  logic         record_last;
  logic [6:0]   record_bytes;
  logic [63:0]  record_stamp;
  logic         record_credit;
  logic         ctx_req;
  logic         ctx_write;
  logic [6:0]   ctx_flow;
  logic [255:0] ctx_wdata;
  logic         ctx_ack;
  logic [255:0] ctx_rdata;
  logic         record_busy;
  logic         record_packet;
  logic         record_error;
  logic [dre_pkg::CHAINS_RECORD-1:0] record_scan_out;

  // CLOCK ENABLES
  logic [RECORD:0] clock_on;
  logic [RECORD:0] clocked;
  logic [RECORD:0] partition_busy;
  logic [RECORD:0] partition_ahead;
  logic [RECORD:0] partition_transfer;
  logic [3:0]      beat_ahead;
  logic [3:0]      drain_ahead;
  logic            credits_out;
  logic            context_ahead;

  assign partition_busy = {record_busy, lane_busy};
  assign partition_ahead = {credits_out | context_ahead | ctx_req, beat_ahead | drain_ahead};
  assign partition_transfer = {record_valid | ctx_req, lane_in_valid | lane_drain_read | lane_drain_free};

  dre_top_clock_enable #(
    .PARTITIONS (RECORD + 1)
  ) u_clock_enable (
    .clk      (core_clk),
    .rst      (core_rst),
    .busy     (partition_busy),
    .ahead    (partition_ahead),
    .transfer (partition_transfer),
    .clock_on (clock_on),
    .clocked  (clocked)
  );

  // DISPATCHER
  logic overrun;

  dre_top_dispatcher u_dispatcher (
    .clk            (core_clk),
    .rst            (core_rst),
    .dma_tdata      (dma_tdata),
    .dma_tkeep      (dma_tkeep),
    .dma_tlast      (dma_tlast),
    .dma_tdest      (dma_tdest),
    .dma_tvalid     (dma_tvalid),
    .dma_tready     (dma_tready),
    .dma_lane_ready (dma_lane_ready),
    .lane_valid     (lane_in_valid),
    .west_data      (west_data),
    .west_keep      (west_keep),
    .west_last      (west_last),
    .east_data      (east_data),
    .east_keep      (east_keep),
    .east_last      (east_last),
    .lane_pop       (lane_in_pop & clocked[3:0]),
    .beat_ahead     (beat_ahead),
    .overrun        (overrun)
  );

  // DRAIN CONTROL
  logic        row_valid;
  logic        row_first;
  logic        row_last;
  logic [6:0]  row_bytes;
  logic [1:0]  row_lane;
  logic        load_strobe;
  logic [31:0] load_value;
  logic        skip_strobe;
  logic [31:0] expected;
  logic        draining;
  logic        event_block;
  logic        event_crc;
  logic        event_offset;
  logic        event_length;
  logic        event_stale;
  logic        event_lost;

  dre_top_drain_control u_drain_control (
    .clk          (core_clk),
    .rst          (core_rst),
    .offer        (lane_offer),
    .offer_seq    (lane_offer_seq),
    .offer_length (lane_offer_length),
    .offer_status (lane_offer_status),
    .lane_read    (lane_drain_read),
    .lane_free    (lane_drain_free),
    .credit       (record_credit & clocked[RECORD]),
    .row_valid    (row_valid),
    .row_first    (row_first),
    .row_last     (row_last),
    .row_bytes    (row_bytes),
    .row_lane     (row_lane),
    .load_strobe  (load_strobe),
    .load_value   (load_value),
    .skip_strobe  (skip_strobe),
    .expected     (expected),
    .draining     (draining),
    .credits_out  (credits_out),
    .drain_ahead  (drain_ahead),
    .event_block  (event_block),
    .event_crc    (event_crc),
    .event_offset (event_offset),
    .event_length (event_length),
    .event_stale  (event_stale),
    .event_lost   (event_lost)
  );

  dre_top_drain_chain u_drain_chain (
    .clk         (core_clk),
    .rst         (core_rst),
    .lane_valid  (lane_drain_valid & clocked[3:0]),
    .lane_data   (lane_drain_data),
    .lane_stamp  (lane_offer_stamp),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_bytes   (row_bytes),
    .row_lane    (row_lane),
    .drain_valid (record_valid),
    .drain_data  (record_data),
    .drain_first (record_first),
    .drain_last  (record_last),
    .drain_bytes (record_bytes),
    .drain_stamp (record_stamp)
  );

  // REGISTERS
  logic        request;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        event_packet;
  logic        event_record_error;

  dre_top_register_port u_register_port (
    .clk           (reg_clk),
    .rst           (reg_rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_word      (reg_addr[11:2]),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_word  (request_word),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .core_rdata    (read_data)
  );

  // Record pulses cross the corridor, so they are registered before counting.
  always_ff @(posedge core_clk)
    if (core_rst) begin
      event_packet <= 1'b0;
      event_record_error <= 1'b0;
    end else begin
      event_packet <= record_packet & clocked[RECORD];
      event_record_error <= record_error & clocked[RECORD];
    end

  dre_top_register_file u_register_file (
    .clk                (core_clk),
    .rst                (core_rst),
    .register_reset     (register_reset),
    .request            (request),
    .request_write      (request_write),
    .request_word       (request_word),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .lane_busy          (lane_busy),
    .record_busy        (record_busy),
    .draining           (draining),
    .expected           (expected),
    .load_strobe        (load_strobe),
    .load_value         (load_value),
    .skip_strobe        (skip_strobe),
    .event_block        (event_block),
    .event_crc          (event_crc),
    .event_offset       (event_offset),
    .event_length       (event_length),
    .event_stale        (event_stale),
    .event_lost         (event_lost),
    .event_packet       (event_packet),
    .event_overrun      (overrun),
    .event_record_error (event_record_error),
    .ctx_req            (ctx_req),
    .ctx_write          (ctx_write),
    .ctx_flow           (ctx_flow),
    .ctx_wdata          (ctx_wdata),
    .ctx_ack            (ctx_ack & clocked[RECORD]),
    .ctx_rdata          (ctx_rdata),
    .context_ahead      (context_ahead)
  );

  // LANES
  dre_lane u_lane0 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1:0]),
    .scan_out           (lane_scan_out[0]),
    .cfg_clock_on       (clock_on[0]),
    .in_valid           (lane_in_valid[0]),
    .in_data            (west_data),
    .in_keep            (west_keep),
    .in_last            (west_last),
    .in_pop             (lane_in_pop[0]),
    .drain_offer        (lane_offer[0]),
    .drain_offer_seq    (lane_offer_seq[0]),
    .drain_offer_length (lane_offer_length[0]),
    .drain_offer_stamp  (lane_offer_stamp[0]),
    .drain_offer_status (lane_offer_status[0]),
    .drain_read         (lane_drain_read[0]),
    .drain_free         (lane_drain_free[0]),
    .drain_valid        (lane_drain_valid[0]),
    .drain_data         (lane_drain_data[0]),
    .sts_busy           (lane_busy[0])
  );

  dre_lane u_lane1 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (lane_scan_out[1]),
    .cfg_clock_on       (clock_on[1]),
    .in_valid           (lane_in_valid[1]),
    .in_data            (east_data),
    .in_keep            (east_keep),
    .in_last            (east_last),
    .in_pop             (lane_in_pop[1]),
    .drain_offer        (lane_offer[1]),
    .drain_offer_seq    (lane_offer_seq[1]),
    .drain_offer_length (lane_offer_length[1]),
    .drain_offer_stamp  (lane_offer_stamp[1]),
    .drain_offer_status (lane_offer_status[1]),
    .drain_read         (lane_drain_read[1]),
    .drain_free         (lane_drain_free[1]),
    .drain_valid        (lane_drain_valid[1]),
    .drain_data         (lane_drain_data[1]),
    .sts_busy           (lane_busy[1])
  );

  dre_lane u_lane2 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (lane_scan_out[2]),
    .cfg_clock_on       (clock_on[2]),
    .in_valid           (lane_in_valid[2]),
    .in_data            (west_data),
    .in_keep            (west_keep),
    .in_last            (west_last),
    .in_pop             (lane_in_pop[2]),
    .drain_offer        (lane_offer[2]),
    .drain_offer_seq    (lane_offer_seq[2]),
    .drain_offer_length (lane_offer_length[2]),
    .drain_offer_stamp  (lane_offer_stamp[2]),
    .drain_offer_status (lane_offer_status[2]),
    .drain_read         (lane_drain_read[2]),
    .drain_free         (lane_drain_free[2]),
    .drain_valid        (lane_drain_valid[2]),
    .drain_data         (lane_drain_data[2]),
    .sts_busy           (lane_busy[2])
  );

  dre_lane u_lane3 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (lane_scan_out[3]),
    .cfg_clock_on       (clock_on[3]),
    .in_valid           (lane_in_valid[3]),
    .in_data            (east_data),
    .in_keep            (east_keep),
    .in_last            (east_last),
    .in_pop             (lane_in_pop[3]),
    .drain_offer        (lane_offer[3]),
    .drain_offer_seq    (lane_offer_seq[3]),
    .drain_offer_length (lane_offer_length[3]),
    .drain_offer_stamp  (lane_offer_stamp[3]),
    .drain_offer_status (lane_offer_status[3]),
    .drain_read         (lane_drain_read[3]),
    .drain_free         (lane_drain_free[3]),
    .drain_valid        (lane_drain_valid[3]),
    .drain_data         (lane_drain_data[3]),
    .sts_busy           (lane_busy[3])
  );

  // RECORD PARTITION
  dre_record u_record (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (record_scan_out),
    .cfg_clock_on     (clock_on[RECORD]),
    .drain_valid      (record_valid),
    .drain_data       (record_data),
    .drain_first      (record_first),
    .drain_last       (record_last),
    .drain_bytes      (record_bytes),
    .drain_stamp      (record_stamp),
    .drain_credit     (record_credit),
    .replay_time      (replay_time),
    .mac_tdata        (mac_tdata),
    .mac_tkeep        (mac_tkeep),
    .mac_tlast        (mac_tlast),
    .mac_tuser        (mac_tuser),
    .mac_tvalid       (mac_tvalid),
    .mac_tready       (mac_tready),
    .ctx_req          (ctx_req),
    .ctx_write        (ctx_write),
    .ctx_flow         (ctx_flow),
    .ctx_wdata        (ctx_wdata),
    .ctx_ack          (ctx_ack),
    .ctx_rdata        (ctx_rdata),
    .sts_busy         (record_busy),
    .sts_packet       (record_packet),
    .sts_record_error (record_error)
  );

  // SCAN
  // The top's own chains 10 and 11 are stitched after placement.
  assign scan_out = {2'b00, record_scan_out, lane_scan_out};

endmodule
