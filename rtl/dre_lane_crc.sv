// Block CRC-32 over the written words, two words a cycle.
module dre_lane_crc (
  input  logic             clk,
  input  logic             rst,

  input  logic             expect_load,
  input  logic             expect_buffer,
  input  logic [31:0]      expect_crc,

  input  logic             word_valid,
  input  logic [1:0]       word_count,
  input  logic             word_first,
  input  logic             word_last,
  input  logic [1:0]       word_error,
  input  logic             word_buffer,
  input  logic [2:0]       word_index,   // bank of the first word
  input  logic [7:0][63:0] history,

  output logic             done,
  output logic             done_buffer,
  output logic [1:0]       status
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  logic [1:0][31:0] expected;

  logic             c4_valid;
  logic [1:0]       c4_count;
  logic             c4_first;
  logic             c4_last;
  logic [1:0]       c4_error;
  logic             c4_buffer;
  logic [63:0]      c4_early;     // word taken first, zero for a single word
  logic [63:0]      c4_late;
  logic [2:0]       late_index;

  logic [31:0]      crc;
  logic [31:0]      crc_start;
  logic [127:0]     crc_input;
  logic [31:0]      crc_next;

  logic             check_valid;
  logic [1:0]       check_error;
  logic             check_buffer;

  // The serial update is linear: one step maps v to (v >> 1) ^ (v[0] ? P : 0).
  // After 128 steps, input bit m (state XORed into the first word) has reached
  // the vector P stepped 127 - m times, so the update is one XOR tree per bit
  // over these constant columns. A single word is fed as the second word
  // behind a zero word, which leaves a zero state unchanged, so one matrix
  // serves one and two words. Each column is built as a flat 128-bit mask,
  // because Icarus does not accept a packed array parameter.
  function automatic logic [127:0] taps_of_bit(input logic [4:0] j);
    logic [127:0] result;
    logic [31:0]  value;
    value = POLYNOMIAL;
    for (int t = 0; t < 128; t++) begin
      result[127 - t] = value[j];
      value = (value >> 1) ^ (value[0] ? POLYNOMIAL : 32'd0);
    end
    return result;
  endfunction

  // Word of the history as a tree of two-way selects.
  function automatic logic [63:0] pick_word(input logic [7:0][63:0] words, input logic [2:0] index);
    logic [3:0][63:0] half;
    logic [1:0][63:0] quarter;
    for (int j = 0; j < 4; j++) begin
      half[j] = index[2] ? words[j + 4] : words[j];
    end
    for (int j = 0; j < 2; j++) begin
      quarter[j] = index[1] ? half[j + 2] : half[j];
    end
    return index[0] ? quarter[1] : quarter[0];
  endfunction

  // EXPECTED VALUES
  always_ff @(posedge clk) begin
    if (expect_load) begin
      expected[expect_buffer] <= expect_crc;
    end
  end

  // WORD PICK
  always_ff @(posedge clk) begin
    if (rst) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      c4_count  <= word_count;
      c4_first  <= word_first;
      c4_last   <= word_last;
      c4_error  <= word_error;
      c4_buffer <= word_buffer;
      c4_early  <= (word_count == 2'd2) ? pick_word(history, word_index) : 64'd0;
      c4_late   <= pick_word(history, late_index);
    end
  end

  assign late_index = word_index + ((word_count == 2'd2) ? 3'd1 : 3'd0);

  // UPDATE
  assign crc_start = c4_first ? 32'hFFFFFFFF : crc;
  always_comb begin
    crc_input = {c4_late, c4_early};
    if (c4_count == 2'd2) begin
      crc_input[31:0] = c4_early[31:0] ^ crc_start;
    end else begin
      crc_input[95:64] = c4_late[31:0] ^ crc_start;
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [127:0] TAPS = taps_of_bit(5'(j));
    assign crc_next[j] = ^(crc_input & TAPS);
  end

  always_ff @(posedge clk) begin
    if (c4_valid && (c4_count != 2'd0)) begin
      crc <= crc_next;
    end else if (c4_valid && c4_first) begin
      crc <= 32'hFFFFFFFF;
    end
  end

  // CHECK
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      done        <= 1'b0;
    end else begin
      check_valid <= c4_valid && c4_last;
      done        <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c4_valid && c4_last) begin
      check_error  <= c4_error;
      check_buffer <= c4_buffer;
    end
  end

  // The parser's codes (2 and 3) rank above the CRC error.
  always_ff @(posedge clk) begin
    if (check_valid) begin
      done_buffer <= check_buffer;
      if (check_error != 2'd0) begin
        status <= check_error;
      end else begin
        status <= (~crc != expected[check_buffer]) ? 2'd1 : 2'd0;
      end
    end
  end

endmodule
