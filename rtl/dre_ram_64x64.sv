// 64 words of 64 bits, one read and one write port, byte write enables.
module dre_ram_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,      // one cycle after the read
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_bytes
);

  logic [63:0] write_mask;

  always_comb
    for (int i = 0; i < 8; i++)
      write_mask[8*i +: 8] = {8{write_bytes[i]}};

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
