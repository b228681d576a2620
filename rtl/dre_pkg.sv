// Sizes shared by the lanes, the record partition and the top.
package dre_pkg;

  localparam int LANE_BYTES = 16;           // decoded bytes per lane per cycle
  localparam int LANE_COUNT = 4;
  localparam int DRAIN_CREDITS = 12;        // rows of the record partition's input buffer
  localparam int LANE_DRAIN_LATENCY = 3;    // drain_read to drain_valid
  localparam int FLOW_COUNT = 128;
  localparam int BLOCK_BYTES = 4096;
  localparam int CHAINS_LANE = 2;
  localparam int CHAINS_RECORD = 2;
  localparam int CHAINS_TOP = 12;

endpackage
