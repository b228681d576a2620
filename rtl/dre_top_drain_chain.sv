// Registered drain bus from the lane pairs to the record partition.
module dre_top_drain_chain (
  input  logic              clk,
  input  logic              rst,

  input  logic [3:0]        lane_valid,       // drain_valid of each lane
  input  logic [3:0][511:0] lane_data,
  input  logic [3:0][63:0]  lane_stamp,       // drain_offer_stamp of each lane

  input  logic              row_valid,        // command stage
  input  logic              row_first,
  input  logic              row_last,
  input  logic [6:0]        row_bytes,
  input  logic [1:0]        row_lane,

  output logic              drain_valid,
  output logic [511:0]      drain_data,
  output logic              drain_first,
  output logic              drain_last,
  output logic [6:0]        drain_bytes,
  output logic [63:0]       drain_stamp
);

  // ROW TAGS
  // Tags follow each read through the lane latency and both pair stages, so
  // they reach the record partition with the row.
  localparam int TAG_STAGES = dre_pkg::LANE_DRAIN_LATENCY + 1;

  logic [TAG_STAGES-1:0]      tag_valid;
  logic [TAG_STAGES-1:0]      tag_first;
  logic [TAG_STAGES-1:0]      tag_last;
  logic [TAG_STAGES-1:0][6:0] tag_bytes;

  always_ff @(posedge clk)
    if (rst) begin
      tag_valid <= '0;
      tag_first <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], row_valid};
      tag_first <= {tag_first[TAG_STAGES-2:0], row_valid & row_first};
    end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[TAG_STAGES-2:0], row_last};
    tag_bytes <= {tag_bytes[TAG_STAGES-2:0], row_bytes};
  end

  // BLOCK STAMP
  // First rows are at least two cycles apart, so every second tag stage is
  // enough to carry the stamp.
  logic [63:0] stamp_read;
  logic [63:0] stamp_middle;

  always_ff @(posedge clk)
    if (row_valid & row_first)
      stamp_read <= lane_stamp[row_lane];

  always_ff @(posedge clk)
    if (tag_first[1])
      stamp_middle <= stamp_read;

  always_ff @(posedge clk)
    if (tag_first[TAG_STAGES-1])
      drain_stamp <= stamp_middle;

  // WEST PAIR
  logic         west_valid;
  logic [511:0] west_data;

  always_ff @(posedge clk)
    if (rst)
      west_valid <= 1'b0;
    else
      west_valid <= lane_valid[0] | lane_valid[2];

  always_ff @(posedge clk)
    if (lane_valid[0] | lane_valid[2])
      west_data <= lane_valid[2] ? lane_data[2] : lane_data[0];

  // EAST PAIR
  always_ff @(posedge clk)
    if (west_valid)
      drain_data <= west_data;
    else if (lane_valid[1])
      drain_data <= lane_data[1];
    else if (lane_valid[3])
      drain_data <= lane_data[3];

  always_ff @(posedge clk)
    if (rst) begin
      drain_valid <= 1'b0;
      drain_first <= 1'b0;
      drain_last <= 1'b0;
    end else begin
      drain_valid <= tag_valid[TAG_STAGES-1];
      drain_first <= tag_first[TAG_STAGES-1];
      drain_last <= tag_valid[TAG_STAGES-1] & tag_last[TAG_STAGES-1];
    end

  always_ff @(posedge clk)
    drain_bytes <= tag_bytes[TAG_STAGES-1];

endmodule
