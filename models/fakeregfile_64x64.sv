// Behavioral model of fakeregfile_64x64 with the pins of its LEF and Liberty.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // A read of the word that is written at the same edge is not ordered with
  // the write. It returns the stored word inverted, so that two-state
  // simulation sees wrong data wherever it is used, and is not an error by
  // itself, since a start state before reset can do it harmlessly.
  always_ff @(posedge rclk)
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
        $display("fakeregfile_64x64 %m: word %0d read at the edge where it is written", raddr_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end

  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
