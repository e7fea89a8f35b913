module rwp_pred
  import rwp_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic [PRED_CHAINS-1:0]    scan_in,
  output logic [PRED_CHAINS-1:0]    scan_out,

  input  logic                      pc_valid,
  input  logic [63:0]               pc_data,
  output logic                      pc_credit,

  input  logic [REFS*QUOTA_W-1:0]   cfg_quota,
  input  logic                      cfg_prot_valid,
  input  logic [2:0]                cfg_prot_ref,
  output logic                      fine_valid,
  output logic [2:0]                fine_ref,

  output logic                      fp_valid,
  output logic [2:0]                fp_ref,
  output logic                      fp_level,
  output logic [8:0]                fp_ty,
  output logic [8:0]                fp_tx,
  output logic [3:0]                fp_span,
  output logic [SCORE_W-1:0]        fp_weight,
  output logic [QUOTA_W-1:0]        fp_quota,
  output logic                      fp_prot_valid,
  output logic [2:0]                fp_prot_ref,
  output logic                      sb_halve,

  input  logic [SLICES-1:0]         pr_valid,
  input  logic [4*SLICES-1:0]       pr_present,
  input  logic [SLICES*BANKS-1:0]   vc_valid,
  input  logic [SLICES*BANKS-1:0]   vc_free,
  input  logic [4*SLICES*BANKS-1:0] vc_slot,
  input  logic [8*SLICES*BANKS-1:0] vc_score,

  output logic [SLICES-1:0]         al_valid,
  output logic [ENTRY_W-1:0]        al_entry,
  output logic [TAG_W-1:0]          al_tag,
  output logic [SCORE_W-1:0]        al_score,

  output logic                      fq_valid,
  output logic [1:0]                fq_slice,
  output logic [ENTRY_W-1:0]        fq_entry,
  output logic [2:0]                fq_ref,
  output logic                      fq_level,
  output logic [8:0]                fq_tx,
  output logic [8:0]                fq_ty,
  input  logic                      fq_credit
);

  assign scan_out = '0;

  // reset pin register on the free clock
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // root clock gate
  // the gate's clock leads the registers' by the tree below it, so the enable comes from free-clock registers only
  logic clk;
  logic clock_enable;
  logic pin_valid;
  logic busy;
  logic busy_hold;
  logic intake_busy;
  logic sequencer_busy;
  logic rows_busy;
  logic alloc_busy;
  logic protect_busy;
  logic row_valid;

  assign clock_enable = !rst_n || pin_valid || busy_hold;

  rwp_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  // pin registers on the free clock, for inputs that can arrive while idle
  logic                      pc_valid_q;
  logic [63:0]               pc_data_q;
  logic                      fq_credit_q;
  logic                      cfg_prot_valid_q;
  logic [2:0]                cfg_prot_ref_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pc_valid_q <= 1'b0;
      fq_credit_q <= 1'b0;
    end else begin
      pc_valid_q <= pc_valid;
      fq_credit_q <= fq_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    pc_data_q <= pc_data;
    cfg_prot_valid_q <= cfg_prot_valid;
    cfg_prot_ref_q <= cfg_prot_ref;
  end

  // pin registers on the gated clock
  // slice answers come only for rows in flight, and the quota is read only while rows are sent,
  // so the clock has been running for some cycles whenever these registers are used
  logic [REFS*QUOTA_W-1:0]   cfg_quota_q;
  logic [SLICES-1:0]         pr_valid_q;
  logic [4*SLICES-1:0]       pr_present_q;
  logic [SLICES*BANKS-1:0]   vc_valid_q;
  logic [SLICES*BANKS-1:0]   vc_free_q;
  logic [4*SLICES*BANKS-1:0] vc_slot_q;
  logic [8*SLICES*BANKS-1:0] vc_score_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_valid_q <= '0;
    end else begin
      pr_valid_q <= pr_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_quota_q <= cfg_quota;
    pr_present_q <= pr_present;
    vc_valid_q <= vc_valid;
    vc_free_q <= vc_free;
    vc_slot_q <= vc_slot;
    vc_score_q <= vc_score;
  end

  // captured inputs and anything in flight keep the clock running
  assign pin_valid = pc_valid_q || fq_credit_q;
  assign busy = intake_busy || sequencer_busy || rows_busy || row_valid || alloc_busy || protect_busy;

  // busy_hold runs on the free clock so that a protect change while idle also opens the gate.
  // a cycle late is enough, because work starts only from a pin register or a busy unit
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy_hold <= 1'b0;
    end else begin
      busy_hold <= pin_valid || busy;
    end
  end

  // candidate-stream queue
  logic        head_valid;
  logic [63:0] head_data;
  logic        pop;

  rwp_pred_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(pc_valid_q),
    .in_data(pc_data_q),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .credit(pc_credit),
    .busy(intake_busy)
  );

  // above-row vector store
  logic [1:0]       ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [63:0]      ram_wdata;
  logic [1:0][63:0] ram_rdata;

  rwp_vec_ram u_above0 (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata[0])
  );

  rwp_vec_ram u_above1 (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata[1])
  );

  // packet decode and candidate vectors
  logic                       rows_start;
  logic [6:0]                 sb_x;
  logic [6:0]                 sb_y;
  logic [REFS-1:0][4:0]       candidate_ok;
  logic [4:0][REFS-1:0][31:0] candidate_mv;

  rwp_pred_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata),
    .fine_valid(fine_valid),
    .fine_ref(fine_ref),
    .sb_halve(sb_halve),
    .rows_start(rows_start),
    .rows_busy(rows_busy),
    .sb_x(sb_x),
    .sb_y(sb_y),
    .candidate_ok(candidate_ok),
    .candidate_mv(candidate_mv),
    .busy(sequencer_busy)
  );

  // footprint rows
  logic [2:0]         row_ref;
  logic               row_level;
  logic [8:0]         row_ty;
  logic [8:0]         row_tx;
  logic [3:0]         row_span;
  logic [SCORE_W-1:0] row_weight;

  rwp_pred_rows u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .start(rows_start),
    .sb_x(sb_x),
    .sb_y(sb_y),
    .candidate_ok(candidate_ok),
    .candidate_mv(candidate_mv),
    .quota(cfg_quota_q),
    .busy(rows_busy),
    .fp_valid(fp_valid),
    .fp_ref(fp_ref),
    .fp_level(fp_level),
    .fp_ty(fp_ty),
    .fp_tx(fp_tx),
    .fp_span(fp_span),
    .fp_weight(fp_weight),
    .fp_quota(fp_quota),
    .copy_valid(row_valid),
    .copy_ref(row_ref),
    .copy_level(row_level),
    .copy_ty(row_ty),
    .copy_tx(row_tx),
    .copy_span(row_span),
    .copy_weight(row_weight)
  );

  // protected reference; revision B0 ties this select high to protect the fine-pass reference
  logic       protect_from_fine;
  logic       protect_valid;
  logic [2:0] protect_ref;
  logic       guard;

  assign protect_from_fine = 1'b0;
  assign protect_valid = protect_from_fine ? fine_valid : cfg_prot_valid_q;
  assign protect_ref = protect_from_fine ? fine_ref : cfg_prot_ref_q;

  rwp_pred_protect u_protect (
    .clk(clk),
    .rst_n(rst_n),
    .protect_valid(protect_valid),
    .protect_ref(protect_ref),
    .fp_prot_valid(fp_prot_valid),
    .fp_prot_ref(fp_prot_ref),
    .guard(guard),
    .busy(protect_busy)
  );

  // allocation
  rwp_pred_alloc u_alloc (
    .clk(clk),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_ref(row_ref),
    .row_level(row_level),
    .row_ty(row_ty),
    .row_tx(row_tx),
    .row_span(row_span),
    .row_weight(row_weight),
    .guard(guard),
    .pr_valid(pr_valid_q),
    .pr_present(pr_present_q),
    .vc_valid(vc_valid_q),
    .vc_free(vc_free_q),
    .vc_slot(vc_slot_q),
    .vc_score(vc_score_q),
    .credit_return(fq_credit_q),
    .al_valid(al_valid),
    .al_entry(al_entry),
    .al_tag(al_tag),
    .al_score(al_score),
    .fq_valid(fq_valid),
    .fq_slice(fq_slice),
    .fq_entry(fq_entry),
    .fq_ref(fq_ref),
    .fq_level(fq_level),
    .fq_tx(fq_tx),
    .fq_ty(fq_ty),
    .busy(alloc_busy)
  );

endmodule
