// Record header walker, one header or one row per cycle, feeding a small descriptor queue.
module dre_record_walker (
  input  logic        clk,
  input  logic        rst,

  input  logic [4:0]  write_pointer,
  output logic [3:0]  walk_row,
  output logic [2:0]  walk_word,
  input  logic [63:0] walk_header,
  input  logic        walk_last,
  input  logic [3:0]  walk_words,

  output logic        queue_valid,
  output logic        queue_drop,          // no packet: free rows up to queue_row
  output logic        queue_block_first,   // first descriptor of its block
  output logic [4:0]  queue_row,           // row of the packet's first byte, with wrap bit
  output logic [2:0]  queue_word,
  output logic [11:0] queue_length,
  output logic [5:0]  queue_beats,
  output logic [6:0]  queue_flow,
  output logic        queue_error_flag,    // flags bit 0
  output logic [31:0] queue_delta,
  input  logic        queue_pop,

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
  logic [15:0] length;
  logic [7:0]  flow;
  logic [7:0]  flags;
  logic        bad_fields;
  logic [9:0]  record_end;    // words from word 0 of the walked row to the next header

  assign walk_row  = walk[3:0];
  assign walk_word = gap[2:0];

  assign length = walk_header[15:0];
  assign flow   = walk_header[23:16];
  assign flags  = walk_header[31:24];

  assign bad_fields = (length < 16'd32) || (length > 16'd2048) || flow[7] || (flags[7:1] != 7'd0);
  assign record_end = {7'd0, gap[2:0]} + {1'b0, length[11:3]} + (length[2:0] != 3'd0 ? 10'd2 : 10'd1);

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
      overrun = walk_last && record_end > {6'd0, walk_words};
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
        if (record_end < {6'd0, walk_words}) begin
          advance  = 1'b0;
          gap_next = record_end[8:0];
        end else if (walk_last) begin
          gap_next         = '0;
          block_start_next = 1'b1;
        end else begin
          gap_next = record_end[8:0] - 9'd8;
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

  always_ff @(posedge clk)
    if (rst) begin
      walk        <= '0;
      gap         <= '0;
      discard     <= 1'b0;
      block_start <= 1'b1;
    end else if (step) begin
      walk        <= row_after(walk, advance);
      gap         <= gap_next;
      discard     <= discard_next;
      block_start <= block_start_next;
    end

  always_ff @(posedge clk)
    if (rst)
      record_error <= 1'b0;
    else
      record_error <= step && error;

  // DESCRIPTOR QUEUE
  logic        entry_drop        [DEPTH];
  logic        entry_block_first [DEPTH];
  logic [4:0]  entry_row         [DEPTH];
  logic [2:0]  entry_word        [DEPTH];
  logic [11:0] entry_length      [DEPTH];
  logic [5:0]  entry_beats       [DEPTH];
  logic [6:0]  entry_flow        [DEPTH];
  logic        entry_error_flag  [DEPTH];
  logic [31:0] entry_delta       [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        push;

  assign push = step && (emit_packet || emit_drop);

  always_ff @(posedge clk)
    if (push) begin
      entry_drop[queue_write]        <= emit_drop;
      entry_block_first[queue_write] <= block_start;
      entry_row[queue_write]         <= row_after(walk, !emit_drop && gap[2:0] == 3'd7);
      entry_word[queue_write]        <= gap[2:0] + 3'd1;
      entry_length[queue_write]      <= length[11:0];
      entry_beats[queue_write]       <= {length[11:6]} + {5'd0, length[5:0] != 6'd0};
      entry_flow[queue_write]        <= flow[6:0];
      entry_error_flag[queue_write]  <= flags[0];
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

  always_comb begin
    queue_valid       = count != 3'd0;
    queue_drop        = entry_drop[queue_read];
    queue_block_first = entry_block_first[queue_read];
    queue_row         = entry_row[queue_read];
    queue_word        = entry_word[queue_read];
    queue_length      = entry_length[queue_read];
    queue_beats       = entry_beats[queue_read];
    queue_flow        = entry_flow[queue_read];
    queue_error_flag  = entry_error_flag[queue_read];
    queue_delta       = entry_delta[queue_read];
  end

  assign busy = queue_valid || present || discard;

endmodule
