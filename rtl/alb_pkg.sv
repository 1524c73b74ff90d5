// Block-wide sizes
package alb_pkg;

  // sizing
  localparam int PIPES_PER_SLICE = 2;
  localparam int NUM_SLICES = 4;
  localparam int NUM_PIPES = NUM_SLICES * PIPES_PER_SLICE;

  // header link
  localparam int HDR_WIDTH = 96;
  localparam int PORT_WIDTH = 6;
  localparam int GROUP_WIDTH = 9;
  localparam int BUCKET_WIDTH = 9;
  localparam int TAG_WIDTH = 9;

  // congestion vector
  localparam int NUM_EGRESS = 64;
  localparam int LEVEL_WIDTH = 8;
  localparam int CONG_WIDTH = NUM_EGRESS * LEVEL_WIDTH;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_CHAINS + TOP_CHAINS;

  // configuration bus
  localparam int CFG_ADDR_WIDTH = 5;

endpackage
