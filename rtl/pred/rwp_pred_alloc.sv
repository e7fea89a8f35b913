module rwp_pred_alloc
  import rwp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       row_valid,
  input  logic [2:0]                 row_ref,
  input  logic                       row_level,
  input  logic [8:0]                 row_ty,
  input  logic [8:0]                 row_tx,
  input  logic [3:0]                 row_span,
  input  logic [SCORE_W-1:0]         row_weight,
  input  logic                       guard,
  input  logic [SLICES-1:0]          pr_valid,
  input  logic [4*SLICES-1:0]        pr_present,
  input  logic [SLICES*BANKS-1:0]    vc_valid,
  input  logic [SLICES*BANKS-1:0]    vc_free,
  input  logic [4*SLICES*BANKS-1:0]  vc_slot,
  input  logic [8*SLICES*BANKS-1:0]  vc_score,
  input  logic                       credit_return,
  output logic [SLICES-1:0]          al_valid,
  output logic [ENTRY_W-1:0]         al_entry,
  output logic [TAG_W-1:0]           al_tag,
  output logic [SCORE_W-1:0]         al_score,
  output logic                       fq_valid,
  output logic [1:0]                 fq_slice,
  output logic [ENTRY_W-1:0]         fq_entry,
  output logic [2:0]                 fq_ref,
  output logic                       fq_level,
  output logic [8:0]                 fq_tx,
  output logic [8:0]                 fq_ty,
  output logic                       busy
);

  // rows wait five cycles for the slices' answers
  localparam int DELAY = 5;
  localparam int HISTORY = 8;
  localparam logic [3:0] HISTORY_LAST_AGE = 4'd15;
  localparam int RECORD_W = 3 + 1 + 9 + 9 + 4 + SCORE_W;
  localparam int COLUMNS = 16;
  localparam int PAIRS = BANKS * (BANKS - 1) / 2;

  logic [DELAY:1]            delay_valid;
  logic [DELAY:1][RECORD_W-1:0] delay_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], row_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_row <= {delay_row[DELAY-1:1], {row_ref, row_level, row_ty, row_tx, row_span, row_weight}};
  end

  // score limit, registered so that the margin stays a small cone
  logic               limit_valid_next;
  logic [SCORE_W-1:0] limit_next;
  logic               limit_valid;
  logic [SCORE_W-1:0] limit;

  rwp_pred_evict_rule u_evict_rule (
    .weight(delay_row[DELAY-1][SCORE_W-1:0]),
    .limit_valid(limit_valid_next),
    .limit(limit_next)
  );

  always_ff @(posedge clk) begin
    limit_valid <= limit_valid_next;
    limit <= limit_next;
  end

  // row fields at the slices' answer
  logic [2:0]         answer_ref;
  logic               answer_level;
  logic [8:0]         answer_ty;
  logic [8:0]         answer_tx;
  logic [3:0]         answer_span;
  logic [SCORE_W-1:0] answer_weight;

  assign {answer_ref, answer_level, answer_ty, answer_tx, answer_span, answer_weight} = delay_row[DELAY];

  // column j lives in slice (tx + j) mod 4, presence bit j / 4 there
  logic [COLUMNS-1:0][1:0] answer_owner;
  logic [COLUMNS-1:0]      missing;

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      answer_owner[j] = answer_tx[1:0] + 2'(j);
      missing[j] = 4'(j) <= answer_span && pr_valid[answer_owner[j]] && !pr_present[4 * answer_owner[j] + j / 4];
    end
  end

  // stage 1: candidate order of each slice, before the hold mask is known
  logic [SLICES-1:0][BANKS-1:0]            order_free_next;
  logic [SLICES-1:0][BANKS-1:0]            order_scored_next;
  logic [SLICES-1:0][BANKS-1:0]            order_acceptable_next;
  logic [SLICES-1:0][BANKS-1:0][BANKS-1:0] order_below_next;

  for (genvar s = 0; s < SLICES; s++) begin : g_order
    rwp_pred_victim_order u_victim_order (
      .candidate_valid(vc_valid[s * BANKS +: BANKS]),
      .candidate_free(vc_free[s * BANKS +: BANKS]),
      .candidate_score(vc_score[s * 8 * BANKS +: 8 * BANKS]),
      .limit_valid(limit_valid),
      .limit(limit),
      .free(order_free_next[s]),
      .scored(order_scored_next[s]),
      .acceptable(order_acceptable_next[s]),
      .below(order_below_next[s])
    );
  end

  logic                                    order_valid;
  logic [2:0]                              order_ref;
  logic                                    order_level;
  logic [8:0]                              order_ty;
  logic [8:0]                              order_tx;
  logic [4:0]                              order_next_block;
  logic [SCORE_W-1:0]                      order_weight;
  logic [COLUMNS-1:0]                      order_missing;
  logic [SLICES-1:0][BANKS-1:0]            order_free;
  logic [SLICES-1:0][BANKS-1:0]            order_scored;
  logic [SLICES-1:0][BANKS-1:0]            order_acceptable;
  logic [SLICES-1:0][BANKS-1:0][BANKS-1:0] order_below;
  logic [SLICES-1:0][PAIRS-1:0]            order_pairs;
  logic [SLICES-1:0][BANKS-1:0][3:0]       order_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= delay_valid[DELAY];
    end
  end

  always_ff @(posedge clk) begin
    order_ref <= answer_ref;
    order_level <= answer_level;
    order_ty <= answer_ty;
    order_tx <= answer_tx;
    order_next_block <= answer_tx[8:4] + 1'b1;
    order_weight <= answer_weight;
    order_missing <= missing;
    order_free <= order_free_next;
    order_scored <= order_scored_next;
    order_acceptable <= order_acceptable_next;
    order_slots <= vc_slot;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0, k = 0; b < BANKS; b++) begin
        for (int j = b + 1; j < BANKS; j++, k++) begin
          order_pairs[s][k] <= order_below_next[s][b][j];
        end
      end
    end
  end

  // only the upper triangle is kept; the victim search derives the rest
  always_comb begin
    order_below = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0, k = 0; b < BANKS; b++) begin
        for (int j = b + 1; j < BANKS; j++, k++) begin
          order_below[s][b][j] = order_pairs[s][k];
        end
      end
    end
  end

  // banks held after an allocation
  logic [SLICES-1:0][BANKS-1:0]      hold_mask;
  logic [SLICES-1:0][BANKS-1:0]      hold_held;
  logic [SLICES-1:0][BANKS-1:0][2:0] hold_count;

  // stage 2: victim of each slice, and a second one without the bank that stage 3 may take this cycle
  logic [SLICES-1:0]            victim_ok;
  logic [SLICES-1:0][BANKS-1:0] victim_chosen;
  logic [SLICES-1:0][BANKS-1:0] after_mask;
  logic [SLICES-1:0]            after_ok;
  logic [SLICES-1:0][BANKS-1:0] after_chosen;
  logic [SLICES-1:0][BANKS-1:0] slice_chosen;

  for (genvar s = 0; s < SLICES; s++) begin : g_victim
    assign after_mask[s] = hold_mask[s] | slice_chosen[s];

    rwp_pred_victim u_victim (
      .candidate_free(order_free[s]),
      .candidate_scored(order_scored[s]),
      .candidate_acceptable(order_acceptable[s]),
      .candidate_below(order_below[s]),
      .hold(hold_mask[s]),
      .ok(victim_ok[s]),
      .chosen(victim_chosen[s])
    );

    rwp_pred_victim u_victim_after (
      .candidate_free(order_free[s]),
      .candidate_scored(order_scored[s]),
      .candidate_acceptable(order_acceptable[s]),
      .candidate_below(order_below[s]),
      .hold(after_mask[s]),
      .ok(after_ok[s]),
      .chosen(after_chosen[s])
    );
  end

  // tiles allocated in the last 16 cycles, including the one granted last cycle. the slices'
  // presence bits miss the grants of the eight cycles from a row's entry to its own grant, and
  // there is at most one grant a cycle, so eight entries cover them
  logic [HISTORY-1:0]       history_valid;
  logic [HISTORY-1:0][2:0]  history_ref;
  logic [HISTORY-1:0]       history_level;
  logic [HISTORY-1:0][8:0]  history_tx;
  logic [HISTORY-1:0][8:0]  history_ty;
  logic [HISTORY-1:0][3:0]  history_age;

  logic [COLUMNS-1:0]      duplicate;
  logic [HISTORY-1:0]      history_same;
  logic [HISTORY-1:0]      history_near;
  logic [HISTORY-1:0][3:0] history_offset;

  // tx + j spans at most two 16-tile blocks, so a 4-bit offset and the block numbers replace a 9-bit subtraction
  always_comb begin
    duplicate = '0;
    for (int h = 0; h < HISTORY; h++) begin
      history_same[h] = history_valid[h] && history_ref[h] == order_ref && history_level[h] == order_level
                        && history_ty[h] == order_ty;
      history_near[h] = history_tx[h][3:0] >= order_tx[3:0] ? history_tx[h][8:4] == order_tx[8:4]
                                                            : history_tx[h][8:4] == order_next_block;
      history_offset[h] = history_tx[h][3:0] - order_tx[3:0];
      for (int j = 0; j < COLUMNS; j++) begin
        duplicate[j] = duplicate[j] | (history_same[h] && history_near[h] && history_offset[h] == 4'(j));
      end
    end
  end

  // stage 2 registers
  logic                               choice_valid;
  logic [2:0]                         choice_ref;
  logic                               choice_level;
  logic [8:0]                         choice_ty;
  logic [8:0]                         choice_tx;
  logic [SCORE_W-1:0]                 choice_weight;
  logic [COLUMNS-1:0]                 choice_column;
  logic [SLICES-1:0]                  choice_ok;
  logic [SLICES-1:0][BANKS-1:0]       choice_chosen;
  logic [SLICES-1:0]                  choice_after_ok;
  logic [SLICES-1:0][BANKS-1:0]       choice_after_chosen;
  logic [SLICES-1:0][BANKS-1:0][3:0]  choice_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    choice_ref <= order_ref;
    choice_level <= order_level;
    choice_ty <= order_ty;
    choice_tx <= order_tx;
    choice_weight <= order_weight;
    choice_column <= order_missing & ~duplicate;
    choice_ok <= victim_ok;
    choice_chosen <= victim_chosen;
    choice_after_ok <= after_ok;
    choice_after_chosen <= after_chosen;
    choice_slots <= order_slots;
  end

  // stage 3: a slice that took an allocation last cycle offers its second victim
  logic [SLICES-1:0]             slice_ok;
  logic [SLICES-1:0]             taken;
  logic [SLICES-1:0][BANK_W-1:0] slice_bank;
  logic [SLICES-1:0][3:0]        slice_slot;
  logic [COLUMNS-1:0][1:0]       choice_owner;
  logic [COLUMNS-1:0]            column_ok;
  logic [COLUMNS-1:0]            first_column;
  logic [3:0]                    column;
  logic [1:0]                    slice;
  logic [8:0]                    tile_x;
  logic [4:0]                    credits;
  logic                          grant;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_ok[s] = taken[s] ? choice_after_ok[s] : choice_ok[s];
      slice_chosen[s] = taken[s] ? choice_after_chosen[s] : choice_chosen[s];
      slice_bank[s] = '0;
      slice_slot[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        slice_bank[s] = slice_bank[s] | ({BANK_W{slice_chosen[s][b]}} & BANK_W'(b));
        slice_slot[s] = slice_slot[s] | ({4{slice_chosen[s][b]}} & choice_slots[s][b]);
      end
    end
    for (int j = 0; j < COLUMNS; j++) begin
      choice_owner[j] = choice_tx[1:0] + 2'(j);
      column_ok[j] = choice_column[j] && slice_ok[choice_owner[j]];
    end
  end

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      first_column[j] = column_ok[j];
      for (int i = 0; i < j; i++) begin
        first_column[j] = first_column[j] & !column_ok[i];
      end
    end
    column = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      column = column | ({4{first_column[j]}} & 4'(j));
    end
  end

  assign slice = choice_tx[1:0] + column[1:0];
  assign tile_x = choice_tx + 9'(column);
  assign grant = choice_valid && (|column_ok) && credits != '0 && !guard;

  // allocation and fill request; taken copies al_valid so that the pins drive no logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid <= '0;
      taken <= '0;
      fq_valid <= 1'b0;
    end else begin
      al_valid <= grant ? SLICES'(1) << slice : '0;
      taken <= grant ? SLICES'(1) << slice : '0;
      fq_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      al_entry <= {slice_bank[slice], slice_slot[slice]};
      al_tag <= {choice_ref, choice_level, tile_x[8:2], choice_ty};
      al_score <= choice_weight;
      fq_slice <= slice;
      fq_entry <= {slice_bank[slice], slice_slot[slice]};
      fq_ref <= choice_ref;
      fq_level <= choice_level;
      fq_tx <= tile_x;
      fq_ty <= choice_ty;
    end
  end

  // fill-queue credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(FILL_QUEUE);
    end else if (grant && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (credit_return && !grant) begin
      credits <= credits + 1'b1;
    end
  end

  // a bank is held for the nine cycles after its allocation, one more than the loop; the first of them comes from taken
  logic [SLICES-1:0][BANKS-1:0] last_chosen;
  logic [SLICES-1:0][BANKS-1:0] last_taken;

  always_ff @(posedge clk) begin
    last_chosen <= slice_chosen;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      last_taken[s] = taken[s] ? last_chosen[s] : '0;
      hold_mask[s] = hold_held[s] | last_taken[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_held <= '0;
      hold_count <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (last_taken[s][b]) begin
            hold_held[s][b] <= 1'b1;
            hold_count[s][b] <= 3'd7;
          end else if (hold_count[s][b] != '0) begin
            hold_count[s][b] <= hold_count[s][b] - 1'b1;
          end else begin
            hold_held[s][b] <= 1'b0;
          end
        end
      end
    end
  end

  // history shifts on each allocation and ages every cycle
  logic [HISTORY-1:0]      history_live;
  logic [HISTORY-1:0][3:0] history_older;

  always_comb begin
    for (int h = 0; h < HISTORY; h++) begin
      history_live[h] = history_valid[h] && history_age[h] != HISTORY_LAST_AGE;
      history_older[h] = history_age[h] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (grant) begin
      history_valid <= {history_live[HISTORY-2:0], 1'b1};
    end else begin
      history_valid <= history_live;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      history_ref <= {history_ref[HISTORY-2:0], choice_ref};
      history_level <= {history_level[HISTORY-2:0], choice_level};
      history_tx <= {history_tx[HISTORY-2:0], tile_x};
      history_ty <= {history_ty[HISTORY-2:0], choice_ty};
      history_age <= {history_older[HISTORY-2:0], 4'd0};
    end else begin
      history_age <= history_older;
    end
  end

  assign busy = (|delay_valid) || order_valid || choice_valid || (|taken) || fq_valid || (|hold_held) || (|history_valid) || credit_return;

endmodule
