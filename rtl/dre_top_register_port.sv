// Register port handshake on reg_clk and its half of the crossing to core_clk.
module dre_top_register_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_word,           // reg_addr[11:2]
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,            // to the core, synchronized there
  output logic        request_write,      // held while request is high
  output logic [9:0]  request_word,
  output logic [31:0] request_data,
  input  logic        acknowledge,        // from the core, not yet synchronized
  input  logic [31:0] core_rdata          // stable while acknowledge is high
);

  logic acknowledge_sync;
  logic start;

  dre_sync u_acknowledge_sync (
    .clk (clk),
    .in  (acknowledge),
    .out (acknowledge_sync)
  );

  // A new access waits until the core has dropped the previous acknowledge.
  assign start = reg_req & ~request & ~reg_ack & ~acknowledge_sync;

  always_ff @(posedge clk)
    if (rst)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;

  // The held access has no reset, so a register reset in mid-access cannot
  // change what the core may still take.
  always_ff @(posedge clk)
    if (start) begin
      request_write <= reg_write;
      request_word <= reg_word;
      request_data <= reg_wdata;
    end

  always_ff @(posedge clk)
    if (rst)
      reg_ack <= 1'b0;
    else if (request & acknowledge_sync)
      reg_ack <= 1'b1;
    else if (~reg_req)
      reg_ack <= 1'b0;

  always_ff @(posedge clk)
    if (request & acknowledge_sync)
      reg_rdata <= core_rdata;

endmodule
