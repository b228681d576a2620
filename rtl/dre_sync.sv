// Plain flop synchronizer for one level signal.
module dre_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk)
    stage <= {stage[STAGES-2:0], in};

  assign out = stage[STAGES-1];

endmodule
