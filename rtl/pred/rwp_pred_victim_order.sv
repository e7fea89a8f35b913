module rwp_pred_victim_order
  import rwp_pkg::*;
(
  input  logic [BANKS-1:0]              candidate_valid,
  input  logic [BANKS-1:0]              candidate_free,
  input  logic [BANKS-1:0][SCORE_W-1:0] candidate_score,
  input  logic                          limit_valid,
  input  logic [SCORE_W-1:0]            limit,
  output logic [BANKS-1:0]              free,
  output logic [BANKS-1:0]              scored,
  output logic [BANKS-1:0]              acceptable,
  output logic [BANKS-1:0][BANKS-1:0]   below
);

  assign free = candidate_valid & candidate_free;
  assign scored = candidate_valid & ~candidate_free;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      acceptable[b] = scored[b] && limit_valid && candidate_score[b] <= limit;
    end
  end

  // below[b][j] for j > b: bank b goes before bank j, the lower bank winning a tie
  always_comb begin
    below = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = b + 1; j < BANKS; j++) begin
        below[b][j] = candidate_score[b] <= candidate_score[j];
      end
    end
  end

endmodule
