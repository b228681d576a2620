// Integrated clock gate, enable latched while the clock is low.
module dre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, so shift reaches every flop
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
