module rwp_pred_victim
  import rwp_pkg::*;
(
  input  logic [BANKS-1:0]            candidate_free,
  input  logic [BANKS-1:0]            candidate_scored,
  input  logic [BANKS-1:0]            candidate_acceptable,
  input  logic [BANKS-1:0][BANKS-1:0] candidate_below,
  input  logic [BANKS-1:0]            hold,
  output logic                        ok,
  output logic [BANKS-1:0]            chosen
);

  logic [BANKS-1:0] free_usable;
  logic [BANKS-1:0] scored;
  logic [BANKS-1:0] first_free;
  logic [BANKS-1:0] lowest_score;
  logic [BANKS-1:0][BANKS-1:0] ahead;

  assign free_usable = candidate_free & ~hold;
  assign scored = candidate_scored & ~hold;

  // lowest free bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_free[b] = free_usable[b];
      for (int j = 0; j < b; j++) begin
        first_free[b] = first_free[b] & !free_usable[j];
      end
    end
  end

  // only the upper triangle of candidate_below is registered
  always_comb begin
    ahead = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANKS; j++) begin
        if (j > b) begin
          ahead[b][j] = candidate_below[b][j];
        end else if (j < b) begin
          ahead[b][j] = !candidate_below[j][b];
        end
      end
    end
  end

  // the comparisons come from registers, the hold mask joins late
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lowest_score[b] = scored[b];
      for (int j = 0; j < BANKS; j++) begin
        if (j != b) begin
          lowest_score[b] = lowest_score[b] & (!scored[j] || ahead[b][j]);
        end
      end
    end
  end

  // the minimum passes the margin whenever any bank does
  assign chosen = (|free_usable) ? first_free : lowest_score;
  assign ok = (|free_usable) || (|(candidate_acceptable & ~hold));

endmodule
