// Record header walker, one header or one row per cycle, feeding a small descriptor queue.
module dre_record_walker (
  input  logic        clk,
  input  logic        rst,

  input  logic [4:0]  write_pointer,
  output logic [3:0]  walk_row,
  output logic [8*dre_pkg::DRAIN_CREDITS-1:0] walk_select,     // one-hot, bit 8*row + word
  output logic [8*dre_pkg::DRAIN_CREDITS-1:0] header_select,   // the same, for the header read
  input  logic [63:0] walk_header,
  input  logic        walk_bad,
  input  logic [8:0]  walk_end,
  input  logic        walk_last,
  input  logic [3:0]  walk_words,

  output logic        queue_valid,
  output logic        queue_drop,          // no packet: free rows up to queue_row
  output logic        queue_block_first,   // first descriptor of its block
  output logic [4:0]  queue_row,           // row of the packet's first byte, with wrap bit
  output logic [4:0]  queue_row_b,         // the row after it
  output logic [2:0]  queue_word,
  output logic        queue_last,          // the packet fits in one beat
  output logic [4:0]  queue_end_word,      // end of the first beat's words, from word 0 of queue_row
  output logic [11:0] queue_length,
  output logic [5:0]  queue_beats,
  output logic [6:0]  queue_flow,
  output logic        queue_error_flag,    // flags bit 0
  output logic [31:0] queue_delta,
  input  logic        queue_pop,

  // Window of the queue head in the next cycle, without a pop and with one
  output logic [3:0]  window_hold_row,
  output logic [3:0]  window_hold_row_b,
  output logic [2:0]  window_hold_word,
  output logic [3:0]  window_pop_row,
  output logic [3:0]  window_pop_row_b,
  output logic [2:0]  window_pop_word,

  output logic        record_error,
  output logic        busy
);

  localparam int DEPTH = 4;
  localparam int ROWS = dre_pkg::DRAIN_CREDITS;

  // Row pointers count modulo ROWS and carry a wrap bit.
  function automatic logic [4:0] row_after(input logic [4:0] row, input logic step);
    return (step && row[3:0] == 4'(ROWS - 1)) ? {!row[4], 4'd0} : row + {4'd0, step};
  endfunction

  logic [4:0] walk;
  logic [8:0] gap;            // words from word 0 of the walked row to the next header
  logic       discard;        // skipping the rest of a bad block
  logic       block_start;    // the next descriptor is the first of its block

  // HEADER FIELDS
  logic [11:0] length;
  logic [6:0]  flow;
  logic        error_flag;
  logic        bad_fields;
  logic [8:0]  record_end;    // words from word 0 of the walked row to the next header

  assign walk_row = walk[3:0];

  assign length     = walk_header[11:0];
  assign flow       = walk_header[22:16];
  assign error_flag = walk_header[24];

  // The range checks on these bits are made in the row buffer.
  logic unused_header;
  assign unused_header = ^{walk_header[31:25], walk_header[23], walk_header[15:12]};

  // The row buffer checks every word as a header when the row arrives.
  assign bad_fields = walk_bad;
  assign record_end = walk_end;

  // STEP DECISION
  logic       present;
  logic       has_header;
  logic       overrun;
  logic       error;
  logic       emit_packet;
  logic       emit_drop;
  logic       queue_room;
  logic       step;
  logic       advance;
  logic [8:0] gap_next;
  logic       discard_next;
  logic       block_start_next;
  logic [2:0] count;

  assign present    = walk != write_pointer;
  assign has_header = !discard && gap < {5'd0, walk_words};
  assign queue_room = count != 3'(DEPTH);

  always_comb begin
    overrun          = 1'b0;
    error            = 1'b0;
    emit_packet      = 1'b0;
    emit_drop        = 1'b0;
    advance          = 1'b1;
    gap_next         = gap - 9'd8;
    discard_next     = discard;
    block_start_next = block_start;

    // Every row of a bad block is given back as it is walked, because the
    // block can be longer than the row buffer.
    if (discard) begin
      emit_drop = 1'b1;
      if (walk_last) begin
        gap_next         = '0;
        discard_next     = 1'b0;
        block_start_next = 1'b1;
      end
    end else if (has_header) begin
      overrun = walk_last && record_end > {5'd0, walk_words};
      if (bad_fields || overrun) begin
        error            = 1'b1;
        emit_drop        = 1'b1;
        block_start_next = 1'b0;
        if (walk_last) begin
          gap_next         = '0;
          block_start_next = 1'b1;
        end else begin
          discard_next = 1'b1;
        end
      end else begin
        emit_packet      = 1'b1;
        block_start_next = 1'b0;
        if (record_end < {5'd0, walk_words}) begin
          advance  = 1'b0;
          gap_next = record_end;
        end else if (walk_last) begin
          gap_next         = '0;
          block_start_next = 1'b1;
        end else begin
          gap_next = record_end - 9'd8;
        end
      end
    end else if (walk_last) begin
      // A record that runs past the block's end was already queued; the
      // aligner drops it when it reaches the same row.
      if (gap != {5'd0, walk_words}) begin
        error     = 1'b1;
        emit_drop = 1'b1;
      end
      gap_next         = '0;
      block_start_next = 1'b1;
    end
  end

  assign step = present && (queue_room || !(emit_packet || emit_drop));

  logic [4:0] walk_next;

  assign walk_next = step ? row_after(walk, advance) : walk;

  always_ff @(posedge clk)
    if (rst) begin
      walk        <= '0;
      gap         <= '0;
      discard     <= 1'b0;
      block_start <= 1'b1;
    end else if (step) begin
      walk        <= walk_next;
      gap         <= gap_next;
      discard     <= discard_next;
      block_start <= block_start_next;
    end

  // ONE-HOT WORD SELECT
  // The walked word is also kept one-hot, so that each select flop drives
  // only its own word of the row buffer. The next row and word are decoded
  // for every outcome beside the step decision, which selects them last.
  // The header read has its own copy without reset, so the loop's select
  // carries only the check bits.
  logic [ROWS-1:0] row_same;
  logic [ROWS-1:0] row_after_walk;
  logic [7:0]      word_at_gap;
  logic [7:0]      word_at_end;
  logic            use_row_after;
  logic            use_end;
  logic            use_zero;
  logic [ROWS-1:0] row_hot;
  logic [7:0]      word_hot;
  logic [8*ROWS-1:0] select_next;
  logic [4:0]      walk_plus;

  assign walk_plus = row_after(walk, 1'b1);

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_same[r]       = walk[3:0] == 4'(r);
      row_after_walk[r] = walk_plus[3:0] == 4'(r);
    end
    for (int w = 0; w < 8; w++) begin
      word_at_gap[w] = gap[2:0] == 3'(w);
      word_at_end[w] = record_end[2:0] == 3'(w);
    end
  end

  assign use_row_after = step && advance;
  assign use_end       = step && emit_packet && (!advance || !walk_last);
  assign use_zero      = step && walk_last && advance;
  assign row_hot       = use_row_after ? row_after_walk : row_same;
  assign word_hot      = use_zero ? 8'd1 : use_end ? word_at_end : word_at_gap;

  always_comb
    for (int r = 0; r < ROWS; r++)
      for (int w = 0; w < 8; w++)
        select_next[8*r + w] = row_hot[r] && word_hot[w];

  always_ff @(posedge clk)
    if (rst)
      walk_select <= {{(8*ROWS-1){1'b0}}, 1'b1};
    else
      walk_select <= select_next;

  always_ff @(posedge clk)
    header_select <= select_next;

  always_ff @(posedge clk)
    if (rst)
      record_error <= 1'b0;
    else
      record_error <= step && error;

  // DESCRIPTOR QUEUE
  logic        entry_drop        [DEPTH];
  logic        entry_block_first [DEPTH];
  logic [4:0]  entry_row         [DEPTH];
  logic [4:0]  entry_row_b       [DEPTH];
  logic [2:0]  entry_word        [DEPTH];
  logic        entry_last        [DEPTH];
  logic [4:0]  entry_end_word    [DEPTH];
  logic [11:0] entry_length      [DEPTH];
  logic [5:0]  entry_beats       [DEPTH];
  logic [6:0]  entry_flow        [DEPTH];
  logic        entry_error_flag  [DEPTH];
  logic [31:0] entry_delta       [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        push;
  logic        fill;

  assign push = step && (emit_packet || emit_drop);

  // The free entry at the write pointer is loaded whenever a push is
  // possible, so its enable does not wait for the step decision.
  assign fill = present && queue_room;

  // FIRST BEAT GEOMETRY
  // The aligner's first-beat checks are formed here, off its decision path,
  // from the record's end rather than from the header. A packet fits in one
  // beat when it ends at most 9 words after its header word.
  logic [2:0] start_word;
  logic       start_last;
  logic [4:0] start_end_word;
  logic [8:0] record_end_back;

  logic [4:0] fill_row;       // the packet's first row
  logic [4:0] fill_row_b;

  assign fill_row        = row_after(walk, gap[2:0] == 3'd7);
  assign fill_row_b      = row_after(fill_row, 1'b1);
  assign start_word      = gap[2:0] + 3'd1;
  assign start_last      = record_end <= {6'd0, gap[2:0]} + 9'd9;
  assign record_end_back = gap[2:0] == 3'd7 ? record_end - 9'd8 : record_end;
  assign start_end_word  = start_last ? record_end_back[4:0] : {2'd0, start_word} + 5'd8;

  logic [4:0] new_row;
  logic [4:0] new_row_b;
  logic [5:0] new_beats;

  assign new_row   = emit_drop ? walk : fill_row;
  assign new_row_b = emit_drop ? walk_plus : fill_row_b;
  assign new_beats = length[11:6] + {5'd0, length[5:0] != 6'd0};

  always_ff @(posedge clk)
    if (fill) begin
      entry_drop[queue_write]        <= emit_drop;
      entry_block_first[queue_write] <= block_start;
      entry_row[queue_write]         <= new_row;
      entry_row_b[queue_write]       <= new_row_b;
      entry_word[queue_write]        <= start_word;
      entry_last[queue_write]        <= start_last;
      entry_end_word[queue_write]    <= start_end_word;
      entry_length[queue_write]      <= length;
      entry_beats[queue_write]       <= new_beats;
      entry_flow[queue_write]        <= flow;
      entry_error_flag[queue_write]  <= error_flag;
      entry_delta[queue_write]       <= walk_header[63:32];
    end

  always_ff @(posedge clk)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      count       <= '0;
    end else begin
      queue_write <= queue_write + {1'b0, push};
      queue_read  <= queue_read + {1'b0, queue_pop};
      if (push && !queue_pop)
        count <= count + 3'd1;
      else if (queue_pop && !push)
        count <= count - 3'd1;
    end

  // QUEUE HEAD
  // The fields that the aligner's decision reads are copied into head
  // registers, loaded with the entry that is the head after the edge, so the
  // decision starts at flops and not behind the read pointer's select. An
  // entry pushed into an empty queue becomes the head at the same edge, so
  // the head takes the values being written whenever the queue is, or
  // becomes, empty.
  logic       head_drop;
  logic [4:0] head_row;
  logic [4:0] head_row_b;
  logic [2:0] head_word;
  logic       head_last;
  logic [4:0] head_end_word;
  logic [5:0] head_beats;
  logic [1:0] queue_second;

  assign queue_second = queue_read + 2'd1;

  always_ff @(posedge clk)
    if (queue_pop && count > 3'd1) begin
      head_drop     <= entry_drop[queue_second];
      head_row      <= entry_row[queue_second];
      head_row_b    <= entry_row_b[queue_second];
      head_word     <= entry_word[queue_second];
      head_last     <= entry_last[queue_second];
      head_end_word <= entry_end_word[queue_second];
      head_beats    <= entry_beats[queue_second];
    end else if (queue_pop || count == 3'd0) begin
      head_drop     <= emit_drop;
      head_row      <= new_row;
      head_row_b    <= new_row_b;
      head_word     <= start_word;
      head_last     <= start_last;
      head_end_word <= start_end_word;
      head_beats    <= new_beats;
    end

  always_comb begin
    queue_valid       = count != 3'd0;
    queue_drop        = head_drop;
    queue_block_first = entry_block_first[queue_read];
    queue_row         = head_row;
    queue_row_b       = head_row_b;
    queue_word        = head_word;
    queue_last        = head_last;
    queue_end_word    = head_end_word;
    queue_length      = entry_length[queue_read];
    queue_beats       = head_beats;
    queue_flow        = entry_flow[queue_read];
    queue_error_flag  = entry_error_flag[queue_read];
    queue_delta       = entry_delta[queue_read];
  end

  // NEXT WINDOW
  // A drop has no window, so the step decision is left out.
  always_comb begin
    if (count != 3'd0) begin
      window_hold_row   = head_row[3:0];
      window_hold_row_b = head_row_b[3:0];
      window_hold_word  = head_word;
    end else begin
      window_hold_row   = fill_row[3:0];
      window_hold_row_b = fill_row_b[3:0];
      window_hold_word  = start_word;
    end
    if (count > 3'd1) begin
      window_pop_row   = entry_row[queue_second][3:0];
      window_pop_row_b = entry_row_b[queue_second][3:0];
      window_pop_word  = entry_word[queue_second];
    end else begin
      window_pop_row   = fill_row[3:0];
      window_pop_row_b = fill_row_b[3:0];
      window_pop_word  = start_word;
    end
  end

  assign busy = queue_valid || present || discard;

endmodule
