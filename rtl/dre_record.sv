// Record partition: splits the drained rows into packets, rebuilds their headers and releases them to the MAC.
module dre_record (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         cfg_clock_on,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         drain_valid,
  input  logic [511:0] drain_data,
  input  logic         drain_first,
  input  logic         drain_last,
  input  logic [6:0]   drain_bytes,
  input  logic [63:0]  drain_stamp,
  output logic         drain_credit,

  input  logic [63:0]  replay_time,

  output logic [511:0] mac_tdata,
  output logic [63:0]  mac_tkeep,
  output logic         mac_tlast,
  output logic         mac_tuser,
  output logic         mac_tvalid,
  input  logic         mac_tready,

  input  logic         ctx_req,
  input  logic         ctx_write,
  input  logic [6:0]   ctx_flow,
  input  logic [255:0] ctx_wdata,
  output logic         ctx_ack,
  output logic [255:0] ctx_rdata,

  output logic         sts_busy,
  output logic         sts_packet,
  output logic         sts_record_error
);

  logic clk;

  dre_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (cfg_clock_on),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // ROW BUFFER
  logic [4:0]   write_pointer;
  logic [3:0]   walk_row;
  logic [8*dre_pkg::DRAIN_CREDITS-1:0] walk_select;
  logic [8*dre_pkg::DRAIN_CREDITS-1:0] header_select;
  logic [63:0]  walk_header;
  logic         walk_bad;
  logic [8:0]   walk_end;
  logic         walk_last;
  logic [3:0]   walk_words;
  logic [8*dre_pkg::DRAIN_CREDITS-1:0] column_select;
  logic [63:0]  rotate_select;
  logic [dre_pkg::DRAIN_CREDITS-1:0] stamp_select;
  logic [511:0] window_data;
  logic [63:0]  window_stamp;
  logic [11:0]  rows_last;
  logic [47:0]  rows_words;

  dre_record_input u_input (
    .clk            (clk),
    .rst            (core_rst),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .drain_bytes    (drain_bytes),
    .drain_stamp    (drain_stamp),
    .write_pointer  (write_pointer),
    .walk_row       (walk_row),
    .walk_select    (walk_select),
    .header_select  (header_select),
    .walk_header    (walk_header),
    .walk_bad       (walk_bad),
    .walk_end       (walk_end),
    .walk_last      (walk_last),
    .walk_words     (walk_words),
    .column_select  (column_select),
    .rotate_select  (rotate_select),
    .stamp_select   (stamp_select),
    .window_data    (window_data),
    .window_stamp   (window_stamp),
    .rows_last      (rows_last),
    .rows_words     (rows_words)
  );

  // HEADER WALKER
  logic        queue_valid;
  logic        queue_drop;
  logic        queue_block_first;
  logic [4:0]  queue_row;
  logic [4:0]  queue_row_b;
  logic [2:0]  queue_word;
  logic        queue_last;
  logic [4:0]  queue_end_word;
  logic [11:0] queue_length;
  logic [5:0]  queue_beats;
  logic [6:0]  queue_flow;
  logic        queue_error_flag;
  logic [31:0] queue_delta;
  logic        queue_pop;
  logic [3:0]  window_hold_row;
  logic [3:0]  window_hold_row_b;
  logic [2:0]  window_hold_word;
  logic [3:0]  window_pop_row;
  logic [3:0]  window_pop_row_b;
  logic [2:0]  window_pop_word;
  logic        walker_busy;
  logic        record_error;

  dre_record_walker u_walker (
    .clk               (clk),
    .rst               (core_rst),
    .write_pointer     (write_pointer),
    .walk_row          (walk_row),
    .walk_select       (walk_select),
    .header_select     (header_select),
    .walk_header       (walk_header),
    .walk_bad          (walk_bad),
    .walk_end          (walk_end),
    .walk_last         (walk_last),
    .walk_words        (walk_words),
    .queue_valid       (queue_valid),
    .queue_drop        (queue_drop),
    .queue_block_first (queue_block_first),
    .queue_row         (queue_row),
    .queue_row_b       (queue_row_b),
    .queue_word        (queue_word),
    .queue_last        (queue_last),
    .queue_end_word    (queue_end_word),
    .queue_length      (queue_length),
    .queue_beats       (queue_beats),
    .queue_flow        (queue_flow),
    .queue_error_flag  (queue_error_flag),
    .queue_delta       (queue_delta),
    .queue_pop         (queue_pop),
    .window_hold_row   (window_hold_row),
    .window_hold_row_b (window_hold_row_b),
    .window_hold_word  (window_hold_word),
    .window_pop_row    (window_pop_row),
    .window_pop_row_b  (window_pop_row_b),
    .window_pop_word   (window_pop_word),
    .record_error      (record_error),
    .busy              (walker_busy)
  );

  assign sts_record_error = record_error;

  // ALIGNER
  logic         slot_taken;
  logic         next_read;
  logic [6:0]   next_flow;
  logic         beat_valid;
  logic         beat_clear;
  logic         beat_first;
  logic         beat_last;
  logic [6:0]   beat_flow;
  logic [511:0] beat_data;
  logic [5:0]   beat_row;
  logic [4:0]   beat_entry;
  logic [31:0]  beat_delta;
  logic [63:0]  beat_base;
  logic         admit;
  logic [4:0]   admit_entry;
  logic [11:0]  admit_length;
  logic         admit_error_flag;
  logic         row_freed;
  logic         entry_freed;
  logic         align_busy;

  dre_record_align u_align (
    .clk               (clk),
    .rst               (core_rst),
    .write_pointer     (write_pointer),
    .column_select     (column_select),
    .rotate_select     (rotate_select),
    .stamp_select      (stamp_select),
    .window_data       (window_data),
    .window_stamp      (window_stamp),
    .rows_last         (rows_last),
    .rows_words        (rows_words),
    .drain_credit      (drain_credit),
    .queue_valid       (queue_valid),
    .queue_drop        (queue_drop),
    .queue_block_first (queue_block_first),
    .queue_row         (queue_row),
    .queue_row_b       (queue_row_b),
    .queue_word        (queue_word),
    .queue_last        (queue_last),
    .queue_end_word    (queue_end_word),
    .queue_length      (queue_length),
    .queue_beats       (queue_beats),
    .queue_flow        (queue_flow),
    .queue_error_flag  (queue_error_flag),
    .queue_delta       (queue_delta),
    .queue_pop         (queue_pop),
    .window_hold_row   (window_hold_row),
    .window_hold_row_b (window_hold_row_b),
    .window_hold_word  (window_hold_word),
    .window_pop_row    (window_pop_row),
    .window_pop_row_b  (window_pop_row_b),
    .window_pop_word   (window_pop_word),
    .slot_taken        (slot_taken),
    .next_read         (next_read),
    .next_flow         (next_flow),
    .beat_valid        (beat_valid),
    .beat_clear        (beat_clear),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_flow         (beat_flow),
    .beat_data         (beat_data),
    .beat_row          (beat_row),
    .beat_entry        (beat_entry),
    .beat_delta        (beat_delta),
    .beat_base         (beat_base),
    .admit             (admit),
    .admit_entry       (admit_entry),
    .admit_length      (admit_length),
    .admit_error_flag  (admit_error_flag),
    .row_freed         (row_freed),
    .entry_freed       (entry_freed),
    .busy              (align_busy)
  );

  // CONTEXT PIPELINE
  logic         row_write;
  logic [5:0]   row_address;
  logic [511:0] row_data;
  logic         stamp_write;
  logic [4:0]   stamp_entry;
  logic [63:0]  stamp;
  logic         commit;
  logic         context_busy;

  dre_record_context u_context (
    .clk         (clk),
    .rst         (core_rst),
    .ctx_req     (ctx_req),
    .ctx_write   (ctx_write),
    .ctx_flow    (ctx_flow),
    .ctx_wdata   (ctx_wdata),
    .ctx_ack     (ctx_ack),
    .ctx_rdata   (ctx_rdata),
    .slot_taken  (slot_taken),
    .next_read   (next_read),
    .next_flow   (next_flow),
    .beat_valid  (beat_valid),
    .beat_clear  (beat_clear),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_flow   (beat_flow),
    .beat_data   (beat_data),
    .beat_row    (beat_row),
    .beat_entry  (beat_entry),
    .beat_delta  (beat_delta),
    .beat_base   (beat_base),
    .row_write   (row_write),
    .row_address (row_address),
    .row_data    (row_data),
    .stamp_write (stamp_write),
    .stamp_entry (stamp_entry),
    .stamp       (stamp),
    .commit      (commit),
    .busy        (context_busy)
  );

  // RELEASE BUFFER
  logic release_busy;

  dre_record_release u_release (
    .clk              (clk),
    .rst              (core_rst),
    .admit            (admit),
    .admit_entry      (admit_entry),
    .admit_length     (admit_length),
    .admit_error_flag (admit_error_flag),
    .row_freed        (row_freed),
    .entry_freed      (entry_freed),
    .row_write        (row_write),
    .row_address      (row_address),
    .row_data         (row_data),
    .stamp_write      (stamp_write),
    .stamp_entry      (stamp_entry),
    .stamp            (stamp),
    .commit           (commit),
    .replay_time      (replay_time),
    .mac_tdata        (mac_tdata),
    .mac_tkeep        (mac_tkeep),
    .mac_tlast        (mac_tlast),
    .mac_tuser        (mac_tuser),
    .mac_tvalid       (mac_tvalid),
    .mac_tready       (mac_tready),
    .sts_packet       (sts_packet),
    .busy             (release_busy)
  );

  // STATUS
  // The inputs are included so that sts_busy is high in the cycle after a row
  // or a request arrives, before any unit has registered it. During the core
  // reset it follows mac_tvalid, so that the root clock gate stays open after
  // the reset while a cut frame's closing beat waits for mac_tready.
  always_ff @(posedge clk)
    if (core_rst)
      sts_busy <= mac_tvalid;
    else
      sts_busy <= drain_valid || ctx_req || walker_busy || align_busy || context_busy || release_busy;

endmodule
