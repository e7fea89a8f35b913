module rwp_pred_victim
  import rwp_pkg::*;
(
  input  logic [BANKS-1:0]              candidate_valid,
  input  logic [BANKS-1:0]              candidate_free,
  input  logic [BANKS-1:0][SCORE_W-1:0] candidate_score,
  input  logic [BANKS-1:0]              hold,
  input  logic                          limit_valid,
  input  logic [SCORE_W-1:0]            limit,
  output logic                          ok,
  output logic [BANKS-1:0]              chosen
);

  logic [BANKS-1:0] usable;
  logic [BANKS-1:0] free_usable;
  logic [BANKS-1:0] scored;
  logic [BANKS-1:0] first_free;
  logic [BANKS-1:0] lowest_score;
  logic [BANKS-1:0] acceptable;
  logic [BANKS-1:0][BANKS-1:0] below;

  assign usable = candidate_valid & ~hold;
  assign free_usable = usable & candidate_free;
  assign scored = usable & ~candidate_free;

  // lowest free bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_free[b] = free_usable[b];
      for (int j = 0; j < b; j++) begin
        first_free[b] = first_free[b] & !free_usable[j];
      end
    end
  end

  // below[b][j]: bank b goes before bank j, the lower bank winning a tie
  always_comb begin
    below = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = b + 1; j < BANKS; j++) begin
        below[b][j] = candidate_score[b] <= candidate_score[j];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < b; j++) begin
        below[b][j] = !below[j][b];
      end
    end
  end

  // the comparisons start from the pins, the hold mask joins late
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lowest_score[b] = scored[b];
      for (int j = 0; j < BANKS; j++) begin
        if (j != b) begin
          lowest_score[b] = lowest_score[b] & (!scored[j] || below[b][j]);
        end
      end
    end
  end

  // the minimum passes the margin whenever any bank does
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      acceptable[b] = scored[b] && limit_valid && candidate_score[b] <= limit;
    end
  end

  assign chosen = (|free_usable) ? first_free : lowest_score;
  assign ok = (|free_usable) || (|acceptable);

endmodule
