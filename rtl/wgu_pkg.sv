// ============================================================================
// wgu_pkg.sv : shared widths, constants and block formats
// ============================================================================

package wgu_pkg;

  // Sizes
  localparam int LANES            = 16;
  localparam int TILES            = 8;
  localparam int ROWS             = 16;
  localparam int CHANNELS         = 16;
  localparam int BEAT_BITS        = 256;
  localparam int BLOCK_BITS       = 80;
  localparam int PASS_BEATS       = 256;
  localparam int RESULT_BITS      = 128;

  // Tile
  localparam int TILE_COLUMNS     = 2;
  localparam int TILE_RES_LATENCY = 2;
  localparam int TILE_SCAN_CHAINS = 4;

  // Feeder: capture register to feeder output register
  localparam int FEEDER_STAGES    = 8;

  // Top scan chains: twelve on clk, one on cfg_clk, then four per tile
  localparam int TOP_SCAN_CHAINS  = 13;
  localparam int SCAN_CHAINS      = TOP_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // Quantised block fields
  localparam int CODE_LSB         = 0;
  localparam int SCALE_LSB        = 64;
  localparam int EXP_LSB          = 72;

  // E2M1 magnitudes in half units, by code index
  localparam logic [3:0] E2M1_HALF_UNITS [8] = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd6, 4'd8, 4'd12};

  // AXI4-Lite
  localparam int AXIL_ADDR_BITS   = 12;
  localparam int AXIL_DATA_BITS   = 32;

endpackage
