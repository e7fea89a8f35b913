`timescale 1ns/1ps

module rwp_pred_tb;

  import rwp_pkg::*;

  localparam int SB_COLUMNS = 120;
  localparam int SB_ROWS = 68;
  localparam int NONE = -1000;
  localparam int RING = 32;
  localparam int MAX_GRANTS = 64;
  localparam int DUPLICATE_EDGES = 16;
  localparam int PRESENT_EDGES = 64;

  typedef struct packed {
    bit halve;
    int ref_id;
    int level;
    int ty;
    int tx;
    int span;
    int weight;
  } row_t;

  typedef struct packed {
    logic [4*SLICES-1:0]       present;
    logic [SLICES*BANKS-1:0]   valid;
    logic [SLICES*BANKS-1:0]   free;
    logic [4*SLICES*BANKS-1:0] slot;
    logic [8*SLICES*BANKS-1:0] score;
  } answer_t;

  typedef struct packed {
    bit      valid;
    int      edge_p;
    int      index;
    row_t    row;
    answer_t answer;
  } flight_t;

  typedef struct packed {
    int edge_a;
    int slice;
    int bank;
    int ref_id;
    int level;
    int tx;
    int ty;
  } grant_t;

  // clock
  real period_ns = 0.8333;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // design ports
  logic                      core_rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic [PRED_CHAINS-1:0]    scan_in = '0;
  logic [PRED_CHAINS-1:0]    scan_out;
  logic                      pc_valid = 1'b0;
  logic [63:0]               pc_data = '0;
  logic                      pc_credit;
  logic [REFS*QUOTA_W-1:0]   cfg_quota = '0;
  logic                      cfg_prot_valid = 1'b0;
  logic [2:0]                cfg_prot_ref = '0;
  logic                      fine_valid;
  logic [2:0]                fine_ref;
  logic                      fp_valid;
  logic [2:0]                fp_ref;
  logic                      fp_level;
  logic [8:0]                fp_ty;
  logic [8:0]                fp_tx;
  logic [3:0]                fp_span;
  logic [SCORE_W-1:0]        fp_weight;
  logic [QUOTA_W-1:0]        fp_quota;
  logic                      fp_prot_valid;
  logic [2:0]                fp_prot_ref;
  logic                      sb_halve;
  logic [SLICES-1:0]         pr_valid = '0;
  logic [4*SLICES-1:0]       pr_present = '0;
  logic [SLICES*BANKS-1:0]   vc_valid = '0;
  logic [SLICES*BANKS-1:0]   vc_free = '0;
  logic [4*SLICES*BANKS-1:0] vc_slot = '0;
  logic [8*SLICES*BANKS-1:0] vc_score = '0;
  logic [SLICES-1:0]         al_valid;
  logic [ENTRY_W-1:0]        al_entry;
  logic [TAG_W-1:0]          al_tag;
  logic [SCORE_W-1:0]        al_score;
  logic                      fq_valid;
  logic [1:0]                fq_slice;
  logic [ENTRY_W-1:0]        fq_entry;
  logic [2:0]                fq_ref;
  logic                      fq_level;
  logic [8:0]                fq_tx;
  logic [8:0]                fq_ty;
  logic                      fq_credit = 1'b0;

  rwp_pred dut (.*);

  // run state
  string test_name = "raster";
  int seed = 1;
  int edge_count = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  int rows_seen = 0;
  int grants_seen = 0;
  int decisions_open = 0;

  // candidate stream
  logic [63:0] words [$];
  int          stream_credits = PRED_CREDITS;
  int          gap_percent = 0;

  // expected rows and halve pulses, in order
  row_t expected [$];

  // stream model
  bit  model_enable [REFS];
  int  model_dist [REFS];
  bit  model_coloc [REFS];
  int  model_coloc_x [REFS];
  int  model_coloc_y [REFS];
  bit  model_have_sb = 1'b0;
  int  model_x = 0;
  int  model_y = 0;
  bit  model_final [REFS];
  int  model_final_x [REFS];
  int  model_final_y [REFS];
  int  store_count [SB_COLUMNS][REFS];
  int  store_row [SB_COLUMNS][REFS][2];
  int  store_x [SB_COLUMNS][REFS][2];
  int  store_y [SB_COLUMNS][REFS][2];
  bit  model_fine_valid = 1'b0;
  int  model_fine_ref = 0;
  bit  model_built [int];

  // rows in flight towards their allocation, by registration edge
  flight_t flights [RING];
  int      row_index = 0;

  // allocation history
  grant_t grants [$];
  int     hold_edge [SLICES][BANKS];
  int     credit_edges [$];
  int     credit_due [$];
  int     fills_out = 0;
  int     grants_total = 0;
  int     returns_total = 0;
  bit     credit_auto = 1'b1;

  // slice answer policy
  string policy = "random";
  int    percent_present = 60;
  int    percent_valid = 40;
  int    percent_free = 30;
  int    score_limit = 10;
  int    refetch_skip = 0;

  // rows that found missing a tile allocated less than 16 cycles before
  int filter_rows = 0;
  int filter_depth = 0;

  // reporting
  task automatic fail(input string message);
    errors++;
    $display("%t ERROR edge %0d: %s", $realtime, edge_count, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%s seed %0d: %0d edges, %0d rows, %0d allocations", test_name, seed, edge_count, rows_seen,
             grants_seen);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches", test_name, errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // helpers
  function automatic int urand(input int limit);
    return int'($urandom % limit);
  endfunction

  function automatic bit chance(input int percent);
    return urand(100) < percent;
  endfunction

  function automatic int quota_of(input int r);
    int q;
    q = int'(cfg_quota[r*QUOTA_W +: QUOTA_W]);
    return q > 16 ? 16 : q;
  endfunction

  function automatic string row_text(input row_t r);
    if (r.halve) begin
      return "sb_halve";
    end
    return $sformatf("ref %0d level %0d ty %0d tx %0d span %0d weight %0d", r.ref_id, r.level, r.ty, r.tx,
                     r.span, r.weight);
  endfunction

  // packets
  function automatic logic [63:0] pkt_frame(input int enables, input int distances []);
    logic [63:0] w;
    w = '0;
    w[63:60] = PKT_FRAME;
    w[6:0] = 7'(enables);
    for (int r = 0; r < REFS; r++) begin
      w[8 + 6 * r +: 6] = 6'(distances[r]);
    end
    return w;
  endfunction

  function automatic logic [63:0] pkt_superblock(input int x, input int y);
    logic [63:0] w;
    w = '0;
    w[63:60] = PKT_SUPERBLOCK;
    w[6:0] = 7'(x);
    w[14:8] = 7'(y);
    return w;
  endfunction

  function automatic logic [63:0] pkt_final(input int r, input int mv_x, input int mv_y);
    logic [63:0] w;
    w = '0;
    w[63:60] = PKT_FINAL_MV;
    w[2:0] = 3'(r);
    w[31:16] = 16'(mv_x);
    w[47:32] = 16'(mv_y);
    return w;
  endfunction

  function automatic logic [63:0] pkt_coloc(input int r, input int d_col, input int mv_x, input int mv_y);
    logic [63:0] w;
    w = '0;
    w[63:60] = PKT_COLOC_MV;
    w[2:0] = 3'(r);
    w[9:4] = 6'(d_col);
    w[31:16] = 16'(mv_x);
    w[47:32] = 16'(mv_y);
    return w;
  endfunction

  function automatic logic [63:0] pkt_pass(input int r, input int level);
    logic [63:0] w;
    w = '0;
    w[63:60] = PKT_PASS;
    w[2:0] = 3'(r);
    w[3] = 1'(level);
    return w;
  endfunction

  // projection of the collocated vector
  function automatic int project(input int mv, input int distance, input int d_col);
    longint product;
    longint value;
    int magnitude;
    int recip;
    magnitude = d_col < 0 ? -d_col : d_col;
    recip = (16384 + magnitude / 2) / magnitude;
    product = longint'(mv) * longint'(distance) * longint'(recip);
    value = product >>> 14;
    if (d_col < 0) begin
      value = -value;
    end
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return int'(value);
  endfunction

  // footprint rows of one candidate at one level
  task automatic add_rows(input int r, input int level, input int mv_x, input int mv_y, input int weight);
    int px;
    int py;
    int x0;
    int x1;
    int y0;
    int y1;
    int tiles_x;
    int tiles_y;
    int tx_low;
    int tx_high;
    int ty_low;
    int ty_high;
    row_t row;
    px = 64 * model_x + mv_x;
    py = 64 * model_y + mv_y;
    if (level == 0) begin
      x0 = px - 32;
      x1 = px + 95;
      y0 = py - 32;
      y1 = py + 95;
      tiles_x = FULL_TILES_X;
      tiles_y = FULL_TILES_Y;
    end else begin
      x0 = (px >>> 1) - 32;
      x1 = (px >>> 1) + 63;
      y0 = (py >>> 1) - 32;
      y1 = (py >>> 1) + 63;
      tiles_x = QUARTER_TILES_X;
      tiles_y = QUARTER_TILES_Y;
    end
    tx_low = (x0 >>> 4) < 0 ? 0 : (x0 >>> 4);
    tx_high = (x1 >>> 4) > tiles_x - 1 ? tiles_x - 1 : (x1 >>> 4);
    ty_low = (y0 >>> 4) < 0 ? 0 : (y0 >>> 4);
    ty_high = (y1 >>> 4) > tiles_y - 1 ? tiles_y - 1 : (y1 >>> 4);
    if (tx_low > tx_high || ty_low > ty_high) begin
      return;
    end
    for (int ty = ty_low; ty <= ty_high; ty++) begin
      row = '0;
      row.ref_id = r;
      row.level = level;
      row.ty = ty;
      row.tx = tx_low;
      row.span = tx_high - tx_low;
      row.weight = weight;
      expected.push_back(row);
    end
  endtask

  // vector of a column written for a given row, newest first
  function automatic bit above_vector(input int column, input int r, input int row, input int depth,
                                      output int mv_x, output int mv_y);
    mv_x = 0;
    mv_y = 0;
    for (int k = 0; k < depth && k < store_count[column][r]; k++) begin
      if (store_row[column][r][k] == row) begin
        mv_x = store_x[column][r][k];
        mv_y = store_y[column][r][k];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // candidates in the order of the footprint rows: collocated, above, left, above-left, above-right
  function automatic int candidate_key(input int x, input int y, input int r, input int kind);
    return ((y * SB_COLUMNS + x) * REFS + r) * 5 + kind;
  endfunction

  task automatic model_superblock(input int x, input int y);
    bit left_ok [REFS];
    int left_x [REFS];
    int left_y [REFS];
    bit ok [REFS][5];
    int cand_x [REFS][5];
    int cand_y [REFS][5];
    int weights [5];
    row_t marker;
    weights = '{8, 6, 6, 4, 4};
    for (int r = 0; r < REFS; r++) begin
      left_ok[r] = model_have_sb && model_y == y && model_x + 1 == x && model_final[r];
      left_x[r] = model_final_x[r];
      left_y[r] = model_final_y[r];
    end
    model_x = x;
    model_y = y;
    model_have_sb = 1'b1;
    for (int r = 0; r < REFS; r++) begin
      model_final[r] = 1'b0;
      ok[r][0] = model_coloc[r];
      cand_x[r][0] = model_coloc_x[r];
      cand_y[r][0] = model_coloc_y[r];
      ok[r][1] = y > 0 && above_vector(x, r, y - 1, 1, cand_x[r][1], cand_y[r][1]);
      ok[r][2] = x > 0 && left_ok[r];
      cand_x[r][2] = left_x[r];
      cand_y[r][2] = left_y[r];
      ok[r][3] = y > 0 && x > 0 && above_vector(x - 1, r, y - 1, 2, cand_x[r][3], cand_y[r][3]);
      ok[r][4] = y > 0 && x < SB_COLUMNS - 1 && above_vector(x + 1, r, y - 1, 1, cand_x[r][4], cand_y[r][4]);
    end
    for (int r = 0; r < REFS; r++) begin
      for (int kind = 0; kind < 5; kind++) begin
        if (model_enable[r] && ok[r][kind]) begin
          model_built[candidate_key(x, y, r, kind)] = 1'b1;
        end
      end
    end
    marker = '0;
    marker.halve = 1'b1;
    expected.push_back(marker);
    for (int level = 0; level < 2; level++) begin
      for (int r = 0; r < REFS; r++) begin
        if (!model_enable[r]) begin
          continue;
        end
        for (int kind = 0; kind < 5; kind++) begin
          if (ok[r][kind]) begin
            add_rows(r, level, cand_x[r][kind], cand_y[r][kind], weights[kind]);
          end
        end
      end
    end
    for (int r = 0; r < REFS; r++) begin
      model_coloc[r] = 1'b0;
    end
  endtask

  // stream model, applied as each word is sent
  task automatic model_word(input logic [63:0] w);
    int r;
    r = int'(w[2:0]);
    case (w[63:60])
      PKT_FRAME: begin
        for (int k = 0; k < REFS; k++) begin
          model_enable[k] = w[k];
          model_dist[k] = int'($signed(w[8 + 6 * k +: 6]));
          model_coloc[k] = 1'b0;
          model_final[k] = 1'b0;
          for (int c = 0; c < SB_COLUMNS; c++) begin
            store_count[c][k] = 0;
          end
        end
        model_have_sb = 1'b0;
      end
      PKT_SUPERBLOCK: begin
        model_superblock(int'(w[6:0]), int'(w[14:8]));
      end
      PKT_FINAL_MV: begin
        model_final[r] = 1'b1;
        model_final_x[r] = int'($signed(w[31:16]));
        model_final_y[r] = int'($signed(w[47:32]));
        store_row[model_x][r][1] = store_row[model_x][r][0];
        store_x[model_x][r][1] = store_x[model_x][r][0];
        store_y[model_x][r][1] = store_y[model_x][r][0];
        store_row[model_x][r][0] = model_y;
        store_x[model_x][r][0] = model_final_x[r];
        store_y[model_x][r][0] = model_final_y[r];
        store_count[model_x][r]++;
      end
      PKT_COLOC_MV: begin
        model_coloc[r] = w[9:4] != '0;
        if (model_coloc[r]) begin
          model_coloc_x[r] = project(int'($signed(w[31:16])), model_dist[r], int'($signed(w[9:4])));
          model_coloc_y[r] = project(int'($signed(w[47:32])), model_dist[r], int'($signed(w[9:4])));
        end
      end
      PKT_PASS: begin
        model_fine_valid = !w[3];
        model_fine_ref = w[3] ? 0 : r;
      end
      default: begin
      end
    endcase
  endtask

  // slice answers
  function automatic answer_t random_answer();
    answer_t a;
    a = '0;
    for (int i = 0; i < 4 * SLICES; i++) begin
      a.present[i] = chance(percent_present);
    end
    for (int i = 0; i < SLICES * BANKS; i++) begin
      a.valid[i] = chance(percent_valid);
      a.free[i] = a.valid[i] && chance(percent_free);
      a.slot[4*i +: 4] = 4'($urandom);
      a.score[8*i +: 8] = a.free[i] ? 8'd0 : 8'(urand(score_limit + 1));
    end
    return a;
  endfunction

  function automatic answer_t all_present();
    answer_t a;
    a = '0;
    a.present = '1;
    for (int i = 0; i < SLICES * BANKS; i++) begin
      a.slot[4*i +: 4] = 4'($urandom);
      a.score[8*i +: 8] = 8'($urandom);
    end
    return a;
  endfunction

  function automatic void set_missing(ref answer_t a, input row_t row, input int column);
    int s;
    s = (row.tx + column) % 4;
    a.present[4 * s + column / 4] = 1'b0;
  endfunction

  function automatic void offer(ref answer_t a, input int s, input int b, input bit free, input int slot,
                                input int score);
    a.valid[s * BANKS + b] = 1'b1;
    a.free[s * BANKS + b] = free;
    a.slot[4 * (s * BANKS + b) +: 4] = 4'(slot);
    a.score[8 * (s * BANKS + b) +: 8] = 8'(score);
  endfunction

  // directed answers, by the row's place in its superblock
  function automatic answer_t make_answer(input row_t row, input int index);
    answer_t a;
    int s;
    if (policy == "random") begin
      return random_answer();
    end
    a = all_present();
    case (policy)
      // slice 2 has a free candidate in bank 5 only, with scored ones beside it
      "free_bank5": begin
        if (index % 11 == 0) begin
          set_missing(a, row, (6 - row.tx % 4) % 4);
          offer(a, 2, 5, 1'b1, 9, 0);
          for (int b = 0; b < BANKS; b++) begin
            if (b != 5) begin
              offer(a, 2, b, 1'b0, b + 1, 0);
            end
          end
        end
      end
      // slice 2 has one acceptable scored candidate, in bank 5
      "scored_bank5": begin
        if (index % 11 == 0) begin
          set_missing(a, row, (6 - row.tx % 4) % 4);
          offer(a, 2, 5, 1'b0, 3, row.weight - 1);
          offer(a, 2, 1, 1'b0, 4, row.weight);
          offer(a, 2, 6, 1'b0, 5, 200);
        end
      end
      // the first tile allocated comes back as missing in the left candidate's first row, two allocations later
      "duplicate": begin
        if (index <= 2) begin
          set_missing(a, row, 0);
          s = row.tx % 4;
          offer(a, s, index, 1'b1, 7 + index, 0);
        end
        if (index == 8) begin
          set_missing(a, row, 0);
          set_missing(a, row, 1);
          for (int k = 0; k < 2; k++) begin
            s = (row.tx + k) % 4;
            offer(a, s, 4, 1'b1, 12, 0);
          end
        end
      end
      // the collocated footprint allocates column 0 in its row refetch_skip and column 1 in the rows after
      // it, which keeps the bank holds off slice tx % 4. the other rows of level 0 find every tile missing
      "refetch": begin
        if (row.level == 0 && row.weight == 8 && index == refetch_skip) begin
          set_missing(a, row, 0);
          offer(a, row.tx % 4, 0, 1'b1, 3, 0);
        end else if (row.level == 0 && row.weight == 8 && index > refetch_skip) begin
          set_missing(a, row, 1);
          offer(a, (row.tx + 1) % 4, index % BANKS, 1'b1, index, 0);
        end else if (row.level == 0 && row.weight != 8) begin
          for (int j = 0; j <= row.span; j++) begin
            set_missing(a, row, j);
          end
          for (int k = 0; k < SLICES; k++) begin
            for (int b = 0; b < BANKS; b++) begin
              offer(a, k, b, 1'b1, 8 + b, 0);
            end
          end
        end
      end
      // the lone row of the superblock allocates
      "lone_row": begin
        if (index == 0) begin
          set_missing(a, row, 2);
          s = (row.tx + 2) % 4;
          offer(a, s, 3, 1'b1, 6, 0);
        end
      end
      // every row offers the same bank of one slice, to walk through the bank hold
      "hold": begin
        set_missing(a, row, 0);
        s = row.tx % 4;
        offer(a, s, 2, 1'b0, index % 16, 0);
        offer(a, s, 4, 1'b0, 1, 1);
      end
      // every row has a missing column with a free victim
      "greedy": begin
        for (int j = 0; j <= row.span; j++) begin
          set_missing(a, row, j);
        end
        for (int k = 0; k < SLICES; k++) begin
          offer(a, k, urand(BANKS), 1'b1, urand(16), 0);
        end
      end
      default: begin
      end
    endcase
    return a;
  endfunction

  // a tile allocated at edge A is present for the rows registered from A + 1 on. fills and evictions
  // are not modelled, so the tile stays present for PRESENT_EDGES, well past the duplicate filter
  function automatic answer_t show_allocated(input answer_t a, input row_t row, input int p);
    int j;
    foreach (grants[i]) begin
      j = grants[i].tx - row.tx;
      if (grants[i].edge_a < p && grants[i].edge_a >= p - PRESENT_EDGES && grants[i].ref_id == row.ref_id
          && grants[i].level == row.level && grants[i].ty == row.ty && j >= 0 && j <= row.span) begin
        a.present[4 * ((row.tx + j) % 4) + j / 4] = 1'b1;
      end
    end
    return a;
  endfunction

  // allocation check
  function automatic int count_grants(input int after_edge, input int until_edge);
    int n;
    n = 0;
    foreach (grants[i]) begin
      if (grants[i].edge_a > after_edge && grants[i].edge_a <= until_edge) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic bit same_tile(input grant_t g, input int ref_id, input int level, input int tx, input int ty);
    return g.ref_id == ref_id && g.level == level && g.tx == tx && g.ty == ty;
  endfunction

  // 0: not a duplicate, 1: a duplicate, 2: either, which is accepted one cycle past the 16
  function automatic int duplicate_state(input row_t row, input int tile_x, input int d);
    int state;
    int age;
    state = 0;
    foreach (grants[i]) begin
      if (same_tile(grants[i], row.ref_id, row.level, tile_x, row.ty)) begin
        age = d - grants[i].edge_a;
        if (age <= DUPLICATE_EDGES) begin
          state = 1;
        end else if (age <= DUPLICATE_EDGES + 1 && state == 0) begin
          state = 2;
        end
      end
    end
    return state;
  endfunction

  // allocations since the tile's last one, when that lies within the 16 cycles, else -1
  function automatic int grants_since(input row_t row, input int tile_x, input int d);
    int since;
    since = -1;
    foreach (grants[i]) begin
      if (same_tile(grants[i], row.ref_id, row.level, tile_x, row.ty) && d - grants[i].edge_a <= DUPLICATE_EDGES) begin
        since = count_grants(grants[i].edge_a, d - 1);
      end
    end
    return since;
  endfunction

  // 0: usable, 1: on hold
  function automatic int hold_state(input int s, input int b, input int d);
    int age;
    age = d - hold_edge[s][b];
    if (age >= 1 && age <= 10) begin
      return 1;
    end
    return 0;
  endfunction

  // outcome: -1 for none, else column * 1000 + slice * 100 + bank * 16 + slot
  function automatic int outcome_of(input flight_t f, input bit [15:0] duplicate, input bit [SLICES*BANKS-1:0] held,
                                    input bit credit_ok);
    int s;
    int best;
    int best_rank;
    int rank;
    int i;
    if (!credit_ok) begin
      return -1;
    end
    for (int j = 0; j <= f.row.span; j++) begin
      s = (f.row.tx + j) % 4;
      if (f.answer.present[4 * s + j / 4] || duplicate[j]) begin
        continue;
      end
      best = -1;
      best_rank = 0;
      for (int b = 0; b < BANKS; b++) begin
        i = s * BANKS + b;
        if (!f.answer.valid[i] || held[i]) begin
          continue;
        end
        rank = f.answer.free[i] ? b : 1000 + 16 * int'(f.answer.score[8*i +: 8]) + b;
        if (best < 0 || rank < best_rank) begin
          best = b;
          best_rank = rank;
        end
      end
      if (best < 0) begin
        continue;
      end
      i = s * BANKS + best;
      if (f.answer.free[i] || f.row.weight >= int'(f.answer.score[8*i +: 8]) + 1) begin
        return j * 1000 + s * 100 + best * 16 + int'(f.answer.slot[4*i +: 4]);
      end
    end
    return -1;
  endfunction

  task automatic check_decision(input flight_t f, input int d);
    int open_column [$];
    int open_bank [$];
    int credits_sure;
    int credits_most;
    int state;
    int choices [$];
    int total;
    int result;
    int actual;
    int column;
    int s;
    int b;
    int tile_x;
    int since;
    bit credit_open;
    bit [15:0] duplicate;
    bit [15:0] duplicate_base;
    bit [SLICES*BANKS-1:0] held;
    bit [SLICES*BANKS-1:0] held_base;
    bit credit_ok;
    bit known;
    grant_t g;

    // sure and open parts of the rules
    duplicate_base = '0;
    for (int j = 0; j <= f.row.span; j++) begin
      state = duplicate_state(f.row, f.row.tx + j, d);
      duplicate_base[j] = state == 1;
      if (state == 2) begin
        open_column.push_back(j);
      end
      since = grants_since(f.row, f.row.tx + j, d);
      if (since >= 0 && !f.answer.present[4 * ((f.row.tx + j) % 4) + j / 4]) begin
        filter_rows++;
        filter_depth = since > filter_depth ? since : filter_depth;
      end
    end
    held_base = '0;
    for (int k = 0; k < SLICES; k++) begin
      for (int m = 0; m < BANKS; m++) begin
        state = hold_state(k, m, d);
        held_base[k * BANKS + m] = state == 1;
        if (state == 2) begin
          open_bank.push_back(k * BANKS + m);
        end
      end
    end
    // a returned credit may take up to three cycles to count
    credits_most = FILL_QUEUE - grants_total + returns_total;
    credits_sure = credits_most;
    foreach (credit_edges[i]) begin
      if (credit_edges[i] > d - 4) begin
        credits_sure--;
      end
    end
    credit_open = credits_sure <= 0 && credits_most > 0;

    // every combination of the open parts
    total = open_column.size() + open_bank.size() + int'(credit_open);
    for (int combo = 0; combo < (1 << total); combo++) begin
      duplicate = duplicate_base;
      held = held_base;
      foreach (open_column[i]) begin
        duplicate[open_column[i]] = combo[i];
      end
      foreach (open_bank[i]) begin
        held[open_bank[i]] = combo[open_column.size() + i];
      end
      credit_ok = credit_open ? combo[total - 1] : credits_sure > 0;
      result = outcome_of(f, duplicate, held, credit_ok);
      known = 1'b0;
      foreach (choices[i]) begin
        known = known || choices[i] == result;
      end
      if (!known) begin
        choices.push_back(result);
      end
    end

    // what the predictor did
    actual = -1;
    if (al_valid != '0 || fq_valid) begin
      s = int'(fq_slice);
      b = int'(al_entry[ENTRY_W-1:4]);
      tile_x = int'(fq_tx);
      column = tile_x - f.row.tx;
      actual = column * 1000 + s * 100 + b * 16 + int'(al_entry[3:0]);
      if (al_valid != SLICES'(1) << s || !fq_valid) begin
        fail($sformatf("al_valid %b and fq_valid %b disagree with fq_slice %0d", al_valid, fq_valid, s));
      end
      if (column < 0 || column > f.row.span || tile_x % 4 != s) begin
        fail($sformatf("allocated column %0d of slice %0d lies outside the row (%s)", tile_x, s,
                       row_text(f.row)));
      end
      if (fq_entry != al_entry || int'(fq_ref) != f.row.ref_id || int'(fq_level) != f.row.level
          || int'(fq_ty) != f.row.ty) begin
        fail($sformatf("fill request slice %0d entry %0d ref %0d level %0d tx %0d ty %0d, row %s", fq_slice,
                       fq_entry, fq_ref, fq_level, fq_tx, fq_ty, row_text(f.row)));
      end
      if (al_tag != {3'(f.row.ref_id), 1'(f.row.level), 7'(tile_x >> 2), 9'(f.row.ty)}
          || int'(al_score) != f.row.weight) begin
        fail($sformatf("al_tag %h al_score %0d for tile %0d of row %s", al_tag, al_score, tile_x,
                       row_text(f.row)));
      end
      foreach (grants[i]) begin
        if (same_tile(grants[i], f.row.ref_id, f.row.level, tile_x, f.row.ty)
            && d - grants[i].edge_a <= DUPLICATE_EDGES) begin
          fail($sformatf("tile ref %0d level %0d tx %0d ty %0d allocated again %0d cycles after its allocation",
                         f.row.ref_id, f.row.level, tile_x, f.row.ty, d - grants[i].edge_a));
        end
      end
    end
    known = 1'b0;
    foreach (choices[i]) begin
      known = known || choices[i] == actual;
    end
    if (!known) begin
      fail($sformatf("row %0d (%s, registered at %0d): allocation %0d, expected one of %p", f.index,
                     row_text(f.row), f.edge_p, actual, choices));
      for (int k = 0; k < SLICES; k++) begin
        $display("  slice %0d present %b valid %b free %b", k, f.answer.present[4*k +: 4],
                 f.answer.valid[k*BANKS +: BANKS], f.answer.free[k*BANKS +: BANKS]);
        for (int m = 0; m < BANKS; m++) begin
          $display("    bank %0d slot %0d score %0d hold %0d", m, f.answer.slot[4*(k*BANKS+m) +: 4],
                   f.answer.score[8*(k*BANKS+m) +: 8], hold_state(k, m, d));
        end
      end
    end

    // follow what the predictor did
    if (actual >= 0) begin
      g.edge_a = d;
      g.slice = s;
      g.bank = b;
      g.ref_id = f.row.ref_id;
      g.level = f.row.level;
      g.tx = tile_x;
      g.ty = f.row.ty;
      grants.push_back(g);
      hold_edge[s][b] = d;
      grants_seen++;
      grants_total++;
      fills_out++;
      if (credit_auto) begin
        credit_due.push_back(d + 2 + urand(12));
      end
    end
  endtask

  // clear the allocation model after a reset
  task automatic clear_model();
    grants.delete();
    credit_edges.delete();
    credit_due.delete();
    expected.delete();
    words.delete();
    fills_out = 0;
    grants_total = 0;
    returns_total = 0;
    stream_credits = PRED_CREDITS;
    for (int k = 0; k < SLICES; k++) begin
      for (int m = 0; m < BANKS; m++) begin
        hold_edge[k][m] = NONE;
      end
    end
    for (int i = 0; i < RING; i++) begin
      flights[i] = '0;
    end
    for (int r = 0; r < REFS; r++) begin
      model_enable[r] = 1'b0;
      model_coloc[r] = 1'b0;
      model_final[r] = 1'b0;
      for (int c = 0; c < SB_COLUMNS; c++) begin
        store_count[c][r] = 0;
      end
    end
    model_have_sb = 1'b0;
    model_fine_valid = 1'b0;
    model_fine_ref = 0;
  endtask

  // outputs, once per edge
  task automatic check_outputs();
    flight_t f;
    row_t head;
    int slot;

    // no unknown control output once out of reset
    if ($isunknown({pc_credit, sb_halve, fp_valid, al_valid, fq_valid, fine_valid})) begin
      fail($sformatf("unknown control output: pc_credit %b sb_halve %b fp_valid %b al_valid %b fq_valid %b fine_valid %b",
                     pc_credit, sb_halve, fp_valid, al_valid, fq_valid, fine_valid));
    end
    if (fp_valid && $isunknown({fp_ref, fp_level, fp_ty, fp_tx, fp_span, fp_weight, fp_quota, fp_prot_valid})) begin
      fail("unknown footprint row field");
    end
    if (fq_valid && $isunknown({al_entry, al_tag, al_score, fq_slice, fq_entry, fq_ref, fq_level, fq_tx, fq_ty})) begin
      fail("unknown allocation field");
    end

    if (pc_credit) begin
      stream_credits++;
      if (stream_credits > PRED_CREDITS) begin
        fail("pc_credit returned a credit that was not spent");
      end
    end

    if (sb_halve && fp_valid) begin
      fail("sb_halve in the same cycle as a footprint row");
    end
    if (sb_halve) begin
      if (expected.size() == 0 || !expected[0].halve) begin
        fail($sformatf("sb_halve without a superblock packet, next expected %s",
                       expected.size() == 0 ? "nothing" : row_text(expected[0])));
      end else begin
        void'(expected.pop_front());
        row_index = 0;
      end
    end

    slot = edge_count % RING;
    flights[slot] = '0;
    if (fp_valid) begin
      rows_seen++;
      f = '0;
      f.row.ref_id = int'(fp_ref);
      f.row.level = int'(fp_level);
      f.row.ty = int'(fp_ty);
      f.row.tx = int'(fp_tx);
      f.row.span = int'(fp_span);
      f.row.weight = int'(fp_weight);
      if (expected.size() == 0 || expected[0].halve) begin
        fail($sformatf("footprint row %s, expected %s", row_text(f.row),
                       expected.size() == 0 ? "nothing" : row_text(expected[0])));
      end else begin
        head = expected.pop_front();
        if (head != f.row) begin
          fail($sformatf("footprint row %s, expected %s", row_text(f.row), row_text(head)));
        end
      end
      if (int'(fp_quota) != quota_of(int'(fp_ref))) begin
        fail($sformatf("fp_quota %0d for reference %0d, expected %0d", fp_quota, fp_ref, quota_of(int'(fp_ref))));
      end
      if (fp_prot_valid != cfg_prot_valid || (cfg_prot_valid && fp_prot_ref != cfg_prot_ref)) begin
        fail($sformatf("fp_prot %b %0d, expected %b %0d", fp_prot_valid, fp_prot_ref, cfg_prot_valid,
                       cfg_prot_ref));
      end
      f.valid = 1'b1;
      f.edge_p = edge_count;
      f.index = row_index;
      f.answer = show_allocated(make_answer(f.row, row_index), f.row, edge_count);
      row_index++;
      flights[slot] = f;
      decisions_open++;
    end

    f = flights[(edge_count - 8 + RING) % RING];
    if (f.valid && f.edge_p == edge_count - 8) begin
      check_decision(f, edge_count);
      decisions_open--;
    end else if (al_valid != '0 || fq_valid) begin
      fail($sformatf("allocation al_valid %b fq_valid %b with no row decided at this edge", al_valid, fq_valid));
    end
  endtask

  // inputs for the next edge
  task automatic drive_inputs();
    flight_t f;

    pc_valid = 1'b0;
    pc_data = {$urandom, $urandom};
    if (words.size() > 0 && stream_credits > 0 && !chance(gap_percent)) begin
      pc_valid = 1'b1;
      pc_data = words.pop_front();
      stream_credits--;
      model_word(pc_data);
    end

    f = flights[(edge_count - 4 + RING) % RING];
    if (checking && f.valid && f.edge_p == edge_count - 4) begin
      pr_valid = '1;
      pr_present = f.answer.present;
      vc_valid = f.answer.valid;
      vc_free = f.answer.free;
      vc_slot = f.answer.slot;
      vc_score = f.answer.score;
    end else begin
      pr_valid = '0;
      pr_present = 16'($urandom);
      vc_valid = 28'($urandom);
      vc_free = 28'($urandom);
      vc_slot = {$urandom, $urandom, $urandom, $urandom};
      for (int i = 0; i < 8 * SLICES * BANKS; i += 32) begin
        vc_score[i +: 32] = $urandom;
      end
    end

    fq_credit = 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= edge_count) begin
      void'(credit_due.pop_front());
      fq_credit = 1'b1;
      fills_out--;
      returns_total++;
      credit_edges.push_back(edge_count + 1);
    end
    while (credit_edges.size() > 0 && credit_edges[0] < edge_count - 40) begin
      void'(credit_edges.pop_front());
    end
    while (grants.size() > 0 && grants[0].edge_a < edge_count - PRESENT_EDGES) begin
      void'(grants.pop_front());
    end
  endtask

  event model_done;

  always @(negedge core_clk) begin
    edge_count++;
    if (checking) begin
      check_outputs();
    end
    drive_inputs();
    if (edge_count > 200000) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    ->model_done;
  end

  task automatic step();
    @(model_done);
  endtask

  task automatic wait_edges(input int count);
    for (int i = 0; i < count; i++) begin
      step();
    end
  endtask

  // wait until every word is taken, every row sent and decided, and the predictor is quiet
  task automatic settle();
    int limit;
    limit = 0;
    step();
    while (words.size() > 0 || stream_credits != PRED_CREDITS || expected.size() > 0 || decisions_open > 0
           || credit_due.size() > 0) begin
      step();
      limit++;
      if (limit > 100000) begin
        fail($sformatf("the predictor did not settle: %0d words, %0d credits, %0d rows expected, %0d open",
                       words.size(), stream_credits, expected.size(), decisions_open));
        if (expected.size() > 0) begin
          $display("  next expected %s", row_text(expected[0]));
        end
        finish_run();
      end
    end
    wait_edges(24);
    if (fine_valid != model_fine_valid || (model_fine_valid && int'(fine_ref) != model_fine_ref)) begin
      fail($sformatf("fine pass %b %0d, expected %b %0d", fine_valid, fine_ref, model_fine_valid, model_fine_ref));
    end
  endtask

  task automatic core_reset(input int length);
    checking = 1'b0;
    core_rst_n = 1'b0;
    wait_edges(length);
    core_rst_n = 1'b1;
    clear_model();
    decisions_open = 0;
    wait_edges(8);
    checking = 1'b1;
  endtask

  // configuration, changed only while the predictor is quiet
  task automatic random_config();
    for (int r = 0; r < REFS; r++) begin
      cfg_quota[r*QUOTA_W +: QUOTA_W] = 5'($urandom);
    end
    cfg_prot_valid = chance(50);
    cfg_prot_ref = 3'($urandom);
    wait_edges(16);
  endtask

  function automatic int random_distance();
    int d;
    d = urand(63) - 32;
    return d == 0 ? 1 : d;
  endfunction

  function automatic int random_vector();
    case (urand(8))
      0: return urand(65536) - 32768;
      1: return urand(2000) - 1000;
      2: return 16 * (urand(17) - 8);
      default: return urand(257) - 128;
    endcase
  endfunction

  task automatic send_frame(input int enables);
    int distances [];
    distances = new[REFS];
    for (int r = 0; r < REFS; r++) begin
      distances[r] = random_distance();
    end
    words.push_back(pkt_frame(enables, distances));
  endtask

  task automatic send_frame_with(input int enables, input int distance);
    int distances [];
    distances = new[REFS];
    for (int r = 0; r < REFS; r++) begin
      distances[r] = distance;
    end
    words.push_back(pkt_frame(enables, distances));
  endtask

  // a superblock elsewhere in the frame, two columns clear of the run and of earlier detours. the design
  // keeps one row for all references of a column and takes the above-left vector only from the superblock
  // before, so a column met again out of row order would part it from the model
  task automatic send_detour(input int first_x, input int last_x, ref int used [$]);
    int x;
    int finals;
    bit clear;
    for (int attempt = 0; attempt < 8; attempt++) begin
      x = urand(SB_COLUMNS);
      clear = x < first_x - 2 || x > last_x + 2;
      foreach (used[i]) begin
        clear = clear && (x < used[i] - 2 || x > used[i] + 2);
      end
      if (clear) begin
        used.push_back(x);
        if (chance(30)) begin
          words.push_back(pkt_coloc(urand(REFS), random_distance(), random_vector(), random_vector()));
        end
        words.push_back(pkt_superblock(x, urand(SB_ROWS)));
        finals = urand(128);
        for (int r = 0; r < REFS; r++) begin
          if (finals[r] && chance(50)) begin
            words.push_back(pkt_final(r, random_vector(), random_vector()));
          end
        end
        return;
      end
    end
  endtask

  // raster runs of superblocks over a few rows, with random vectors and slice answers
  task automatic run_raster(input int frames);
    int first_x;
    int last_x;
    int y;
    int rows;
    int finals;
    int pool_x [4];
    int pool_y [4];
    int detours [$];
    for (int frame = 0; frame < frames; frame++) begin
      settle();
      detours.delete();
      random_config();
      send_frame(1 + urand(127));
      case (urand(4))
        0: first_x = 0;
        1: first_x = SB_COLUMNS - 1 - urand(4);
        default: first_x = urand(SB_COLUMNS - 4);
      endcase
      last_x = first_x + urand(4);
      if (last_x > SB_COLUMNS - 1) begin
        last_x = SB_COLUMNS - 1;
      end
      y = urand(3) == 0 ? 0 : urand(SB_ROWS - 4);
      rows = 2 + urand(3);
      for (int k = 0; k < 4; k++) begin
        pool_x[k] = random_vector();
        pool_y[k] = random_vector();
      end
      for (int row = 0; row < rows; row++) begin
        for (int x = first_x; x <= last_x; x++) begin
          for (int r = 0; r < REFS; r++) begin
            if (chance(20)) begin
              words.push_back(pkt_coloc(r, urand(5) == 0 ? 0 : random_distance(), pool_x[urand(4)],
                                        pool_y[urand(4)]));
            end
          end
          if (chance(10)) begin
            words.push_back(pkt_pass(urand(REFS), urand(2)));
          end
          words.push_back(pkt_superblock(x, y));
          finals = urand(128);
          for (int r = 0; r < REFS; r++) begin
            if (finals[r]) begin
              words.push_back(pkt_final(r, chance(70) ? pool_x[urand(4)] : random_vector(),
                                        chance(70) ? pool_y[urand(4)] : random_vector()));
            end
          end
          if (chance(30)) begin
            settle();
          end
        end
        // next row, or a jump that forgets the row above, often after a detour
        if (chance(30)) begin
          send_detour(first_x, last_x, detours);
        end
        y = chance(80) ? y + 1 : y + 2 + urand(8);
        if (y > SB_ROWS - 1) begin
          y = 0;
        end
      end
    end
    settle();
  endtask

  // above flags: which reference had a final vector in each column and row
  task automatic run_flags();
    int enables;
    int x0;
    for (int round = 0; round < 6; round++) begin
      settle();
      random_config();
      enables = 7'b1111111;
      send_frame(enables);
      x0 = round == 0 ? 0 : (round == 1 ? SB_COLUMNS - 4 : urand(SB_COLUMNS - 4));
      for (int y = 1; y <= 4; y++) begin
        for (int x = x0; x < x0 + 4; x++) begin
          words.push_back(pkt_superblock(x, y));
          for (int r = 0; r < REFS; r++) begin
            // each reference skips a different column and row
            if ((x + y + r + round) % 3 != 0) begin
              words.push_back(pkt_final(r, 16 * r - 48 + x, 8 * y - 20 + r));
            end
          end
        end
      end
    end
    settle();
  endtask

  // every column over three rows, so that the flags of each column are written and read.
  // the two references take turns by column, so the last final vector before a superblock is
  // often of a reference that the superblock itself does not get
  task automatic run_sweep();
    int first;
    int second;
    int y0;
    int turn;
    settle();
    random_config();
    first = urand(REFS);
    second = (first + 1 + urand(REFS - 1)) % REFS;
    send_frame((1 << first) | (1 << second));
    y0 = 1 + urand(SB_ROWS - 4);
    for (int y = y0; y < y0 + 3; y++) begin
      for (int x = 0; x < SB_COLUMNS; x++) begin
        words.push_back(pkt_superblock(x, y));
        turn = (x + y + seed) % 3;
        if (turn != 1) begin
          words.push_back(pkt_final(first, urand(129) - 64, urand(129) - 64));
        end
        if (turn != 0) begin
          words.push_back(pkt_final(second, urand(129) - 64, urand(129) - 64));
        end
      end
      settle();
    end
  endtask

  // a superblock sent twice; the repeat follows itself, so it has no left candidate
  task automatic run_repeat();
    int enables;
    int x;
    for (int round = 0; round < 4; round++) begin
      settle();
      random_config();
      enables = round == 0 ? 7'b0100000 : 1 + urand(127);
      enables = enables | 7'b0100000;
      send_frame(enables);
      x = 1 + urand(SB_COLUMNS - 5);
      for (int step_x = 0; step_x < 3; step_x++) begin
        for (int copy = 0; copy < 2; copy++) begin
          if (chance(50)) begin
            words.push_back(pkt_coloc(5, random_distance(), urand(64) - 32, urand(64) - 32));
          end
          words.push_back(pkt_superblock(x + step_x, 0));
          for (int r = 0; r < REFS; r++) begin
            if (enables[r]) begin
              words.push_back(pkt_final(r, 100 * copy + 16 * step_x - 40 + r, 8 * copy + r));
            end
          end
          settle();
        end
      end
    end
    settle();
  endtask

  // collocated vectors at the ends of the projection and the clamp
  task automatic run_clamp();
    int mv_x;
    int mv_y;
    int d_col;
    int x;
    for (int round = 0; round < 60; round++) begin
      settle();
      random_config();
      send_frame_with(7'b0000001, round < 20 ? 2 : random_distance());
      for (int k = 0; k < 4; k++) begin
        case ((round + k) % 5)
          0: begin
            // beyond the negative limit after the negation, wraps back into the frame if unclamped
            mv_x = 29000 + urand(3700);
            d_col = -1;
          end
          1: begin
            mv_x = 32767 - urand(100);
            d_col = -1 - urand(3);
          end
          2: begin
            mv_x = -32768 + urand(100);
            d_col = -1 - urand(3);
          end
          3: begin
            mv_x = urand(65536) - 32768;
            d_col = random_distance();
          end
          default: begin
            mv_x = urand(20000) - 10000;
            d_col = urand(2) == 0 ? -32 : 31;
          end
        endcase
        mv_y = chance(50) ? urand(400) - 200 : urand(65536) - 32768;
        if (chance(30)) begin
          {mv_x, mv_y} = {mv_y, mv_x};
        end
        x = (round + k) % 5 == 0 ? urand(16) : urand(SB_COLUMNS);
        words.push_back(pkt_coloc(0, d_col, mv_x, mv_y));
        words.push_back(pkt_superblock(x, urand(SB_ROWS)));
      end
    end
    settle();
  endtask

  // one collocated candidate with a chosen vector at superblock (10, 10)
  task automatic single_candidate(input int enables, input int ref_id, input int mv_x, input int mv_y);
    settle();
    send_frame_with(enables, 1);
    words.push_back(pkt_coloc(ref_id, 1, mv_x, mv_y));
    words.push_back(pkt_superblock(10, 10));
    settle();
  endtask

  // victim choices, the duplicate filter, the bank hold and credits
  task automatic run_victim();
    cfg_prot_valid = 1'b0;
    for (int r = 0; r < REFS; r++) begin
      cfg_quota[r*QUOTA_W +: QUOTA_W] = 5'd16;
    end
    wait_edges(16);

    // a missing column in slice 2
    policy = "free_bank5";
    for (int k = 0; k < 3; k++) begin
      single_candidate(7'b0000001, 0, 32 * k, 0);
    end
    policy = "scored_bank5";
    for (int k = 0; k < 3; k++) begin
      single_candidate(7'b0000001, 0, 32 * k, 0);
    end

    // coloc and left candidates with the same vector, first column odd
    policy = "duplicate";
    for (int k = 0; k < 2; k++) begin
      settle();
      wait_edges(20);
      send_frame_with(7'b0000001, 1);
      words.push_back(pkt_superblock(9, 10));
      words.push_back(pkt_final(0, 16 + 64 * k, 0));
      words.push_back(pkt_coloc(0, 1, 16 + 64 * k, 0));
      words.push_back(pkt_superblock(10, 10));
      settle();
    end

    policy = "hold";
    for (int k = 0; k < 3; k++) begin
      single_candidate(7'b0000001, 0, 16 * k, 0);
    end

    // credits run out, then come back
    policy = "greedy";
    credit_auto = 1'b0;
    single_candidate(7'b0000001, 0, 0, 0);
    single_candidate(7'b0000001, 0, 0, 0);
    wait_edges(10);
    while (fills_out > 0) begin
      credit_due.push_back(edge_count + 1);
      wait_edges(1 + urand(3));
    end
    credit_auto = 1'b1;
    settle();
    single_candidate(7'b0000001, 0, 0, 0);

    // after a quiet stretch, a superblock whose only row lies at the top of the quarter level
    policy = "lone_row";
    for (int k = 0; k < 4; k++) begin
      settle();
      wait_edges(30);
      send_frame_with(k == 3 ? 7'b1111111 : 7'b1000000 >> k, 1);
      words.push_back(pkt_coloc(6 - k, 1, 64 * k - 64, -100 - 8 * k));
      words.push_back(pkt_superblock(10 + k, 0));
      settle();
    end
    policy = "random";
    settle();
  endtask

  // the above footprint starts refetch_skip tile rows below the collocated one, at the tile that the
  // collocated row refetch_skip allocates. the predictor leaves three idle cycles between the two
  // candidates' rows, so from a skip of 4 on the above's first row registers no later than that allocation
  // and is decided 8 - refetch_skip allocations after it
  task automatic run_duplicate();
    for (int r = 0; r < REFS; r++) begin
      cfg_quota[r*QUOTA_W +: QUOTA_W] = 5'd16;
    end
    cfg_prot_valid = 1'b0;
    wait_edges(16);
    policy = "refetch";
    filter_rows = 0;
    filter_depth = 0;
    for (int k = 3; k <= 8; k++) begin
      settle();
      wait_edges(20);
      refetch_skip = k;
      send_frame_with(7'b0000100, 1);
      words.push_back(pkt_superblock(40, 29));
      words.push_back(pkt_final(2, 0, 8 + 16 * k));
      words.push_back(pkt_coloc(2, 1, 0, 8));
      words.push_back(pkt_superblock(40, 30));
      settle();
    end
    policy = "random";
    $display("duplicate: %0d rows found a tile of the last 16 cycles missing, up to %0d allocations after it",
             filter_rows, filter_depth);
    if (filter_depth < 4) begin
      fail($sformatf("no row met a tile allocated 4 or more allocations before it (at most %0d)", filter_depth));
    end
  endtask

  function automatic bit built(input int x, input int y, input int r, input int kind);
    return model_built.exists(candidate_key(x, y, r, kind));
  endfunction

  task automatic expect_built(input int x, input int y, input int r, input int kind, input bit wanted);
    string names [5];
    names = '{"collocated", "above", "left", "above-left", "above-right"};
    if (built(x, y, r, kind) != wanted) begin
      fail($sformatf("the stream model %s the %s candidate of reference %0d at superblock (%0d, %0d)",
                     wanted ? "lacks" : "has", names[kind], r, x, y));
    end
  endtask

  task automatic jump_frame(input int enables);
    settle();
    random_config();
    model_built.delete();
    send_frame_with(enables, 1);
  endtask

  // a last superblock without candidates, so that a row left out shows at its sb_halve
  task automatic close_jump();
    words.push_back(pkt_superblock(0, 0));
    settle();
  endtask

  // above and above-right candidates after a superblock of another row, from the flags' own row
  task automatic run_rowjump();
    policy = "greedy";

    // a column written for row 20 serves row 21 after a superblock of row 45
    jump_frame(7'b0000001);
    words.push_back(pkt_superblock(50, 20));
    words.push_back(pkt_final(0, 0, 0));
    words.push_back(pkt_superblock(10, 45));
    words.push_back(pkt_superblock(50, 21));
    close_jump();
    expect_built(50, 21, 0, 1, 1'b1);

    // the same for the above-right column, and for a column that the jump itself writes
    jump_frame(7'b0000011);
    words.push_back(pkt_superblock(50, 20));
    words.push_back(pkt_final(0, 16, 8));
    words.push_back(pkt_final(1, -40, 0));
    words.push_back(pkt_superblock(51, 20));
    words.push_back(pkt_final(0, -16, 24));
    words.push_back(pkt_superblock(10, 45));
    words.push_back(pkt_final(1, 32, -8));
    words.push_back(pkt_superblock(50, 21));
    words.push_back(pkt_superblock(10, 46));
    close_jump();
    expect_built(50, 21, 0, 1, 1'b1);
    expect_built(50, 21, 1, 1, 1'b1);
    expect_built(50, 21, 0, 4, 1'b1);
    expect_built(50, 21, 1, 4, 1'b0);
    expect_built(10, 46, 1, 1, 1'b1);

    // row 17 is three rows above row 20, not one
    jump_frame(7'b0000001);
    words.push_back(pkt_superblock(50, 17));
    words.push_back(pkt_final(0, 0, 0));
    words.push_back(pkt_superblock(51, 17));
    words.push_back(pkt_final(0, 8, 8));
    words.push_back(pkt_superblock(10, 45));
    words.push_back(pkt_superblock(50, 20));
    close_jump();
    expect_built(50, 20, 0, 1, 1'b0);
    expect_built(50, 20, 0, 4, 1'b0);

    // the stored row lies beside the vector of reference 6, whether or not reference 6 comes first in the row
    jump_frame(7'b1000001);
    words.push_back(pkt_superblock(50, 19));
    words.push_back(pkt_final(6, 0, -64));
    words.push_back(pkt_final(0, 48, 0));
    words.push_back(pkt_superblock(50, 20));
    words.push_back(pkt_final(0, 32, 16));
    words.push_back(pkt_superblock(10, 45));
    words.push_back(pkt_superblock(50, 21));
    words.push_back(pkt_final(6, -48, 40));
    words.push_back(pkt_final(0, 80, -24));
    words.push_back(pkt_superblock(12, 45));
    words.push_back(pkt_superblock(50, 22));
    words.push_back(pkt_superblock(60, 30));
    words.push_back(pkt_final(0, -8, 56));
    words.push_back(pkt_final(6, 24, -40));
    words.push_back(pkt_superblock(10, 45));
    words.push_back(pkt_superblock(60, 31));
    close_jump();
    expect_built(50, 21, 0, 1, 1'b1);
    expect_built(50, 21, 6, 1, 1'b0);
    expect_built(50, 22, 0, 1, 1'b1);
    expect_built(50, 22, 6, 1, 1'b1);
    expect_built(60, 31, 0, 1, 1'b1);
    expect_built(60, 31, 6, 1, 1'b1);

    // a few more jumps over every reference
    for (int round = 0; round < 4; round++) begin
      jump_frame(7'b1111111);
      for (int x = 30; x < 33; x++) begin
        words.push_back(pkt_superblock(x, 8 + round));
        for (int r = 0; r < REFS; r++) begin
          if ((x + r + round) % 3 != 0) begin
            words.push_back(pkt_final(r, 16 * r - 40 + x, 12 * round - 8 * r));
          end
        end
      end
      words.push_back(pkt_superblock(90 + round, 60 - round));
      if (round % 2 == 1) begin
        words.push_back(pkt_final(round, 64, 64));
      end
      for (int x = 30; x < 33; x++) begin
        words.push_back(pkt_superblock(x, 9 + round));
      end
      close_jump();
      for (int r = 0; r < REFS; r++) begin
        expect_built(30, 9 + round, r, 1, (30 + r + round) % 3 != 0);
        expect_built(30, 9 + round, r, 4, (31 + r + round) % 3 != 0);
      end
    end
    policy = "random";
  endtask

  // inputs that find the predictor idle, with its clock gate closed

  // the protected reference that fp_prot_* carry, and what they carry now (the reference only while valid)
  function automatic logic [3:0] protect_source();
    return {cfg_prot_valid, cfg_prot_valid ? cfg_prot_ref : 3'd0};
  endfunction

  function automatic logic [3:0] protect_sent();
    return {fp_prot_valid, fp_prot_valid ? fp_prot_ref : 3'd0};
  endfunction

  // a PROTECT change while the predictor is idle: its pin register takes the value at the first edge, which
  // makes the protect block busy, busy_hold opens the gate for the third edge, and fp_prot_* carry the value
  // from that edge on
  task automatic idle_protect(input bit valid, input int ref_id);
    logic [3:0] old_sent;
    logic [3:0] new_sent;
    logic [3:0] expect_sent;
    settle();
    old_sent = protect_source();
    if (protect_sent() != old_sent) begin
      fail($sformatf("fp_prot %b %0d before a PROTECT change, expected %b %0d", fp_prot_valid, fp_prot_ref,
                     old_sent[3], old_sent[2:0]));
    end
    cfg_prot_valid = valid;
    cfg_prot_ref = 3'(ref_id);
    new_sent = protect_source();
    for (int k = 1; k <= 6; k++) begin
      step();
      expect_sent = k < 3 ? old_sent : new_sent;
      if (protect_sent() != expect_sent) begin
        fail($sformatf("fp_prot %b %0d at edge %0d after a PROTECT change while idle, expected %b %0d",
                       fp_prot_valid, fp_prot_ref, k, expect_sent[3], expect_sent[2:0]));
      end
    end
    wait_edges(16);
  endtask

  // fill-request credits that come back long after the predictor went quiet, some of them back to back.
  // each round spends all FILL_QUEUE credits, which the decision check holds to one allocation per row
  // while a credit is left, so a credit lost in the round before shows as a missing allocation
  task automatic idle_credits(input int rounds);
    policy = "greedy";
    credit_auto = 1'b0;
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 6 && fills_out < FILL_QUEUE; k++) begin
        single_candidate(7'b0000001, 0, 16 * (k + round), 0);
      end
      if (fills_out != FILL_QUEUE) begin
        fail($sformatf("round %0d of late credits: %0d fills out, expected all %0d credits spent", round,
                       fills_out, FILL_QUEUE));
      end
      settle();
      wait_edges(30 + urand(20));
      while (fills_out > 0) begin
        credit_due.push_back(edge_count + 1);
        wait_edges(chance(25) ? 1 : 3 + urand(10));
      end
      settle();
    end
    credit_auto = 1'b1;
    policy = "random";
  endtask

  // PROTECT changes and fill credits while the predictor is idle
  task automatic run_idle();
    for (int r = 0; r < REFS; r++) begin
      cfg_quota[r*QUOTA_W +: QUOTA_W] = 5'd16;
    end
    wait_edges(16);
    idle_protect(1'b1, 3);
    idle_protect(1'b1, 5);
    idle_protect(1'b0, 5);
    idle_protect(1'b1, 0);
    idle_protect(1'b1, 1 + urand(REFS - 1));
    idle_protect(1'b0, 0);
    idle_credits(3);
    idle_protect(1'b1, 6);
    single_candidate(7'b0000001, 0, 0, 0);
    idle_protect(1'b0, 0);
    settle();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 7919 + test_name.len()));
    clear_model();
    core_reset(6);
    case (test_name)
      "raster": begin
        gap_percent = seed % 2 == 0 ? 30 : 0;
        percent_valid = 20 + 10 * (seed % 4);
        run_raster(24);
      end
      "flags": begin
        run_flags();
        settle();
        run_rowjump();
      end
      "sweep": run_sweep();
      "repeat": run_repeat();
      "duplicate": run_duplicate();
      "clamp": run_clamp();
      "victim": run_victim();
      "idle": run_idle();
      default: fail({"unknown test ", test_name});
    endcase
    settle();
    finish_run();
  end

endmodule
