module rwp_pred_project (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [2:0]         in_ref,
  input  logic signed [15:0] in_mv_x,
  input  logic signed [15:0] in_mv_y,
  input  logic signed [5:0]  in_dist,
  input  logic signed [5:0]  in_dcol,
  output logic               out_valid,
  output logic [2:0]         out_ref,
  output logic               out_ok,
  output logic [15:0]        out_x,
  output logic [15:0]        out_y,
  output logic               busy
);

  localparam int STAGES = 7;

  logic [STAGES:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign busy = |stage_valid;

  // stage 1: operands
  logic [2:0]         ref_1;
  logic signed [15:0] mv_x_1;
  logic signed [15:0] mv_y_1;
  logic signed [5:0]  dist_1;
  logic signed [5:0]  dcol_1;

  always_ff @(posedge clk) begin
    ref_1 <= in_ref;
    mv_x_1 <= in_mv_x;
    mv_y_1 <= in_mv_y;
    dist_1 <= in_dist;
    dcol_1 <= in_dcol;
  end

  // stage 2: |d_col|, each vector byte times the distance
  logic [2:0]         ref_2;
  logic               ok_2;
  logic               negative_2;
  logic [5:0]         magnitude_2;
  logic signed [14:0] low_x_2;
  logic signed [14:0] low_y_2;
  logic signed [13:0] high_x_2;
  logic signed [13:0] high_y_2;

  always_ff @(posedge clk) begin
    ref_2 <= ref_1;
    ok_2 <= dcol_1 != '0;
    negative_2 <= dcol_1[5];
    magnitude_2 <= dcol_1[5] ? 6'(-dcol_1) : dcol_1;
    low_x_2 <= $signed({1'b0, mv_x_1[7:0]}) * dist_1;
    low_y_2 <= $signed({1'b0, mv_y_1[7:0]}) * dist_1;
    high_x_2 <= $signed(mv_x_1[15:8]) * dist_1;
    high_y_2 <= $signed(mv_y_1[15:8]) * dist_1;
  end

  // stage 3: reciprocal of |d_col|, vector times distance
  logic [14:0]        table_recip;
  logic [2:0]         ref_3;
  logic               ok_3;
  logic               negative_3;
  logic [14:0]        recip_3;
  logic signed [21:0] scaled_x_3;
  logic signed [21:0] scaled_y_3;

  rwp_pred_recip u_recip (
    .distance(magnitude_2),
    .recip(table_recip)
  );

  always_ff @(posedge clk) begin
    ref_3 <= ref_2;
    ok_3 <= ok_2;
    negative_3 <= negative_2;
    recip_3 <= table_recip;
    scaled_x_3 <= (22'(high_x_2) <<< 8) + 22'(low_x_2);
    scaled_y_3 <= (22'(high_y_2) <<< 8) + 22'(low_y_2);
  end

  // stage 4: four partial products, 11-bit halves of the scaled vector by bytes of the reciprocal
  logic signed [11:0] scaled_low_x;
  logic signed [11:0] scaled_low_y;
  logic signed [10:0] scaled_high_x;
  logic signed [10:0] scaled_high_y;
  logic signed [8:0]  recip_low;
  logic signed [7:0]  recip_high;
  logic [2:0]         ref_4;
  logic               ok_4;
  logic               negative_4;
  logic [18:0]        low_low_x_4;
  logic [18:0]        low_low_y_4;
  logic [17:0]        low_high_x_4;
  logic [17:0]        low_high_y_4;
  logic signed [18:0] high_low_x_4;
  logic signed [18:0] high_low_y_4;
  logic signed [17:0] high_high_x_4;
  logic signed [17:0] high_high_y_4;

  assign scaled_low_x = {1'b0, scaled_x_3[10:0]};
  assign scaled_low_y = {1'b0, scaled_y_3[10:0]};
  assign scaled_high_x = scaled_x_3[21:11];
  assign scaled_high_y = scaled_y_3[21:11];
  assign recip_low = {1'b0, recip_3[7:0]};
  assign recip_high = {1'b0, recip_3[14:8]};

  always_ff @(posedge clk) begin
    ref_4 <= ref_3;
    ok_4 <= ok_3;
    negative_4 <= negative_3;
    low_low_x_4 <= 19'(scaled_low_x * recip_low);
    low_low_y_4 <= 19'(scaled_low_y * recip_low);
    low_high_x_4 <= 18'(scaled_low_x * recip_high);
    low_high_y_4 <= 18'(scaled_low_y * recip_high);
    high_low_x_4 <= 19'(scaled_high_x * recip_low);
    high_low_y_4 <= 19'(scaled_high_y * recip_low);
    high_high_x_4 <= 18'(scaled_high_x * recip_high);
    high_high_y_4 <= 18'(scaled_high_y * recip_high);
  end

  // stage 5: product of each half
  logic [2:0]         ref_5;
  logic               ok_5;
  logic               negative_5;
  logic [26:0]        low_x_5;
  logic [26:0]        low_y_5;
  logic signed [26:0] high_x_5;
  logic signed [26:0] high_y_5;

  always_ff @(posedge clk) begin
    ref_5 <= ref_4;
    ok_5 <= ok_4;
    negative_5 <= negative_4;
    low_x_5 <= 27'(low_low_x_4) + (27'(low_high_x_4) << 8);
    low_y_5 <= 27'(low_low_y_4) + (27'(low_high_y_4) << 8);
    high_x_5 <= 27'(high_low_x_4) + (27'(high_high_x_4) <<< 8);
    high_y_5 <= 27'(high_low_y_4) + (27'(high_high_y_4) <<< 8);
  end

  // stage 6: (low + high * 2^11) >>> 14; only the top three bits below the cut can carry
  logic               carry_x;
  logic               carry_y;
  logic [2:0]         ref_6;
  logic               ok_6;
  logic               negative_6;
  logic signed [23:0] shifted_x_6;
  logic signed [23:0] shifted_y_6;

  assign carry_x = 4'(low_x_5[13:11]) + 4'(high_x_5[2:0]) >= 4'd8;
  assign carry_y = 4'(low_y_5[13:11]) + 4'(high_y_5[2:0]) >= 4'd8;

  always_ff @(posedge clk) begin
    ref_6 <= ref_5;
    ok_6 <= ok_5;
    negative_6 <= negative_5;
    shifted_x_6 <= high_x_5[26:3] + 24'(low_x_5[26:14]) + 24'(carry_x);
    shifted_y_6 <= high_y_5[26:3] + 24'(low_y_5[26:14]) + 24'(carry_y);
  end

  // stage 7: sign of d_col and clamp
  logic [15:0] clamped_x;
  logic [15:0] clamped_y;

  rwp_pred_clamp u_clamp_x (
    .value(shifted_x_6),
    .negate(negative_6),
    .clamped(clamped_x)
  );

  rwp_pred_clamp u_clamp_y (
    .value(shifted_y_6),
    .negate(negative_6),
    .clamped(clamped_y)
  );

  always_ff @(posedge clk) begin
    out_ref <= ref_6;
    out_ok <= ok_6;
    out_x <= clamped_x;
    out_y <= clamped_y;
  end

endmodule
