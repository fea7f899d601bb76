// ============================================================================
// trg_pkg.sv : shared sizes of the trigger block
// ============================================================================

package trg_pkg;

  // Sample format
  localparam int CHANNELS   = 4;
  localparam int LANES      = 16;
  localparam int SAMPLE_BITS = 8;

  // Edge slots per channel and cycle
  localparam int EDGE_SLOTS = 8;

  // Crossing position 8*lane + eighth
  localparam int POS_BITS   = 7;
  localparam int CLASS_BITS = 3;

  // Edge time, run length and window fields, in eighths of a sample
  localparam int TIME_BITS  = 16;

  // Register bus
  localparam int CFG_ADDR_BITS = 10;
  localparam int REG_ADDR_BITS = 16;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS   = 4;
  localparam int SCAN_PORTS        = CHANNELS * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Record buffer
  localparam int RECORD_BITS  = 64;
  localparam int STAMP_BITS   = 48;
  localparam int RECORD_DEPTH = 512;

endpackage
