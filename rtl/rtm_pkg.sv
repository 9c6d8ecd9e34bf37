package rtm_pkg;

  // sizes
  localparam int FILL_DEPTH = 6;
  localparam int ENTRY_W = 3;
  localparam int BANKS = 4;
  localparam int PIPES = 2;

  // addresses and identifiers
  localparam int LINE_W = 43;
  localparam int PAGE_W = 33;
  localparam int FRAME_W = 24;
  localparam int PLINE_W = 34;
  localparam int RAY_W = 7;
  localparam int SLOT_W = 5;
  localparam int SET_W = 7;
  localparam int TAG_W = 25;
  localparam int L1_ID_W = 5;

  // data
  localparam int BEAT_W = 256;
  localparam int NODE_W = 512;

  // translation and freeze
  localparam int XLATE_ENTRIES = 16;
  localparam int XMQ_ENTRIES = 8;
  localparam int FROZEN_ENTRIES = 32;

  // scan chains: four per bank, then the top's core chains, then the pclk chain
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + TOP_CHAINS + 1;

  // return kinds
  localparam logic [1:0] RET_NODE = 2'd0;
  localparam logic [1:0] RET_STACK = 2'd1;
  localparam logic [1:0] RET_FAULT = 2'd2;

  // bank request kinds
  localparam logic [1:0] REQ_LOOKUP = 2'd0;
  localparam logic [1:0] REQ_FILL_READ = 2'd1;
  localparam logic [1:0] REQ_FILL_WRITE = 2'd2;
  localparam logic [1:0] REQ_WAITER = 2'd3;

endpackage
