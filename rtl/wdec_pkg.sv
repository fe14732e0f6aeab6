package wdec_pkg;

  // lanes per slice (4 or 8); one codebook SRAM per lane
  localparam int LANES = 8;

  localparam int SLICES = 6;
  localparam int PORTS = 6;
  localparam int BEAT_BITS = 384;
  localparam int CODE_BITS = 512;
  localparam int ROW_WORDS = 16;
  localparam int ROW_BITS = 256;

  // unstalled cycles that one tile occupies the rotating register
  localparam int ISSUE_CYCLES = 128 / LANES;

  // issue cycles that fill one row register (1 at eight lanes, 2 at four)
  localparam int ROW_PARTS = ROW_WORDS / (2 * LANES);

  // scan chains of one slice, and of the top's own two domains
  localparam int SLICE_CHAINS = 5;
  localparam int TOP_MAIN_CHAINS = 8;
  localparam int TOP_FABRIC_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_MAIN_CHAINS + TOP_FABRIC_CHAINS;

endpackage
