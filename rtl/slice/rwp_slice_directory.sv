module rwp_slice_directory
  import rwp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       fp_valid,
  input  logic [2:0]                 fp_ref,
  input  logic                       fp_level,
  input  logic [8:0]                 fp_ty,
  input  logic [SCORE_W-1:0]         fp_weight,
  input  logic                       fp_prot_valid,
  input  logic [2:0]                 fp_prot_ref,
  input  logic                       sb_halve,
  input  logic [6:0]                 column_base,
  input  logic [4:0]                 column_enable,
  input  logic                       al_valid,
  input  logic [ENTRY_W-1:0]         al_entry,
  input  logic [TAG_W-1:0]           al_tag,
  input  logic [SCORE_W-1:0]         al_score,
  input  logic                       inv_valid,
  input  logic [REFS-1:0]            inv_refs,
  input  logic                       fr_valid,
  input  logic [ENTRY_W-1:0]         fr_entry,
  input  logic [BANKS-1:0]           retire_valid,
  input  logic [BANKS*4-1:0]         retire_slot,
  output logic [ENTRIES-1:0]         entry_valid,
  output logic [ENTRIES*TAG_W-1:0]   entry_tag,
  output logic [ENTRIES-1:0]         entry_kill,
  output logic [ENTRIES-1:0]         entry_closed,
  output logic [ENTRIES*SCORE_W-1:0] entry_score,
  output logic [ENTRIES-1:0]         victim_any,
  output logic [ENTRIES-1:0]         victim_own,
  output logic [ENTRIES-1:0]         victim_free,
  output logic [ENTRIES-1:0]         quota_member,
  output logic [BANKS*5-1:0]         present_bank,
  output logic [BANKS-1:0]           done_valid,
  output logic [BANKS*4-1:0]         done_slot
);

  logic [7:0]           invalidate_mask;
  logic                 allocate_cancel;
  logic [ENTRIES*5-1:0] column_match;
  logic [ENTRIES-1:0]   fill_done;

  // reference 7 is never valid, so it never matches a mask bit
  assign invalidate_mask = {1'b0, inv_refs};
  assign allocate_cancel = inv_valid && invalidate_mask[al_tag[19:17]];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int BANK = e / SLOTS;
    localparam int SLOT = e % SLOTS;

    logic [1:0]         state;
    logic               cancel;
    logic [TAG_W-1:0]   tag;
    logic [SCORE_W-1:0] score;
    logic [3:0]         rows;
    logic [2:0]         reference;
    logic               live;
    logic               allocate;
    logic               invalidate;
    logic               retire;
    logic               row_in;
    logic               last_row;
    logic               cancel_now;
    logic               row_key_equal;
    logic [6:0]         column_distance;
    logic [7:0]         enable_wide;
    logic               column_hit;
    logic               match;
    logic               protect;
    logic [SCORE_W-1:0] halved;
    logic [SCORE_W:0]   sum;
    logic [SCORE_W-1:0] added;

    assign reference = tag[19:17];
    assign live = (state == ST_VALID) || ((state == ST_PENDING) && !cancel);
    assign allocate = al_valid && (al_entry == ENTRY_W'(e));
    assign invalidate = inv_valid && invalidate_mask[reference];
    assign retire = fr_valid && (fr_entry == ENTRY_W'(e));
    assign row_in = retire_valid[BANK] && (retire_slot[BANK*4 +: 4] == 4'(SLOT));
    assign last_row = row_in && (rows == 4'd15);
    assign cancel_now = cancel || invalidate;

    // footprint range match
    assign row_key_equal = (reference == fp_ref) && (tag[16] == fp_level) && (tag[8:0] == fp_ty);
    assign column_distance = tag[15:9] - column_base;
    assign enable_wide = {3'd0, column_enable};
    assign column_hit = (column_distance < 7'd5) && enable_wide[column_distance[2:0]];
    assign match = fp_valid && live && row_key_equal && column_hit;

    for (genvar k = 0; k < 5; k++) begin : g_column
      assign column_match[e*5 + k] = match && (column_distance[2:0] == 3'(k));
    end

    // saturating add after halving
    assign halved = sb_halve ? {1'b0, score[SCORE_W-1:1]} : score;
    assign sum = {1'b0, halved} + {1'b0, fp_weight};
    assign added = sum[SCORE_W] ? {SCORE_W{1'b1}} : sum[SCORE_W-1:0];

    always_ff @(posedge clk) begin
      if (allocate) begin
        score <= al_score;
      end else if (match) begin
        score <= added;
      end else if (sb_halve) begin
        score <= halved;
      end
    end

    // entry state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state <= ST_INVALID;
        cancel <= 1'b0;
      end else if (allocate) begin
        state <= ST_PENDING;
        cancel <= allocate_cancel;
      end else if (state == ST_VALID) begin
        if (invalidate) begin
          state <= ST_INVALID;
        end
      end else if (state == ST_PENDING) begin
        if (retire || last_row) begin
          state <= (retire || cancel_now) ? ST_INVALID : ST_VALID;
          cancel <= 1'b0;
        end else begin
          cancel <= cancel_now;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        tag <= al_tag;
        rows <= 4'd0;
      end else if (row_in && (state == ST_PENDING)) begin
        rows <= rows + 4'd1;
      end
    end

    assign fill_done[e] = (state == ST_PENDING) && last_row && !retire && !cancel_now && !allocate;

    // victim flags after the add
    assign protect = fp_prot_valid && (reference == fp_prot_ref);

    always_ff @(posedge clk) begin
      victim_any[e] <= (state == ST_VALID) && !protect;
      victim_own[e] <= (state == ST_VALID) && !protect && (reference == fp_ref);
      victim_free[e] <= state == ST_INVALID;
      quota_member[e] <= live && (reference == fp_ref);
    end

    assign entry_valid[e] = state == ST_VALID;
    assign entry_tag[e*TAG_W +: TAG_W] = tag;
    assign entry_kill[e] = allocate || invalidate;
    assign entry_closed[e] = (state != ST_PENDING) || cancel_now;
    assign entry_score[e*SCORE_W +: SCORE_W] = score;
  end

  // presence of each column offset, reduced per bank here and across banks a cycle later
  for (genvar b = 0; b < BANKS; b++) begin : g_present
    logic [4:0] present;

    always_comb begin
      present = 5'd0;
      for (int s = 0; s < SLOTS; s++) begin
        present = present | column_match[(b*SLOTS + s)*5 +: 5];
      end
    end

    always_ff @(posedge clk) begin
      present_bank[b*5 +: 5] <= present;
    end
  end

  // completions, at most one a bank
  for (genvar b = 0; b < BANKS; b++) begin : g_done
    assign done_valid[b] = |fill_done[b*SLOTS +: SLOTS];
    assign done_slot[b*4 +: 4] = retire_slot[b*4 +: 4];
  end

endmodule
