// Window of LANE_BYTES consecutive bytes out of 64 bytes held by position.
module dre_lane_rotate
  import dre_pkg::*;
(
  input  logic [63:0][7:0]           bytes,
  input  logic [5:0]                 amount,
  output logic [LANE_BYTES-1:0][7:0] window
);

  logic [63:0][7:0] by32;
  logic [63:0][7:0] by16;
  logic [63:0][7:0] by8;
  logic [63:0][7:0] by4;
  logic [63:0][7:0] by2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0][7:0] by1;
  /* verilator lint_on UNUSEDSIGNAL */

  // Largest step first, so each later step needs fewer bytes.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      by32[i] = amount[5] ? bytes[(i + 32) % 64] : bytes[i];
    end
    for (int i = 0; i < 64; i++) begin
      by16[i] = amount[4] ? by32[(i + 16) % 64] : by32[i];
    end
    for (int i = 0; i < 64; i++) begin
      by8[i] = amount[3] ? by16[(i + 8) % 64] : by16[i];
    end
    for (int i = 0; i < 64; i++) begin
      by4[i] = amount[2] ? by8[(i + 4) % 64] : by8[i];
    end
    for (int i = 0; i < 64; i++) begin
      by2[i] = amount[1] ? by4[(i + 2) % 64] : by4[i];
    end
    for (int i = 0; i < 64; i++) begin
      by1[i] = amount[0] ? by2[(i + 1) % 64] : by2[i];
    end
  end

  assign window = by1[LANE_BYTES-1:0];

endmodule
