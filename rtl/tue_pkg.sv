// ----------------------------------------------------------------------------
// tue_pkg.sv : shared sizes, bus fields and codes
// ----------------------------------------------------------------------------

package tue_pkg;

  // Sizing
  localparam int PRODUCTS   = 8;
  localparam int MODES      = 4;
  localparam int TAPS       = 16;
  localparam int ROWS       = 128;
  localparam int SRAM_WIDTH = 64;

  // Lane fields
  localparam int LANE_W     = 64;
  localparam int TAP_OUT_W  = 24;
  localparam int BIN_OUT_W  = TAPS * TAP_OUT_W;

  // Forward bus
  localparam int FWD_W      = 143;
  localparam int FWD_NEAR   = 0;
  localparam int FWD_FAR    = 1;
  localparam int FWD_OP     = 2;
  localparam int FWD_BIN    = 4;
  localparam int FWD_LEAK   = 10;
  localparam int FWD_M      = 11;
  localparam int FWD_X      = 15;
  localparam int FWD_ERR    = 79;

  // Return bus
  localparam int RET_W      = 201;
  localparam int RET_VALID  = 0;
  localparam int RET_OP     = 1;
  localparam int RET_BIN    = 3;
  localparam int RET_DATA   = 9;
  localparam int HALF_OUT_W = 8 * TAP_OUT_W;

  // Normalizer tag
  localparam int TAG_W      = 8;
  localparam int TAG_SLOT   = 0;
  localparam int TAG_BANK   = 1;
  localparam int TAG_LEAK   = 3;
  localparam int TAG_M      = 4;

  // Operation codes
  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_READ   = 2'd1;
  localparam logic [1:0] OP_WRITE  = 2'd2;

  localparam logic [1:0] RET_HALF0 = 2'd0;
  localparam logic [1:0] RET_HALF1 = 2'd1;
  localparam logic [1:0] RET_RDATA = 2'd2;
  localparam logic [1:0] RET_WDONE = 2'd3;

  // Scan chains
  localparam int BANK_CHAINS = 4;
  localparam int NORM_CHAINS = 4;
  localparam int TOP_CHAINS  = 3;
  localparam int SCAN_W      = 4 * BANK_CHAINS + NORM_CHAINS + TOP_CHAINS;

endpackage
