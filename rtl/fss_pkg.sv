package fss_pkg;

  // scan chains at the ports
  localparam int HEAD_CHAINS = 2;
  localparam int TOP_CHAINS  = 4;
  localparam int SCAN_CHAINS = 4 * HEAD_CHAINS + TOP_CHAINS;

  // tile geometry
  localparam int TILE_BEATS   = 512;
  localparam int MAX_TILES_X  = 60;
  localparam int MAX_TILES_Y  = 34;

  // rings
  localparam int PAY_WORDS    = 1024;
  localparam int DSC_ENTRIES  = 256;
  localparam int PAY_CREDITS  = 4;
  localparam int DSC_CREDITS  = 2;

  // quantisation
  localparam int MIN_BASE_STEP = 5;

  // descriptor kinds
  localparam logic [1:0] KIND_PALETTE = 2'd0;
  localparam logic [1:0] KIND_DCT     = 2'd1;
  localparam logic [1:0] KIND_CONFIG  = 2'd2;

  // configuration opcodes, tin_data[47:44] on a beat with tin_cfg set
  localparam logic [3:0] CFG_GEOMETRY  = 4'h1;
  localparam logic [3:0] CFG_BASE_STEP = 4'h2;
  localparam logic [3:0] CFG_WINDOW    = 4'h3;
  localparam logic [3:0] CFG_RATE_STEP = 4'h4;
  localparam logic [3:0] CFG_REFRESH   = 4'h5;

  // link packets
  localparam int LINK_HEADER_WORDS  = 4;
  localparam int LINK_MAX_PAYLOAD   = 254;
  localparam int REPLAY_WORDS       = 1024;

endpackage
