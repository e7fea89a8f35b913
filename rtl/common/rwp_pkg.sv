package rwp_pkg;

  // sizing
  localparam int BANKS = 7;
  localparam int SLOTS = 16;
  localparam int ENTRIES = BANKS * SLOTS;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int BANK_W = $clog2(BANKS);

  // fabric
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int REFS = 7;
  localparam int LANES = 2;

  // tiles and rows
  localparam int TAG_W = 20;
  localparam int ROW_W = 128;
  localparam int SEQ_W = 4;
  localparam int SCORE_W = 8;
  localparam int QUOTA_W = 5;

  // frame geometry in tiles (full level, quarter level)
  localparam int FULL_TILES_X = 480;
  localparam int FULL_TILES_Y = 270;
  localparam int QUARTER_TILES_X = 240;
  localparam int QUARTER_TILES_Y = 135;

  // queues and credits
  localparam int READ_CREDITS = 12;
  localparam int FILL_POOL = 16;
  localparam int FILL_WAIT = 8;
  localparam int FILL_QUEUE = 16;
  localparam int PRED_CREDITS = 4;
  localparam int ROB_SLOTS = 16;

  // scan chains per level
  localparam int SLICE_CHAINS = 11;
  localparam int PRED_CHAINS = 6;
  localparam int TOP_CHAINS = 20;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + PRED_CHAINS + TOP_CHAINS;

  // candidate-stream packet types, cand_data[63:60]
  localparam logic [3:0] PKT_FRAME = 4'h1;
  localparam logic [3:0] PKT_SUPERBLOCK = 4'h2;
  localparam logic [3:0] PKT_FINAL_MV = 4'h3;
  localparam logic [3:0] PKT_COLOC_MV = 4'h4;
  localparam logic [3:0] PKT_PASS = 4'h5;
  localparam logic [3:0] PKT_INVALIDATE = 4'h6;
  localparam logic [3:0] PKT_CFG_WRITE = 4'h7;
  localparam logic [3:0] PKT_CFG_READ = 4'h8;

  // status-stream packet types, stat_data[63:60]
  localparam logic [3:0] STAT_READ_DATA = 4'h1;
  localparam logic [3:0] STAT_INV_DONE = 4'h2;

  // entry states
  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_PENDING = 2'd1;
  localparam logic [1:0] ST_VALID = 2'd2;

endpackage
