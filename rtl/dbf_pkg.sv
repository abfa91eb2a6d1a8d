// Sivakasi-DBF shared sizes and formats
package dbf_pkg;

  // interpolator length, 3 to 5
  localparam int TAPS = 5;

  localparam int CHANNELS = 8;
  localparam int BEAMS = 2;

  // number formats
  localparam int SAMPLE_W = 8;
  localparam int TAP_W = 10;
  localparam int INTERP_W = 10;
  localparam int WEIGHT_W = 10;
  localparam int TILE_OUT_W = 16;
  localparam int NODE_W = 19;
  localparam int PSUM_W = 20;

  // delay control
  localparam int RF_DEPTH = 32;
  localparam int OFFSET_W = 5;
  localparam int PHASE_W = 8;
  localparam int STEER_W = 13;
  localparam int BASE_W = 14;
  localparam int COMMON_W = 9;
  localparam int FINE_MAX = (RF_DEPTH - TAPS) * 256 - 1;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 7;

  // register port
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 32;

endpackage
