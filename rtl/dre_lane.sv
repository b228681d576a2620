// Decode lane: input FIFO, parser, copy engine, block buffers and drain port.
module dre_lane (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,     // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic         cfg_clock_on,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic         in_last,
  output logic         in_pop,

  output logic         drain_offer,
  output logic [31:0]  drain_offer_seq,
  output logic [12:0]  drain_offer_length,
  output logic [63:0]  drain_offer_stamp,
  output logic [1:0]   drain_offer_status,
  input  logic         drain_read,
  input  logic         drain_free,
  output logic         drain_valid,
  output logic [511:0] drain_data,

  output logic         sts_busy
);

  logic                  clk;
  logic                  rst;

  logic                  beat_valid;
  logic                  beat_ready;
  logic [511:0]          beat_data;
  logic [63:0]           beat_keep;
  logic                  beat_last;
  logic                  parser_busy;

  logic                  op_valid;
  logic                  op_ready;
  logic                  op_first;
  logic                  op_last;
  logic [127:0]          op_literal;
  logic [4:0]            op_literal_a;
  logic [4:0]            op_match_a;
  logic [15:0]           op_offset_a;
  logic [4:0]            op_literal_b;
  logic [4:0]            op_match_b;
  logic [15:0]           op_offset_b;
  logic [31:0]           op_seq;
  logic [12:0]           op_length;
  logic [31:0]           op_crc;
  logic [63:0]           op_stamp;
  logic [1:0]            op_error;

  logic [1:0]            buffer_free;
  logic                  block_start;
  logic                  block_buffer;
  logic                  block_done;
  logic                  block_done_buffer;
  logic [1:0]            block_status;
  logic                  copy_busy;
  logic                  drain_busy;

  logic                  copy_buffer;
  logic [7:0]            copy_enable;
  logic [7:0][5:0]       copy_row;
  logic                  drain_enable;
  logic                  drain_buffer;
  logic [5:0]            drain_row;
  logic [1:0][7:0]       write_enable;
  logic [7:0][5:0]       write_row;
  logic [7:0][7:0]       write_bytes;
  logic [7:0][63:0]      write_data;
  logic [1:0][7:0][63:0] read_data;

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // CLOCK AND RESET
  dre_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (cfg_clock_on),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // INPUT
  dre_lane_fifo u_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_keep   (in_keep),
    .in_last   (in_last),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data),
    .out_keep  (beat_keep),
    .out_last  (beat_last),
    .in_pop    (in_pop)
  );

  dre_lane_parser u_parser (
    .clk          (clk),
    .rst          (rst),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_last    (beat_last),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_first     (op_first),
    .op_last      (op_last),
    .op_literal   (op_literal),
    .op_literal_a (op_literal_a),
    .op_match_a   (op_match_a),
    .op_offset_a  (op_offset_a),
    .op_literal_b (op_literal_b),
    .op_match_b   (op_match_b),
    .op_offset_b  (op_offset_b),
    .op_seq       (op_seq),
    .op_length    (op_length),
    .op_crc       (op_crc),
    .op_stamp     (op_stamp),
    .op_error     (op_error),
    .busy         (parser_busy)
  );

  // COPY ENGINE
  dre_lane_copy u_copy (
    .clk               (clk),
    .rst               (rst),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_first          (op_first),
    .op_last           (op_last),
    .op_literal        (op_literal),
    .op_literal_a      (op_literal_a),
    .op_match_a        (op_match_a),
    .op_offset_a       (op_offset_a),
    .op_literal_b      (op_literal_b),
    .op_match_b        (op_match_b),
    .op_offset_b       (op_offset_b),
    .op_crc            (op_crc),
    .op_error          (op_error),
    .buffer_free       (buffer_free),
    .block_start       (block_start),
    .block_buffer      (block_buffer),
    .block_done        (block_done),
    .block_done_buffer (block_done_buffer),
    .block_status      (block_status),
    .read_buffer       (copy_buffer),
    .read_enable       (copy_enable),
    .read_row          (copy_row),
    .read_data         (read_data),
    .write_enable      (write_enable),
    .write_row         (write_row),
    .write_bytes       (write_bytes),
    .write_data        (write_data),
    .busy              (copy_busy)
  );

  // BLOCK BUFFERS
  dre_lane_buffer u_buffer (
    .clk          (clk),
    .copy_buffer  (copy_buffer),
    .copy_enable  (copy_enable),
    .copy_row     (copy_row),
    .drain_enable (drain_enable),
    .drain_buffer (drain_buffer),
    .drain_row    (drain_row),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_bytes  (write_bytes),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // DRAIN PORT
  dre_lane_drain u_drain (
    .clk                (clk),
    .rst                (rst),
    .block_start        (block_start),
    .block_buffer       (block_buffer),
    .block_seq          (op_seq),
    .block_length       (op_length),
    .block_stamp        (op_stamp),
    .block_done         (block_done),
    .block_done_buffer  (block_done_buffer),
    .block_status       (block_status),
    .buffer_free        (buffer_free),
    .drain_offer        (drain_offer),
    .drain_offer_seq    (drain_offer_seq),
    .drain_offer_length (drain_offer_length),
    .drain_offer_stamp  (drain_offer_stamp),
    .drain_offer_status (drain_offer_status),
    .drain_read         (drain_read),
    .drain_free         (drain_free),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .read_enable        (drain_enable),
    .read_buffer        (drain_buffer),
    .read_row           (drain_row),
    .read_data          (read_data),
    .busy               (drain_busy)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= beat_valid || parser_busy || copy_busy || drain_busy;
    end
  end

endmodule
