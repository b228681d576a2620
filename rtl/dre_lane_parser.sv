// Block and sequence parser of the lane, issuing copy operations.
module dre_lane_parser (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  /* verilator lint_off UNUSED */
  input  logic [63:0]  beat_keep,   // byte counts follow from compressed_length
  /* verilator lint_on UNUSED */
  input  logic         beat_last,

  output logic         op_valid,
  input  logic         op_ready,
  output logic         op_first,
  output logic         op_last,
  output logic [127:0] op_literal,
  output logic [4:0]   op_literal_a,
  output logic [4:0]   op_match_a,
  output logic [15:0]  op_offset_a,
  output logic [4:0]   op_literal_b,
  output logic [4:0]   op_match_b,
  output logic [15:0]  op_offset_b,
  output logic [31:0]  op_seq,
  output logic [12:0]  op_length,
  output logic [31:0]  op_crc,
  output logic [63:0]  op_stamp,
  output logic [1:0]   op_error,

  output logic         busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [1:0] ERROR_OFFSET = 2'd2;
  localparam logic [1:0] ERROR_LENGTH = 2'd3;

  // BLOCK CONTROL
  logic         block_over;        // last op sent and every beat of the block taken
  logic         first_sent;        // an op of the block has left
  logic         last_sent;
  logic         aborted;           // an error stopped the ops of the block
  logic         scan_done;
  logic [1:0]   status;

  // WINDOW
  logic [511:0] window_data [2];
  logic [1:0]   window_valid;
  logic [6:0]   window_beat;       // block beat held in slot 0
  logic [6:0]   window_beat_next;  // window_beat + 1
  logic [6:0]   load_beat;         // block beat taken next from the FIFO
  logic [9:0]   expect_last;       // block beat that must carry beat_last
  logic         input_done;
  logic         input_error;
  logic         release_scan;
  logic         release_build;
  logic         shift;
  logic         load;
  logic         discard;
  logic         take;
  logic [1:0]   kept;
  logic [15:0]  beat_size;
  logic [9:0]   expect_here;
  logic         beat_misplaced;

  // SCANNER
  typedef enum logic [1:0] {
    SCAN_HEAD,
    SCAN_WALK,
    SCAN_STOP
  } scan_state_t;

  scan_state_t  scan_state;
  logic [12:0]  scan_pos;          // block position of the next sequence header
  logic [8:0]   scan_rel;          // the same position within the window
  logic [1023:0] window_pair;
  logic [31:0]  scan_word;
  logic         scan_ready;
  logic         scan_read;
  logic         scan_step;
  logic         header_valid;      // a walk header has been read and waits for its step
  logic [31:0]  header_word;
  logic         scan_head;
  logic [7:0]   scan_lit;
  logic [7:0]   scan_match;
  logic [15:0]  scan_offset;

  logic         token_valid;
  logic         token_header;
  logic         token_bad;
  logic [7:0]   token_lit;
  logic [7:0]   token_match;
  logic [15:0]  token_offset;
  logic [8:0]   token_length;
  logic [12:0]  token_end;         // block position after the literals

  logic [31:0]  block_seq;
  logic [12:0]  block_length;
  logic [12:0]  block_size;
  logic [31:0]  block_crc;
  logic [63:0]  block_stamp;
  logic [15:0]  head_length;
  logic [15:0]  head_size;
  logic         head_bad;

  // CHECKER
  logic [12:0]  decoded;
  logic [12:0]  remaining;
  logic [12:0]  remaining_now;
  logic [13:0]  reach;
  logic         check_take;
  logic         past_end;
  logic         at_end;
  logic         over_length;
  logic         under_length;
  logic         bad_offset;
  logic         length_error;
  logic         push;

  // QUEUE
  logic [7:0]   queue_lit    [QUEUE_DEPTH];
  logic [7:0]   queue_match  [QUEUE_DEPTH];
  logic [12:0]  queue_offset [QUEUE_DEPTH];
  logic [8:0]   queue_length [QUEUE_DEPTH];
  logic         queue_end    [QUEUE_DEPTH];
  logic [2:0]   queue_count;
  logic [1:0]   pop;
  logic [2:0]   kept_entries;

  // PLANNER
  logic [12:0]  build_pos;         // block position of the next literal byte
  logic         plan_free;
  logic         plan_go;
  logic         plan_offer;
  logic [1:0]   pop_offer;
  logic         plan_bytes;
  logic         a_finish;
  logic         head_empty;
  logic         join_next;
  logic         join_never;        // the sequence behind the head is too long to join
  logic [9:0]   token_pair;
  logic         new_last;
  logic [4:0]   new_lit_a;
  logic [4:0]   new_match_a;
  logic [4:0]   new_lit_b;
  logic [4:0]   new_match_b;
  logic [12:0]  new_offset_b;
  logic [12:0]  build_step;
  logic [9:0]   pair_length;

  logic         plan_valid;
  logic         plan_first;
  logic         plan_last;
  logic [12:0]  plan_pos;
  logic [4:0]   plan_lit_a;
  logic [4:0]   plan_match_a;
  logic [12:0]  plan_offset_a;
  logic [4:0]   plan_lit_b;
  logic [4:0]   plan_match_b;
  logic [12:0]  plan_offset_b;
  logic [5:0]   plan_span;         // literal bytes read from plan_pos, with the header of B
  logic [6:0]   plan_reach;        // beat offset of plan_pos plus plan_span
  logic [5:0]   new_span;

  // OUTPUT
  logic         plan_slot0;
  logic         plan_slot1;
  logic         plan_present;
  logic         out_free;
  logic         plan_move;
  logic         error_move;
  logic [1023:0] plan_source;
  logic [159:0] extract;
  logic [127:0] literal;

  // WINDOW LOADING
  // Beats of one block only enter the window; the next block starts after
  // its op_last has left and its own last beat has been taken.
  assign release_scan  = scan_done || ((scan_state == SCAN_WALK) && (scan_pos[12:6] != window_beat));
  assign release_build = aborted || last_sent ||
                         ((!plan_valid || (plan_pos[12:6] != window_beat)) &&
                          (build_pos[12:6] != window_beat));
  assign shift   = !block_over && window_valid[0] && release_scan && release_build;
  assign kept    = block_over ? 2'd0 : ({1'b0, window_valid[0]} + {1'b0, window_valid[1]} - {1'b0, shift});
  assign discard = !block_over && !input_done && scan_done && (aborted || last_sent);
  assign load    = beat_valid && (block_over || (!input_done && !discard)) && (kept != 2'd2);
  assign take    = load || (beat_valid && discard);
  assign beat_ready = load || discard;

  // Beat 0 holds compressed_length, so its own check uses the size in the beat.
  assign beat_size   = beat_data[63:48];
  assign expect_here = (block_over || (load_beat == 7'd0)) ? 10'((beat_size - 16'd1) >> 6) : expect_last;
  assign beat_misplaced = beat_last ? ({3'd0, block_over ? 7'd0 : load_beat} != expect_here)
                                    : ({3'd0, block_over ? 7'd0 : load_beat} == expect_here);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 2'b00;
      window_beat  <= '0;
      window_beat_next <= 7'd1;
      load_beat    <= '0;
      input_done   <= 1'b0;
      input_error  <= 1'b0;
    end else begin
      if (block_over) begin
        window_valid <= {1'b0, load};
        window_beat  <= '0;
        window_beat_next <= 7'd1;
        load_beat    <= {6'd0, take};
        input_done   <= take && beat_last;
        input_error  <= take && beat_misplaced;
      end else begin
        window_valid[0] <= (kept != 2'd0) || load;
        window_valid[1] <= (kept == 2'd2) || ((kept == 2'd1) && load);
        if (shift) begin
          window_beat      <= window_beat_next;
          window_beat_next <= window_beat_next + 7'd1;
        end
        if (take) begin
          load_beat <= load_beat + 7'd1;
          if (beat_last) begin
            input_done <= 1'b1;
          end
          if (beat_misplaced) begin
            input_error <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && (block_over || (load_beat == 7'd0))) begin
      expect_last <= expect_here;
    end
  end

  // Slot 0 takes slot 1 on a shift, or a new beat when it is empty afterwards.
  always_ff @(posedge clk) begin
    if (shift && window_valid[1]) begin
      window_data[0] <= window_data[1];
    end else if (load && (kept == 2'd0)) begin
      window_data[0] <= beat_data;
    end
    if (load && (kept == 2'd1)) begin
      window_data[1] <= beat_data;
    end
  end

  assign window_pair = {window_data[1], window_data[0]};

  // SEQUENCE HEADER WALK
  // A walk header is read into header_word in one cycle and stepped over in
  // the next, to keep the byte-variable read and the add that finds the next
  // header in separate cycles. Each walk header therefore takes two cycles.
  assign scan_word   = 32'(window_pair >> {scan_rel[6:0], 3'b000});
  assign scan_head   = (scan_state == SCAN_HEAD) && window_valid[0];
  assign scan_ready  = (scan_state == SCAN_WALK) && !scan_done && !header_valid &&
                       ((scan_rel <= 9'd60) ? window_valid[0] :
                        (scan_rel <= 9'd124) ? (window_valid[1] || (window_valid[0] && input_done)) : 1'b0);
  // A header that runs past the last beat is read anyway; its end then
  // lies beyond compressed_length and the check flags it.
  assign scan_read   = scan_ready && !block_over;
  assign scan_step   = (!token_valid || check_take) && !block_over && (scan_head || header_valid);
  assign scan_lit    = scan_head ? window_data[0][263:256] : header_word[7:0];
  assign scan_match  = scan_head ? window_data[0][271:264] : header_word[15:8];
  assign scan_offset = scan_head ? window_data[0][287:272] : header_word[31:16];
  assign head_length = window_data[0][47:32];
  assign head_size   = window_data[0][63:48];
  assign head_bad    = (head_length < 16'd8) || (head_length > 16'd4096) || (head_length[2:0] != 3'd0) ||
                       (head_size < 16'd36) || (head_size > 16'd4096);

  always_ff @(posedge clk) begin
    if (rst || block_over) begin
      scan_state  <= SCAN_HEAD;
      token_valid <= 1'b0;
    end else begin
      if (scan_step) begin
        token_valid <= 1'b1;
        if (scan_head && head_bad) begin
          scan_state <= SCAN_STOP;
        end else if (scan_head) begin
          scan_state <= SCAN_WALK;
        end
      end else if (check_take) begin
        token_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_over) begin
      header_valid <= 1'b0;
    end else if (scan_read) begin
      header_valid <= 1'b1;
    end else if (scan_step) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      header_word <= scan_word;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_step) begin
      token_header <= scan_head;
      token_bad    <= scan_head && head_bad;
      token_lit    <= scan_lit;
      token_match  <= scan_match;
      token_offset <= scan_offset;
      token_length <= {1'b0, scan_lit} + {1'b0, scan_match};
      if (scan_head) begin
        token_end <= 13'd36 + {5'd0, scan_lit};
        scan_pos  <= 13'd36 + {5'd0, scan_lit};
      end else begin
        token_end <= scan_pos + 13'd4 + {5'd0, scan_lit};
        scan_pos  <= scan_pos + 13'd4 + {5'd0, scan_lit};
      end
    end
  end

  // The window position follows both the walk and the window shifts.
  always_ff @(posedge clk) begin
    if (scan_step && scan_head) begin
      scan_rel <= 9'd36 + {1'b0, scan_lit};
    end else if (scan_step) begin
      scan_rel <= scan_rel + 9'd4 + {1'b0, scan_lit} - (shift ? 9'd64 : 9'd0);
    end else if (shift) begin
      scan_rel <= scan_rel - 9'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_head) begin
      block_seq    <= window_data[0][31:0];
      block_length <= head_length[12:0];
      block_size   <= head_size[12:0];
      block_crc    <= window_data[0][95:64];
      block_stamp  <= window_data[0][191:128];
    end
  end

  // SEQUENCE CHECKS
  assign remaining_now = token_header ? block_length : remaining;
  assign reach         = {1'b0, decoded} + {6'd0, token_lit};
  assign past_end      = token_end > block_size;
  assign at_end        = token_end == block_size;
  assign over_length   = {4'd0, token_length} > remaining_now;
  assign under_length  = at_end && ({4'd0, token_length} != remaining_now);
  assign bad_offset    = (token_match != 8'd0) &&
                         ((token_offset == 16'd0) || (token_offset > {2'd0, reach}));
  assign length_error  = token_bad || past_end || over_length || under_length;
  assign check_take    = token_valid && (scan_done || (queue_count != 3'(QUEUE_DEPTH)));
  assign push          = check_take && !scan_done && !aborted && !input_error && !length_error && !bad_offset;

  always_ff @(posedge clk) begin
    if (rst || block_over) begin
      scan_done <= 1'b0;
      status    <= 2'd0;
      aborted   <= 1'b0;
      decoded   <= '0;
    end else begin
      if (input_error) begin
        scan_done <= 1'b1;
        status    <= ERROR_LENGTH;
        aborted   <= 1'b1;
      end else if (check_take && !scan_done) begin
        decoded <= decoded + {4'd0, token_length};
        if (length_error) begin
          scan_done <= 1'b1;
          status    <= ERROR_LENGTH;
          aborted   <= 1'b1;
        end else begin
          if (bad_offset) begin
            status  <= ERROR_OFFSET;
            aborted <= 1'b1;
          end
          if (at_end) begin
            scan_done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_take) begin
      remaining <= remaining_now - {4'd0, token_length};
    end
  end

  // SEQUENCE QUEUE
  // The head entry is the sequence in progress; its counts fall as ops take bytes.
  assign kept_entries = queue_count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst || block_over || aborted) begin
      queue_count <= '0;
    end else begin
      queue_count <= kept_entries + {2'd0, push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && (kept_entries == 3'(i))) begin
        queue_lit[i]    <= token_lit;
        queue_match[i]  <= token_match;
        queue_offset[i] <= token_offset[12:0];
        queue_length[i] <= token_length;
        queue_end[i]    <= at_end;
      end else if ((i == 0) && plan_go && (pop == 2'd0)) begin
        queue_lit[i]    <= queue_lit[i] - {3'd0, new_lit_a};
        queue_match[i]  <= queue_match[i] - {3'd0, new_match_a};
        queue_length[i] <= queue_length[i] - 9'd16;
      end else if ((pop == 2'd1) && (i + 1 < QUEUE_DEPTH)) begin
        queue_lit[i]    <= queue_lit[(i + 1) % QUEUE_DEPTH];
        queue_match[i]  <= queue_match[(i + 1) % QUEUE_DEPTH];
        queue_offset[i] <= queue_offset[(i + 1) % QUEUE_DEPTH];
        queue_length[i] <= queue_length[(i + 1) % QUEUE_DEPTH];
        queue_end[i]    <= queue_end[(i + 1) % QUEUE_DEPTH];
      end else if ((pop == 2'd2) && (i + 2 < QUEUE_DEPTH)) begin
        queue_lit[i]    <= queue_lit[(i + 2) % QUEUE_DEPTH];
        queue_match[i]  <= queue_match[(i + 2) % QUEUE_DEPTH];
        queue_offset[i] <= queue_offset[(i + 2) % QUEUE_DEPTH];
        queue_length[i] <= queue_length[(i + 2) % QUEUE_DEPTH];
        queue_end[i]    <= queue_end[(i + 2) % QUEUE_DEPTH];
      end
    end
  end

  // OP PLANNING
  // A sequence that ends in an op takes the whole next one along when both fit.
  // An empty sequence has no op of its own, so it is dropped unless it closes
  // the block, and nothing joins it.
  assign plan_free   = !plan_valid || plan_move;
  assign a_finish    = queue_length[0] <= 9'd16;
  assign pair_length = {1'b0, queue_length[0]} + {1'b0, queue_length[1]};
  assign head_empty  = queue_length[0] == 9'd0;
  assign join_next   = !queue_end[0] && !head_empty && (queue_count >= 3'd2) && (pair_length <= 10'd16);
  // The next sequence can rule out a join while it is still in the checker,
  // which keeps the slower walk from holding up the last op of the head.
  assign token_pair  = {1'b0, queue_length[0]} + {1'b0, token_length};
  assign join_never  = (queue_count == 3'd1) && token_valid && !token_header && (token_pair > 10'd16);

  // The choice of op does not wait on plan_free, to keep the slot check off the adders.
  always_comb begin
    plan_offer   = 1'b0;
    pop_offer    = 2'd0;
    new_last     = 1'b0;
    new_lit_a    = 5'(queue_lit[0]);
    new_match_a  = 5'(queue_match[0]);
    new_lit_b    = 5'd0;
    new_match_b  = 5'd0;
    new_offset_b = queue_offset[1];
    build_step   = 13'd4 + {5'd0, queue_lit[0]};
    if (queue_count != 3'd0) begin
      if (!a_finish) begin
        plan_offer  = 1'b1;
        new_lit_a   = (queue_lit[0] >= 8'd16) ? 5'd16 : 5'(queue_lit[0]);
        new_match_a = 5'd16 - new_lit_a;
        build_step  = {8'd0, new_lit_a};
      end else if (queue_end[0]) begin
        plan_offer = 1'b1;
        pop_offer  = 2'd1;
        new_last   = 1'b1;
      end else if (join_next) begin
        plan_offer  = 1'b1;
        pop_offer   = 2'd2;
        new_last    = queue_end[1];
        new_lit_b   = 5'(queue_lit[1]);
        new_match_b = 5'(queue_match[1]);
        build_step  = 13'd8 + {5'd0, queue_lit[0]} + {5'd0, queue_lit[1]};
      end else if (head_empty || (queue_count >= 3'd2) || join_never) begin
        plan_offer = 1'b1;
        pop_offer  = 2'd1;
      end
    end
  end

  assign plan_go = plan_offer && plan_free && !aborted;
  assign pop     = plan_go ? pop_offer : 2'd0;

  assign new_span = (pop_offer == 2'd2) ? (6'd4 + {1'b0, new_lit_a} + {1'b0, new_lit_b}) : {1'b0, new_lit_a};

  // An op of no bytes is dropped unless it closes the block.
  assign plan_bytes = new_last || (new_lit_a != 5'd0) || (new_match_a != 5'd0) ||
                      (new_lit_b != 5'd0) || (new_match_b != 5'd0);

  always_ff @(posedge clk) begin
    if (rst || block_over) begin
      build_pos     <= 13'd36;
      plan_valid    <= 1'b0;
    end else begin
      if (plan_go) begin
        build_pos <= build_pos + build_step;
      end
      if (aborted) begin
        plan_valid <= 1'b0;
      end else if (plan_go) begin
        plan_valid <= plan_bytes;
      end else if (plan_move) begin
        plan_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_go) begin
      plan_first    <= !first_sent && !plan_valid;
      plan_last     <= new_last;
      plan_pos      <= build_pos;
      plan_lit_a    <= new_lit_a;
      plan_match_a  <= new_match_a;
      plan_offset_a <= queue_offset[0];
      plan_lit_b    <= new_lit_b;
      plan_match_b  <= new_match_b;
      plan_offset_b <= new_offset_b;
      plan_span     <= new_span;
      plan_reach    <= {1'b0, build_pos[5:0]} + {1'b0, new_span};
    end
  end

  // LITERAL EXTRACTION
  // The literals of B follow the 4-byte header that ends the literals of A.
  assign plan_slot0   = plan_pos[12:6] == window_beat;
  assign plan_slot1   = plan_pos[12:6] == window_beat_next;
  assign plan_present = (plan_span == 6'd0) ||
                        (plan_slot0 && window_valid[0] && ((plan_reach <= 7'd64) || window_valid[1])) ||
                        (plan_slot1 && window_valid[1] && (plan_reach <= 7'd64));
  assign out_free     = !op_valid || op_ready;
  assign plan_move    = plan_valid && !aborted && plan_present && out_free;
  assign error_move   = aborted && scan_done && !last_sent && out_free &&
                        ((status == ERROR_LENGTH) || input_done);

  assign plan_source  = plan_slot0 ? window_pair : {512'd0, window_data[1]};
  assign extract      = 160'(plan_source >> {plan_pos[5:0], 3'b000});

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      literal[8*k +: 8] = (5'(k) < plan_lit_a) ? extract[8*k +: 8] : extract[8*(k+4) +: 8];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid   <= 1'b0;
      last_sent  <= 1'b0;
      first_sent <= 1'b0;
    end else begin
      if (out_free) begin
        op_valid <= plan_move || error_move;
      end
      if (block_over) begin
        last_sent  <= 1'b0;
        first_sent <= 1'b0;
      end else begin
        if ((plan_move && plan_last) || error_move) begin
          last_sent <= 1'b1;
        end
        if (plan_move || error_move) begin
          first_sent <= 1'b1;
        end
      end
    end
  end

  assign block_over = last_sent && input_done;

  always_ff @(posedge clk) begin
    if (plan_move) begin
      op_first     <= plan_first;
      op_last      <= plan_last;
      op_literal   <= literal;
      op_literal_a <= plan_lit_a;
      op_match_a   <= plan_match_a;
      op_offset_a  <= {3'd0, plan_offset_a};
      op_literal_b <= plan_lit_b;
      op_match_b   <= plan_match_b;
      op_offset_b  <= {3'd0, plan_offset_b};
      op_error     <= 2'd0;
    end else if (error_move) begin
      op_first     <= !first_sent;
      op_last      <= 1'b1;
      op_literal_a <= 5'd0;
      op_match_a   <= 5'd0;
      op_literal_b <= 5'd0;
      op_match_b   <= 5'd0;
      op_error     <= status;
    end
  end

  always_ff @(posedge clk) begin
    if ((plan_move && plan_first) || (error_move && !first_sent)) begin
      op_seq    <= block_seq;
      op_length <= block_length;
      op_crc    <= block_crc;
      op_stamp  <= block_stamp;
    end
  end

  assign busy = beat_valid || (load_beat != 7'd0) || op_valid;

endmodule
