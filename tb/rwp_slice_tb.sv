`timescale 1ns/1ps

module rwp_slice_tb;

  import rwp_pkg::*;

  localparam int HISTORY = 64;
  localparam int DEPTH = 16;
  localparam int NONE = -1000;

  typedef struct packed {
    logic [PORTS-1:0]          lk_valid;
    logic [PORTS*TAG_W-1:0]    lk_tag;
    logic [PORTS*4-1:0]        lk_row;
    logic [PORTS*SEQ_W-1:0]    lk_seq;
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
    logic                      al_valid;
    logic [ENTRY_W-1:0]        al_entry;
    logic [TAG_W-1:0]          al_tag;
    logic [SCORE_W-1:0]        al_score;
    logic                      inv_valid;
    logic [REFS-1:0]           inv_refs;
    logic                      fr_valid;
    logic [ENTRY_W-1:0]        fr_entry;
  } inputs_t;

  typedef struct packed {
    int  capture;
    int  seq;
    int  kind;
    int  entry;
    int  generation;
    int  row;
    int  bank;
    int  word;
    int  ref_id;
    bit  uses_bank;
    int  kill;
  } lookup_t;

  typedef struct packed {
    bit                        valid;
    int                        capture;
    logic [2:0]                ref_id;
    logic                      level;
    logic [8:0]                ty;
    logic [8:0]                tx;
    logic [3:0]                span;
    logic [QUOTA_W-1:0]        quota;
    logic                      protect;
    logic [2:0]                protect_ref;
    logic [3:0]                present;
    logic [3:0]                present_dc;
    logic [BANKS-1:0]          vc_valid;
    logic [BANKS-1:0]          vc_free;
    logic [BANKS*4-1:0]        vc_slot;
    logic [BANKS*SCORE_W-1:0]  vc_score;
    logic [BANKS-1:0]          unsure;
  } footprint_t;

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
  logic [SLICE_CHAINS-1:0]   scan_in = '0;
  logic [SLICE_CHAINS-1:0]   scan_out;
  logic [1:0]                slice_id = 2'd0;
  logic [PORTS-1:0]          lk_valid = '0;
  logic [PORTS*TAG_W-1:0]    lk_tag = '0;
  logic [PORTS*4-1:0]        lk_row = '0;
  logic [PORTS*SEQ_W-1:0]    lk_seq = '0;
  logic [PORTS-1:0]          rs_valid;
  logic [PORTS-1:0]          rs_hit;
  logic [PORTS*SEQ_W-1:0]    rs_seq;
  logic [PORTS*ROW_W-1:0]    rs_data;
  logic                      fp_valid = 1'b0;
  logic [2:0]                fp_ref = '0;
  logic                      fp_level = 1'b0;
  logic [8:0]                fp_ty = '0;
  logic [8:0]                fp_tx = '0;
  logic [3:0]                fp_span = '0;
  logic [SCORE_W-1:0]        fp_weight = '0;
  logic [QUOTA_W-1:0]        fp_quota = '0;
  logic                      fp_prot_valid = 1'b0;
  logic [2:0]                fp_prot_ref = '0;
  logic                      sb_halve = 1'b0;
  logic                      pr_valid;
  logic [3:0]                pr_present;
  logic [BANKS-1:0]          vc_valid;
  logic [BANKS-1:0]          vc_free;
  logic [BANKS*4-1:0]        vc_slot;
  logic [BANKS*SCORE_W-1:0]  vc_score;
  logic                      al_valid = 1'b0;
  logic [ENTRY_W-1:0]        al_entry = '0;
  logic [TAG_W-1:0]          al_tag = '0;
  logic [SCORE_W-1:0]        al_score = '0;
  logic                      inv_valid = 1'b0;
  logic [REFS-1:0]           inv_refs = '0;
  logic [LANES-1:0]          fw_valid = '0;
  logic [LANES*ENTRY_W-1:0]  fw_entry = '0;
  logic [LANES*4-1:0]        fw_row = '0;
  logic [LANES*ROW_W-1:0]    fw_data = '0;
  logic [LANES-1:0]          fw_credit;
  logic                      fr_valid = 1'b0;
  logic [ENTRY_W-1:0]        fr_entry = '0;
  logic                      fill_done_valid;
  logic [ENTRY_W-1:0]        fill_done_entry;

  rwp_slice dut (.*);

  // run state
  string test_name = "random";
  int seed = 1;
  int edge_count = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;

  // directory model
  logic [1:0]        state [ENTRIES];
  bit                cancelled [ENTRIES];
  logic [TAG_W-1:0]  tag [ENTRIES];
  int                score [ENTRIES];
  int                generation [ENTRIES];
  int                rows_sent [ENTRIES];
  int                rows_planned [ENTRIES];
  bit                completing [ENTRIES];
  int                last_row_edge [ENTRIES];
  bit                done_seen [ENTRIES];
  bit                done_optional [ENTRIES];
  bit                retire_sent [ENTRIES];
  int                retire_until [ENTRIES];
  int                added_score [ENTRIES];
  int                next_generation = 1;

  // lookups in flight per port
  lookup_t  pending [PORTS][DEPTH];
  int       pending_head [PORTS];
  int       pending_count [PORTS];
  int       last_response [PORTS];
  int       next_seq [PORTS];

  // recent responses, for the conflict test of later ones
  lookup_t  served [HISTORY];
  int       served_edge [HISTORY];
  int       served_port [HISTORY];
  int       served_count = 0;

  // footprint rows in flight, by capture edge
  footprint_t rows [8];

  // fill rows and credits
  int  send_entry [$];
  int  send_row [$];
  int  outstanding = 0;
  int  empty_since = 0;
  int  credit_quiet_since = 0;
  int  full_since = NONE;
  int  last_send = 0;
  int  last_lookup = 0;
  bit  empty_history [HISTORY];
  bit  fill_auto = 1'b1;
  bit  retire_auto = 1'b1;
  int  fill_percent = 100;

  // round-robin monitor
  int  rr_ports = 0;
  int  rr_recent [$];
  int  grants [PORTS];

  inputs_t now_in;
  inputs_t prev_in;
  logic [BANKS-1:0] bank_event;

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
    $display("%s seed %0d slice %0d: %0d edges, grants %0d %0d %0d %0d", test_name, seed, slice_id,
             edge_count, grants[0], grants[1], grants[2], grants[3]);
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

  function automatic logic [TAG_W-1:0] make_tag(input int ref_id, input int level, input int column_high, input int ty);
    return {3'(ref_id), 1'(level), 7'(column_high), 9'(ty)};
  endfunction

  function automatic logic [ROW_W-1:0] row_data(input int gen, input int row);
    logic [31:0] a;
    a = 32'(gen) * 32'h9e3779b1 + 32'(row) * 32'h85ebca6b + 32'h01234567;
    return {a ^ 32'hdeadbeef, {a[15:0], a[31:16]}, ~a, a + 32'h01010101};
  endfunction

  function automatic bit is_present(input int e);
    return state[e] == ST_VALID || (state[e] == ST_PENDING && !cancelled[e]);
  endfunction

  function automatic bit tag_in_use(input logic [TAG_W-1:0] t);
    for (int e = 0; e < ENTRIES; e++) begin
      if (is_present(e) && tag[e] == t) begin
        return 1'b1;
      end
    end
    if (prev_in.al_valid && prev_in.al_tag == t) begin
      return 1'b1;
    end
    if (al_valid && al_tag == t) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int inflight(input int p);
    return pending_count[p] + int'(prev_in.lk_valid[p]) + int'(lk_valid[p]);
  endfunction

  function automatic bit can_allocate(input int e);
    if (state[e] == ST_PENDING) begin
      return 1'b0;
    end
    if (prev_in.al_valid && int'(prev_in.al_entry) == e) begin
      return 1'b0;
    end
    if (prev_in.fr_valid && int'(prev_in.fr_entry) == e) begin
      return 1'b0;
    end
    return retire_until[e] < edge_count;
  endfunction

  // stimulus
  task automatic drive_lookup(input int p, input logic [TAG_W-1:0] t, input int row);
    if (inflight(p) >= READ_CREDITS || lk_valid[p]) begin
      return;
    end
    lk_valid[p] = 1'b1;
    lk_tag[p*TAG_W +: TAG_W] = t;
    lk_row[p*4 +: 4] = 4'(row);
    lk_seq[p*SEQ_W +: SEQ_W] = SEQ_W'(next_seq[p]);
    next_seq[p] = (next_seq[p] + 1) % 16;
  endtask

  task automatic drive_row(input int ref_id, input int level, input int ty, input int tx, input int span,
                           input int weight, input int quota, input bit protect, input int protect_ref);
    fp_valid = 1'b1;
    fp_ref = 3'(ref_id);
    fp_level = 1'(level);
    fp_ty = 9'(ty);
    fp_tx = 9'(tx);
    fp_span = 4'(span);
    fp_weight = 8'(weight);
    fp_quota = 5'(quota);
    fp_prot_valid = protect;
    fp_prot_ref = 3'(protect_ref);
  endtask

  task automatic drive_alloc(input int e, input logic [TAG_W-1:0] t, input int s, input int planned);
    al_valid = 1'b1;
    al_entry = ENTRY_W'(e);
    al_tag = t;
    al_score = 8'(s);
    rows_planned[e] = planned;
  endtask

  task automatic drive_inv(input int mask);
    inv_valid = 1'b1;
    inv_refs = 7'(mask);
  endtask

  task automatic drive_retire(input int e);
    fr_valid = 1'b1;
    fr_entry = ENTRY_W'(e);
    retire_sent[e] = 1'b1;
  endtask

  // fill rows of allocated entries, within the pool credits
  task automatic drive_fills();
    int lane;
    int pick;
    int e;
    if (!fill_auto || fr_valid || urand(100) >= fill_percent) begin
      return;
    end
    lane = 0;
    while (lane < LANES && send_entry.size() > 0 && outstanding + lane < FILL_POOL) begin
      pick = urand(send_entry.size() < 4 ? send_entry.size() : 4);
      e = send_entry[pick];
      fw_valid[lane] = 1'b1;
      fw_entry[lane*ENTRY_W +: ENTRY_W] = ENTRY_W'(e);
      fw_row[lane*4 +: 4] = 4'(send_row[pick]);
      fw_data[lane*ROW_W +: ROW_W] = row_data(generation[e], send_row[pick]);
      send_entry.delete(pick);
      send_row.delete(pick);
      rows_sent[e]++;
      if (rows_sent[e] == SLOTS) begin
        completing[e] = 1'b1;
        last_row_edge[e] = edge_count + 1;
      end
      lane++;
    end
    outstanding += lane;
    if (lane > 0) begin
      last_send = edge_count + 1;
    end
  endtask

  // retire of failed fills once the pool is empty
  task automatic drive_retires();
    if (!retire_auto || fr_valid || fw_valid != '0 || outstanding != 0) begin
      return;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (state[e] == ST_PENDING && !completing[e] && !retire_sent[e] && rows_planned[e] >= 0
          && rows_sent[e] == rows_planned[e] && rows_planned[e] < SLOTS
          && !(prev_in.al_valid && int'(prev_in.al_entry) == e)) begin
        drive_retire(e);
        return;
      end
    end
  endtask

  task automatic release_inputs();
    lk_valid = '0;
    fp_valid = 1'b0;
    sb_halve = 1'b0;
    al_valid = 1'b0;
    inv_valid = 1'b0;
    fw_valid = '0;
    fr_valid = 1'b0;
    for (int i = 0; i < PORTS * TAG_W; i += 32) begin
      lk_tag[i +: 20] = 20'($urandom);
    end
    lk_row = 16'($urandom);
    lk_seq = 16'($urandom);
    {fp_ref, fp_level, fp_ty, fp_tx, fp_span} = 26'($urandom);
    {fp_weight, fp_quota, fp_prot_valid, fp_prot_ref} = 17'($urandom);
    {al_entry, al_tag} = 27'($urandom);
    al_score = 8'($urandom);
    inv_refs = 7'($urandom);
    fw_entry = 14'($urandom);
    fw_row = 8'($urandom);
    for (int i = 0; i < LANES * ROW_W; i += 32) begin
      fw_data[i +: 32] = $urandom;
    end
    fr_entry = 7'($urandom);
  endtask

  function automatic inputs_t sample_inputs();
    inputs_t s;
    s.lk_valid = lk_valid;
    s.lk_tag = lk_tag;
    s.lk_row = lk_row;
    s.lk_seq = lk_seq;
    s.fp_valid = fp_valid;
    s.fp_ref = fp_ref;
    s.fp_level = fp_level;
    s.fp_ty = fp_ty;
    s.fp_tx = fp_tx;
    s.fp_span = fp_span;
    s.fp_weight = fp_weight;
    s.fp_quota = fp_quota;
    s.fp_prot_valid = fp_prot_valid;
    s.fp_prot_ref = fp_prot_ref;
    s.sb_halve = sb_halve;
    s.al_valid = al_valid;
    s.al_entry = al_entry;
    s.al_tag = al_tag;
    s.al_score = al_score;
    s.inv_valid = inv_valid;
    s.inv_refs = inv_refs;
    s.fr_valid = fr_valid;
    s.fr_entry = fr_entry;
    return s;
  endfunction

  // model: compare of the lookups captured at the previous edge
  task automatic compare_lookups();
    lookup_t l;
    logic [TAG_W-1:0] t;
    int slot;
    for (int p = 0; p < PORTS; p++) begin
      if (prev_in.lk_valid[p]) begin
        t = prev_in.lk_tag[p*TAG_W +: TAG_W];
        l = '0;
        l.capture = edge_count - 1;
        l.seq = int'(prev_in.lk_seq[p*SEQ_W +: SEQ_W]);
        l.row = int'(prev_in.lk_row[p*4 +: 4]);
        l.entry = -1;
        l.ref_id = int'(t[19:17]);
        l.kill = NONE;
        for (int e = 0; e < ENTRIES; e++) begin
          if (tag[e] == t && state[e] == ST_VALID) begin
            l.kind = 1;
            l.entry = e;
          end else if (tag[e] == t && state[e] == ST_PENDING && !cancelled[e] && completing[e]) begin
            l.kind = 2;
            l.entry = e;
          end
        end
        if (l.entry >= 0) begin
          slot = l.entry % SLOTS;
          l.generation = generation[l.entry];
          l.uses_bank = 1'b1;
          l.bank = l.entry / SLOTS;
          l.word = slot * 16 + l.row;
          if (prev_in.al_valid && int'(prev_in.al_entry) == l.entry) begin
            l.kind = 0;
          end
          if (prev_in.inv_valid && prev_in.inv_refs[t[19:17]]) begin
            l.kind = 0;
          end
        end
        if (pending_count[p] >= DEPTH) begin
          fail($sformatf("port %0d: more than %0d lookups in flight", p, DEPTH));
        end else begin
          pending[p][(pending_head[p] + pending_count[p]) % DEPTH] = l;
          pending_count[p]++;
        end
      end
    end
  endtask

  // model: presence and victim candidates of the row captured at the previous edge
  task automatic snapshot_row();
    footprint_t f;
    int column;
    int first;
    int last;
    int count;
    int free_slot;
    int best_slot;
    int best_score;
    bit under;
    bit protect;
    logic [2:0] entry_ref;
    if (!prev_in.fp_valid) begin
      return;
    end
    f = '0;
    f.valid = 1'b1;
    f.capture = edge_count - 1;
    f.ref_id = prev_in.fp_ref;
    f.level = prev_in.fp_level;
    f.ty = prev_in.fp_ty;
    f.tx = prev_in.fp_tx;
    f.span = prev_in.fp_span;
    f.quota = prev_in.fp_quota;
    f.protect = prev_in.fp_prot_valid;
    f.protect_ref = prev_in.fp_prot_ref;
    first = int'(prev_in.fp_tx);
    last = first + int'(prev_in.fp_span);
    for (int e = 0; e < ENTRIES; e++) begin
      column = int'({tag[e][15:9], slice_id});
      added_score[e] = score[e];
      if (is_present(e) && tag[e][19:17] == prev_in.fp_ref && tag[e][16] == prev_in.fp_level
          && tag[e][8:0] == prev_in.fp_ty && column >= first && column <= last) begin
        added_score[e] = score[e] + int'(prev_in.fp_weight);
        if (added_score[e] > 255) begin
          added_score[e] = 255;
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      column = first + ((int'(slice_id) - first) & 3) + 4 * j;
      if (column <= last) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (is_present(e) && tag[e] == make_tag(int'(prev_in.fp_ref), int'(prev_in.fp_level), column >> 2, int'(prev_in.fp_ty))) begin
            f.present[j] = 1'b1;
          end
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      count = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (is_present(b * SLOTS + s) && tag[b * SLOTS + s][19:17] == prev_in.fp_ref) begin
          count++;
        end
      end
      under = count < int'(prev_in.fp_quota);
      free_slot = -1;
      best_slot = -1;
      best_score = 1000;
      for (int s = 0; s < SLOTS; s++) begin
        entry_ref = tag[b * SLOTS + s][19:17];
        protect = prev_in.fp_prot_valid && entry_ref == prev_in.fp_prot_ref;
        if (state[b * SLOTS + s] == ST_INVALID && under && free_slot < 0) begin
          free_slot = s;
        end
        if (state[b * SLOTS + s] == ST_VALID && !protect && (under || entry_ref == prev_in.fp_ref)
            && added_score[b * SLOTS + s] < best_score) begin
          best_slot = s;
          best_score = added_score[b * SLOTS + s];
        end
      end
      if (free_slot >= 0) begin
        f.vc_valid[b] = 1'b1;
        f.vc_free[b] = 1'b1;
        f.vc_slot[b*4 +: 4] = 4'(free_slot);
      end else if (best_slot >= 0) begin
        f.vc_valid[b] = 1'b1;
        f.vc_slot[b*4 +: 4] = 4'(best_slot);
        f.vc_score[b*SCORE_W +: SCORE_W] = 8'(best_score);
      end
    end
    rows[f.capture % 8] = f;
  endtask

  task automatic kill_lookups(input int e, input int mask);
    int i;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < pending_count[p]; k++) begin
        i = (pending_head[p] + k) % DEPTH;
        if (pending[p][i].uses_bank && pending[p][i].kill == NONE
            && (pending[p][i].entry == e || mask[pending[p][i].ref_id])) begin
          pending[p][i].kill = edge_count;
        end
      end
    end
  endtask

  // model: directory updates at this edge
  task automatic apply_events();
    int e;
    bank_event = '0;
    if (prev_in.sb_halve) begin
      for (int i = 0; i < ENTRIES; i++) begin
        score[i] = score[i] >> 1;
      end
      bank_event = '1;
    end
    if (prev_in.fp_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        score[i] = added_score[i];
      end
    end
    if (prev_in.al_valid) begin
      e = int'(prev_in.al_entry);
      if (state[e] == ST_PENDING) begin
        fail($sformatf("bench allocated pending entry %0d", e));
      end
      kill_lookups(e, 0);
      state[e] = ST_PENDING;
      cancelled[e] = 1'b0;
      tag[e] = prev_in.al_tag;
      score[e] = int'(prev_in.al_score);
      generation[e] = next_generation;
      next_generation++;
      rows_sent[e] = 0;
      completing[e] = 1'b0;
      done_seen[e] = 1'b0;
      done_optional[e] = 1'b0;
      retire_sent[e] = 1'b0;
      bank_event[e / SLOTS] = 1'b1;
      if (rows_planned[e] > 0) begin
        for (int r = 0; r < rows_planned[e]; r++) begin
          send_entry.push_back(e);
          send_row.push_back(r);
        end
      end
    end
    if (prev_in.inv_valid) begin
      kill_lookups(-1, int'(prev_in.inv_refs));
      for (int i = 0; i < ENTRIES; i++) begin
        if (prev_in.inv_refs[tag[i][19:17]]) begin
          if (state[i] == ST_VALID) begin
            state[i] = ST_INVALID;
            bank_event[i / SLOTS] = 1'b1;
          end else if (state[i] == ST_PENDING && !cancelled[i]) begin
            cancelled[i] = 1'b1;
            if (completing[i]) begin
              done_optional[i] = 1'b1;
            end
            bank_event[i / SLOTS] = 1'b1;
          end
        end
      end
    end
    if (prev_in.fr_valid) begin
      e = int'(prev_in.fr_entry);
      if (state[e] != ST_PENDING || completing[e]) begin
        fail($sformatf("bench retired entry %0d that is not pending", e));
      end
      state[e] = ST_INVALID;
      cancelled[e] = 1'b0;
      retire_until[e] = edge_count + 1;
      bank_event[e / SLOTS] = 1'b1;
    end
  endtask

  // model: fills whose rows have all left the pool are settled
  task automatic resolve_fills();
    for (int e = 0; e < ENTRIES; e++) begin
      if (state[e] == ST_PENDING && completing[e] && last_row_edge[e] <= edge_count - 4
          && empty_since >= 0 && empty_since <= edge_count - 4) begin
        completing[e] = 1'b0;
        bank_event[e / SLOTS] = 1'b1;
        if (cancelled[e]) begin
          state[e] = ST_INVALID;
          cancelled[e] = 1'b0;
        end else begin
          state[e] = ST_VALID;
          if (!done_seen[e]) begin
            fail($sformatf("entry %0d: all 16 rows written but no fill_done", e));
          end
        end
      end
    end
  endtask

  // rows whose results may see an event of this edge
  task automatic mark_unsure();
    int idx;
    int first;
    int column;
    for (int e = 0; e < ENTRIES; e++) begin
      if ((state[e] == ST_PENDING && completing[e]) || retire_until[e] >= edge_count) begin
        bank_event[e / SLOTS] = 1'b1;
      end
    end
    for (int back = 1; back <= 2; back++) begin
      idx = (edge_count - back) % 8;
      if (rows[idx].valid && rows[idx].capture == edge_count - back) begin
        rows[idx].unsure |= bank_event;
        first = int'(rows[idx].tx);
        for (int e = 0; e < ENTRIES; e++) begin
          column = int'({tag[e][15:9], slice_id});
          if (retire_until[e] >= edge_count && tag[e][19:17] == rows[idx].ref_id && tag[e][16] == rows[idx].level
              && tag[e][8:0] == rows[idx].ty && column >= first && column <= first + int'(rows[idx].span)) begin
            rows[idx].present_dc[(column - first) / 4] = 1'b1;
          end
        end
      end
    end
  endtask

  function automatic bit pool_quiet(input int capture);
    for (int t = capture - 4; t <= capture + 1; t++) begin
      if (t >= 0 && t > edge_count - HISTORY && empty_history[t % HISTORY]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit contested(input int p, input lookup_t l);
    lookup_t m;
    for (int k = 0; k < HISTORY && k < served_count; k++) begin
      m = served[k];
      if (served_port[k] != p && served_edge[k] >= l.capture + 3 && m.uses_bank && m.bank == l.bank
          && m.word != l.word && m.capture <= l.capture) begin
        return 1'b1;
      end
    end
    for (int q = 0; q < PORTS; q++) begin
      if (q != p) begin
        for (int k = 0; k < pending_count[q]; k++) begin
          m = pending[q][(pending_head[q] + k) % DEPTH];
          if (m.uses_bank && m.bank == l.bank && m.word != l.word && m.capture <= l.capture) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic check_responses();
    lookup_t l;
    int grant;
    bit must_hit;
    bit may_hit;
    bit exact;
    logic [ROW_W-1:0] expected;
    int responders;
    bit [PORTS-1:0] pop;
    pop = '0;
    responders = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (rs_valid[p]) begin
        if (pending_count[p] == 0) begin
          fail($sformatf("port %0d: response with no lookup in flight", p));
          continue;
        end
        l = pending[p][pending_head[p]];
        pop[p] = 1'b1;
        responders++;
        grant = edge_count - 1;
        must_hit = 1'b0;
        may_hit = 1'b0;
        if (l.kind == 1) begin
          if (l.kill == NONE || l.kill > grant) begin
            must_hit = 1'b1;
            may_hit = 1'b1;
          end else if (l.kill == grant) begin
            may_hit = 1'b1;
          end
        end else if (l.kind == 2) begin
          may_hit = l.kill == NONE || l.kill >= grant;
        end
        expected = rs_hit[p] ? row_data(l.generation, l.row) : '0;
        if (int'(rs_seq[p*SEQ_W +: SEQ_W]) != l.seq) begin
          fail($sformatf("port %0d: rs_seq %0d, expected %0d (in order)", p, rs_seq[p*SEQ_W +: SEQ_W], l.seq));
        end else if (rs_hit[p] && !may_hit) begin
          fail($sformatf("port %0d seq %0d: hit, expected a miss (entry %0d kind %0d kill %0d)", p, l.seq, l.entry, l.kind, l.kill));
        end else if (!rs_hit[p] && must_hit) begin
          fail($sformatf("port %0d seq %0d: miss, expected a hit on entry %0d", p, l.seq, l.entry));
        end else if (rs_data[p*ROW_W +: ROW_W] != expected) begin
          fail($sformatf("port %0d seq %0d: rs_data %h, expected %h", p, l.seq, rs_data[p*ROW_W +: ROW_W], expected));
        end
        exact = last_response[p] < l.capture + 3;
        if (l.uses_bank) begin
          exact = exact && !contested(p, l) && pool_quiet(l.capture);
        end
        if (edge_count < l.capture + 3) begin
          fail($sformatf("port %0d seq %0d: response after %0d edges", p, l.seq, edge_count - l.capture));
        end else if (exact && edge_count != l.capture + 3) begin
          fail($sformatf("port %0d seq %0d: response after %0d edges without a conflict (kind %0d bank %0d word %0d entry %0d kill %0d previous %0d)",
                         p, l.seq, edge_count - l.capture, l.kind, l.uses_bank ? l.bank : -1, l.word, l.entry, l.kill, last_response[p] - l.capture));
        end
        if (l.uses_bank) begin
          grants[p]++;
        end
      end
    end
    if (rr_ports > 0 && responders > 0) begin
      if (responders > 1) begin
        fail("two ports served by one bank in one cycle");
      end
      for (int p = 0; p < PORTS; p++) begin
        if (pop[p]) begin
          for (int k = 0; k < rr_recent.size(); k++) begin
            if (rr_recent[k] == p) begin
              fail($sformatf("port %0d served again before the other %0d contenders", p, rr_ports - 1));
            end
          end
          rr_recent.push_back(p);
          if (rr_recent.size() > rr_ports - 1) begin
            void'(rr_recent.pop_front());
          end
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (pop[p]) begin
        served[served_count % HISTORY] = pending[p][pending_head[p]];
        served_edge[served_count % HISTORY] = edge_count;
        served_port[served_count % HISTORY] = p;
        served_count++;
        pending_head[p] = (pending_head[p] + 1) % DEPTH;
        pending_count[p]--;
        last_response[p] = edge_count;
      end
      if (pending_count[p] > 0 && edge_count - pending[p][pending_head[p]].capture > 200) begin
        fail($sformatf("port %0d: lookup stalled for 200 edges", p));
        pending[p][pending_head[p]].capture = edge_count;
      end
    end
  endtask

  task automatic dump_bank(input int b, input footprint_t f);
    $display("  row ref %0d level %0d ty %0d tx %0d span %0d quota %0d protect %0d/%0d", f.ref_id, f.level, f.ty, f.tx,
             f.span, f.quota, f.protect, f.protect_ref);
    for (int s = 0; s < SLOTS; s++) begin
      $display("  slot %0d state %0d cancelled %0d ref %0d tag %h score %0d completing %0d", s, state[b * SLOTS + s],
               cancelled[b * SLOTS + s], tag[b * SLOTS + s][19:17], tag[b * SLOTS + s], score[b * SLOTS + s],
               completing[b * SLOTS + s]);
    end
  endtask

  task automatic check_footprint();
    footprint_t f;
    int idx;
    idx = (edge_count - 3) % 8;
    f = rows[idx];
    if (f.valid && f.capture == edge_count - 3) begin
      rows[idx].valid = 1'b0;
      if (!pr_valid) begin
        fail("pr_valid missing 3 edges after the row");
        return;
      end
      if ((pr_present & ~f.present_dc) != (f.present & ~f.present_dc)) begin
        fail($sformatf("pr_present %b, expected %b (ref %0d level %0d ty %0d tx %0d span %0d)", pr_present, f.present,
                       f.ref_id, f.level, f.ty, f.tx, f.span));
      end
      for (int b = 0; b < BANKS; b++) begin
        if (!f.unsure[b]) begin
          if (vc_valid[b] != f.vc_valid[b]) begin
            fail($sformatf("bank %0d: vc_valid %0d, expected %0d", b, vc_valid[b], f.vc_valid[b]));
            dump_bank(b, f);
          end else if (f.vc_valid[b] && (vc_free[b] != f.vc_free[b] || vc_slot[b*4 +: 4] != f.vc_slot[b*4 +: 4]
                                         || vc_score[b*SCORE_W +: SCORE_W] != f.vc_score[b*SCORE_W +: SCORE_W])) begin
            fail($sformatf("bank %0d: candidate free %0d slot %0d score %0d, expected free %0d slot %0d score %0d", b,
                           vc_free[b], vc_slot[b*4 +: 4], vc_score[b*SCORE_W +: SCORE_W], f.vc_free[b],
                           f.vc_slot[b*4 +: 4], f.vc_score[b*SCORE_W +: SCORE_W]));
            dump_bank(b, f);
          end
        end
      end
    end else if (pr_valid) begin
      fail("pr_valid without a row");
    end
  endtask

  task automatic check_fills();
    int e;
    int credits;
    if (fill_done_valid) begin
      e = int'(fill_done_entry);
      if (!(state[e] == ST_PENDING && completing[e] && !done_seen[e] && (!cancelled[e] || done_optional[e])
            && edge_count > last_row_edge[e])) begin
        fail($sformatf("fill_done for entry %0d, which has no fill to complete", e));
      end
      done_seen[e] = 1'b1;
    end
    credits = int'(fw_credit[0]) + int'(fw_credit[1]);
    outstanding -= credits;
    if (outstanding < 0) begin
      fail("fw_credit returned more credits than rows sent");
      outstanding = 0;
    end
    if (credits > 0 || outstanding == 0) begin
      credit_quiet_since = edge_count;
    end else if (edge_count - credit_quiet_since > 48) begin
      fail("fill pool holds rows and returned no credit for 48 edges");
      credit_quiet_since = edge_count;
    end
    if (outstanding < FILL_POOL) begin
      full_since = NONE;
    end else if (full_since == NONE) begin
      full_since = edge_count;
    end else if (edge_count - full_since > 8) begin
      fail("fill pool full for 8 edges without a forced row");
      full_since = NONE;
    end
    if (outstanding > 0 && edge_count - last_send > 24 && edge_count - last_lookup > 24) begin
      fail("fill rows not written while no bank is read");
      last_send = edge_count;
    end
  endtask

  event model_done;

  // model and checks, once per edge, before the next inputs are driven
  always @(negedge core_clk) begin
    now_in = sample_inputs();
    if (now_in.lk_valid != '0 || pending_count[0] + pending_count[1] + pending_count[2] + pending_count[3] != 0) begin
      last_lookup = edge_count + 1;
    end
    edge_count++;
    if (checking) begin
      compare_lookups();
      snapshot_row();
      apply_events();
      check_fills();
      resolve_fills();
      mark_unsure();
      check_footprint();
      check_responses();
    end
    if (outstanding == 0) begin
      if (empty_since < 0) begin
        empty_since = edge_count;
      end
    end else begin
      empty_since = -1;
    end
    prev_in = now_in;
    release_inputs();
    drive_fills();
    drive_retires();
    empty_history[edge_count % HISTORY] = outstanding == 0;
    if (edge_count > 400000) begin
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

  function automatic bit quiet();
    if (prev_in.lk_valid != '0 || prev_in.fp_valid || prev_in.al_valid || prev_in.inv_valid || prev_in.fr_valid
        || prev_in.sb_halve || outstanding != 0 || send_entry.size() != 0) begin
      return 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (pending_count[p] != 0) begin
        return 1'b0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (rows[i].valid) begin
        return 1'b0;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (completing[e] || (state[e] == ST_PENDING && rows_planned[e] >= 0 && !retire_sent[e])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic settle();
    int limit;
    limit = 0;
    step();
    while (!quiet()) begin
      step();
      limit++;
      if (limit > 3000) begin
        fail("the slice did not settle");
        return;
      end
    end
    wait_edges(6);
  endtask

  task automatic clear_model();
    for (int e = 0; e < ENTRIES; e++) begin
      state[e] = ST_INVALID;
      cancelled[e] = 1'b0;
      tag[e] = '0;
      score[e] = 0;
      generation[e] = 0;
      rows_sent[e] = 0;
      rows_planned[e] = 0;
      completing[e] = 1'b0;
      last_row_edge[e] = 0;
      done_seen[e] = 1'b0;
      done_optional[e] = 1'b0;
      retire_sent[e] = 1'b0;
      retire_until[e] = NONE;
    end
    for (int p = 0; p < PORTS; p++) begin
      pending_head[p] = 0;
      pending_count[p] = 0;
      last_response[p] = NONE;
      next_seq[p] = urand(16);
    end
    for (int i = 0; i < 8; i++) begin
      rows[i] = '0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      empty_history[i] = 1'b1;
    end
    send_entry.delete();
    send_row.delete();
    outstanding = 0;
    empty_since = 0;
    full_since = NONE;
    credit_quiet_since = edge_count;
    prev_in = '0;
  endtask

  // core reset, also with traffic in flight
  task automatic core_reset(input int length);
    checking = 1'b0;
    fill_auto = 1'b0;
    retire_auto = 1'b0;
    clear_model();
    core_rst_n = 1'b0;
    wait_edges(length);
    core_rst_n = 1'b1;
    wait_edges(4);
    clear_model();
    checking = 1'b1;
    fill_auto = 1'b1;
    retire_auto = 1'b1;
  endtask

  // random traffic
  int percent_lookup = 40;
  int percent_row = 30;
  int permille_halve = 15;
  int percent_alloc = 8;
  int permille_inv = 4;

  function automatic logic [TAG_W-1:0] random_tag();
    return make_tag(urand(4), urand(2), urand(8), urand(4));
  endfunction

  function automatic int random_weight();
    case (urand(8))
      0: return 200 + urand(56);
      1: return 255;
      default: return 1 + urand(20);
    endcase
  endfunction

  function automatic int random_quota();
    case (urand(6))
      0: return 16;
      1: return 0;
      2: return urand(17);
      default: return urand(8);
    endcase
  endfunction

  task automatic random_row();
    int tx;
    tx = urand(32);
    drive_row(urand(4), urand(2), urand(4), tx, urand(3) == 0 ? urand(16) : urand(6), random_weight(),
              random_quota(), urand(2) == 1, urand(4));
  endtask

  task automatic random_alloc(input bit planned_only);
    int e;
    logic [TAG_W-1:0] t;
    int planned;
    for (int attempt = 0; attempt < 8; attempt++) begin
      e = urand(ENTRIES);
      t = random_tag();
      if (can_allocate(e) && !tag_in_use(t)) begin
        planned = SLOTS;
        if (!planned_only) begin
          case (urand(14))
            0: planned = 0;
            1: planned = 1 + urand(15);
            default: planned = SLOTS;
          endcase
        end
        drive_alloc(e, t, urand(4) == 0 ? urand(256) : urand(16), planned);
        return;
      end
    end
  endtask

  task automatic random_cycle();
    int e;
    for (int p = 0; p < PORTS; p++) begin
      if (urand(100) < percent_lookup) begin
        e = urand(ENTRIES);
        drive_lookup(p, urand(10) < 6 ? tag[e] : random_tag(), urand(2) == 0 ? urand(2) : urand(16));
      end
    end
    if (urand(1000) < permille_halve) begin
      sb_halve = 1'b1;
    end else if (urand(100) < percent_row) begin
      random_row();
    end
    if (urand(100) < percent_alloc) begin
      random_alloc(1'b0);
    end
    if (urand(1000) < permille_inv) begin
      drive_inv(urand(5) == 0 ? (1 << urand(4)) | (1 << urand(4)) : 1 << urand(4));
    end
  endtask

  task automatic run_random(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      if ((i / 500) % 4 == 3) begin
        fill_percent = 0;
      end else begin
        fill_percent = (i / 500) % 2 == 0 ? 100 : 50;
      end
      random_cycle();
      step();
    end
    fill_percent = 100;
  endtask

  // install tiles through allocation and all 16 rows
  task automatic install(input int e, input logic [TAG_W-1:0] t, input int s);
    drive_alloc(e, t, s, SLOTS);
    step();
  endtask

  // every bank full, with its lowest score on a tile of the protected reference at a slot of its own
  task automatic run_protect();
    int e;
    int low_slot;
    for (e = 0; e < ENTRIES; e++) begin
      if (state[e] == ST_PENDING) begin
        drive_retire(e);
        step();
      end
    end
    wait_edges(2);
    for (int b = 0; b < BANKS; b++) begin
      low_slot = (5 * b + 9) % SLOTS;
      for (int s = 0; s < SLOTS; s++) begin
        if (s == low_slot) begin
          install(b * SLOTS + s, make_tag(6, 0, s, 300 + b), 2);
        end else begin
          install(b * SLOTS + s, make_tag(4, 0, s, 300 + b), 10 + s);
        end
      end
    end
    settle();
    drive_row(4, 0, 0, 0, 0, 1, 16, 1'b1, 6);
    step();
    drive_row(4, 0, 0, 0, 0, 1, 16, 1'b1, 4);
    step();
    drive_row(4, 0, 0, 0, 0, 1, 16, 1'b0, 6);
    step();
    drive_row(4, 0, 0, 0, 0, 1, 16, 1'b1, 5);
    step();
    drive_row(6, 0, 0, 0, 0, 1, 1, 1'b1, 6);
    step();
    drive_row(6, 0, 0, 0, 0, 1, 1, 1'b0, 6);
    step();
    drive_row(6, 0, 0, 0, 0, 1, 2, 1'b1, 6);
    step();
    settle();
  endtask

  // victim search over a varied directory
  task automatic run_victim();
    int e;
    int kind;
    logic [TAG_W-1:0] t;
    int scores [12] = '{0, 1, 2, 3, 4, 4, 7, 9, 100, 250, 254, 255};
    int full_bank;
    full_bank = (seed * 3 + 5) % BANKS;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        e = b * SLOTS + s;
        kind = b == full_bank ? 0 : urand(20);
        if (kind < 8) begin
          do begin
            t = make_tag(b == full_bank ? 1 : urand(4), urand(2), urand(8), urand(4));
          end while (tag_in_use(t));
          install(e, t, scores[urand(12)]);
        end else if (kind < 10) begin
          do begin
            t = random_tag();
          end while (tag_in_use(t));
          drive_alloc(e, t, scores[urand(12)], -1);
          step();
        end else if (kind < 11) begin
          drive_alloc(e, make_tag(5, urand(2), urand(8), urand(4)), 3, -1);
          step();
        end
      end
    end
    settle();
    drive_inv(32);
    step();
    settle();
    for (int i = 0; i < 1200; i++) begin
      if (i % 45 == 44) begin
        sb_halve = 1'b1;
      end else if (urand(4) != 0) begin
        random_row();
      end
      if (i % 300 == 299) begin
        drive_lookup(0, tag[urand(ENTRIES)], 0);
      end
      step();
    end
    settle();
    for (int i = 0; i < 1500; i++) begin
      if (urand(100) < 50) begin
        random_row();
      end else if (urand(100) < 3) begin
        sb_halve = 1'b1;
      end
      if (urand(100) < 6) begin
        random_alloc(1'b1);
      end
      step();
    end
    settle();
    run_protect();
  endtask

  // bank arbitration: merges, round robin, exact latency
  task automatic run_arbiter();
    logic [TAG_W-1:0] tiles [BANKS][8];
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 8; s++) begin
        tiles[b][s] = make_tag(b % 4, b / 4, s, 1 + b);
        install(b * SLOTS + s, tiles[b][s], 10);
      end
    end
    settle();
    for (int b = 0; b < BANKS; b++) begin
      for (int ports = 2; ports <= PORTS; ports += 2) begin
        for (int i = 0; i < 60; i++) begin
          if (i == 24) begin
            rr_ports = ports;
            rr_recent.delete();
          end
          for (int k = 0; k < ports; k++) begin
            drive_lookup((b + k) % PORTS, tiles[b][(b + k) % PORTS + 4 * (k % 2)], urand(16));
          end
          step();
        end
        rr_ports = 0;
        settle();
      end
    end
    for (int i = 0; i < 60; i++) begin
      drive_lookup(0, tiles[0][i % 8], i % 16);
      step();
    end
    settle();
    for (int i = 0; i < 60; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        drive_lookup(p, tiles[0][3], i % 16);
      end
      step();
    end
    settle();
    for (int i = 0; i < 60; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        drive_lookup(p, tiles[p % 2][p], urand(16));
      end
      step();
    end
    settle();
    for (int ports = 2; ports <= PORTS; ports++) begin
      for (int first = 0; first < PORTS; first++) begin
        for (int i = 0; i < 90; i++) begin
          if (i == 30) begin
            rr_ports = ports;
            rr_recent.delete();
          end
          for (int k = 0; k < ports; k++) begin
            drive_lookup((first + k) % PORTS, tiles[0][(first + k) % PORTS], urand(16));
          end
          step();
        end
        rr_ports = 0;
        settle();
      end
    end
    for (int i = 0; i < 400; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (urand(100) < 60) begin
          drive_lookup(p, tiles[urand(2)][urand(8)], urand(3));
        end
      end
      step();
    end
    settle();
  endtask

  // lookups queued behind a conflict while their entry changes
  task automatic run_kill();
    logic [TAG_W-1:0] tiles [6];
    for (int round = 0; round < 24; round++) begin
      for (int s = 0; s < 6; s++) begin
        tiles[s] = make_tag(s < 5 ? 1 : 2, 0, s, round % 4);
        install(2 * SLOTS + s, tiles[s], 20);
      end
      settle();
      for (int i = 0; i < 10; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          drive_lookup(p, tiles[(p + i) % 6], i);
        end
        if (i == round % 10) begin
          if (round % 3 == 0) begin
            drive_alloc(2 * SLOTS + (round / 3) % 6, make_tag(3, 1, round % 8, 9), 5, SLOTS);
          end else if (round % 3 == 1) begin
            drive_inv(round % 2 == 0 ? 4 : 2);
          end else begin
            drive_alloc(2 * SLOTS + (round / 3) % 6, make_tag(3, 1, round % 8, 9), 5, 0);
            drive_inv(8);
          end
        end
        step();
      end
      settle();
      for (int s = 0; s < 6; s++) begin
        drive_lookup(s % PORTS, tiles[s], 7);
        step();
      end
      settle();
      drive_inv(14);
      step();
      settle();
    end
  endtask

  // credit edges of one burst of rows into one bank
  // offsets count from the edge that captures the first pair of rows
  task automatic burst_credits(input int e, input int count, input bit reads, input logic [TAG_W-1:0] read_tag,
                               output int offsets [$]);
    int first;
    offsets.delete();
    fill_auto = 1'b0;
    drive_alloc(e, make_tag(3, 0, e % SLOTS, 8), 4, -1);
    step();
    for (int i = 0; i < 4; i++) begin
      if (reads) begin
        drive_lookup(0, read_tag, i);
      end
      step();
    end
    rows_planned[e] = count;
    for (int r = 0; r < count; r++) begin
      send_entry.push_back(e);
      send_row.push_back(r);
    end
    fill_auto = 1'b1;
    first = edge_count + 1;
    for (int i = 0; i < 120; i++) begin
      if (reads && i < 80) begin
        drive_lookup(0, read_tag, i % 16);
      end
      step();
      for (int lane = 0; lane < LANES; lane++) begin
        if (fw_credit[lane]) begin
          offsets.push_back(edge_count - first);
        end
      end
    end
    if (send_entry.size() != 0 || rows_sent[e] != count) begin
      fail($sformatf("entry %0d: %0d of %0d rows sent", e, rows_sent[e], count));
    end
    settle();
  endtask

  // rows that wait out the 32-cycle limit behind reads of their bank
  // 15 rows take pool places 0 to 14 without filling the pool, so only the 32-cycle rule forces them
  task automatic run_forced_rows();
    logic [TAG_W-1:0] read_tag;
    int free_offsets [$];
    int held_offsets [$];
    int count;
    read_tag = make_tag(3, 0, 0, 8);
    install(6 * SLOTS, read_tag, 1);
    settle();
    count = FILL_POOL - 1;
    burst_credits(6 * SLOTS + 1, count, 1'b0, read_tag, free_offsets);
    if (free_offsets.size() != count) begin
      fail($sformatf("free bank: %0d credits for %0d rows", free_offsets.size(), count));
    end else begin
      for (int k = 1; k < count; k++) begin
        if (free_offsets[k] != free_offsets[0] + k) begin
          fail($sformatf("free bank: credit %0d at offset %0d, expected %0d", k, free_offsets[k], free_offsets[0] + k));
        end
      end
    end
    // a second burst meets pool places that the first left at other ages
    for (int round = 0; round < 2; round++) begin
      burst_credits(6 * SLOTS + 2 + round, count, 1'b1, read_tag, held_offsets);
      if (held_offsets.size() != count || free_offsets.size() != count) begin
        fail($sformatf("read bank: %0d credits for %0d rows", held_offsets.size(), count));
        continue;
      end
      for (int k = 0; k < count; k++) begin
        if (held_offsets[k] != free_offsets[k] + 4 * FILL_WAIT) begin
          fail($sformatf("read bank: credit %0d at offset %0d, expected %0d", k, held_offsets[k],
                         free_offsets[k] + 4 * FILL_WAIT));
        end
      end
    end
  endtask

  // fill pool against reads of the same bank
  task automatic run_fill();
    logic [TAG_W-1:0] hot;
    hot = make_tag(0, 0, 1, 1);
    install(3 * SLOTS, hot, 1);
    settle();
    for (int round = 0; round < 6; round++) begin
      fill_percent = round < 2 ? 20 : 100;
      for (int i = 0; i < 260; i++) begin
        drive_lookup(0, hot, i % 16);
        if (round >= 3) begin
          drive_lookup(1, hot, i % 16);
          drive_lookup(2, hot, (i + 1) % 16);
        end
        if (i % 40 == 0) begin
          drive_alloc(3 * SLOTS + 1 + (i / 40) % 15, make_tag(1, round % 2, i / 40, 2), 4, SLOTS);
        end else if (i % 40 == 1 && round % 2 == 1) begin
          drive_alloc(4 * SLOTS + (i / 40) % 15, make_tag(1, round % 2, i / 40, 3), 4, i % 80 == 1 ? 7 : SLOTS);
        end else if (i % 40 == 9 && round >= 4) begin
          drive_inv(2);
        end
        if (i % 5 == 0) begin
          drive_row(1, round % 2, 2, 0, 15, 3, 16, 1'b0, 0);
        end
        step();
      end
      fill_percent = 100;
      settle();
    end
    fill_auto = 1'b0;
    for (int e = 0; e < 4; e++) begin
      drive_alloc(5 * SLOTS + e, make_tag(2, 0, e, 5), 9, SLOTS);
      step();
    end
    for (int i = 0; i < 200; i++) begin
      drive_lookup(i % 2, hot, 0);
      drive_lookup(2, hot, 0);
      if (i == 10) begin
        fill_auto = 1'b1;
      end
      if (i % 3 == 0) begin
        drive_row(2, 0, 5, 0, 15, 1, 16, 1'b0, 0);
      end
      step();
    end
    settle();
    run_forced_rows();
  endtask

  // two fills that complete at the same edge
  task automatic run_done_pair();
    int pair [2];
    for (int round = 0; round < 4; round++) begin
      pair[0] = (round % BANKS) * SLOTS + round;
      pair[1] = ((round + 3) % BANKS) * SLOTS + 5;
      fill_auto = 1'b0;
      for (int k = 0; k < 2; k++) begin
        drive_alloc(pair[k], make_tag(k, 0, round, 6), 8, -1);
        step();
      end
      step();
      for (int k = 0; k < 2; k++) begin
        rows_planned[pair[k]] = SLOTS;
        for (int r = 0; r < SLOTS - 1; r++) begin
          send_entry.push_back(pair[k]);
          send_row.push_back(r);
        end
      end
      fill_auto = 1'b1;
      while (send_entry.size() > 0) begin
        step();
      end
      fill_auto = 1'b0;
      wait_edges(20);
      for (int k = 0; k < 2; k++) begin
        send_entry.push_back(pair[k]);
        send_row.push_back(SLOTS - 1);
      end
      fill_auto = 1'b1;
      step();
      settle();
    end
  endtask

  // single arrivals after the slice has gone idle
  task automatic run_idle();
    logic [TAG_W-1:0] t;
    t = make_tag(2, 1, 3, 7);
    install(6 * SLOTS + 4, t, 120);
    settle();
    for (int round = 0; round < 4; round++) begin
      wait_edges(40);
      drive_lookup(round, t, round + 1);
      wait_edges(40);
      drive_row(2, 1, 7, 12 + int'(slice_id), 0, 3, 16, 1'b0, 0);
      wait_edges(40);
      sb_halve = 1'b1;
      wait_edges(40);
      drive_row(2, 1, 7, 12, 3, 1, 16, round == 1, 2);
      wait_edges(40);
      drive_alloc(6 * SLOTS + 5 + round, make_tag(2, 1, 4 + round, 7), 30 + round, -1);
      wait_edges(40);
      drive_row(2, 1, 7, 0, 15, 1, 2 + round, 1'b0, 0);
      wait_edges(40);
      fill_auto = 1'b0;
      retire_auto = 1'b0;
      rows_planned[6 * SLOTS + 5 + round] = round == 3 ? 5 : SLOTS;
      for (int r = 0; r < rows_planned[6 * SLOTS + 5 + round]; r++) begin
        send_entry.push_back(6 * SLOTS + 5 + round);
        send_row.push_back(r);
      end
      for (int r = 0; r < rows_planned[6 * SLOTS + 5 + round]; r++) begin
        fill_auto = 1'b1;
        fill_percent = 100;
        step();
        fill_auto = 1'b0;
        wait_edges(r % 4 == 0 ? 30 : 2);
      end
      fill_auto = 1'b1;
      wait_edges(40);
      if (round == 3) begin
        drive_retire(6 * SLOTS + 8);
        wait_edges(40);
      end
      retire_auto = 1'b1;
      drive_lookup(round, make_tag(2, 1, 4 + round, 7), round);
      wait_edges(40);
      drive_row(2, 1, 7, 0, 15, 2, 16, 1'b0, 0);
      wait_edges(40);
      drive_inv(round == 2 ? 4 : 64);
      wait_edges(40);
      drive_row(2, 1, 7, 0, 15, 2, 16, 1'b0, 0);
      drive_lookup((round + 1) % PORTS, t, 3);
      wait_edges(40);
      if (round == 2) begin
        install(6 * SLOTS + 4, t, 120);
        settle();
      end
    end
    settle();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 7919 + test_name.len()));
    slice_id = 2'(seed + test_name.len());
    release_inputs();
    clear_model();
    core_reset(8);
    case (test_name)
      "random": begin
        if (seed % 3 == 2) begin
          percent_lookup = 70;
          percent_alloc = 12;
        end
        run_random(12000);
        fill_auto = 1'b1;
        settle();
      end
      "victim": run_victim();
      "arbiter": run_arbiter();
      "kill": run_kill();
      "fill": run_fill();
      "idle": run_idle();
      "done_pair": run_done_pair();
      "reset": begin
        run_random(1500);
        core_reset(3);
        run_random(1500);
        settle();
        core_reset(5);
        for (int i = 0; i < 20; i++) begin
          drive_row(urand(4), urand(2), urand(4), urand(32), 15, 1, 1 + urand(16), 1'b0, 0);
          drive_lookup(0, tag[urand(ENTRIES)], 0);
          step();
        end
        run_random(800);
        settle();
      end
      default: fail({"unknown test ", test_name});
    endcase
    settle();
    finish_run();
  end

endmodule
