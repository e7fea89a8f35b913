--- a/tb/rwp_tb.sv
+++ b/tb/rwp_tb.sv
@@ -1289,8 +1289,7 @@
     wait_quiet(300);
     check_counters(1);
 
-    // revision A0 has no fill-stall bit, however long the queue stayed full
-    expect_register(REG_STATUS, 32'h0);
+    clear_fill_stall();
 
     if (merged) begin
       $display("FIGURE idle_start_ns %0d", longint'($realtime));
@@ -1646,8 +1645,8 @@
     program_bases(0);
     set_quota(2, 1);
     set_quota(3, 1);
-    cfg_write(REG_PROTECT, 32'hB);
-    expect_register(REG_PROTECT, 32'hB);
+    stream_push(pkt_pass(3, 0));
+    expect_register(REG_FINE_PASS, 32'hB);
     send_segment_paced(0);
     wait_quiet(300);
     allowed_keys_of(keys, 3);
@@ -1703,7 +1702,7 @@
     // ref 4, protected at its full quota, takes every entry, and then no victim is left for ref 5
     invalidate(7'h7F, done_cycle);
     wait_quiet(100);
-    cfg_write(REG_PROTECT, 32'hC);
+    stream_push(pkt_pass(4, 0));
     send_segment_paced(24, 40);
     wait_quiet(200);
     keys.delete();
@@ -2007,7 +2006,7 @@
       end
     end
     probe_slices(keys, per_slice, 1, "after noc reset");
-    cfg_write(REG_STATUS, 32'h8);
+    cfg_write(REG_STATUS, 32'hC);
     sticky_must_set = '0;
     sticky_must_clear[STICKY_NOC_RESET] = 1;
     expect_register(REG_STATUS, 32'h0);
@@ -2034,6 +2033,8 @@
     check_counters(0, 0);
   endtask
 
+  `include "rwp_tb_b0.svh"
+
   // watchdog
   initial begin
     #(80us);
@@ -2058,8 +2059,14 @@
       "core_reset": run_core_reset();
       "noc_reset": run_noc_reset();
       "pending_scores": run_pending_scores();
-      "protect": run_protect();
-      "config": run_config();
+      "protect": begin
+        run_protect();
+        run_fine_pass();
+      end
+      "config": begin
+        run_config();
+        run_fill_stall();
+      end
       "edges": run_edges();
       default: fail({"unknown test ", test_name});
     endcase
--- a/tb/rwp_pred_tb.sv
+++ b/tb/rwp_pred_tb.sv
@@ -557,8 +557,7 @@
           offer(a, k, urand(BANKS), 1'b1, urand(16), 0);
         end
       end
-      default: begin
-      end
+      default: b0_answer(a, row, index);
     endcase
     return a;
   endfunction
@@ -641,7 +640,7 @@
         continue;
       end
       i = s * BANKS + best;
-      if (f.answer.free[i] || f.row.weight >= int'(f.answer.score[8*i +: 8]) + 1) begin
+      if (f.answer.free[i] || f.row.weight >= int'(f.answer.score[8*i +: 8]) + 2) begin
         return j * 1000 + s * 100 + best * 16 + int'(f.answer.slot[4*i +: 4]);
       end
     end
@@ -721,6 +720,7 @@
         choices.push_back(result);
       end
     end
+    guard_choices(choices, d);
 
     // what the predictor did
     actual = -1;
@@ -878,9 +878,9 @@
       if (int'(fp_quota) != quota_of(int'(fp_ref))) begin
         fail($sformatf("fp_quota %0d for reference %0d, expected %0d", fp_quota, fp_ref, quota_of(int'(fp_ref))));
       end
-      if (fp_prot_valid != cfg_prot_valid || (cfg_prot_valid && fp_prot_ref != cfg_prot_ref)) begin
-        fail($sformatf("fp_prot %b %0d, expected %b %0d", fp_prot_valid, fp_prot_ref, cfg_prot_valid,
-                       cfg_prot_ref));
+      if (!prot_matches()) begin
+        fail($sformatf("fp_prot %b %0d, expected %b %0d", fp_prot_valid, fp_prot_ref, fine_last_valid,
+                       fine_last_ref));
       end
       f.valid = 1'b1;
       f.edge_p = edge_count;
@@ -955,6 +955,7 @@
     if (checking) begin
       check_outputs();
     end
+    sample_fine();
     drive_inputs();
     if (edge_count > 200000) begin
       fail("watchdog: the run did not finish");
@@ -1317,8 +1318,9 @@
   // inputs that find the predictor idle, with its clock gate closed
 
   // the protected reference that fp_prot_* carry, and what they carry now (the reference only while valid)
+  // B0 sends the fine-pass register, so a PROTECT change leaves fp_prot_* as they are
   function automatic logic [3:0] protect_source();
-    return {cfg_prot_valid, cfg_prot_valid ? cfg_prot_ref : 3'd0};
+    return {fine_valid, fine_valid ? fine_ref : 3'd0};
   endfunction
 
   function automatic logic [3:0] protect_sent();
@@ -1397,6 +1399,8 @@
     settle();
   endtask
 
+  `include "rwp_pred_tb_b0.svh"
+
   initial begin
     $timeformat(-9, 1, " ns", 12);
     void'($value$plusargs("test=%s", test_name));
@@ -1416,6 +1420,8 @@
       "clamp": run_clamp();
       "victim": run_victim();
       "idle": run_idle();
+      "margin": run_margin();
+      "fine_pass": run_fine_pass();
       default: fail({"unknown test ", test_name});
     endcase
     settle();
--- /dev/null
+++ b/tb/rwp_tb_b0.svh
@@ -0,0 +1,100 @@
+  // FILL_STALL after a sustained load, cleared once the queue has drained
+  task automatic clear_fill_stall();
+    logic [31:0] data;
+    cfg_read(REG_STATUS, data);
+    if ((data & ~32'h4) !== 32'h0) begin
+      fail($sformatf("STATUS %h after the load, expected at most FILL_STALL", data));
+    end
+    $display("FILL_STALL %0d after the load", data[STICKY_FILL_STALL]);
+    cfg_write(REG_STATUS, 32'h4);
+    sticky_must_clear[STICKY_FILL_STALL] = 1;
+    expect_register(REG_STATUS, 32'h0);
+    sticky_must_clear = '0;
+  endtask
+
+  // superblocks of reference 0 with one collocated vector each, allowed to fetch their whole window
+  task automatic send_window(input int sb_x, input int sb_y);
+    stream_push(pkt_cfg_write(REG_QUOTA, 32'd16));
+    stream_push({PKT_FRAME, 46'd0, 6'd1, 1'b0, 7'h01});
+    stream_push({PKT_COLOC_MV, 50'd0, 6'd1, 1'b0, 3'd0});
+    stream_push({PKT_SUPERBLOCK, 45'd0, 7'(sb_y), 1'b0, 7'(sb_x)});
+    for (int level = 0; level < 2; level++) begin
+      for (int ty = 0; ty < tiles_y(level); ty++) begin
+        for (int tx = 0; tx < tiles_x(level); tx++) begin
+          if (tx >= (level == 0 ? 4 : 2) * sb_x - 2 && tx <= (level == 0 ? 4 : 2) * sb_x + 6
+              && ty >= (level == 0 ? 4 : 2) * sb_y - 2 && ty <= (level == 0 ? 4 : 2) * sb_y + 6) begin
+            allowed[tile_key(0, level, tx, ty)] = 1;
+          end
+        end
+      end
+    end
+  endtask
+
+  // the fill-request queue held full behind a noc reset
+  task automatic run_fill_stall();
+    logic [31:0] data;
+    longint done_cycle;
+    program_bases(0);
+    wait_quiet(100);
+    sticky_must_clear = 8'hFF;
+    expect_register(REG_STATUS, 32'h0);
+
+    // a window of 28 missing tiles with the noc side in reset fills the queue
+    @(negedge noc_clk);
+    noc_rst_n = 1'b0;
+    send_window(20, 10);
+    send_window(30, 10);
+    wait_stream_sent();
+    core_cycles(200);
+    sticky_must_clear = '0;
+    sticky_must_set[STICKY_FILL_STALL] = 1;
+    cfg_read(REG_STATUS, data);
+    if (!data[STICKY_FILL_STALL]) begin
+      fail($sformatf("STATUS %h lacks FILL_STALL with the queue full", data));
+    end
+    invalidate(7'h00, done_cycle);
+
+    // a clear meets the set while the queue stays full, and the bit stays
+    cfg_write(REG_STATUS, 32'h4);
+    expect_register(REG_STATUS, data);
+    cfg_write(REG_STATUS, 32'h3);
+    expect_register(REG_STATUS, data);
+
+    // once the queue drains, a write of 1 clears it and a write of 0 leaves it
+    @(negedge noc_clk);
+    noc_rst_n = 1'b1;
+    wait_quiet(300);
+    cfg_write(REG_STATUS, 32'hB);
+    expect_register(REG_STATUS, 32'h4);
+    sticky_must_set = '0;
+    cfg_write(REG_STATUS, 32'h4);
+    sticky_must_clear[STICKY_FILL_STALL] = 1;
+    expect_register(REG_STATUS, 32'h0);
+    invalidate(7'h00, done_cycle);
+
+    // fills that never fill the queue leave it clear
+    send_window(40, 20);
+    wait_quiet(300);
+    expect_register(REG_STATUS, 32'h0);
+    sticky_must_clear = '0;
+  endtask
+
+  // after the fine pass ends, PROTECT no longer keeps a reference
+  task automatic run_fine_pass();
+    int keys [$];
+    int per_slice [SLICES];
+    int mark;
+    stream_push(pkt_pass(4, 1));
+    cfg_write(REG_PROTECT, 32'hC);
+    expect_register(REG_FINE_PASS, 32'h0);
+    expect_register(REG_PROTECT, 32'hC);
+    mark = ar_keys.size();
+    send_segment_paced(25, 40);
+    wait_quiet(200);
+    if (ars_of_ref_since(5, mark) == 0) begin
+      fail("ref 5 evicted no tile of ref 4 after its fine pass ended");
+    end
+    segment_keys(keys, 25, 5);
+    probe_slices(keys, per_slice, 1, "ref 5 after the fine pass");
+    check_counters(1);
+  endtask
--- /dev/null
+++ b/tb/rwp_pred_tb_b0.svh
@@ -0,0 +1,148 @@
+  // fine-pass register as seen at the edge before
+  logic       fine_last_valid = 1'b0;
+  logic [2:0] fine_last_ref = '0;
+  int         fine_edges [$];
+  int         open_edges [$];
+  bit         offset_seen [int];
+
+  // margin test counts
+  int margin_offers [2];
+  int margin_grants_before;
+
+  function automatic bit prot_matches();
+    return fp_prot_valid == fine_last_valid && (!fine_last_valid || fp_prot_ref == fine_last_ref);
+  endfunction
+
+  // edges at which the fine-pass register changed, outside reset
+  function automatic void sample_fine();
+    if (core_rst_n && {fine_valid, fine_ref} !== {fine_last_valid, fine_last_ref}) begin
+      fine_edges.push_back(edge_count);
+      foreach (open_edges[i]) begin
+        if (open_edges[i] >= edge_count - 2) begin
+          offset_seen[open_edges[i] - edge_count] = 1'b1;
+        end
+      end
+    end
+    fine_last_valid = fine_valid;
+    fine_last_ref = fine_ref;
+    while (fine_edges.size() > 0 && fine_edges[0] < edge_count - 64) begin
+      void'(fine_edges.pop_front());
+    end
+    while (open_edges.size() > 0 && open_edges[0] < edge_count - 2) begin
+      void'(open_edges.pop_front());
+    end
+  endfunction
+
+  // no allocation at edges F + 2 to F + 10 after a change at edge F
+  function automatic void guard_choices(ref int choices [$], input int d);
+    bit could;
+    bit held;
+    could = 1'b0;
+    foreach (choices[i]) begin
+      could = could || choices[i] >= 0;
+    end
+    if (could) begin
+      open_edges.push_back(d);
+    end
+    held = 1'b0;
+    foreach (fine_edges[i]) begin
+      if (could && d - fine_edges[i] <= 64) begin
+        offset_seen[d - fine_edges[i]] = 1'b1;
+      end
+      held = held || (d >= fine_edges[i] + 2 && d <= fine_edges[i] + 10);
+    end
+    if (held) begin
+      choices.delete();
+      choices.push_back(-1);
+    end
+  endfunction
+
+  // answers of the margin and fine-pass tests
+  function automatic void b0_answer(ref answer_t a, input row_t row, input int index);
+    int s;
+    int margin;
+    case (policy)
+      // every other row finds column 0 missing, with one scored victim 1 or 2 below its weight
+      "margin": begin
+        if (index % 2 == 0) begin
+          margin = (index / 2) % 2 == 0 ? 2 : 1;
+          set_missing(a, row, 0);
+          s = row.tx % 4;
+          offer(a, s, (index / 2) % BANKS, 1'b0, index % 16, row.weight - margin);
+          margin_offers[margin - 1]++;
+        end
+      end
+      // every row has a free victim, in a bank that no row of the last 27 used
+      "fine_pass": begin
+        set_missing(a, row, index % 4);
+        s = (row.tx + index % 4) % 4;
+        offer(a, s, (index / 4) % BANKS, 1'b1, index % 16, 0);
+      end
+      default: begin
+      end
+    endcase
+  endfunction
+
+  // margins of exactly 1 and 2 against the row's weight
+  task automatic run_margin();
+    for (int r = 0; r < REFS; r++) begin
+      cfg_quota[r*QUOTA_W +: QUOTA_W] = 5'd16;
+    end
+    wait_edges(16);
+    settle();
+    margin_grants_before = grants_seen;
+    policy = "margin";
+    for (int k = 0; k < 6; k++) begin
+      single_candidate(7'b0000001, 0, 48 * k - 96, 16 * k);
+    end
+    policy = "random";
+    settle();
+    if (margin_offers[0] == 0 || margin_offers[1] == 0) begin
+      fail($sformatf("margin test offered %0d victims at 1 and %0d at 2", margin_offers[0], margin_offers[1]));
+    end
+    if (grants_seen - margin_grants_before != margin_offers[1]) begin
+      fail($sformatf("%0d allocations for %0d victims at a margin of 2", grants_seen - margin_grants_before,
+                     margin_offers[1]));
+    end
+    $display("margin: %0d victims at 1 kept, %0d at 2 evicted", margin_offers[0], margin_offers[1]);
+  endtask
+
+  // a PASS packet taken at every distance from the last rows of a superblock, then a superblock after it
+  task automatic run_fine_pass();
+    cfg_prot_valid = 1'b1;
+    cfg_prot_ref = 3'd0;
+    for (int r = 0; r < REFS; r++) begin
+      cfg_quota[r*QUOTA_W +: QUOTA_W] = 5'd16;
+    end
+    wait_edges(16);
+    policy = "fine_pass";
+    for (int gap = 0; gap < 16; gap++) begin
+      settle();
+      send_frame_with(7'b1000000, 1);
+      words.push_back(pkt_coloc(6, 1, 0, 0));
+      words.push_back(pkt_superblock(8 + 6 * gap, 20));
+      do begin
+        step();
+      end while (words.size() > 0 || expected.size() > 0);
+      wait_edges(gap);
+      words.push_back(pkt_pass(gap % 6, gap % 5 == 4 ? 1 : 0));
+      words.push_back(pkt_coloc(6, 1, 0, 0));
+      words.push_back(pkt_superblock(11 + 6 * gap, 20));
+    end
+    policy = "random";
+    settle();
+
+    // the PASS packet waits for the rows before it, so no allocation falls 3 to 10 edges after it
+    for (int k = -2; k <= 2; k++) begin
+      if (!offset_seen.exists(k)) begin
+        fail($sformatf("no allocation offered %0d edges after a change of the fine pass", k));
+      end
+    end
+    foreach (offset_seen[k]) begin
+      if (k >= 11) begin
+        $display("fine pass: allocations offered 2 to -2 edges after a change, and first again %0d edges after", k);
+        return;
+      end
+    end
+    fail("no allocation offered after the guard");
+  endtask
--- /dev/null
+++ b/tb/rwp_hub_tb.sv
@@ -0,0 +1,284 @@
+`timescale 1ns/1ps
+
+module rwp_hub_tb;
+
+  import rwp_pkg::*;
+
+  localparam logic [7:0] REG_STATUS = 8'h20;
+
+  real period_ns = 0.8333;
+  logic clk = 1'b0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever #(period_ns / 2.0) clk = ~clk;
+  end
+
+  // design ports
+  logic                    rst_n = 1'b0;
+  logic                    cand_valid = 1'b0;
+  logic [63:0]             cand_data = '0;
+  logic                    cand_ready;
+  logic                    stat_valid;
+  logic [63:0]             stat_data;
+  logic                    stat_ready = 1'b1;
+  logic                    pc_valid;
+  logic [63:0]             pc_data;
+  logic                    pc_credit = 1'b0;
+  logic [REFS*QUOTA_W-1:0] cfg_quota;
+  logic                    cfg_prot_valid;
+  logic [2:0]              cfg_prot_ref;
+  logic                    fine_valid = 1'b0;
+  logic [2:0]              fine_ref = '0;
+  logic                    inv_valid;
+  logic [6:0]              inv_refs;
+  logic [2*REFS*32-1:0]    base;
+  logic                    fill_issued = 1'b0;
+  logic                    fill_error = 1'b0;
+  logic                    axi_error = 1'b0;
+  logic                    noc_reset_seen = 1'b0;
+  logic                    queue_full = 1'b0;
+  logic [SLICES-1:0]       fill_done = '0;
+  logic [PORTS-1:0]        read_hit = '0;
+  logic [PORTS-1:0]        read_miss = '0;
+  logic                    pin_valid;
+  logic                    busy;
+
+  rwp_top_config dut (
+    .clk(clk),
+    .free_clk(clk),
+    .*
+  );
+
+  // run state
+  string test_name = "stall";
+  int errors = 0;
+  int edge_count = 0;
+  logic [63:0] packets [$];
+
+  task automatic fail(input string message);
+    errors++;
+    $display("%t ERROR edge %0d: %s", $realtime, edge_count, message);
+  endtask
+
+  task automatic finish_run();
+    $display("FIGURE cycles %0d", edge_count);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%s: %0d mismatches", test_name, errors);
+      $display("BENCH FAIL");
+      $error("test %s failed", test_name);
+    end
+    $finish;
+  endtask
+
+  always @(posedge clk) begin
+    edge_count <= edge_count + 1;
+    if (rst_n && stat_valid && stat_ready) begin
+      packets.push_back(stat_data);
+    end
+  end
+
+  // inputs change between edges
+  task automatic cycles(input int count);
+    repeat (count) @(negedge clk);
+  endtask
+
+  // the word is on the pins for the next edge only
+  task automatic present(input logic [63:0] word);
+    if (!cand_ready) begin
+      fail("cand_ready low with the hub idle");
+    end
+    cand_valid = 1'b1;
+    cand_data = word;
+    cycles(1);
+    cand_valid = 1'b0;
+    cand_data = '0;
+  endtask
+
+  function automatic logic [63:0] cfg_write(input logic [7:0] address, input logic [31:0] data);
+    return {PKT_CFG_WRITE, 12'd0, address, 8'd0, data};
+  endfunction
+
+  task automatic read_status(output logic [7:0] value);
+    logic [63:0] word;
+    packets.delete();
+    present({PKT_CFG_READ, 12'd0, REG_STATUS, 40'd0});
+    cycles(12);
+    if (packets.size() != 1) begin
+      fail($sformatf("%0d status packets for one CFG_READ", packets.size()));
+      value = 'x;
+      return;
+    end
+    word = packets.pop_front();
+    if (word[63:60] != STAT_READ_DATA || word[47:40] != REG_STATUS || word[31:8] != '0) begin
+      fail($sformatf("READ_DATA %h for STATUS", word));
+    end
+    if (word[55:48] != word[7:0]) begin
+      fail($sformatf("sticky field %b and STATUS %b differ with nothing going on", word[55:48], word[7:0]));
+    end
+    value = word[7:0];
+  endtask
+
+  task automatic expect_status(input logic [7:0] expected, input string what);
+    logic [7:0] value;
+    read_status(value);
+    if (value !== expected) begin
+      fail($sformatf("%s: STATUS %b, expected %b", what, value, expected));
+    end
+  endtask
+
+  task automatic clear_all();
+    present(cfg_write(REG_STATUS, 32'hFF));
+    cycles(4);
+    expect_status(8'h00, "after clearing");
+  endtask
+
+  // the registered full flag, high for each length in turn
+  task automatic full_runs(input int lengths [$]);
+    foreach (lengths[i]) begin
+      if (i > 0) begin
+        queue_full = 1'b0;
+        cycles(1);
+      end
+      queue_full = 1'b1;
+      cycles(lengths[i]);
+    end
+    queue_full = 1'b0;
+    cycles(4);
+  endtask
+
+  task automatic run_stall();
+    int lengths [$];
+    clear_all();
+    for (int length = 1; length <= 20; length++) begin
+      full_runs('{length});
+      expect_status(length >= 16 ? 8'h04 : 8'h00, $sformatf("flag high for %0d cycles", length));
+      clear_all();
+    end
+
+    // the cycles must run without a break
+    full_runs('{15, 15});
+    expect_status(8'h00, "flag high for 15 cycles twice");
+    full_runs('{8, 1, 15});
+    expect_status(8'h00, "flag high for 8, 1 and 15 cycles");
+    full_runs('{8, 1, 16});
+    expect_status(8'h04, "flag high for 8, 1 and 16 cycles");
+    clear_all();
+
+    // a long stall sets the bit once, and other sticky bits are independent
+    full_runs('{300});
+    axi_error = 1'b1;
+    cycles(1);
+    axi_error = 1'b0;
+    cycles(2);
+    expect_status(8'h05, "after a long stall and an AXI error");
+    present(cfg_write(REG_STATUS, 32'h01));
+    cycles(4);
+    expect_status(8'h04, "after clearing AXI_ERROR");
+
+    // a core reset clears the bit and the count
+    queue_full = 1'b1;
+    cycles(10);
+    queue_full = 1'b0;
+    rst_n = 1'b0;
+    cycles(3);
+    rst_n = 1'b1;
+    cycles(6);
+    expect_status(8'h00, "after a core reset");
+    full_runs('{6});
+    expect_status(8'h00, "flag high for 6 cycles after 10 before a reset");
+  endtask
+
+  // a clear whose word is sampled at edge W applies at edge W + 2
+  localparam int WRITE_DELAY = 2;
+
+  // writes of 1 at every distance from a set, which wins when both fall on one edge
+  task automatic run_clear();
+    int write_edge;
+    int set_edge;
+    bit expected;
+    clear_all();
+
+    // AXI_ERROR sets at the edge that samples its input high, which times the write
+    for (int offset = -3; offset <= 3; offset++) begin
+      clear_all();
+      fork
+        begin
+          cycles(5);
+          axi_error = 1'b1;
+          set_edge = edge_count + 1;
+          cycles(1);
+          axi_error = 1'b0;
+        end
+        begin
+          cycles(5 + offset - WRITE_DELAY);
+          write_edge = edge_count + 1;
+          present(cfg_write(REG_STATUS, 32'h01));
+        end
+      join
+      cycles(6);
+      expected = write_edge + WRITE_DELAY <= set_edge;
+      expect_status({7'd0, expected}, $sformatf("AXI_ERROR set at edge %0d, clear at edge %0d", set_edge,
+                                                write_edge + WRITE_DELAY));
+    end
+
+    // FILL_STALL sets at the edge that ends the flag's 16th cycle
+    for (int offset = -3; offset <= 3; offset++) begin
+      clear_all();
+      fork
+        begin
+          cycles(5);
+          queue_full = 1'b1;
+          set_edge = edge_count + 16;
+          cycles(16);
+          queue_full = 1'b0;
+        end
+        begin
+          cycles(20 + offset - WRITE_DELAY);
+          write_edge = edge_count + 1;
+          present(cfg_write(REG_STATUS, 32'h04));
+        end
+      join
+      cycles(6);
+      expected = write_edge + WRITE_DELAY <= set_edge;
+      expect_status({5'd0, expected, 2'd0}, $sformatf("FILL_STALL set at edge %0d, clear at edge %0d", set_edge,
+                                                     write_edge + WRITE_DELAY));
+    end
+
+    // while the flag stays high every clear meets a set, and the first after it clears
+    clear_all();
+    queue_full = 1'b1;
+    cycles(40);
+    present(cfg_write(REG_STATUS, 32'h04));
+    cycles(3);
+    queue_full = 1'b0;
+    cycles(3);
+    expect_status(8'h04, "clear while the flag stays high");
+    present(cfg_write(REG_STATUS, 32'h04));
+    cycles(4);
+    expect_status(8'h00, "clear after the flag fell");
+  endtask
+
+  initial begin
+    #(20us);
+    fail("watchdog: the run did not finish");
+    finish_run();
+  end
+
+  initial begin
+    $timeformat(-9, 1, " ns", 12);
+    void'($value$plusargs("test=%s", test_name));
+    cycles(4);
+    rst_n = 1'b1;
+    cycles(6);
+    case (test_name)
+      "stall": run_stall();
+      "clear": run_clear();
+      default: fail({"unknown test ", test_name});
+    endcase
+    finish_run();
+  end
+
+endmodule
--- /dev/null
+++ b/tb/rwp_hub_tb.f
@@ -0,0 +1,4 @@
+rtl/common/rwp_pkg.sv
+rtl/top/rwp_top_fifo.sv
+rtl/top/rwp_top_config.sv
+tb/rwp_hub_tb.sv
