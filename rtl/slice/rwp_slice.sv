module rwp_slice
  import rwp_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]    scan_out,
  input  logic [1:0]                 slice_id,
  input  logic [PORTS-1:0]           lk_valid,
  input  logic [PORTS*TAG_W-1:0]     lk_tag,
  input  logic [PORTS*4-1:0]         lk_row,
  input  logic [PORTS*SEQ_W-1:0]     lk_seq,
  output logic [PORTS-1:0]           rs_valid,
  output logic [PORTS-1:0]           rs_hit,
  output logic [PORTS*SEQ_W-1:0]     rs_seq,
  output logic [PORTS*ROW_W-1:0]     rs_data,
  input  logic                       fp_valid,
  input  logic [2:0]                 fp_ref,
  input  logic                       fp_level,
  input  logic [8:0]                 fp_ty,
  input  logic [8:0]                 fp_tx,
  input  logic [3:0]                 fp_span,
  input  logic [SCORE_W-1:0]         fp_weight,
  input  logic [QUOTA_W-1:0]         fp_quota,
  input  logic                       fp_prot_valid,
  input  logic [2:0]                 fp_prot_ref,
  input  logic                       sb_halve,
  output logic                       pr_valid,
  output logic [3:0]                 pr_present,
  output logic [BANKS-1:0]           vc_valid,
  output logic [BANKS-1:0]           vc_free,
  output logic [BANKS*4-1:0]         vc_slot,
  output logic [BANKS*SCORE_W-1:0]   vc_score,
  input  logic                       al_valid,
  input  logic [ENTRY_W-1:0]         al_entry,
  input  logic [TAG_W-1:0]           al_tag,
  input  logic [SCORE_W-1:0]         al_score,
  input  logic                       inv_valid,
  input  logic [REFS-1:0]            inv_refs,
  input  logic [LANES-1:0]           fw_valid,
  input  logic [LANES*ENTRY_W-1:0]   fw_entry,
  input  logic [LANES*4-1:0]         fw_row,
  input  logic [LANES*ROW_W-1:0]     fw_data,
  output logic [LANES-1:0]           fw_credit,
  input  logic                       fr_valid,
  input  logic [ENTRY_W-1:0]         fr_entry,
  output logic                       fill_done_valid,
  output logic [ENTRY_W-1:0]         fill_done_entry
);

  logic                       reset_n;
  logic                       clock_enable;
  logic                       clk;
  logic                       pin_valid;
  logic                       busy;
  logic                       busy_hold;

  logic [1:0]                 slice_id_q;
  logic [PORTS-1:0]           lk_valid_q;
  logic [PORTS*TAG_W-1:0]     lk_tag_q;
  logic [PORTS*4-1:0]         lk_row_q;
  logic [PORTS*SEQ_W-1:0]     lk_seq_q;
  logic                       fp_valid_q;
  logic [2:0]                 fp_ref_q;
  logic                       fp_level_q;
  logic [8:0]                 fp_ty_q;
  logic [8:0]                 fp_tx_q;
  logic [3:0]                 fp_span_q;
  logic [SCORE_W-1:0]         fp_weight_q;
  logic [QUOTA_W-1:0]         fp_quota_q;
  logic                       fp_prot_valid_q;
  logic [2:0]                 fp_prot_ref_q;
  logic                       sb_halve_q;
  logic                       al_valid_q;
  logic [ENTRY_W-1:0]         al_entry_q;
  logic [TAG_W-1:0]           al_tag_q;
  logic [SCORE_W-1:0]         al_score_q;
  logic                       inv_valid_q;
  logic [REFS-1:0]            inv_refs_q;
  logic [LANES-1:0]           fw_valid_q;
  logic [LANES*ENTRY_W-1:0]   fw_entry_q;
  logic [LANES*4-1:0]         fw_row_q;
  logic [LANES*ROW_W-1:0]     fw_data_q;
  logic                       fr_valid_q;
  logic [ENTRY_W-1:0]         fr_entry_q;

  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES*TAG_W-1:0]   entry_tag;
  logic [ENTRIES-1:0]         entry_kill;
  logic [ENTRIES*SCORE_W-1:0] entry_score;
  logic [ENTRIES-1:0]         victim_any;
  logic [ENTRIES-1:0]         victim_own;
  logic [ENTRIES-1:0]         victim_free;
  logic [ENTRIES-1:0]         quota_member;
  logic [BANKS*5-1:0]         present_bank;
  logic [ENTRIES-1:0]         entry_closed;
  logic [6:0]                 column_base;
  logic [4:0]                 column_enable;
  logic                       stage3_valid;
  logic [QUOTA_W-1:0]         stage2_quota;
  logic                       footprint_busy;

  logic [PORTS-1:0]           stage_valid;
  logic [PORTS*ENTRIES-1:0]   stage_hits;
  logic [PORTS*4-1:0]         stage_row;
  logic [PORTS*SEQ_W-1:0]     stage_seq;
  logic [PORTS*3-1:0]         stage_reference;

  logic [BANKS-1:0]           bank_request [PORTS];
  logic [BANKS*8-1:0]         bank_word [PORTS];
  logic [BANKS-1:0]           bank_served [PORTS];
  logic [PORTS-1:0]           out_valid;
  logic [PORTS-1:0]           out_hit;
  logic [SEQ_W-1:0]           out_seq [PORTS];
  logic [BANKS-1:0]           out_select [PORTS];
  logic [PORTS-1:0]           queue_busy;

  logic [BANKS-1:0]           fill_valid;
  logic [BANKS-1:0]           fill_block;
  logic [BANKS-1:0]           fill_drop;
  logic [BANKS*8-1:0]         fill_address;
  logic [BANKS*ROW_W-1:0]     fill_data;
  logic [BANKS-1:0]           fill_retire;
  logic [BANKS-1:0]           retire_valid;
  logic [BANKS*4-1:0]         retire_slot;
  logic                       pool_busy;
  logic [BANKS-1:0]           done_valid;
  logic [BANKS*4-1:0]         done_slot;
  logic                       done_busy;

  logic [ROW_W-1:0]           bank_rdata [BANKS];

  // reset pin on the free clock
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // root clock gate
  // the enable comes from few registers only, because the gate's clock leads the registers' by the whole tree below it
  assign clock_enable = !reset_n || pin_valid || busy_hold;

  rwp_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  assign scan_out = '0;

  // pin registers on the free clock
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lk_valid_q <= '0;
      fp_valid_q <= 1'b0;
      sb_halve_q <= 1'b0;
      al_valid_q <= 1'b0;
      inv_valid_q <= 1'b0;
      fw_valid_q <= '0;
      fr_valid_q <= 1'b0;
    end else begin
      lk_valid_q <= lk_valid;
      fp_valid_q <= fp_valid;
      sb_halve_q <= sb_halve;
      al_valid_q <= al_valid;
      inv_valid_q <= inv_valid;
      fw_valid_q <= fw_valid;
      fr_valid_q <= fr_valid;
    end
  end

  // lookup, allocation and fill-row fields load every cycle, because a valid bit on the
  // load enables of their pin registers left too little of the input budget;
  // the next stage reads them only in the cycle after their valid was captured
  always_ff @(posedge core_clk) begin
    lk_tag_q <= lk_tag;
    lk_row_q <= lk_row;
    lk_seq_q <= lk_seq;
    al_entry_q <= al_entry;
    al_tag_q <= al_tag;
    al_score_q <= al_score;
    fw_entry_q <= fw_entry;
    fw_row_q <= fw_row;
  end

  always_ff @(posedge core_clk) begin
    if (fp_valid) begin
      fp_ref_q <= fp_ref;
      fp_level_q <= fp_level;
      fp_ty_q <= fp_ty;
      fp_tx_q <= fp_tx;
      fp_span_q <= fp_span;
      fp_weight_q <= fp_weight;
      fp_quota_q <= fp_quota;
      fp_prot_valid_q <= fp_prot_valid;
      fp_prot_ref_q <= fp_prot_ref;
    end
    if (inv_valid) begin
      inv_refs_q <= inv_refs;
    end
    if (fr_valid) begin
      fr_entry_q <= fr_entry;
    end
  end

  // fill data loads every cycle to keep fw_valid off 256 load enables
  // the pool copies a row only on fw_valid_q
  always_ff @(posedge core_clk) begin
    fw_data_q <= fw_data;
  end

  // tied slice index
  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
  end

  // directory, scores and footprints
  rwp_slice_footprint u_footprint (
    .clk(clk),
    .reset_n(reset_n),
    .slice_id(slice_id_q),
    .fp_valid(fp_valid_q),
    .fp_tx(fp_tx_q),
    .fp_span(fp_span_q),
    .fp_quota(fp_quota_q),
    .present_bank(present_bank),
    .column_base(column_base),
    .column_enable(column_enable),
    .stage3_valid(stage3_valid),
    .stage2_quota(stage2_quota),
    .pr_valid(pr_valid),
    .pr_present(pr_present),
    .busy(footprint_busy)
  );

  rwp_slice_directory u_directory (
    .clk(clk),
    .reset_n(reset_n),
    .fp_valid(fp_valid_q),
    .fp_ref(fp_ref_q),
    .fp_level(fp_level_q),
    .fp_ty(fp_ty_q),
    .fp_weight(fp_weight_q),
    .fp_prot_valid(fp_prot_valid_q),
    .fp_prot_ref(fp_prot_ref_q),
    .sb_halve(sb_halve_q),
    .column_base(column_base),
    .column_enable(column_enable),
    .al_valid(al_valid_q),
    .al_entry(al_entry_q),
    .al_tag(al_tag_q),
    .al_score(al_score_q),
    .inv_valid(inv_valid_q),
    .inv_refs(inv_refs_q),
    .fr_valid(fr_valid_q),
    .fr_entry(fr_entry_q),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .entry_valid(entry_valid),
    .entry_tag(entry_tag),
    .entry_kill(entry_kill),
    .entry_closed(entry_closed),
    .entry_score(entry_score),
    .victim_any(victim_any),
    .victim_own(victim_own),
    .victim_free(victim_free),
    .quota_member(quota_member),
    .present_bank(present_bank),
    .done_valid(done_valid),
    .done_slot(done_slot)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_victim
    rwp_slice_victim u_victim (
      .clk(clk),
      .reset_n(reset_n),
      .stage3_valid(stage3_valid),
      .stage2_quota(stage2_quota),
      .victim_any(victim_any[b*SLOTS +: SLOTS]),
      .victim_own(victim_own[b*SLOTS +: SLOTS]),
      .victim_free(victim_free[b*SLOTS +: SLOTS]),
      .quota_member(quota_member[b*SLOTS +: SLOTS]),
      .score(entry_score[b*SLOTS*SCORE_W +: SLOTS*SCORE_W]),
      .vc_valid(vc_valid[b]),
      .vc_free(vc_free[b]),
      .vc_slot(vc_slot[b*4 +: 4]),
      .vc_score(vc_score[b*SCORE_W +: SCORE_W])
    );
  end

  // lookups and retry queues
  rwp_slice_lookup u_lookup (
    .clk(clk),
    .reset_n(reset_n),
    .lk_valid(lk_valid_q),
    .lk_tag(lk_tag_q),
    .lk_row(lk_row_q),
    .lk_seq(lk_seq_q),
    .entry_valid(entry_valid),
    .entry_kill(entry_kill),
    .entry_tag(entry_tag),
    .stage_valid(stage_valid),
    .stage_hits(stage_hits),
    .stage_row(stage_row),
    .stage_seq(stage_seq),
    .stage_reference(stage_reference)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rwp_slice_read_queue u_queue (
      .clk(clk),
      .reset_n(reset_n),
      .stage_valid(stage_valid[p]),
      .stage_hits(stage_hits[p*ENTRIES +: ENTRIES]),
      .stage_row(stage_row[p*4 +: 4]),
      .stage_seq(stage_seq[p*SEQ_W +: SEQ_W]),
      .stage_reference(stage_reference[p*3 +: 3]),
      .al_valid(al_valid_q),
      .al_entry(al_entry_q),
      .inv_valid(inv_valid_q),
      .inv_refs(inv_refs_q),
      .bank_served(bank_served[p]),
      .bank_request(bank_request[p]),
      .bank_word(bank_word[p]),
      .out_valid(out_valid[p]),
      .out_hit(out_hit[p]),
      .out_seq(out_seq[p]),
      .out_select(out_select[p]),
      .busy(queue_busy[p])
    );
  end

  // fill rows
  rwp_slice_fill_pool u_fill_pool (
    .clk(clk),
    .reset_n(reset_n),
    .fw_valid(fw_valid_q),
    .fw_entry(fw_entry_q),
    .fw_row(fw_row_q),
    .fw_data(fw_data_q),
    .entry_closed(entry_closed),
    .entry_tag(entry_tag),
    .inv_valid(inv_valid_q),
    .inv_refs(inv_refs_q),
    .fill_retire(fill_retire),
    .fill_valid(fill_valid),
    .fill_block(fill_block),
    .fill_drop(fill_drop),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .fw_credit(fw_credit),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .busy(pool_busy)
  );

  rwp_slice_fill_done u_fill_done (
    .clk(clk),
    .reset_n(reset_n),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .fill_done_valid(fill_done_valid),
    .fill_done_entry(fill_done_entry),
    .busy(done_busy)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0]   request;
    logic [PORTS*8-1:0] word;
    logic [PORTS-1:0]   served;
    logic               ram_enable;
    logic               ram_write;
    logic [7:0]         ram_address;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign request[p] = bank_request[p][b];
      assign word[p*8 +: 8] = bank_word[p][b*8 +: 8];
      assign bank_served[p][b] = served[p];
    end

    rwp_slice_bank_arbiter u_arbiter (
      .clk(clk),
      .reset_n(reset_n),
      .request(request),
      .word(word),
      .fill_valid(fill_valid[b]),
      .fill_block(fill_block[b]),
      .fill_drop(fill_drop[b]),
      .fill_address(fill_address[b*8 +: 8]),
      .served(served),
      .fill_retire(fill_retire[b]),
      .ram_enable(ram_enable),
      .ram_write(ram_write),
      .ram_address(ram_address)
    );

    rwp_bank_ram u_bank (
      .clk(clk),
      .ce(ram_enable),
      .we(ram_write),
      .addr(ram_address),
      .wdata(fill_data[b*ROW_W +: ROW_W]),
      .rdata(bank_rdata[b])
    );
  end

  // read crossbar and response pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rs_valid <= '0;
      rs_hit <= '0;
    end else begin
      rs_valid <= out_valid;
      rs_hit <= out_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic [ROW_W-1:0] row;
      row = '0;
      for (int b = 0; b < BANKS; b++) begin
        row = row | (out_select[p][b] ? bank_rdata[b] : '0);
      end
      rs_data[p*ROW_W +: ROW_W] <= row;
      rs_seq[p*SEQ_W +: SEQ_W] <= out_seq[p];
    end
  end

  // captured inputs and anything in flight keep the clock running
  assign pin_valid = (|lk_valid_q) || fp_valid_q || sb_halve_q || al_valid_q || inv_valid_q || (|fw_valid_q) || fr_valid_q;
  assign busy = (|stage_valid) || (|queue_busy) || (|rs_valid) || footprint_busy || pool_busy || done_busy;

  // busy a cycle late is enough, because new work starts only from a pin register, which enables the gate itself
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_hold <= 1'b0;
    end else begin
      busy_hold <= pin_valid || busy;
    end
  end

endmodule
