// DMA input register, routing of beats to the lanes and input FIFO accounting.
module dre_top_dispatcher (
  input  logic               clk,
  input  logic               rst,

  input  logic [511:0]       dma_tdata,
  input  logic [63:0]        dma_tkeep,
  input  logic               dma_tlast,
  input  logic [1:0]         dma_tdest,
  input  logic               dma_tvalid,
  output logic               dma_tready,
  output logic [3:0]         dma_lane_ready,

  output logic [3:0]         lane_valid,        // in_valid of each lane
  output logic [511:0]       west_data,         // lanes 0 and 2
  output logic [63:0]        west_keep,
  output logic               west_last,
  output logic [511:0]       east_data,         // lanes 1 and 3
  output logic [63:0]        east_keep,
  output logic               east_last,
  input  logic [3:0]         lane_pop,

  output logic [3:0]         beat_ahead,        // a beat for the lane before its port
  output logic               overrun
);

  localparam int FIFO_BEATS = 8;

  // Ready is decided one cycle ahead from beats counted after the port
  // register, and a beat may arrive up to three cycles after the last cycle
  // with ready high. That leaves five beats uncounted when ready is decided.
  localparam logic [3:0] READY_LIMIT = 4'(FIFO_BEATS - 5);

  // PORT STAGE
  logic         port_valid;
  logic [1:0]   port_dest;
  logic [511:0] port_data;
  logic [63:0]  port_keep;
  logic         port_last;
  logic         take;

  assign take = dma_tvalid & dma_tready;

  always_ff @(posedge clk)
    if (rst)
      dma_tready <= 1'b0;
    else
      dma_tready <= 1'b1;

  always_ff @(posedge clk)
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= take;

  always_ff @(posedge clk)
    if (take) begin
      port_dest <= dma_tdest;
      port_data <= dma_tdata;
      port_keep <= dma_tkeep;
      port_last <= dma_tlast;
    end

  // FIFO ACCOUNTING
  logic [3:0][3:0] occupancy;       // beats taken and not yet popped, 0 to 8
  logic [3:0][3:0] after_pop;
  logic [3:0][3:0] occupancy_next;
  logic [3:0]      accept;

  for (genvar k = 0; k < 4; k++) begin : g_account
    assign after_pop[k] = occupancy[k] - {3'b000, lane_pop[k]};
    assign accept[k] = port_valid & (port_dest == 2'(k)) & ~after_pop[k][3];
    assign occupancy_next[k] = after_pop[k] + {3'b000, accept[k]};

    always_ff @(posedge clk)
      if (rst)
        occupancy[k] <= 4'd0;
      else
        occupancy[k] <= occupancy_next[k];

    always_ff @(posedge clk)
      if (rst)
        dma_lane_ready[k] <= 1'b0;
      else
        dma_lane_ready[k] <= occupancy_next[k] <= READY_LIMIT;
  end

  always_ff @(posedge clk)
    if (rst)
      overrun <= 1'b0;
    else
      overrun <= port_valid & ~|accept;

  // WEST PAIR REPEATER
  logic west_to_east;
  logic [1:0] west_east_valid;      // beats for lanes 1 and 3 passing east

  always_ff @(posedge clk)
    if (rst) begin
      lane_valid[0] <= 1'b0;
      lane_valid[2] <= 1'b0;
      west_east_valid <= 2'b00;
    end else begin
      lane_valid[0] <= accept[0];
      lane_valid[2] <= accept[2];
      west_east_valid <= {accept[3], accept[1]};
    end

  always_ff @(posedge clk)
    if (|accept) begin
      west_data <= port_data;
      west_keep <= port_keep;
      west_last <= port_last;
    end

  // EAST PAIR REPEATER
  assign west_to_east = |west_east_valid;

  always_ff @(posedge clk)
    if (rst) begin
      lane_valid[1] <= 1'b0;
      lane_valid[3] <= 1'b0;
    end else begin
      lane_valid[1] <= west_east_valid[0];
      lane_valid[3] <= west_east_valid[1];
    end

  always_ff @(posedge clk)
    if (west_to_east) begin
      east_data <= west_data;
      east_keep <= west_keep;
      east_last <= west_last;
    end

  // CLOCK LOOKAHEAD
  for (genvar k = 0; k < 4; k++) begin : g_ahead
    if (k % 2 == 0) begin : g_west
      assign beat_ahead[k] = port_valid & (port_dest == 2'(k));
    end else begin : g_east
      assign beat_ahead[k] = (port_valid & (port_dest == 2'(k))) | west_east_valid[k / 2];
    end
  end

endmodule
