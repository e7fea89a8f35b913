module rwp_slice_victim
  import rwp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     stage3_valid,
  input  logic [QUOTA_W-1:0]       stage2_quota,
  input  logic [SLOTS-1:0]         victim_any,
  input  logic [SLOTS-1:0]         victim_own,
  input  logic [SLOTS-1:0]         victim_free,
  input  logic [SLOTS-1:0]         quota_member,
  input  logic [SLOTS*SCORE_W-1:0] score,
  output logic                     vc_valid,
  output logic                     vc_free,
  output logic [3:0]               vc_slot,
  output logic [SCORE_W-1:0]       vc_score
);

  // key of ineligible flag, score and slot, the lowest wins and ties go to the lower slot
  localparam int KEY_W = 1 + SCORE_W + 4;

  // the ineligible flag is an and of both, so unwritten scores never reach vc_valid
  function automatic logic [KEY_W-1:0] lower(input logic [KEY_W-1:0] left, input logic [KEY_W-1:0] right);
    logic             take_right;
    logic [KEY_W-1:0] result;
    if (left[KEY_W-1] != right[KEY_W-1]) begin
      take_right = left[KEY_W-1];
    end else begin
      take_right = right[KEY_W-2:4] < left[KEY_W-2:4];
    end
    result = take_right ? right : left;
    result[KEY_W-1] = left[KEY_W-1] && right[KEY_W-1];
    return result;
  endfunction

  logic [KEY_W-1:0]   any_leaf [SLOTS];
  logic [KEY_W-1:0]   own_leaf [SLOTS];
  logic [KEY_W-1:0]   any_group [4];
  logic [KEY_W-1:0]   own_group [4];
  logic [KEY_W-1:0]   any_group_q [4];
  logic [KEY_W-1:0]   own_group_q [4];
  logic [4:0]         member_count;
  logic [4:0]         member_count_q;
  logic               free_found;
  logic [3:0]         free_slot;
  logic               free_found_q;
  logic [3:0]         free_slot_q;
  logic [QUOTA_W-1:0] quota_q;
  logic [KEY_W-1:0]   any_best;
  logic [KEY_W-1:0]   own_best;
  logic [4:0]         limit;
  logic               under_quota;

  // first two tree levels, eligible by any reference and by the row's own
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      any_leaf[s] = {!victim_any[s], score[s*SCORE_W +: SCORE_W], 4'(s)};
      own_leaf[s] = {!victim_own[s], score[s*SCORE_W +: SCORE_W], 4'(s)};
    end
    for (int g = 0; g < 4; g++) begin
      any_group[g] = lower(lower(any_leaf[4*g], any_leaf[4*g + 1]), lower(any_leaf[4*g + 2], any_leaf[4*g + 3]));
      own_group[g] = lower(lower(own_leaf[4*g], own_leaf[4*g + 1]), lower(own_leaf[4*g + 2], own_leaf[4*g + 3]));
    end
  end

  // lowest free entry and the reference's count
  always_comb begin
    free_found = |victim_free;
    free_slot = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (victim_free[s]) begin
        free_slot = 4'(s);
      end
    end
    member_count = 5'd0;
    for (int s = 0; s < SLOTS; s++) begin
      member_count = member_count + 5'(quota_member[s]);
    end
  end

  always_ff @(posedge clk) begin
    any_group_q <= any_group;
    own_group_q <= own_group;
    member_count_q <= member_count;
    free_found_q <= free_found;
    free_slot_q <= free_slot;
    quota_q <= stage2_quota;
  end

  // last two levels and the quota choice
  assign any_best = lower(lower(any_group_q[0], any_group_q[1]), lower(any_group_q[2], any_group_q[3]));
  assign own_best = lower(lower(own_group_q[0], own_group_q[1]), lower(own_group_q[2], own_group_q[3]));
  assign limit = (quota_q > QUOTA_W'(SLOTS)) ? 5'(SLOTS) : 5'(quota_q);
  assign under_quota = member_count_q < limit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vc_valid <= 1'b0;
      vc_free <= 1'b0;
    end else if (stage3_valid) begin
      if (under_quota && free_found_q) begin
        vc_valid <= 1'b1;
        vc_free <= 1'b1;
      end else if (under_quota) begin
        vc_valid <= !any_best[KEY_W-1];
        vc_free <= 1'b0;
      end else begin
        vc_valid <= !own_best[KEY_W-1];
        vc_free <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      if (under_quota && free_found_q) begin
        vc_slot <= free_slot_q;
        vc_score <= '0;
      end else if (under_quota) begin
        vc_slot <= any_best[3:0];
        vc_score <= any_best[4 +: SCORE_W];
      end else begin
        vc_slot <= own_best[3:0];
        vc_score <= own_best[4 +: SCORE_W];
      end
    end
  end

endmodule
