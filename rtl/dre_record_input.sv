// Row buffer of the drained stream, with a header read port and a realigning window port.
module dre_record_input (
  input  logic         clk,
  input  logic         rst,

  input  logic         drain_valid,
  input  logic [511:0] drain_data,
  input  logic         drain_first,
  input  logic         drain_last,
  input  logic [6:0]   drain_bytes,
  input  logic [63:0]  drain_stamp,
  output logic [4:0]   write_pointer,   // wrap bit and row

  input  logic [3:0]   walk_row,
  input  logic [8*dre_pkg::DRAIN_CREDITS-1:0] walk_select,     // one-hot, bit 8*row + word
  input  logic [8*dre_pkg::DRAIN_CREDITS-1:0] header_select,   // the same, for the header word
  output logic [63:0]  walk_header,
  output logic         walk_bad,        // header fields out of range
  output logic [8:0]   walk_end,        // word after the record, from word 0 of the row
  output logic         walk_last,
  output logic [3:0]   walk_words,

  input  logic [8*dre_pkg::DRAIN_CREDITS-1:0] column_select,   // one-hot per column, bit 12*column + row
  input  logic [63:0]  rotate_select,   // one-hot per word, bit 8*word + column
  input  logic [dre_pkg::DRAIN_CREDITS-1:0] stamp_select,      // one-hot, the row holding the first byte
  output logic [511:0] window_data,
  output logic [63:0]  window_stamp,
  output logic [11:0]  rows_last,
  output logic [47:0]  rows_words
);

  localparam int ROWS = dre_pkg::DRAIN_CREDITS;

  logic [511:0] row_data  [ROWS];
  logic [63:0]  row_stamp [ROWS];
  logic         row_last  [ROWS];
  logic [3:0]   row_words [ROWS];   // valid 8-byte words, 1 to 8
  logic         word_bad  [ROWS][8];
  logic [8:0]   word_end  [ROWS][8];

  // WRITE SIDE
  // Rows carry whole 8-byte words, so the low bits of the byte count are 0.
  logic unused_bytes;
  assign unused_bytes = ^drain_bytes[2:0];

  // Row pointers count modulo ROWS and flip a wrap bit, so that a full buffer
  // differs from an empty one.
  logic [3:0] write_row;

  assign write_row = write_pointer[3:0];

  always_ff @(posedge clk)
    if (rst)
      write_pointer <= '0;
    else if (drain_valid)
      write_pointer <= write_row == 4'(ROWS - 1) ? {!write_pointer[4], 4'd0} : write_pointer + 5'd1;

  always_ff @(posedge clk)
    if (drain_valid) begin
      row_data[write_row]  <= drain_data;
      row_last[write_row]  <= drain_last;
      row_words[write_row] <= drain_last ? {drain_bytes[6], drain_bytes[5:3]} : 4'd8;
    end

  // The stamp is valid only with a block's first row.
  always_ff @(posedge clk)
    if (drain_valid && drain_first)
      row_stamp[write_row] <= drain_stamp;

  // HEADER CHECKS
  // Every word is checked as a header when its row is written, so the
  // walker's loop selects a result instead of adding the length itself.
  logic [15:0] length [8];
  logic        bad    [8];
  logic [8:0]  finish [8];

  always_comb
    for (int w = 0; w < 8; w++) begin
      length[w] = drain_data[64*w +: 16];
      bad[w]    = length[w] < 16'd32 || length[w] > 16'd2048 || drain_data[64*w + 23] || drain_data[64*w + 25 +: 7] != 7'd0;
      finish[w] = length[w][11:3] + 9'(w + 1) + {8'd0, length[w][2:0] != 3'd0};
    end

  always_ff @(posedge clk)
    if (drain_valid)
      for (int w = 0; w < 8; w++) begin
        word_bad[write_row][w] <= bad[w];
        word_end[write_row][w] <= finish[w];
      end

  // HEADER PORT
  // The selects are one-hot flops, one per word of the buffer, so none of
  // them fans out across the whole buffer.
  always_comb begin
    walk_header = '0;
    walk_bad    = 1'b0;
    walk_end    = '0;
    for (int r = 0; r < ROWS; r++)
      for (int w = 0; w < 8; w++) begin
        walk_header = walk_header | ({64{header_select[8*r + w]}} & row_data[r][64*w +: 64]);
        walk_bad    = walk_bad | (walk_select[8*r + w] & word_bad[r][w]);
        walk_end    = walk_end | ({9{walk_select[8*r + w]}} & word_end[r][w]);
      end
    walk_last  = row_last[walk_row];
    walk_words = row_words[walk_row];
  end

  // WINDOW PORT
  // Each column is taken from row A at and after the shift and from row B
  // before it, then the eight columns are rotated down by the shift. The
  // aligner registers both choices one-hot, so every data bit passes one row
  // select and one rotate, each behind a flop of small fanout.
  logic [63:0] column [8];

  always_comb
    for (int c = 0; c < 8; c++) begin
      column[c] = '0;
      for (int r = 0; r < ROWS; r++)
        column[c] = column[c] | ({64{column_select[ROWS*c + r]}} & row_data[r][64*c +: 64]);
    end

  always_comb
    for (int w = 0; w < 8; w++) begin
      window_data[64*w +: 64] = '0;
      for (int c = 0; c < 8; c++)
        window_data[64*w +: 64] = window_data[64*w +: 64] | ({64{rotate_select[8*w + c]}} & column[c]);
    end

  always_comb begin
    window_stamp = '0;
    for (int r = 0; r < ROWS; r++)
      window_stamp = window_stamp | ({64{stamp_select[r]}} & row_stamp[r]);
  end

  // ROW FLAGS
  always_comb
    for (int r = 0; r < ROWS; r++) begin
      rows_last[r]          = row_last[r];
      rows_words[4*r +: 4]  = row_words[r];
    end

endmodule
