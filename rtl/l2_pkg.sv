// Niter-L2 shared parameters
package l2_pkg;

  // slice queues
  localparam int SB_ENTRIES = 8;
  localparam int RQ_ENTRIES = 4;
  localparam int RSPQ_ENTRIES = 4;
  localparam int REPAIR_ENTRIES = 8;
  localparam int MISS_ENTRIES = 4;

  // address fields
  localparam int TAG_BITS = 25;
  localparam int SET_BITS = 6;
  localparam int BEAT_BITS = 2;
  localparam int SLICE_BITS = 3;
  localparam int LINE_BITS = TAG_BITS + SET_BITS;

  // beat and parity widths
  localparam int DATA_BITS = 128;
  localparam int BYTE_ENABLES = 16;
  localparam int PARITY_BITS = 8;
  localparam int WAYS = 4;
  localparam int ROW_BITS = WAYS * PARITY_BITS;
  localparam int TAG_WORD_BITS = 28;
  localparam int ID_BITS = 6;
  localparam int PORTS = 4;
  localparam int SLICES = 8;

  // scan chains
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CLK_CHAINS = 16;
  localparam int TOP_PCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

endpackage
