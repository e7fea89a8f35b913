module rwp_top
  import rwp_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      noc_clk,
  input  logic                      noc_rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,
  input  logic                      rd0_req_valid,
  output logic                      rd0_req_ready,
  input  logic [2:0]                rd0_req_ref,
  input  logic                      rd0_req_level,
  input  logic [12:0]               rd0_req_x,
  input  logic [12:0]               rd0_req_y,
  output logic                      rd0_rsp_valid,
  output logic                      rd0_rsp_hit,
  output logic [127:0]              rd0_rsp_data,
  input  logic                      rd1_req_valid,
  output logic                      rd1_req_ready,
  input  logic [2:0]                rd1_req_ref,
  input  logic                      rd1_req_level,
  input  logic [12:0]               rd1_req_x,
  input  logic [12:0]               rd1_req_y,
  output logic                      rd1_rsp_valid,
  output logic                      rd1_rsp_hit,
  output logic [127:0]              rd1_rsp_data,
  input  logic                      rd2_req_valid,
  output logic                      rd2_req_ready,
  input  logic [2:0]                rd2_req_ref,
  input  logic                      rd2_req_level,
  input  logic [12:0]               rd2_req_x,
  input  logic [12:0]               rd2_req_y,
  output logic                      rd2_rsp_valid,
  output logic                      rd2_rsp_hit,
  output logic [127:0]              rd2_rsp_data,
  input  logic                      rd3_req_valid,
  output logic                      rd3_req_ready,
  input  logic [2:0]                rd3_req_ref,
  input  logic                      rd3_req_level,
  input  logic [12:0]               rd3_req_x,
  input  logic [12:0]               rd3_req_y,
  output logic                      rd3_rsp_valid,
  output logic                      rd3_rsp_hit,
  output logic [127:0]              rd3_rsp_data,
  input  logic                      cand_valid,
  output logic                      cand_ready,
  input  logic [63:0]               cand_data,
  output logic                      stat_valid,
  input  logic                      stat_ready,
  output logic [63:0]               stat_data,
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [3:0]                axi_arid,
  output logic [39:0]               axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic [3:0]                axi_arcache,
  output logic [2:0]                axi_arprot,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [3:0]                axi_rid,
  input  logic [255:0]              axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast
);

  localparam int REQUEST_DEPTH = 4;
  localparam int PRED_SCAN = TOP_CHAINS;
  localparam int SLICE_SCAN = TOP_CHAINS + PRED_CHAINS;

  logic                          core_rst_sync_n;
  logic                          noc_rst_sync_n;
  logic                          core_gated_clk;
  logic                          root_enable;
  logic                          pin_valid;
  logic                          busy;
  logic                          busy_hold;

  logic [SLICES-1:0]                   read0_lk_valid;
  logic [SLICES*TAG_W-1:0]             read0_lk_tag;
  logic [SLICES*4-1:0]                 read0_lk_row;
  logic [SLICES*SEQ_W-1:0]             read0_lk_seq;
  logic [SLICES-1:0]                   read0_rs_valid;
  logic [SLICES-1:0]                   read0_rs_hit;
  logic [SLICES*SEQ_W-1:0]             read0_rs_seq;
  logic [SLICES*ROW_W-1:0]             read0_rs_data;
  logic                                read0_pin_valid;
  logic                                read0_busy;
  logic [SLICES-1:0]                   read1_lk_valid;
  logic [SLICES*TAG_W-1:0]             read1_lk_tag;
  logic [SLICES*4-1:0]                 read1_lk_row;
  logic [SLICES*SEQ_W-1:0]             read1_lk_seq;
  logic [SLICES-1:0]                   read1_rs_valid;
  logic [SLICES-1:0]                   read1_rs_hit;
  logic [SLICES*SEQ_W-1:0]             read1_rs_seq;
  logic [SLICES*ROW_W-1:0]             read1_rs_data;
  logic                                read1_pin_valid;
  logic                                read1_busy;
  logic [SLICES-1:0]                   read2_lk_valid;
  logic [SLICES*TAG_W-1:0]             read2_lk_tag;
  logic [SLICES*4-1:0]                 read2_lk_row;
  logic [SLICES*SEQ_W-1:0]             read2_lk_seq;
  logic [SLICES-1:0]                   read2_rs_valid;
  logic [SLICES-1:0]                   read2_rs_hit;
  logic [SLICES*SEQ_W-1:0]             read2_rs_seq;
  logic [SLICES*ROW_W-1:0]             read2_rs_data;
  logic                                read2_pin_valid;
  logic                                read2_busy;
  logic [SLICES-1:0]                   read3_lk_valid;
  logic [SLICES*TAG_W-1:0]             read3_lk_tag;
  logic [SLICES*4-1:0]                 read3_lk_row;
  logic [SLICES*SEQ_W-1:0]             read3_lk_seq;
  logic [SLICES-1:0]                   read3_rs_valid;
  logic [SLICES-1:0]                   read3_rs_hit;
  logic [SLICES*SEQ_W-1:0]             read3_rs_seq;
  logic [SLICES*ROW_W-1:0]             read3_rs_data;
  logic                                read3_pin_valid;
  logic                                read3_busy;
  logic [PORTS-1:0]                    slice0_lk_valid;
  logic [PORTS*TAG_W-1:0]              slice0_lk_tag;
  logic [PORTS*4-1:0]                  slice0_lk_row;
  logic [PORTS*SEQ_W-1:0]              slice0_lk_seq;
  logic [PORTS-1:0]                    slice0_rs_valid;
  logic [PORTS-1:0]                    slice0_rs_hit;
  logic [PORTS*SEQ_W-1:0]              slice0_rs_seq;
  logic [PORTS*ROW_W-1:0]              slice0_rs_data;
  logic                                slice0_pr_valid;
  logic [3:0]                          slice0_pr_present;
  logic [BANKS-1:0]                    slice0_vc_valid;
  logic [BANKS-1:0]                    slice0_vc_free;
  logic [BANKS*4-1:0]                  slice0_vc_slot;
  logic [BANKS*8-1:0]                  slice0_vc_score;
  logic [LANES-1:0]                    slice0_fw_credit;
  logic                                slice0_fill_done_valid;
  logic [ENTRY_W-1:0]                  slice0_fill_done_entry;
  logic [PORTS-1:0]                    slice1_lk_valid;
  logic [PORTS*TAG_W-1:0]              slice1_lk_tag;
  logic [PORTS*4-1:0]                  slice1_lk_row;
  logic [PORTS*SEQ_W-1:0]              slice1_lk_seq;
  logic [PORTS-1:0]                    slice1_rs_valid;
  logic [PORTS-1:0]                    slice1_rs_hit;
  logic [PORTS*SEQ_W-1:0]              slice1_rs_seq;
  logic [PORTS*ROW_W-1:0]              slice1_rs_data;
  logic                                slice1_pr_valid;
  logic [3:0]                          slice1_pr_present;
  logic [BANKS-1:0]                    slice1_vc_valid;
  logic [BANKS-1:0]                    slice1_vc_free;
  logic [BANKS*4-1:0]                  slice1_vc_slot;
  logic [BANKS*8-1:0]                  slice1_vc_score;
  logic [LANES-1:0]                    slice1_fw_credit;
  logic                                slice1_fill_done_valid;
  logic [ENTRY_W-1:0]                  slice1_fill_done_entry;
  logic [PORTS-1:0]                    slice2_lk_valid;
  logic [PORTS*TAG_W-1:0]              slice2_lk_tag;
  logic [PORTS*4-1:0]                  slice2_lk_row;
  logic [PORTS*SEQ_W-1:0]              slice2_lk_seq;
  logic [PORTS-1:0]                    slice2_rs_valid;
  logic [PORTS-1:0]                    slice2_rs_hit;
  logic [PORTS*SEQ_W-1:0]              slice2_rs_seq;
  logic [PORTS*ROW_W-1:0]              slice2_rs_data;
  logic                                slice2_pr_valid;
  logic [3:0]                          slice2_pr_present;
  logic [BANKS-1:0]                    slice2_vc_valid;
  logic [BANKS-1:0]                    slice2_vc_free;
  logic [BANKS*4-1:0]                  slice2_vc_slot;
  logic [BANKS*8-1:0]                  slice2_vc_score;
  logic [LANES-1:0]                    slice2_fw_credit;
  logic                                slice2_fill_done_valid;
  logic [ENTRY_W-1:0]                  slice2_fill_done_entry;
  logic [PORTS-1:0]                    slice3_lk_valid;
  logic [PORTS*TAG_W-1:0]              slice3_lk_tag;
  logic [PORTS*4-1:0]                  slice3_lk_row;
  logic [PORTS*SEQ_W-1:0]              slice3_lk_seq;
  logic [PORTS-1:0]                    slice3_rs_valid;
  logic [PORTS-1:0]                    slice3_rs_hit;
  logic [PORTS*SEQ_W-1:0]              slice3_rs_seq;
  logic [PORTS*ROW_W-1:0]              slice3_rs_data;
  logic                                slice3_pr_valid;
  logic [3:0]                          slice3_pr_present;
  logic [BANKS-1:0]                    slice3_vc_valid;
  logic [BANKS-1:0]                    slice3_vc_free;
  logic [BANKS*4-1:0]                  slice3_vc_slot;
  logic [BANKS*8-1:0]                  slice3_vc_score;
  logic [LANES-1:0]                    slice3_fw_credit;
  logic                                slice3_fill_done_valid;
  logic [ENTRY_W-1:0]                  slice3_fill_done_entry;

  logic                                fp_valid;
  logic [2:0]                          fp_ref;
  logic                                fp_level;
  logic [8:0]                          fp_ty;
  logic [8:0]                          fp_tx;
  logic [3:0]                          fp_span;
  logic [7:0]                          fp_weight;
  logic [4:0]                          fp_quota;
  logic                                fp_prot_valid;
  logic [2:0]                          fp_prot_ref;
  logic                                sb_halve;
  logic [SLICES-1:0]                   al_valid;
  logic [ENTRY_W-1:0]                  al_entry;
  logic [TAG_W-1:0]                    al_tag;
  logic [SCORE_W-1:0]                  al_score;
  logic                                fq_valid;
  logic [1:0]                          fq_slice;
  logic [ENTRY_W-1:0]                  fq_entry;
  logic [2:0]                          fq_ref;
  logic                                fq_level;
  logic [8:0]                          fq_tx;
  logic [8:0]                          fq_ty;
  logic                                fq_credit;
  logic                                pc_valid;
  logic [63:0]                         pc_data;
  logic                                pc_credit;
  logic [REFS*QUOTA_W-1:0]             cfg_quota;
  logic                                cfg_prot_valid;
  logic [2:0]                          cfg_prot_ref;
  logic                                fine_valid;
  logic [2:0]                          fine_ref;
  logic                                inv_valid;
  logic [6:0]                          inv_refs;
  logic [SLICES*LANES-1:0]             fw_valid;
  logic [SLICES*LANES*ENTRY_W-1:0]     fw_entry;
  logic [SLICES*LANES*4-1:0]           fw_row;
  logic [SLICES*LANES*ROW_W-1:0]       fw_data;
  logic [SLICES*LANES-1:0]             fw_credit;
  logic [SLICES-1:0]                   pool_empty;
  logic                                engine_abort;
  logic [SLICES-1:0]                   fr_valid;
  logic [SLICES*ENTRY_W-1:0]           fr_entry;
  logic [SLICES-1:0]                   pr_valid;
  logic [SLICES*4-1:0]                 pr_present;
  logic [SLICES*BANKS-1:0]             vc_valid;
  logic [SLICES*BANKS-1:0]             vc_free;
  logic [SLICES*BANKS*4-1:0]           vc_slot;
  logic [SLICES*BANKS*8-1:0]           vc_score;
  logic [SLICES-1:0]                   fill_done;
  logic [2*REFS*32-1:0]                base;
  logic [REQUEST_DEPTH*36-1:0]         request_storage;
  logic [$clog2(REQUEST_DEPTH):0]      request_write_gray;
  logic [$clog2(REQUEST_DEPTH):0]      request_read_gray;
  logic [ROB_SLOTS-1:0]                done_toggle;
  logic [ROB_SLOTS-1:0]                slot_failed;
  logic [ROB_SLOTS-1:0]                release_toggle;
  logic                                noc_idle;
  logic                                noc_reset_done;
  logic                                offer_valid;
  logic [3:0]                          offer_slot;
  logic [1:0]                          offer_slice;
  logic [ENTRY_W-1:0]                  offer_entry;
  logic                                offer_take;
  logic [ROB_SLOTS-1:0]                engine_release;
  logic                                even_read;
  logic [6:0]                          even_address;
  logic [ROW_W-1:0]                    even_data;
  logic                                odd_read;
  logic [6:0]                          odd_address;
  logic [ROW_W-1:0]                    odd_data;
  logic                                rob_write;
  logic [6:0]                          rob_address;
  logic [255:0]                        rob_data;
  logic                                queue_full;
  logic                                fill_issued;
  logic                                fill_error;
  logic                                axi_error;
  logic                                noc_reset_seen;
  logic [PORTS-1:0]                    read_hit;
  logic [PORTS-1:0]                    read_miss;
  logic                                fill_pin_valid;
  logic                                fill_busy;
  logic                                engine_busy;
  logic                                config_pin_valid;
  logic                                config_busy;

  // resets
  rwp_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  rwp_reset_sync u_noc_reset (
    .clk(noc_clk),
    .rst_in_n(noc_rst_n),
    .test_mode(test_mode),
    .rst_out_n(noc_rst_sync_n)
  );

  // root clock gate
  // the gate's clock leads the registers by the whole tree below it, so the enable comes from
  // free-clock registers only. busy may arrive a cycle late, because new work starts only from
  // a pin register, which enables the gate itself
  assign pin_valid = read0_pin_valid | read1_pin_valid | read2_pin_valid | read3_pin_valid
                   | fill_pin_valid | config_pin_valid;
  assign busy = read0_busy | read1_busy | read2_busy | read3_busy
              | fill_busy | engine_busy | config_busy;
  assign root_enable = !core_rst_sync_n | pin_valid | busy_hold;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      busy_hold <= 1'b0;
    end else begin
      busy_hold <= pin_valid | busy;
    end
  end

  rwp_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(core_gated_clk)
  );

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // read ports
  rwp_top_read u_read0 (
    .clk(core_gated_clk),
    .free_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .req_valid(rd0_req_valid),
    .req_ref(rd0_req_ref),
    .req_level(rd0_req_level),
    .req_x(rd0_req_x),
    .req_y(rd0_req_y),
    .req_ready(rd0_req_ready),
    .rsp_valid(rd0_rsp_valid),
    .rsp_hit(rd0_rsp_hit),
    .rsp_data(rd0_rsp_data),
    .lk_valid(read0_lk_valid),
    .lk_tag(read0_lk_tag),
    .lk_row(read0_lk_row),
    .lk_seq(read0_lk_seq),
    .rs_valid(read0_rs_valid),
    .rs_hit(read0_rs_hit),
    .rs_seq(read0_rs_seq),
    .rs_data(read0_rs_data),
    .pin_valid(read0_pin_valid),
    .busy(read0_busy)
  );

  rwp_top_read u_read1 (
    .clk(core_gated_clk),
    .free_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .req_valid(rd1_req_valid),
    .req_ref(rd1_req_ref),
    .req_level(rd1_req_level),
    .req_x(rd1_req_x),
    .req_y(rd1_req_y),
    .req_ready(rd1_req_ready),
    .rsp_valid(rd1_rsp_valid),
    .rsp_hit(rd1_rsp_hit),
    .rsp_data(rd1_rsp_data),
    .lk_valid(read1_lk_valid),
    .lk_tag(read1_lk_tag),
    .lk_row(read1_lk_row),
    .lk_seq(read1_lk_seq),
    .rs_valid(read1_rs_valid),
    .rs_hit(read1_rs_hit),
    .rs_seq(read1_rs_seq),
    .rs_data(read1_rs_data),
    .pin_valid(read1_pin_valid),
    .busy(read1_busy)
  );

  rwp_top_read u_read2 (
    .clk(core_gated_clk),
    .free_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .req_valid(rd2_req_valid),
    .req_ref(rd2_req_ref),
    .req_level(rd2_req_level),
    .req_x(rd2_req_x),
    .req_y(rd2_req_y),
    .req_ready(rd2_req_ready),
    .rsp_valid(rd2_rsp_valid),
    .rsp_hit(rd2_rsp_hit),
    .rsp_data(rd2_rsp_data),
    .lk_valid(read2_lk_valid),
    .lk_tag(read2_lk_tag),
    .lk_row(read2_lk_row),
    .lk_seq(read2_lk_seq),
    .rs_valid(read2_rs_valid),
    .rs_hit(read2_rs_hit),
    .rs_seq(read2_rs_seq),
    .rs_data(read2_rs_data),
    .pin_valid(read2_pin_valid),
    .busy(read2_busy)
  );

  rwp_top_read u_read3 (
    .clk(core_gated_clk),
    .free_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .req_valid(rd3_req_valid),
    .req_ref(rd3_req_ref),
    .req_level(rd3_req_level),
    .req_x(rd3_req_x),
    .req_y(rd3_req_y),
    .req_ready(rd3_req_ready),
    .rsp_valid(rd3_rsp_valid),
    .rsp_hit(rd3_rsp_hit),
    .rsp_data(rd3_rsp_data),
    .lk_valid(read3_lk_valid),
    .lk_tag(read3_lk_tag),
    .lk_row(read3_lk_row),
    .lk_seq(read3_lk_seq),
    .rs_valid(read3_rs_valid),
    .rs_hit(read3_rs_hit),
    .rs_seq(read3_rs_seq),
    .rs_data(read3_rs_data),
    .pin_valid(read3_pin_valid),
    .busy(read3_busy)
  );

  assign read_hit = {rd3_rsp_valid & rd3_rsp_hit, rd2_rsp_valid & rd2_rsp_hit, rd1_rsp_valid & rd1_rsp_hit, rd0_rsp_valid & rd0_rsp_hit};
  assign read_miss = {rd3_rsp_valid & !rd3_rsp_hit, rd2_rsp_valid & !rd2_rsp_hit, rd1_rsp_valid & !rd1_rsp_hit, rd0_rsp_valid & !rd0_rsp_hit};

  // lookups and rows between ports and slices
  assign slice0_lk_valid = {read3_lk_valid[0], read2_lk_valid[0], read1_lk_valid[0], read0_lk_valid[0]};
  assign slice0_lk_tag = {read3_lk_tag[0*TAG_W +: TAG_W], read2_lk_tag[0*TAG_W +: TAG_W], read1_lk_tag[0*TAG_W +: TAG_W], read0_lk_tag[0*TAG_W +: TAG_W]};
  assign slice0_lk_row = {read3_lk_row[0*4 +: 4], read2_lk_row[0*4 +: 4], read1_lk_row[0*4 +: 4], read0_lk_row[0*4 +: 4]};
  assign slice0_lk_seq = {read3_lk_seq[0*SEQ_W +: SEQ_W], read2_lk_seq[0*SEQ_W +: SEQ_W], read1_lk_seq[0*SEQ_W +: SEQ_W], read0_lk_seq[0*SEQ_W +: SEQ_W]};
  assign slice1_lk_valid = {read3_lk_valid[1], read2_lk_valid[1], read1_lk_valid[1], read0_lk_valid[1]};
  assign slice1_lk_tag = {read3_lk_tag[1*TAG_W +: TAG_W], read2_lk_tag[1*TAG_W +: TAG_W], read1_lk_tag[1*TAG_W +: TAG_W], read0_lk_tag[1*TAG_W +: TAG_W]};
  assign slice1_lk_row = {read3_lk_row[1*4 +: 4], read2_lk_row[1*4 +: 4], read1_lk_row[1*4 +: 4], read0_lk_row[1*4 +: 4]};
  assign slice1_lk_seq = {read3_lk_seq[1*SEQ_W +: SEQ_W], read2_lk_seq[1*SEQ_W +: SEQ_W], read1_lk_seq[1*SEQ_W +: SEQ_W], read0_lk_seq[1*SEQ_W +: SEQ_W]};
  assign slice2_lk_valid = {read3_lk_valid[2], read2_lk_valid[2], read1_lk_valid[2], read0_lk_valid[2]};
  assign slice2_lk_tag = {read3_lk_tag[2*TAG_W +: TAG_W], read2_lk_tag[2*TAG_W +: TAG_W], read1_lk_tag[2*TAG_W +: TAG_W], read0_lk_tag[2*TAG_W +: TAG_W]};
  assign slice2_lk_row = {read3_lk_row[2*4 +: 4], read2_lk_row[2*4 +: 4], read1_lk_row[2*4 +: 4], read0_lk_row[2*4 +: 4]};
  assign slice2_lk_seq = {read3_lk_seq[2*SEQ_W +: SEQ_W], read2_lk_seq[2*SEQ_W +: SEQ_W], read1_lk_seq[2*SEQ_W +: SEQ_W], read0_lk_seq[2*SEQ_W +: SEQ_W]};
  assign slice3_lk_valid = {read3_lk_valid[3], read2_lk_valid[3], read1_lk_valid[3], read0_lk_valid[3]};
  assign slice3_lk_tag = {read3_lk_tag[3*TAG_W +: TAG_W], read2_lk_tag[3*TAG_W +: TAG_W], read1_lk_tag[3*TAG_W +: TAG_W], read0_lk_tag[3*TAG_W +: TAG_W]};
  assign slice3_lk_row = {read3_lk_row[3*4 +: 4], read2_lk_row[3*4 +: 4], read1_lk_row[3*4 +: 4], read0_lk_row[3*4 +: 4]};
  assign slice3_lk_seq = {read3_lk_seq[3*SEQ_W +: SEQ_W], read2_lk_seq[3*SEQ_W +: SEQ_W], read1_lk_seq[3*SEQ_W +: SEQ_W], read0_lk_seq[3*SEQ_W +: SEQ_W]};
  assign read0_rs_valid = {slice3_rs_valid[0], slice2_rs_valid[0], slice1_rs_valid[0], slice0_rs_valid[0]};
  assign read0_rs_hit = {slice3_rs_hit[0], slice2_rs_hit[0], slice1_rs_hit[0], slice0_rs_hit[0]};
  assign read0_rs_seq = {slice3_rs_seq[0*SEQ_W +: SEQ_W], slice2_rs_seq[0*SEQ_W +: SEQ_W], slice1_rs_seq[0*SEQ_W +: SEQ_W], slice0_rs_seq[0*SEQ_W +: SEQ_W]};
  assign read0_rs_data = {slice3_rs_data[0*ROW_W +: ROW_W], slice2_rs_data[0*ROW_W +: ROW_W], slice1_rs_data[0*ROW_W +: ROW_W], slice0_rs_data[0*ROW_W +: ROW_W]};
  assign read1_rs_valid = {slice3_rs_valid[1], slice2_rs_valid[1], slice1_rs_valid[1], slice0_rs_valid[1]};
  assign read1_rs_hit = {slice3_rs_hit[1], slice2_rs_hit[1], slice1_rs_hit[1], slice0_rs_hit[1]};
  assign read1_rs_seq = {slice3_rs_seq[1*SEQ_W +: SEQ_W], slice2_rs_seq[1*SEQ_W +: SEQ_W], slice1_rs_seq[1*SEQ_W +: SEQ_W], slice0_rs_seq[1*SEQ_W +: SEQ_W]};
  assign read1_rs_data = {slice3_rs_data[1*ROW_W +: ROW_W], slice2_rs_data[1*ROW_W +: ROW_W], slice1_rs_data[1*ROW_W +: ROW_W], slice0_rs_data[1*ROW_W +: ROW_W]};
  assign read2_rs_valid = {slice3_rs_valid[2], slice2_rs_valid[2], slice1_rs_valid[2], slice0_rs_valid[2]};
  assign read2_rs_hit = {slice3_rs_hit[2], slice2_rs_hit[2], slice1_rs_hit[2], slice0_rs_hit[2]};
  assign read2_rs_seq = {slice3_rs_seq[2*SEQ_W +: SEQ_W], slice2_rs_seq[2*SEQ_W +: SEQ_W], slice1_rs_seq[2*SEQ_W +: SEQ_W], slice0_rs_seq[2*SEQ_W +: SEQ_W]};
  assign read2_rs_data = {slice3_rs_data[2*ROW_W +: ROW_W], slice2_rs_data[2*ROW_W +: ROW_W], slice1_rs_data[2*ROW_W +: ROW_W], slice0_rs_data[2*ROW_W +: ROW_W]};
  assign read3_rs_valid = {slice3_rs_valid[3], slice2_rs_valid[3], slice1_rs_valid[3], slice0_rs_valid[3]};
  assign read3_rs_hit = {slice3_rs_hit[3], slice2_rs_hit[3], slice1_rs_hit[3], slice0_rs_hit[3]};
  assign read3_rs_seq = {slice3_rs_seq[3*SEQ_W +: SEQ_W], slice2_rs_seq[3*SEQ_W +: SEQ_W], slice1_rs_seq[3*SEQ_W +: SEQ_W], slice0_rs_seq[3*SEQ_W +: SEQ_W]};
  assign read3_rs_data = {slice3_rs_data[3*ROW_W +: ROW_W], slice2_rs_data[3*ROW_W +: ROW_W], slice1_rs_data[3*ROW_W +: ROW_W], slice0_rs_data[3*ROW_W +: ROW_W]};

  // loop rows from the slices to the predictor
  assign pr_valid = {slice3_pr_valid, slice2_pr_valid, slice1_pr_valid, slice0_pr_valid};
  assign pr_present = {slice3_pr_present, slice2_pr_present, slice1_pr_present, slice0_pr_present};
  assign vc_valid = {slice3_vc_valid, slice2_vc_valid, slice1_vc_valid, slice0_vc_valid};
  assign vc_free = {slice3_vc_free, slice2_vc_free, slice1_vc_free, slice0_vc_free};
  assign vc_slot = {slice3_vc_slot, slice2_vc_slot, slice1_vc_slot, slice0_vc_slot};
  assign vc_score = {slice3_vc_score, slice2_vc_score, slice1_vc_score, slice0_vc_score};
  assign fw_credit = {slice3_fw_credit, slice2_fw_credit, slice1_fw_credit, slice0_fw_credit};
  assign fill_done = {slice3_fill_done_valid, slice2_fill_done_valid, slice1_fill_done_valid, slice0_fill_done_valid};

  rwp_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id(2'd0),
    .lk_valid(slice0_lk_valid),
    .lk_tag(slice0_lk_tag),
    .lk_row(slice0_lk_row),
    .lk_seq(slice0_lk_seq),
    .rs_valid(slice0_rs_valid),
    .rs_hit(slice0_rs_hit),
    .rs_seq(slice0_rs_seq),
    .rs_data(slice0_rs_data),
    .fp_valid(fp_valid),
    .fp_ref(fp_ref),
    .fp_level(fp_level),
    .fp_ty(fp_ty),
    .fp_tx(fp_tx),
    .fp_span(fp_span),
    .fp_weight(fp_weight),
    .fp_quota(fp_quota),
    .fp_prot_valid(fp_prot_valid),
    .fp_prot_ref(fp_prot_ref),
    .sb_halve(sb_halve),
    .pr_valid(slice0_pr_valid),
    .pr_present(slice0_pr_present),
    .vc_valid(slice0_vc_valid),
    .vc_free(slice0_vc_free),
    .vc_slot(slice0_vc_slot),
    .vc_score(slice0_vc_score),
    .al_valid(al_valid[0]),
    .al_entry(al_entry),
    .al_tag(al_tag),
    .al_score(al_score),
    .inv_valid(inv_valid),
    .inv_refs(inv_refs),
    .fw_valid(fw_valid[0*LANES +: LANES]),
    .fw_entry(fw_entry[0*LANES*ENTRY_W +: LANES*ENTRY_W]),
    .fw_row(fw_row[0*LANES*4 +: LANES*4]),
    .fw_data(fw_data[0*LANES*ROW_W +: LANES*ROW_W]),
    .fw_credit(slice0_fw_credit),
    .fr_valid(fr_valid[0]),
    .fr_entry(fr_entry[0*ENTRY_W +: ENTRY_W]),
    .fill_done_valid(slice0_fill_done_valid),
    .fill_done_entry(slice0_fill_done_entry)
  );

  rwp_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id(2'd1),
    .lk_valid(slice1_lk_valid),
    .lk_tag(slice1_lk_tag),
    .lk_row(slice1_lk_row),
    .lk_seq(slice1_lk_seq),
    .rs_valid(slice1_rs_valid),
    .rs_hit(slice1_rs_hit),
    .rs_seq(slice1_rs_seq),
    .rs_data(slice1_rs_data),
    .fp_valid(fp_valid),
    .fp_ref(fp_ref),
    .fp_level(fp_level),
    .fp_ty(fp_ty),
    .fp_tx(fp_tx),
    .fp_span(fp_span),
    .fp_weight(fp_weight),
    .fp_quota(fp_quota),
    .fp_prot_valid(fp_prot_valid),
    .fp_prot_ref(fp_prot_ref),
    .sb_halve(sb_halve),
    .pr_valid(slice1_pr_valid),
    .pr_present(slice1_pr_present),
    .vc_valid(slice1_vc_valid),
    .vc_free(slice1_vc_free),
    .vc_slot(slice1_vc_slot),
    .vc_score(slice1_vc_score),
    .al_valid(al_valid[1]),
    .al_entry(al_entry),
    .al_tag(al_tag),
    .al_score(al_score),
    .inv_valid(inv_valid),
    .inv_refs(inv_refs),
    .fw_valid(fw_valid[1*LANES +: LANES]),
    .fw_entry(fw_entry[1*LANES*ENTRY_W +: LANES*ENTRY_W]),
    .fw_row(fw_row[1*LANES*4 +: LANES*4]),
    .fw_data(fw_data[1*LANES*ROW_W +: LANES*ROW_W]),
    .fw_credit(slice1_fw_credit),
    .fr_valid(fr_valid[1]),
    .fr_entry(fr_entry[1*ENTRY_W +: ENTRY_W]),
    .fill_done_valid(slice1_fill_done_valid),
    .fill_done_entry(slice1_fill_done_entry)
  );

  rwp_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id(2'd2),
    .lk_valid(slice2_lk_valid),
    .lk_tag(slice2_lk_tag),
    .lk_row(slice2_lk_row),
    .lk_seq(slice2_lk_seq),
    .rs_valid(slice2_rs_valid),
    .rs_hit(slice2_rs_hit),
    .rs_seq(slice2_rs_seq),
    .rs_data(slice2_rs_data),
    .fp_valid(fp_valid),
    .fp_ref(fp_ref),
    .fp_level(fp_level),
    .fp_ty(fp_ty),
    .fp_tx(fp_tx),
    .fp_span(fp_span),
    .fp_weight(fp_weight),
    .fp_quota(fp_quota),
    .fp_prot_valid(fp_prot_valid),
    .fp_prot_ref(fp_prot_ref),
    .sb_halve(sb_halve),
    .pr_valid(slice2_pr_valid),
    .pr_present(slice2_pr_present),
    .vc_valid(slice2_vc_valid),
    .vc_free(slice2_vc_free),
    .vc_slot(slice2_vc_slot),
    .vc_score(slice2_vc_score),
    .al_valid(al_valid[2]),
    .al_entry(al_entry),
    .al_tag(al_tag),
    .al_score(al_score),
    .inv_valid(inv_valid),
    .inv_refs(inv_refs),
    .fw_valid(fw_valid[2*LANES +: LANES]),
    .fw_entry(fw_entry[2*LANES*ENTRY_W +: LANES*ENTRY_W]),
    .fw_row(fw_row[2*LANES*4 +: LANES*4]),
    .fw_data(fw_data[2*LANES*ROW_W +: LANES*ROW_W]),
    .fw_credit(slice2_fw_credit),
    .fr_valid(fr_valid[2]),
    .fr_entry(fr_entry[2*ENTRY_W +: ENTRY_W]),
    .fill_done_valid(slice2_fill_done_valid),
    .fill_done_entry(slice2_fill_done_entry)
  );

  rwp_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id(2'd3),
    .lk_valid(slice3_lk_valid),
    .lk_tag(slice3_lk_tag),
    .lk_row(slice3_lk_row),
    .lk_seq(slice3_lk_seq),
    .rs_valid(slice3_rs_valid),
    .rs_hit(slice3_rs_hit),
    .rs_seq(slice3_rs_seq),
    .rs_data(slice3_rs_data),
    .fp_valid(fp_valid),
    .fp_ref(fp_ref),
    .fp_level(fp_level),
    .fp_ty(fp_ty),
    .fp_tx(fp_tx),
    .fp_span(fp_span),
    .fp_weight(fp_weight),
    .fp_quota(fp_quota),
    .fp_prot_valid(fp_prot_valid),
    .fp_prot_ref(fp_prot_ref),
    .sb_halve(sb_halve),
    .pr_valid(slice3_pr_valid),
    .pr_present(slice3_pr_present),
    .vc_valid(slice3_vc_valid),
    .vc_free(slice3_vc_free),
    .vc_slot(slice3_vc_slot),
    .vc_score(slice3_vc_score),
    .al_valid(al_valid[3]),
    .al_entry(al_entry),
    .al_tag(al_tag),
    .al_score(al_score),
    .inv_valid(inv_valid),
    .inv_refs(inv_refs),
    .fw_valid(fw_valid[3*LANES +: LANES]),
    .fw_entry(fw_entry[3*LANES*ENTRY_W +: LANES*ENTRY_W]),
    .fw_row(fw_row[3*LANES*4 +: LANES*4]),
    .fw_data(fw_data[3*LANES*ROW_W +: LANES*ROW_W]),
    .fw_credit(slice3_fw_credit),
    .fr_valid(fr_valid[3]),
    .fr_entry(fr_entry[3*ENTRY_W +: ENTRY_W]),
    .fill_done_valid(slice3_fill_done_valid),
    .fill_done_entry(slice3_fill_done_entry)
  );

  rwp_pred u_pred (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[PRED_SCAN +: PRED_CHAINS]),
    .scan_out(scan_out[PRED_SCAN +: PRED_CHAINS]),
    .pc_valid(pc_valid),
    .pc_data(pc_data),
    .pc_credit(pc_credit),
    .cfg_quota(cfg_quota),
    .cfg_prot_valid(cfg_prot_valid),
    .cfg_prot_ref(cfg_prot_ref),
    .fine_valid(fine_valid),
    .fine_ref(fine_ref),
    .fp_valid(fp_valid),
    .fp_ref(fp_ref),
    .fp_level(fp_level),
    .fp_ty(fp_ty),
    .fp_tx(fp_tx),
    .fp_span(fp_span),
    .fp_weight(fp_weight),
    .fp_quota(fp_quota),
    .fp_prot_valid(fp_prot_valid),
    .fp_prot_ref(fp_prot_ref),
    .sb_halve(sb_halve),
    .pr_valid(pr_valid),
    .pr_present(pr_present),
    .vc_valid(vc_valid),
    .vc_free(vc_free),
    .vc_slot(vc_slot),
    .vc_score(vc_score),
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
    .fq_credit(fq_credit)
  );

  // fill path, core side
  rwp_top_fill #(
    .REQUEST_DEPTH(REQUEST_DEPTH)
  ) u_fill (
    .clk(core_gated_clk),
    .free_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .fq_valid(fq_valid),
    .fq_slice(fq_slice),
    .fq_entry(fq_entry),
    .fq_ref(fq_ref),
    .fq_level(fq_level),
    .fq_tx(fq_tx),
    .fq_ty(fq_ty),
    .fq_credit(fq_credit),
    .base(base),
    .request_storage(request_storage),
    .request_write_gray(request_write_gray),
    .request_read_gray(request_read_gray),
    .done_toggle(done_toggle),
    .slot_failed(slot_failed),
    .release_toggle(release_toggle),
    .noc_rst_n(noc_rst_sync_n),
    .noc_idle(noc_idle),
    .noc_reset_done(noc_reset_done),
    .offer_valid(offer_valid),
    .offer_slot(offer_slot),
    .offer_slice(offer_slice),
    .offer_entry(offer_entry),
    .offer_take(offer_take),
    .engine_release(engine_release),
    .engine_abort(engine_abort),
    .pool_empty(pool_empty),
    .fr_valid(fr_valid),
    .fr_entry(fr_entry),
    .queue_full(queue_full),
    .fill_issued(fill_issued),
    .fill_error(fill_error),
    .axi_error(axi_error),
    .noc_reset_seen(noc_reset_seen),
    .pin_valid(fill_pin_valid),
    .busy(fill_busy)
  );

  rwp_top_engine u_engine (
    .clk(core_gated_clk),
    .rst_n(core_rst_sync_n),
    .abort(engine_abort),
    .offer_valid(offer_valid),
    .offer_slot(offer_slot),
    .offer_slice(offer_slice),
    .offer_entry(offer_entry),
    .offer_take(offer_take),
    .engine_release(engine_release),
    .even_read(even_read),
    .even_address(even_address),
    .even_data(even_data),
    .odd_read(odd_read),
    .odd_address(odd_address),
    .odd_data(odd_data),
    .fw_valid(fw_valid),
    .fw_entry(fw_entry),
    .fw_row(fw_row),
    .fw_data(fw_data),
    .fw_credit(fw_credit),
    .pool_empty(pool_empty),
    .busy(engine_busy)
  );

  // fill path, noc side
  rwp_top_noc #(
    .REQUEST_DEPTH(REQUEST_DEPTH)
  ) u_noc (
    .clk(noc_clk),
    .rst_n(noc_rst_sync_n),
    .core_rst_n(core_rst_sync_n),
    .request_storage(request_storage),
    .request_write_gray(request_write_gray),
    .request_read_gray(request_read_gray),
    .done_toggle(done_toggle),
    .slot_failed(slot_failed),
    .release_toggle(release_toggle),
    .idle(noc_idle),
    .noc_reset_done(noc_reset_done),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .rob_write(rob_write),
    .rob_address(rob_address),
    .rob_data(rob_data)
  );

  // reorder buffer: beat k of a slot holds row 2k in RAMs 0 and 1 and row 2k + 1 in RAMs 2 and 3
  rwp_rob_ram u_rob0 (
    .wclk(noc_clk),
    .wen(rob_write),
    .waddr(rob_address),
    .wdata(rob_data[0 +: 64]),
    .rclk(core_gated_clk),
    .ren(even_read),
    .raddr(even_address),
    .rdata(even_data[0 +: 64])
  );

  rwp_rob_ram u_rob1 (
    .wclk(noc_clk),
    .wen(rob_write),
    .waddr(rob_address),
    .wdata(rob_data[64 +: 64]),
    .rclk(core_gated_clk),
    .ren(even_read),
    .raddr(even_address),
    .rdata(even_data[64 +: 64])
  );

  rwp_rob_ram u_rob2 (
    .wclk(noc_clk),
    .wen(rob_write),
    .waddr(rob_address),
    .wdata(rob_data[128 +: 64]),
    .rclk(core_gated_clk),
    .ren(odd_read),
    .raddr(odd_address),
    .rdata(odd_data[0 +: 64])
  );

  rwp_rob_ram u_rob3 (
    .wclk(noc_clk),
    .wen(rob_write),
    .waddr(rob_address),
    .wdata(rob_data[192 +: 64]),
    .rclk(core_gated_clk),
    .ren(odd_read),
    .raddr(odd_address),
    .rdata(odd_data[64 +: 64])
  );

  // configuration and status
  rwp_top_config u_config (
    .clk(core_gated_clk),
    .free_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .stat_valid(stat_valid),
    .stat_data(stat_data),
    .stat_ready(stat_ready),
    .pc_valid(pc_valid),
    .pc_data(pc_data),
    .pc_credit(pc_credit),
    .cfg_quota(cfg_quota),
    .cfg_prot_valid(cfg_prot_valid),
    .cfg_prot_ref(cfg_prot_ref),
    .fine_valid(fine_valid),
    .fine_ref(fine_ref),
    .inv_valid(inv_valid),
    .inv_refs(inv_refs),
    .base(base),
    .fill_issued(fill_issued),
    .fill_error(fill_error),
    .axi_error(axi_error),
    .noc_reset_seen(noc_reset_seen),
    .fill_done(fill_done),
    .read_hit(read_hit),
    .read_miss(read_miss),
    .pin_valid(config_pin_valid),
    .busy(config_busy)
  );
endmodule
