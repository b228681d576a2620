// Shift through every scan chain of a final netlist and compare what comes out.
module dre_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS, LENGTH[], INVERTED[] and CYCLES come from the netlist's traced chains.
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic core_clk = 1'b1;           // high first, so the first bit is driven ahead of the first rising edge
  logic reg_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Both clocks run at the shift period, in phase.
  always #(PERIOD / 2.0) begin
    core_clk = ~core_clk;
    reg_clk = ~reg_clk;
  end

  logic [31:0] state [CHAINS];
  bit driven [CHAINS][CYCLES + 1];
  bit seen [CHAINS][CYCLES + 1];
  int rising = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(posedge core_clk)
    rising <= rising + 1;

  // Each chain gets its own pseudo-random bits, one after each falling edge.
  always @(negedge core_clk) begin
    for (int i = 0; i < CHAINS; i++) begin
      seen[i][rising] <= scan_out[i];
      state[i] <= xorshift(state[i]);
      driven[i][rising] <= state[i][0];
      scan_in[i] <= state[i][0];
    end
  end

  initial begin
    int mismatches;
    int first;
    int failed;
    int delay;
    bit polarity;
    for (int i = 0; i < CHAINS; i++)
      state[i] = 32'h1234_5677 + 32'(i) * 32'h9e37_79b9;
    wait (rising == CYCLES);
    @(negedge core_clk);
    #1;
    failed = 0;

    // After the rising edge n, the last flop of a chain of L holds the bit driven after
    // falling edge n - L, inverted once for each inversion on the chain.
    for (int i = 0; i < CHAINS; i++) begin
      mismatches = 0;
      first = -1;
      for (int n = LENGTH[i]; n <= CYCLES; n++)
        if (seen[i][n] != (driven[i][n - LENGTH[i]] ^ INVERTED[i])) begin
          mismatches++;
          if (first < 0)
            first = n;
        end
      if (mismatches == 0) begin
        $display("SCAN CHAIN %0d LENGTH %0d INVERTED %0d PASS %0d bits", i, LENGTH[i], INVERTED[i],
                 CYCLES - LENGTH[i] + 1);
      end else begin
        failed++;
        delay = find_delay(i, polarity);
        $display("SCAN CHAIN %0d LENGTH %0d INVERTED %0d FAIL %0d of %0d bits differ from cycle %0d; seen delay %0d inverted %0d",
                 i, LENGTH[i], INVERTED[i], mismatches, CYCLES - LENGTH[i] + 1, first, delay, polarity);
      end
    end
    if (failed == 0)
      $display("SCAN RESULT PASS %0d chains, longest %0d", CHAINS, CYCLES - 64);
    else
      $display("SCAN RESULT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  // The delay and polarity at which the output matches the input over the last 64 cycles,
  // or -1, to tell a wrong length from a broken chain.
  function automatic int find_delay(input int chain, output bit polarity);
    for (int d = 1; d <= CYCLES - 64; d++)
      for (int p = 0; p < 2; p++) begin
        int matched = 1;
        for (int n = CYCLES - 63; n <= CYCLES; n++)
          if (seen[chain][n] != (driven[chain][n - d] ^ p[0]))
            matched = 0;
        if (matched) begin
          polarity = p[0];
          return d;
        end
      end
    polarity = 1'b0;
    return -1;
  endfunction

endmodule
