// Eight-beat input FIFO of the lane, held in flops.
module dre_lane_fifo (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  /* verilator lint_off UNUSED */
  input  logic [63:0]  in_keep,     // not stored, the parser counts bytes from compressed_length
  /* verilator lint_on UNUSED */
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [63:0]  out_keep,    // all ones, byte enables are not kept
  output logic         out_last,

  output logic         in_pop     // one entry freed, a cycle after its read
);

  localparam int DEPTH = 8;

  logic [511:0] entry_data [DEPTH];
  logic         entry_last [DEPTH];

  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [3:0]   count;
  logic         push;
  logic         pop;

  // POINTERS
  assign push = in_valid && (count != 4'(DEPTH));
  assign pop  = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      in_pop      <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count  <= count + {3'd0, push} - {3'd0, pop};
      in_pop <= pop;
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_index == 3'(i))) begin
        entry_data[i] <= in_data;
        entry_last[i] <= in_last;
      end
    end
  end

  // HEAD
  assign out_valid = (count != 4'd0);
  assign out_data  = entry_data[read_index];
  assign out_keep  = '1;
  assign out_last  = entry_last[read_index];

endmodule
