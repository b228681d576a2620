// Drain controller: block order by sequence number, row reads and credits.
module dre_top_drain_control (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       offer,
  input  logic [3:0][31:0] offer_seq,
  input  logic [3:0][12:0] offer_length,
  input  logic [3:0][1:0]  offer_status,
  output logic [3:0]       lane_read,           // drain_read of each lane
  output logic [3:0]       lane_free,           // drain_free of each lane
  input  logic             credit,

  output logic             row_valid,           // command stage of the drain chain
  output logic             row_first,
  output logic             row_last,
  output logic [6:0]       row_bytes,
  output logic [1:0]       row_lane,

  input  logic             load_strobe,         // EXPECTED_SEQ write
  input  logic [31:0]      load_value,
  input  logic             skip_strobe,         // SKIP command
  output logic [31:0]      expected,
  output logic             draining,
  output logic             credits_out,         // rows not yet credited back
  output logic [3:0]       drain_ahead,         // a read or free for the lane is near

  output logic             event_block,
  output logic             event_crc,
  output logic             event_offset,
  output logic             event_length,
  output logic             event_stale,
  output logic             event_lost
);

  localparam logic [3:0] CREDITS_FULL = 4'(dre_pkg::DRAIN_CREDITS);

  // OFFER REGISTERS
  logic [3:0]       offer_valid;
  logic [3:0][31:0] seq_held;
  logic [3:0][1:0]  status_held;
  logic [3:0][2:0]  holdoff;        // cycles left to ignore a lane after its free
  logic [3:0]       free_next;

  for (genvar k = 0; k < 4; k++) begin : g_offer
    always_ff @(posedge clk)
      if (rst)
        offer_valid[k] <= 1'b0;
      else
        offer_valid[k] <= offer[k];

    always_ff @(posedge clk)
      if (offer[k]) begin
        seq_held[k] <= offer_seq[k];
        status_held[k] <= offer_status[k];
      end

    // The old offer can stay on the port for a cycle after drain_free reaches
    // the lane, and east lanes see the free one cycle late.
    always_ff @(posedge clk)
      if (rst)
        holdoff[k] <= 3'd0;
      else if (free_next[k])
        holdoff[k] <= 3'd4;
      else if (holdoff[k] != 3'd0)
        holdoff[k] <= holdoff[k] - 3'd1;
  end

  // SEQUENCE CHECK
  // The offer of lane E mod 4 is compared with E one cycle ahead of the
  // decision. A check is dropped when a decision or a pending update can change
  // E or the lane before it is used, so a decision never sees a stale check.
  logic        update_pending;
  logic [1:0]  select;
  logic [31:0] seq;
  logic        candidate;
  logic        decide;
  logic        check_valid;
  logic        check_same;
  logic        check_behind;
  logic [1:0]  check_status;
  logic [12:0] check_length;

  assign select = expected[1:0];
  assign seq = seq_held[select];
  assign candidate = offer_valid[select] & (holdoff[select] == 3'd0);

  always_ff @(posedge clk)
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= candidate & ~draining & ~update_pending & ~decide;

  always_ff @(posedge clk)
    if (candidate) begin
      check_same <= seq == expected;
      check_behind <= 1'((seq - expected) >> 31);
      check_status <= status_held[select];
      check_length <= offer_length[select];
    end

  // SEQUENCE DECISION
  logic good;
  logic start_drain;
  logic free_only;
  logic keep;
  logic advance;

  assign good = check_status == 2'd0;
  assign decide = check_valid & ~update_pending;
  assign start_drain = decide & good & check_same;
  assign free_only = decide & (~good | check_behind);
  assign keep = decide & good & ~check_same & ~check_behind;
  assign advance = decide & (check_same | keep);

  always_ff @(posedge clk)
    if (rst) begin
      event_block <= 1'b0;
      event_crc <= 1'b0;
      event_offset <= 1'b0;
      event_length <= 1'b0;
      event_stale <= 1'b0;
      event_lost <= 1'b0;
    end else begin
      event_block <= start_drain;
      event_crc <= decide & (check_status == 2'd1);
      event_offset <= decide & (check_status == 2'd2);
      event_length <= decide & (check_status == 2'd3);
      event_stale <= decide & ~check_same & (~good | check_behind);
      event_lost <= keep;
    end

  // EXPECTED SEQUENCE NUMBER
  // EXPECTED_SEQ and SKIP wait for the end of a drain, and hold off checks
  // until they are applied.
  logic        update_load;
  logic [31:0] update_offset;
  logic        update_ready;        // update_target is current
  logic [31:0] update_target;
  logic        apply_update;
  logic [31:0] expected_plus_one;

  assign apply_update = ~draining & update_ready & ~load_strobe & ~skip_strobe;

  always_ff @(posedge clk)
    if (rst)
      expected <= 32'd0;
    else if (apply_update)
      expected <= update_target;
    else if (advance)
      expected <= expected_plus_one;

  // E + 1 lags E by a cycle. That is enough, because E never changes between
  // a check and the decision that uses it.
  always_ff @(posedge clk)
    expected_plus_one <= expected + 32'd1;

  // The new E is formed a cycle before it is applied, and the update waits
  // for a cycle in which neither E nor the pending update changed.
  always_ff @(posedge clk)
    if (update_pending)
      update_target <= update_load ? update_offset : expected + update_offset;

  always_ff @(posedge clk)
    if (rst)
      update_ready <= 1'b0;
    else
      update_ready <= update_pending & ~load_strobe & ~skip_strobe & ~apply_update;

  always_ff @(posedge clk)
    if (rst) begin
      update_pending <= 1'b0;
      update_load <= 1'b0;
      update_offset <= 32'd0;
    end else if (load_strobe) begin
      update_pending <= 1'b1;
      update_load <= 1'b1;
      update_offset <= load_value;
    end else if (skip_strobe) begin
      update_pending <= 1'b1;
      update_offset <= update_offset + 32'd1;
    end else if (apply_update) begin
      update_pending <= 1'b0;
      update_load <= 1'b0;
      update_offset <= 32'd0;
    end

  // ROW COUNT
  logic [1:0]  drain_lane;
  logic [5:0]  rows_left;           // rows after the next one
  logic [5:0]  last_bytes;          // length modulo 64
  logic        first_pending;
  logic [3:0]  credits;
  logic        issue;
  logic        issue_last;

  assign issue = draining & ((credits != 4'd0) | credit);
  assign issue_last = issue & (rows_left == 6'd0);

  always_ff @(posedge clk)
    if (rst)
      draining <= 1'b0;
    else if (start_drain)
      draining <= 1'b1;
    else if (issue_last)
      draining <= 1'b0;

  always_ff @(posedge clk)
    if (start_drain) begin
      drain_lane <= select;
      last_bytes <= check_length[5:0];
    end

  always_ff @(posedge clk)
    if (rst)
      rows_left <= 6'd0;
    else if (start_drain)
      rows_left <= 6'((check_length - 13'd1) >> 6);
    else if (issue)
      rows_left <= rows_left - 6'd1;

  always_ff @(posedge clk)
    if (rst)
      first_pending <= 1'b0;
    else if (start_drain)
      first_pending <= 1'b1;
    else if (issue)
      first_pending <= 1'b0;

  // CREDITS
  always_ff @(posedge clk)
    if (rst)
      credits <= CREDITS_FULL;
    else
      credits <= credits - {3'b000, issue} + {3'b000, credit};

  assign credits_out = credits != CREDITS_FULL;

  // COMMAND STAGE
  logic [3:0] read_next;
  logic [3:0] read_command;
  logic [3:0] free_command;

  for (genvar k = 0; k < 4; k++) begin : g_command
    assign read_next[k] = issue & (drain_lane == 2'(k));
    assign free_next[k] = (issue_last & (drain_lane == 2'(k))) | (free_only & (select == 2'(k)));
  end

  always_ff @(posedge clk)
    if (rst) begin
      read_command <= 4'd0;
      free_command <= 4'd0;
      row_valid <= 1'b0;
    end else begin
      read_command <= read_next;
      free_command <= free_next;
      row_valid <= issue;
    end

  always_ff @(posedge clk)
    if (issue) begin
      row_first <= first_pending;
      row_last <= rows_left == 6'd0;
      row_lane <= drain_lane;
    end

  always_ff @(posedge clk)
    if (issue_last & (last_bytes != 6'd0))
      row_bytes <= {1'b0, last_bytes};
    else if (issue)
      row_bytes <= 7'd64;

  // EAST PAIR REPEATER
  assign lane_read[0] = read_command[0];
  assign lane_read[2] = read_command[2];
  assign lane_free[0] = free_command[0];
  assign lane_free[2] = free_command[2];

  always_ff @(posedge clk)
    if (rst) begin
      lane_read[1] <= 1'b0;
      lane_read[3] <= 1'b0;
      lane_free[1] <= 1'b0;
      lane_free[3] <= 1'b0;
    end else begin
      lane_read[1] <= read_command[1];
      lane_read[3] <= read_command[3];
      lane_free[1] <= free_command[1];
      lane_free[3] <= free_command[3];
    end

  // CLOCK LOOKAHEAD
  for (genvar k = 0; k < 4; k++) begin : g_ahead
    assign drain_ahead[k] = (draining & (drain_lane == 2'(k))) | (offer_valid[k] & (select == 2'(k))) | read_command[k] | free_command[k];
  end

endmodule
