// Copy engine of the lane, from the op to the bank write ports.
module dre_lane_copy
  import dre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic                  op_first,
  input  logic                  op_last,
  input  logic [127:0]          op_literal,
  input  logic [4:0]            op_literal_a,
  input  logic [4:0]            op_match_a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           op_offset_a,   // 1 to 4096
  input  logic [4:0]            op_literal_b,
  input  logic [4:0]            op_match_b,
  input  logic [15:0]           op_offset_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           op_crc,
  input  logic [1:0]            op_error,

  input  logic [1:0]            buffer_free,
  output logic                  block_start,
  output logic                  block_buffer,
  output logic                  block_done,
  output logic                  block_done_buffer,
  output logic [1:0]            block_status,

  output logic                  read_buffer,
  output logic [7:0]            read_enable,
  output logic [7:0][5:0]       read_row,
  input  logic [1:0][7:0][63:0] read_data,

  output logic [1:0][7:0]       write_enable,
  output logic [7:0][5:0]       write_row,
  output logic [7:0][7:0]       write_bytes,
  output logic [7:0][63:0]      write_data,

  output logic                  busy
);

  localparam int W = LANE_BYTES;
  localparam int HISTORY = 64;

  // Source of one byte of the write, chosen in C0 and applied in C1.
  localparam logic [1:0] FROM_LITERAL  = 2'd0;
  localparam logic [1:0] FROM_RECENT   = 2'd1;
  localparam logic [1:0] FROM_WINDOW   = 2'd2;

  // INTAKE STATE
  logic [12:0]  position;           // write pointer of the block
  logic         decode_buffer;

  logic         pending_valid;      // second half of a split op
  logic [127:0] pending_literal;
  logic [3:0]   pending_literal_base;
  logic [4:0]   pending_literal_b;
  logic [4:0]   pending_match_b;
  logic [12:0]  pending_offset_b;
  logic         pending_last;
  logic [1:0]   pending_error;

  // INTAKE
  logic         take;
  logic         go;
  logic         split;
  logic         chain_b;
  logic         need_a;             // match A reaches past the recent register
  logic         need_b;
  logic         window_b;           // the window serves match B
  logic         go_first;
  logic         go_last;
  logic [1:0]   go_error;
  logic [127:0] go_literal;
  logic [3:0]   go_literal_base;
  logic [4:0]   go_literal_a;
  logic [4:0]   go_match_a;
  logic [12:0]  go_offset_a;
  logic [4:0]   go_literal_b;
  logic [4:0]   go_match_b;
  logic [12:0]  go_offset_b;
  logic [4:0]   go_start_b;
  logic [12:0]  go_start;
  logic         go_buffer;
  logic [4:0]   previous_c0;        // bytes of the write that will be in C1
  logic [12:0]  position_a;
  logic [12:0]  position_whole;
  logic [1:0][4:0] variant_count;   // whole op, first half
  logic [1:0][4:0] variant_begin;
  logic [1:0][4:0] variant_end_literal_a;
  logic [1:0][4:0] variant_end_match_a;
  logic [1:0][4:0] variant_near_recent_a;
  logic [1:0][4:0] variant_near_recent_b;
  logic [1:0][4:0] variant_near_from_a;
  logic [1:0][4:0] variant_near_from_b;
  logic [1:0][5:0] variant_rotate_a;
  logic [1:0][5:0] variant_rotate_b;
  logic [1:0][4:0] variant_near_from;
  logic [1:0][5:0] variant_rotate;
  logic         far_a;
  logic         far_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]  source_a;
  logic [12:0]  source_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   read_a;
  logic [7:0]   read_b;
  logic [7:0][5:0] row_a;
  logic [7:0][5:0] row_b;

  // C0
  logic         c0_valid;
  logic         c0_first;
  logic         c0_last;
  logic [1:0]   c0_error;
  logic         c0_buffer;
  logic [12:0]  c0_start;
  logic [127:0] c0_literal;
  logic [3:0]   c0_literal_base;
  logic [4:0]   c0_literal_a;
  logic [4:0]   c0_match_a;
  logic [12:0]  c0_offset_a;
  logic [4:0]   c0_literal_b;
  logic [12:0]  c0_offset_b;
  logic [7:0]   c0_read;
  logic [7:0][5:0] c0_row;
  logic [4:0]   c0_count;
  logic [4:0]   c0_size;            // c0_count, or 0 without a write
  logic [4:0]   c0_begin;           // first byte number of the write
  logic [4:0]   c0_end_literal_a;
  logic [4:0]   c0_end_match_a;
  logic [4:0]   c0_end_literal_b;
  logic [4:0]   c0_near_recent_a;   // first byte of a long match in the recent register
  logic [4:0]   c0_near_recent_b;
  logic [4:0]   c0_near_from;       // first window byte served by the history
  logic [5:0]   c0_rotate;

  logic [4:0]   count;
  logic [4:0]   start_b;
  logic         long_a;
  logic         long_b;
  logic [W-1:0][1:0] select;
  logic [W-1:0][3:0] literal_index;
  logic [W-1:0][3:0] recent_index;
  logic [W-1:0][3:0] repeat_a;       // match byte number modulo offset_a
  logic [W-1:0][3:0] repeat_b;
  logic [63:0]  near;

  // C1
  logic         c1_valid;
  logic         c1_first;
  logic         c1_last;
  logic [1:0]   c1_error;
  logic         c1_buffer;
  logic [12:0]  c1_start;
  logic [4:0]   c1_count;
  logic [127:0] c1_literal;
  logic [W-1:0][1:0] c1_select;
  logic [W-1:0][3:0] c1_literal_index;
  logic [W-1:0][3:0] c1_recent_index;
  logic [5:0]   c1_rotate;
  logic [63:0]  c1_near;

  logic [63:0][7:0] history;        // last 64 bytes by position, up to the write in C2
  logic [W-1:0][7:0] recent;        // last W bytes, ending where the write in C1 starts
  logic [W-1:0][7:0] recent_next;
  logic [63:0][7:0] bank_bytes;
  logic [63:0][7:0] merged;
  logic [W-1:0][7:0] window;

  // C2
  logic         c2_valid;
  logic         c2_first;
  logic         c2_last;
  logic [1:0]   c2_error;
  logic         c2_buffer;
  logic [12:0]  c2_start;
  logic [4:0]   c2_count;
  logic [12:0]  c2_finish;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]  c2_base;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  c2_bytes;
  logic [63:0][7:0] c2_history;

  // C3
  logic         c3_valid;
  logic         c3_first;
  logic         c3_last;
  logic [1:0]   c3_error;
  logic         c3_buffer;
  logic [12:3]  c3_start;
  logic [12:3]  c3_finish;
  logic [1:0]   c3_words;

  // Constant table of j mod d for the repeat of a short offset.
  function automatic logic [3:0] modulo(input int j, input logic [3:0] d);
    logic [3:0] result;
    result = 4'(j);
    for (int candidate = 1; candidate < 16; candidate++) begin
      if (d == 4'(candidate)) begin
        result = 4'(j % candidate);
      end
    end
    return result;
  endfunction

  // Byte index into 16 bytes as a tree of two-way selects.
  function automatic logic [7:0] pick(input logic [15:0][7:0] bytes, input logic [3:0] index);
    logic [7:0][7:0] half;
    logic [3:0][7:0] quarter;
    logic [1:0][7:0] eighth;
    for (int j = 0; j < 8; j++) begin
      half[j] = index[3] ? bytes[j + 8] : bytes[j];
    end
    for (int j = 0; j < 4; j++) begin
      quarter[j] = index[2] ? half[j + 4] : half[j];
    end
    for (int j = 0; j < 2; j++) begin
      eighth[j] = index[1] ? quarter[j + 2] : quarter[j];
    end
    return index[0] ? eighth[1] : eighth[0];
  endfunction

  // Rotation of 64 flags so that flag r moves to position r + amount.
  function automatic logic [63:0] spin(input logic [63:0] flags, input logic [5:0] amount);
    logic [63:0] value;
    value = flags;
    for (int step = 5; step >= 0; step--) begin
      if (amount[step]) begin
        value = 64'({value, value} >> (64 - (1 << step)));
      end
    end
    return value;
  endfunction

  // Rotation of W bytes into 64 by position. The stages run from the smallest
  // step, and a stage selects only where both of its inputs can hold data,
  // because the other bytes are never enabled.
  function automatic logic [63:0][7:0] place(input logic [W-1:0][7:0] bytes, input logic [5:0] amount);
    logic [63:0][7:0] value;
    logic [63:0][7:0] moved;
    int               width;
    value        = '0;
    value[W-1:0] = bytes;
    width        = W;
    for (int step = 0; step < 6; step++) begin
      for (int j = 0; j < 64; j++) begin
        int from;
        from = (j + 64 - (1 << step)) % 64;
        if ((j < width) && (from < width)) begin
          moved[j] = amount[step] ? value[from] : value[j];
        end else if (from < width) begin
          moved[j] = value[from];
        end else begin
          moved[j] = value[j];
        end
      end
      value = moved;
      width = (width + (1 << step) > 64) ? 64 : width + (1 << step);
    end
    return value;
  endfunction

  // OP INTAKE
  // A new block waits for the buffer after the current one to be free.
  assign op_ready = !rst && !pending_valid && (!op_first || buffer_free[!decode_buffer]);
  assign take     = op_valid && op_ready;
  assign go       = pending_valid || take;

  always_comb begin
    if (pending_valid) begin
      go_literal_a    = 5'd0;
      go_match_a      = 5'd0;
      go_offset_a     = 13'd0;
      go_literal_b    = pending_literal_b;
      go_match_b      = pending_match_b;
      go_offset_b     = pending_offset_b;
      go_literal      = pending_literal;
      go_literal_base = pending_literal_base;
      go_first        = 1'b0;
      go_last         = pending_last;
      go_error        = pending_error;
    end else begin
      go_literal_a    = op_literal_a;
      go_match_a      = op_match_a;
      go_offset_a     = op_offset_a[12:0];
      go_literal_b    = op_literal_b;
      go_match_b      = op_match_b;
      go_offset_b     = op_offset_b[12:0];
      go_literal      = op_literal;
      go_literal_base = 4'd0;
      go_first        = op_first;
      go_last         = op_last;
      go_error        = op_error;
    end
  end

  assign go_start_b = go_literal_a + go_match_a + go_literal_b;
  assign go_start   = go_first ? 13'd0 : position;
  assign go_buffer  = decode_buffer ^ (take && op_first);

  // SPLIT
  // A short match B whose pattern reaches back into match A would need the
  // output of A before it exists, so such an op is split in two.
  assign chain_b = (op_match_b != 5'd0) && (op_offset_b[12:0] < 13'(W)) && (op_match_a != 5'd0) &&
                   (op_offset_b[12:0] > 13'(op_literal_b));

  // One window serves the far bytes of a write, so an op whose two matches
  // both reach past the recent register is split too. The test needs no
  // write pointer: the first byte of match A is in the recent register or the
  // op itself when offset_a <= W + literal_a.
  assign need_a = (op_match_a != 5'd0) && (op_offset_a[12:0] > 13'(W) + 13'(op_literal_a));
  assign need_b = (op_match_b != 5'd0) &&
                  (op_offset_b[12:0] > 13'(W) + 13'(op_literal_a) + 13'(op_match_a) + 13'(op_literal_b));

  assign split = take && (chain_b || (need_a && need_b));

  // The first half of a split keeps the window for match A.
  assign window_b = (go_match_b != 5'd0) && (go_offset_b > 13'(W) + 13'(go_start_b)) &&
                    !((go_match_a != 5'd0) && (go_offset_a > 13'(W) + 13'(go_literal_a)));

  // BANK WINDOWS
  // The history holds every byte from 64 + previous_c0 bytes behind the write
  // pointer when this write reaches C1. A match whose first source byte lies
  // further back reads the three bank words from that byte, and those words
  // are never the ones written at the same edge. Reads follow the whole op, so
  // they do not wait for the split. A bank wanted by both matches takes the
  // row of A, and a split op reads the banks of B once more in its second half.
  assign previous_c0 = c0_size;

  assign far_a = (go_match_a != 5'd0) && (go_offset_a >= 13'(W)) &&
                 (13'(go_literal_a) + 13'(previous_c0) + 13'(HISTORY) < go_offset_a);
  assign far_b = (go_match_b != 5'd0) && (go_offset_b >= 13'(W)) &&
                 (13'(go_start_b) + 13'(previous_c0) + 13'(HISTORY) < go_offset_b);

  assign source_a = go_start + 13'(go_literal_a) - go_offset_a;
  assign source_b = go_start + 13'(go_start_b) - go_offset_b;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] step_a;
      logic [2:0] step_b;
      step_a    = 3'(b) - source_a[5:3];
      step_b    = 3'(b) - source_b[5:3];
      read_a[b] = far_a && (step_a < 3'd3);
      read_b[b] = far_b && (step_b < 3'd3);
      row_a[b]  = source_a[11:6] + ((3'(b) < source_a[5:3]) ? 6'd1 : 6'd0);
      row_b[b]  = source_b[11:6] + ((3'(b) < source_b[5:3]) ? 6'd1 : 6'd0);
    end
  end

  // PER-WRITE CONSTANTS
  // Each constant is worked out for the whole op and for its first half, and
  // the split picks one at the register, so C0 only compares and adds four-bit
  // values per byte. The history reach counts previous_c0, the write that will
  // be in C1 while this one is in C0.
  always_comb begin
    logic [4:0] count_whole;
    logic [4:0] count_half;
    count_whole = go_start_b + go_match_b;
    count_half  = go_literal_a + go_match_a;
    for (int half = 0; half < 2; half++) begin
      logic [4:0]         size;
      logic signed [14:0] recent_a;
      logic signed [14:0] recent_b;
      logic signed [14:0] reach_a;
      logic signed [14:0] reach_b;
      size     = (half == 1) ? count_half : count_whole;
      recent_a = 15'(go_offset_a) - 15'(size);
      recent_b = 15'(go_offset_b) - 15'(size);
      reach_a  = recent_a - 15'(previous_c0) - 15'(HISTORY) + 15'(W);
      reach_b  = recent_b - 15'(previous_c0) - 15'(HISTORY) + 15'(W);
      variant_count[half]         = size;
      variant_begin[half]         = 5'(W) - size;
      variant_end_literal_a[half] = 5'(W) - size + go_literal_a;
      variant_end_match_a[half]   = 5'(W) - size + go_literal_a + go_match_a;
      variant_near_recent_a[half] = (recent_a <= 0) ? 5'd0 : ((recent_a >= 15'(W)) ? 5'(W) : 5'(recent_a));
      variant_near_recent_b[half] = (recent_b <= 0) ? 5'd0 : ((recent_b >= 15'(W)) ? 5'(W) : 5'(recent_b));
      variant_near_from_a[half]   = (reach_a <= 0) ? 5'd0 : ((reach_a >= 15'(W)) ? 5'(W) : 5'(reach_a));
      variant_near_from_b[half]   = (reach_b <= 0) ? 5'd0 : ((reach_b >= 15'(W)) ? 5'(W) : 5'(reach_b));
      variant_rotate_a[half]      = go_start[5:0] + 6'(size) - 6'(W) - go_offset_a[5:0];
      variant_rotate_b[half]      = go_start[5:0] + 6'(size) - 6'(W) - go_offset_b[5:0];
      variant_near_from[half]     = window_b ? variant_near_from_b[half] : variant_near_from_a[half];
      variant_rotate[half]        = window_b ? variant_rotate_b[half] : variant_rotate_a[half];
    end
  end

  // INTAKE STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      position      <= '0;
      decode_buffer <= 1'b1;
      pending_valid <= 1'b0;
    end else begin
      if (go) begin
        position <= split ? position_a : position_whole;
      end
      if (take && op_first) begin
        decode_buffer <= !decode_buffer;
      end
      pending_valid <= split;
    end
  end

  // Every op taken is kept, so the capture does not wait for the split.
  always_ff @(posedge clk) begin
    if (take) begin
      pending_literal      <= op_literal;
      pending_literal_base <= op_literal_a[3:0];
      pending_literal_b    <= op_literal_b;
      pending_match_b      <= op_match_b;
      pending_offset_b     <= op_offset_b[12:0];
      pending_last         <= op_last;
      pending_error        <= op_error;
    end
  end

  assign position_a     = go_start + 13'(go_literal_a) + 13'(go_match_a);
  assign position_whole = go_start + 13'(go_start_b) + 13'(go_match_b);

  assign block_start  = take && op_first;
  assign block_buffer = !decode_buffer;

  // C0 REGISTERS
  // The bank read address flops drive the macros, which take the address at
  // the edge that ends C0.
  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
      c0_size  <= '0;
      c0_read  <= '0;
    end else begin
      c0_valid <= go;
      c0_size  <= go ? variant_count[split] : 5'd0;
      for (int b = 0; b < 8; b++) begin
        c0_read[b] <= go && (read_a[b] || read_b[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      c0_first        <= go_first;
      c0_last         <= go_last && !split;
      c0_error        <= go_error;
      c0_buffer       <= go_buffer;
      c0_start        <= go_start;
      c0_literal      <= go_literal;
      c0_literal_base <= go_literal_base;
      c0_literal_a    <= go_literal_a;
      c0_match_a      <= go_match_a;
      c0_offset_a     <= go_offset_a;
      c0_literal_b    <= split ? 5'd0 : go_literal_b;
      c0_offset_b     <= go_offset_b;
      c0_count         <= variant_count[split];
      c0_begin         <= variant_begin[split];
      c0_end_literal_a <= variant_end_literal_a[split];
      c0_end_match_a   <= variant_end_match_a[split];
      c0_end_literal_b <= split ? variant_end_match_a[1] : (5'(W) - variant_count[0] + go_start_b);
      c0_near_recent_a <= variant_near_recent_a[split];
      c0_near_recent_b <= variant_near_recent_b[split];
      c0_near_from     <= variant_near_from[split];
      c0_rotate        <= variant_rotate[split];
      for (int b = 0; b < 8; b++) begin
        c0_row[b] <= read_a[b] ? row_a[b] : row_b[b];
      end
    end
  end

  assign read_buffer = c0_buffer;
  assign read_enable = c0_read;
  assign read_row    = c0_row;

  // C0 RESOLUTION
  // Bytes are numbered from the end of the write: byte i lies at finish - W + i,
  // so the same register holds the last W bytes after every write.
  assign count   = c0_count;
  assign start_b = c0_literal_a + c0_match_a + c0_literal_b;
  assign long_a  = c0_offset_a >= 13'(W);
  assign long_b  = c0_offset_b >= 13'(W);

  always_comb begin
    logic [63:0] table_a;
    logic [63:0] table_b;
    logic [63:0] moved_a;
    logic [63:0] moved_b;
    for (int j = 0; j < 16; j++) begin
      table_a[4*j +: 4] = modulo(j, c0_offset_a[3:0]);
      table_b[4*j +: 4] = modulo(j, c0_offset_b[3:0]);
    end
    moved_a = table_a << {c0_end_literal_a, 2'b00};
    moved_b = table_b << {c0_end_literal_b, 2'b00};
    for (int i = 0; i < W; i++) begin
      repeat_a[i] = moved_a[4*i +: 4];
      repeat_b[i] = moved_b[4*i +: 4];
    end
  end

  // Segment bounds and index offsets are worked out once per write, so each
  // byte only compares its own number and adds four-bit values.
  always_comb begin
    logic [4:0]  begin_op;
    logic [4:0]  end_literal_a;
    logic [4:0]  end_match_a;
    logic [4:0]  end_literal_b;
    logic [3:0]  old_shift;
    logic [3:0]  literal_shift_a;
    logic [3:0]  literal_shift_b;
    logic [3:0]  recent_shift_a;
    logic [3:0]  recent_shift_b;
    logic [3:0]  repeat_from_a;      // first repeat number that lies in literal A
    logic [3:0]  repeat_literal_a;
    logic [3:0]  repeat_recent_a;
    logic [4:0]  repeat_split_b;     // first repeat number that lies in literal B
    logic [4:0]  repeat_from_b;      // first repeat number that lies in literal A
    logic [3:0]  repeat_literal_b;
    logic [3:0]  repeat_inner_b;
    logic [3:0]  repeat_recent_b;
    begin_op         = c0_begin;
    end_literal_a    = c0_end_literal_a;
    end_match_a      = c0_end_match_a;
    end_literal_b    = c0_end_literal_b;
    old_shift        = 4'(count);
    literal_shift_a  = c0_literal_base - 4'(begin_op);
    literal_shift_b  = literal_shift_a - 4'(c0_match_a);
    recent_shift_a   = 4'(count) - c0_offset_a[3:0];
    recent_shift_b   = 4'(count) - c0_offset_b[3:0];
    // A short match copies the byte literal_a - offset_a + repeat of the write.
    repeat_from_a    = 4'(c0_offset_a[4:0] - 5'(c0_literal_a));
    repeat_literal_a = c0_literal_base + 4'(c0_literal_a) - c0_offset_a[3:0];
    repeat_recent_a  = 4'(W) + 4'(c0_literal_a) - c0_offset_a[3:0];
    repeat_split_b   = c0_offset_b[4:0] - c0_literal_b;
    repeat_from_b    = c0_offset_b[4:0] - start_b;
    repeat_literal_b = c0_literal_base + 4'(start_b) - c0_offset_b[3:0] - 4'(c0_match_a);
    repeat_inner_b   = c0_literal_base + 4'(start_b) - c0_offset_b[3:0];
    repeat_recent_b  = 4'(W) + 4'(start_b) - c0_offset_b[3:0];
    for (int i = 0; i < W; i++) begin
      select[i]        = FROM_RECENT;
      literal_index[i] = 4'd0;
      recent_index[i]  = 4'(i) + old_shift;
      if (5'(i) < begin_op) begin
        select[i] = FROM_RECENT;
      end else if (5'(i) < end_literal_a) begin
        select[i]        = FROM_LITERAL;
        literal_index[i] = 4'(i) + literal_shift_a;
      end else if (5'(i) < end_match_a) begin
        if (long_a) begin
          if (5'(i) >= c0_near_recent_a) begin
            select[i]       = FROM_RECENT;
            recent_index[i] = 4'(i) + recent_shift_a;
          end else begin
            select[i] = FROM_WINDOW;
          end
        end else if ((c0_offset_a[4:0] <= c0_literal_a) || (repeat_a[i] >= repeat_from_a)) begin
          select[i]        = FROM_LITERAL;
          literal_index[i] = repeat_a[i] + repeat_literal_a;
        end else begin
          select[i]       = FROM_RECENT;
          recent_index[i] = repeat_a[i] + repeat_recent_a;
        end
      end else if (5'(i) < end_literal_b) begin
        select[i]        = FROM_LITERAL;
        literal_index[i] = 4'(i) + literal_shift_b;
      end else begin
        if (long_b) begin
          if (5'(i) >= c0_near_recent_b) begin
            select[i]       = FROM_RECENT;
            recent_index[i] = 4'(i) + recent_shift_b;
          end else begin
            select[i] = FROM_WINDOW;
          end
        end else if ((c0_offset_b[4:0] <= c0_literal_b) || (5'(repeat_b[i]) >= repeat_split_b)) begin
          select[i]        = FROM_LITERAL;
          literal_index[i] = repeat_b[i] + repeat_literal_b;
        end else if ((c0_offset_b[4:0] <= start_b) || (5'(repeat_b[i]) >= repeat_from_b)) begin
          select[i]        = FROM_LITERAL;
          literal_index[i] = repeat_b[i] + repeat_inner_b;
        end else begin
          select[i]       = FROM_RECENT;
          recent_index[i] = repeat_b[i] + repeat_recent_b;
        end
      end
    end
  end

  // HISTORY MASKS
  // Window byte i comes from the history from near_from on, and from the bank
  // read below it. History byte m serves window byte (m - rotate) mod 64.
  always_comb begin
    logic [63:0] threshold;
    for (int r = 0; r < 64; r++) begin
      threshold[r] = (r >= int'(c0_near_from));
    end
    near = spin(threshold, c0_rotate);
  end

  // C1 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c0_valid) begin
      c1_first         <= c0_first;
      c1_last          <= c0_last;
      c1_error         <= c0_error;
      c1_buffer        <= c0_buffer;
      c1_start         <= c0_start;
      c1_count         <= count;
      c1_literal       <= c0_literal;
      c1_select        <= select;
      c1_literal_index <= literal_index;
      c1_recent_index  <= recent_index;
      c1_rotate        <= c0_rotate;
      c1_near          <= near;
    end
  end

  // C1 SELECT
  // Bank word b holds bytes 8b to 8b + 7 in order, so the words of a buffer
  // are taken whole as the 64 bytes by position.
  assign bank_bytes = c1_buffer ? read_data[1] : read_data[0];

  always_comb begin
    for (int m = 0; m < 64; m++) begin
      merged[m] = c1_near[m] ? history[m] : bank_bytes[m];
    end
  end

  dre_lane_rotate u_rotate (
    .bytes    (merged),
    .amount   (c1_rotate),
    .window   (window)
  );

  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic [7:0] literal_byte;
      logic [7:0] recent_byte;
      literal_byte = pick(c1_literal, c1_literal_index[i]);
      recent_byte  = pick(128'(recent), c1_recent_index[i]);
      case (c1_select[i])
        FROM_LITERAL:  recent_next[i] = literal_byte;
        FROM_RECENT:   recent_next[i] = recent_byte;
        default:       recent_next[i] = window[i];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      recent <= recent_next;
    end
  end

  // C2 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_first  <= c1_first;
      c2_last   <= c1_last;
      c2_error  <= c1_error;
      c2_buffer <= c1_buffer;
      c2_start  <= c1_start;
      c2_count  <= c1_count;
    end
  end

  // C2 ALIGN
  assign c2_finish = c2_start + 13'(c2_count);
  assign c2_base   = c2_finish - 13'(W);
  // Recent byte i lands on history byte (base + i) mod 64, and only the
  // bytes of this write are enabled.
  always_comb begin
    logic [63:0] fresh;
    fresh = '0;
    for (int i = 0; i < W; i++) begin
      fresh[i] = (5'(i) >= 5'(W) - c2_count);
    end
    c2_bytes   = c2_valid ? spin(fresh, c2_base[5:0]) : 64'd0;
    c2_history = place(recent, c2_base[5:0]);
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 64; m++) begin
      if (c2_bytes[m]) begin
        history[m] <= c2_history[m];
      end
    end
  end

  // BANK WRITE PORTS
  // Write data comes straight from the history, whose bytes of this write stay
  // in place until 64 bytes later.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        write_enable[0][b] <= (|c2_bytes[8 * b +: 8]) && !c2_buffer;
        write_enable[1][b] <= (|c2_bytes[8 * b +: 8]) && c2_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      for (int b = 0; b < 8; b++) begin
        write_row[b]   <= c2_start[11:6] + ((3'(b) < c2_start[5:3]) ? 6'd1 : 6'd0);
        write_bytes[b] <= c2_bytes[8 * b +: 8];
      end
    end
  end

  assign write_data = history;

  // C3 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c3_first  <= c2_first;
      c3_last   <= c2_last;
      c3_error  <= c2_error;
      c3_buffer <= c2_buffer;
      c3_start  <= c2_start[12:3];
      c3_finish <= c2_finish[12:3];
    end
  end

  // CRC WORDS
  // The words that this write completed are in the history from C3 on.
  assign c3_words = 2'(c3_finish - c3_start);

  dre_lane_crc u_crc (
    .clk            (clk),
    .rst            (rst),
    .expect_load    (block_start),
    .expect_buffer  (block_buffer),
    .expect_crc     (op_crc),
    .word_valid     (c3_valid),
    .word_count     (c3_words),
    .word_first     (c3_first),
    .word_last      (c3_last),
    .word_error     (c3_error),
    .word_buffer    (c3_buffer),
    .word_index     (c3_start[5:3]),
    .history        (write_data),
    .done           (block_done),
    .done_buffer    (block_done_buffer),
    .status         (block_status)
  );

  assign busy = pending_valid || c0_valid || c1_valid || c2_valid || c3_valid;

endmodule
