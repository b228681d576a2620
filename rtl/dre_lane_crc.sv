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
  logic [63:0]      c4_word0;
  logic [63:0]      c4_word1;

  logic [31:0]      crc;
  logic [31:0]      crc_start;
  logic [127:0]     crc_input;
  logic [31:0]      crc_one;
  logic [31:0]      crc_two;

  logic             check_valid;
  logic [1:0]       check_error;
  logic             check_buffer;

  // The serial update is linear: one step maps v to (v >> 1) ^ (v[0] ? P : 0).
  // After 64 or 128 steps, input bit m (state and first word XORed on bits
  // 0 to 31) has reached the vector P stepped 63 - m or 127 - m times, so the
  // parallel update is one XOR tree per bit over these constant columns.
  function automatic logic [127:0][31:0] steps_of_polynomial();
    logic [127:0][31:0] result;
    logic [31:0]        value;
    value = POLYNOMIAL;
    for (int t = 0; t < 128; t++) begin
      result[t] = value;
      value = (value >> 1) ^ (value[0] ? POLYNOMIAL : 32'd0);
    end
    return result;
  endfunction

  localparam logic [127:0][31:0] STEPS = steps_of_polynomial();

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
      c4_word0  <= history[word_index];
      c4_word1  <= history[word_index + 3'd1];
    end
  end

  // UPDATE
  assign crc_start = c4_first ? 32'hFFFFFFFF : crc;
  assign crc_input = {c4_word1, c4_word0[63:32], c4_word0[31:0] ^ crc_start};

  for (genvar j = 0; j < 32; j++) begin : g_bit
    logic [63:0]  one_taps;
    logic [127:0] two_taps;
    always_comb begin
      for (int m = 0; m < 128; m++) begin
        two_taps[m] = STEPS[127 - m][j];
      end
      for (int m = 0; m < 64; m++) begin
        one_taps[m] = STEPS[63 - m][j];
      end
    end
    assign crc_one[j] = ^(crc_input[63:0] & one_taps);
    assign crc_two[j] = ^(crc_input & two_taps);
  end

  always_ff @(posedge clk) begin
    if (c4_valid) begin
      case (c4_count)
        2'd1:    crc <= crc_one;
        2'd2:    crc <= crc_two;
        default: crc <= crc_start;
      endcase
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
