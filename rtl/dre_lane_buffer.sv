// Two block buffers of eight 64 x 64 banks, with the copy and drain read ports merged.
module dre_lane_buffer (
  input  logic                  clk,

  input  logic                  copy_buffer,
  input  logic [7:0]            copy_enable,
  input  logic [7:0][5:0]       copy_row,

  input  logic                  drain_enable,
  input  logic                  drain_buffer,
  input  logic [5:0]            drain_row,

  input  logic [1:0][7:0]       write_enable,
  input  logic [7:0][5:0]       write_row,
  input  logic [7:0][7:0]       write_bytes,
  input  logic [7:0][63:0]      write_data,

  output logic [1:0][7:0][63:0] read_data
);

  // A buffer is read by the drain only while it is offered and by the copy
  // engine only while it is decoded, so the two never want one bank at once.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      logic       drain_here;
      logic       copy_here;
      logic       read_enable;
      logic [5:0] read_address;

      assign drain_here   = drain_enable && (drain_buffer == 1'(buffer));
      assign copy_here    = copy_enable[bank] && (copy_buffer == 1'(buffer));
      assign read_enable  = drain_here || copy_here;
      assign read_address = drain_here ? drain_row : copy_row[bank];

      dre_ram_64x64 u_bank (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[buffer][bank]),
        .write_enable  (write_enable[buffer][bank]),
        .write_address (write_row[bank]),
        .write_data    (write_data[bank]),
        .write_bytes   (write_bytes[bank])
      );
    end
  end

endmodule
