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
  input  logic [2:0]   walk_word,
  output logic [63:0]  walk_header,
  output logic         walk_last,
  output logic [3:0]   walk_words,

  input  logic [3:0]   window_row,      // row holding the first byte of the window
  input  logic [2:0]   window_shift,    // word of that row that becomes word 0
  output logic [511:0] window_data,
  output logic         window_last_a,
  output logic [3:0]   window_words_a,
  output logic         window_last_b,
  output logic [3:0]   window_words_b,
  output logic [63:0]  window_stamp
);

  localparam int ROWS = dre_pkg::DRAIN_CREDITS;

  logic [511:0] row_data  [ROWS];
  logic [63:0]  row_stamp [ROWS];
  logic         row_last  [ROWS];
  logic [3:0]   row_words [ROWS];   // valid 8-byte words, 1 to 8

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

  // HEADER PORT
  always_comb begin
    walk_header = row_data[walk_row][64*walk_word +: 64];
    walk_last   = row_last[walk_row];
    walk_words  = row_words[walk_row];
  end

  // WINDOW PORT
  // Each column is taken from row A at and after the shift and from row B
  // before it, then the eight columns are rotated down by the shift. The row
  // is chosen per column first, so every data bit passes one row select.
  logic [3:0]  row_a;
  logic [3:0]  row_b;
  logic [3:0]  column_row [8];
  logic [63:0] column [8];

  assign row_a = window_row;
  assign row_b = window_row == 4'(ROWS - 1) ? 4'd0 : window_row + 4'd1;

  always_comb
    for (int c = 0; c < 8; c++) begin
      column_row[c] = (3'(c) >= window_shift) ? row_a : row_b;
      column[c]     = row_data[column_row[c]][64*c +: 64];
    end

  always_comb
    for (int w = 0; w < 8; w++)
      window_data[64*w +: 64] = column[3'(w) + window_shift];

  always_comb begin
    window_last_a  = row_last[row_a];
    window_words_a = row_words[row_a];
    window_last_b  = row_last[row_b];
    window_words_b = row_words[row_b];
    window_stamp   = row_stamp[row_a];
  end

endmodule
