// Root clock gate enables of the partitions, from ungated flops.
module dre_top_clock_enable #(
  parameter int PARTITIONS = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [PARTITIONS-1:0] busy,           // sts_busy
  input  logic [PARTITIONS-1:0] ahead,          // a transfer reaches the port next cycle
  input  logic [PARTITIONS-1:0] transfer,       // a transfer is on the port now
  output logic [PARTITIONS-1:0] clock_on,       // cfg_clock_on
  output logic [PARTITIONS-1:0] clocked         // the partition saw the last edge
);

  // The enable stays on for two cycles after a transfer. One covers the
  // enable flop's own lag behind sts_busy, the other a partition that sets
  // sts_busy one cycle after capturing its input.
  logic [PARTITIONS-1:0] transfer_delayed;

  always_ff @(posedge clk)
    if (rst)
      transfer_delayed <= '0;
    else
      transfer_delayed <= transfer;

  // Forced on during the core reset so that every partition flop sees it.
  always_ff @(posedge clk)
    if (rst)
      clock_on <= '1;
    else
      clock_on <= busy | ahead | transfer | transfer_delayed;

  // Pulses from a partition whose clock was stopped are stale, so the top
  // takes them only after a delivered edge.
  always_ff @(posedge clk)
    if (rst)
      clocked <= '1;
    else
      clocked <= clock_on;

endmodule
