package mrt_pkg;

  // sample and weighted-predictor field widths
  localparam int SAMPLE_W = 16;
  localparam int ERROR_W = 18;
  localparam int TRUE_ERROR_W = 24;
  localparam int SUBPRED_W = 28;
  localparam int PRED3_W = 33;
  localparam int PREDICTION_W = 30;
  localparam int WP_PARAMS_W = 51;

  // weighted predictor: outputs valid this many edges after its start
  localparam int WP_LATENCY = 8;

  // tree and column words
  localparam int NODE_W = 64;
  localparam int COLUMN_W = 128;

  // scan chains, stitched after placement
  localparam int TILE_SCAN_CHAINS = 6;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_FAB_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = 8 * TILE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FAB_SCAN_CHAINS;

  // top: lanes, window depth bound for the row credits, configuration bus
  localparam int LANES = 8;
  localparam int WINDOW_DEPTH_MAX = 16;
  localparam int CFG_STAGES = LANES / 2;

  // tile: properties as the walker compares them, other predictors' results
  localparam int PROPERTY_W = 25;
  localparam int BANK_PREDICTION_W = 17;

endpackage
