package rwp_tb_pkg;

  import rwp_pkg::*;

  // registers
  localparam int REG_BASE = 8'h00;
  localparam int REG_QUOTA = 8'h10;
  localparam int REG_PROTECT = 8'h18;
  localparam int REG_FINE_PASS = 8'h19;
  localparam int REG_STATUS = 8'h20;
  localparam int REG_FILLS_ISSUED = 8'h21;
  localparam int REG_FILLS_DONE = 8'h22;
  localparam int REG_FILL_ERRORS = 8'h23;
  localparam int REG_READ_HITS = 8'h24;
  localparam int REG_READ_MISSES = 8'h25;

  // sticky status bits
  localparam int STICKY_AXI_ERROR = 0;
  localparam int STICKY_BAD_PACKET = 1;
  localparam int STICKY_FILL_STALL = 2;
  localparam int STICKY_NOC_RESET = 3;

  // generated case files
  localparam logic [63:0] SEGMENT_MARK = 64'h0800_0000_0000_0000;
  localparam logic [63:0] STREAM_END = 64'h0FFF_FFFF_FFFF_FFFF;
  localparam logic [31:0] TILES_END = 32'hFFFF_FFFF;

  typedef struct {
    int ref_index;
    int level;
    int x;
    int y;
    bit must_hit;
    bit must_miss;
    int tag;
  } read_request_t;

  typedef struct {
    read_request_t request;
    longint accept_cycle;
    int region;
    int region_alt;
    bit exact;
  } read_expect_t;

  typedef struct {
    int id;
    longint address;
    int key;
    int region;
    realtime ready_at;
    int beat;
    int error_kind;
    bit stale;
    longint issue_cycle;
  } axi_read_t;

  typedef struct {
    logic [63:0] word;
    int ordinal;
  } stream_word_t;

  typedef struct {
    int kind;
    int address;
    int mask;
    int number;
  } status_expect_t;

  // geometry
  function automatic int tiles_x(int level);
    return level != 0 ? QUARTER_TILES_X : FULL_TILES_X;
  endfunction

  function automatic int tiles_y(int level);
    return level != 0 ? QUARTER_TILES_Y : FULL_TILES_Y;
  endfunction

  function automatic bit row_in_frame(int level, int x, int y);
    return (x + 15 < 16 * tiles_x(level)) && (y < 16 * tiles_y(level));
  endfunction

  // tile keys {ref, level, tx, ty}
  function automatic int tile_key(int ref_index, int level, int tx, int ty);
    return (ref_index << 19) | (level << 18) | (tx << 9) | ty;
  endfunction

  function automatic int key_ref(int key);
    return (key >> 19) & 7;
  endfunction

  function automatic int key_level(int key);
    return (key >> 18) & 1;
  endfunction

  function automatic int key_tx(int key);
    return (key >> 9) & 9'h1FF;
  endfunction

  function automatic int key_ty(int key);
    return key & 9'h1FF;
  endfunction

  // memory image: one 64 MB region per generation, reference and level
  function automatic int region_index(int generation, int ref_index, int level);
    return (generation << 4) | (ref_index << 1) | level;
  endfunction

  function automatic logic [31:0] base_register(int region);
    return 32'(region) << 18;
  endfunction

  function automatic logic [7:0] pixel(int region, int x, int y);
    return 8'(x * 13 + y * 89 + region * 151 + (x >> 5) * 7 + (y >> 3) * 3);
  endfunction

  function automatic logic [255:0] tile_beat(int region, int tx, int ty, int beat);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) begin
      data[8 * i +: 8] = pixel(region, 16 * tx + (i % 16), 16 * ty + 2 * beat + i / 16);
    end
    return data;
  endfunction

  // candidate-stream packets
  function automatic logic [63:0] pkt_cfg_write(int address, logic [31:0] data);
    return {PKT_CFG_WRITE, 12'h0, 8'(address), 8'h0, data};
  endfunction

  function automatic logic [63:0] pkt_cfg_read(int address);
    return {PKT_CFG_READ, 12'h0, 8'(address), 40'h0};
  endfunction

  function automatic logic [63:0] pkt_invalidate(logic [6:0] mask);
    return {PKT_INVALIDATE, 53'h0, mask};
  endfunction

  function automatic logic [63:0] pkt_pass(int ref_index, int level);
    return {PKT_PASS, 56'h0, 1'(level), 3'(ref_index)};
  endfunction

endpackage
