// Active-low port reset to an active-high synchronous reset.
module dre_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [STAGES-1:0] stage;

  // Plain flops on both edges of the reset, because no ASAP7 scan flop has an
  // asynchronous reset. The reset therefore needs a running clock to act.
  always_ff @(posedge clk)
    stage <= {stage[STAGES-2:0], ~rst_n};

  assign rst = stage[STAGES-1];

endmodule
