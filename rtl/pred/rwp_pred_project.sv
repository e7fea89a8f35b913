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

  // stage 1: operands
  logic [5:1]         stage_valid;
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

  // stage 2: vector times distance, reciprocal of |d_col|
  logic [5:0]         dcol_magnitude;
  logic [14:0]        table_recip;
  logic [2:0]         ref_2;
  logic               ok_2;
  logic               negative_2;
  logic signed [21:0] scaled_x_2;
  logic signed [21:0] scaled_y_2;
  logic [14:0]        recip_2;

  assign dcol_magnitude = dcol_1[5] ? 6'(-dcol_1) : dcol_1;

  rwp_pred_recip u_recip (
    .distance(dcol_magnitude),
    .recip(table_recip)
  );

  always_ff @(posedge clk) begin
    ref_2 <= ref_1;
    ok_2 <= dcol_1 != '0;
    negative_2 <= dcol_1[5];
    scaled_x_2 <= 22'(mv_x_1 * dist_1);
    scaled_y_2 <= 22'(mv_y_1 * dist_1);
    recip_2 <= table_recip;
  end

  // stage 3: partial products of the reciprocal halves
  logic signed [8:0]  recip_low;
  logic signed [7:0]  recip_high;
  logic [2:0]         ref_3;
  logic               ok_3;
  logic               negative_3;
  logic signed [30:0] low_x_3;
  logic signed [30:0] low_y_3;
  logic signed [29:0] high_x_3;
  logic signed [29:0] high_y_3;

  assign recip_low = {1'b0, recip_2[7:0]};
  assign recip_high = {1'b0, recip_2[14:8]};

  always_ff @(posedge clk) begin
    ref_3 <= ref_2;
    ok_3 <= ok_2;
    negative_3 <= negative_2;
    low_x_3 <= 31'(scaled_x_2 * recip_low);
    low_y_3 <= 31'(scaled_y_2 * recip_low);
    high_x_3 <= 30'(scaled_x_2 * recip_high);
    high_y_3 <= 30'(scaled_y_2 * recip_high);
  end

  // stage 4: sum and arithmetic shift by 14
  logic signed [37:0] product_x;
  logic signed [37:0] product_y;
  logic [2:0]         ref_4;
  logic               ok_4;
  logic               negative_4;
  logic signed [23:0] shifted_x_4;
  logic signed [23:0] shifted_y_4;

  assign product_x = 38'(low_x_3) + (38'(high_x_3) <<< 8);
  assign product_y = 38'(low_y_3) + (38'(high_y_3) <<< 8);

  always_ff @(posedge clk) begin
    ref_4 <= ref_3;
    ok_4 <= ok_3;
    negative_4 <= negative_3;
    shifted_x_4 <= product_x[37:14];
    shifted_y_4 <= product_y[37:14];
  end

  // stage 5: sign of d_col and clamp
  logic signed [23:0] signed_x;
  logic signed [23:0] signed_y;
  logic [15:0]        clamped_x;
  logic [15:0]        clamped_y;

  assign signed_x = negative_4 ? -shifted_x_4 : shifted_x_4;
  assign signed_y = negative_4 ? -shifted_y_4 : shifted_y_4;

  always_comb begin
    if (signed_x > 24'sd32767) begin
      clamped_x = 16'h7fff;
    end else if (signed_x < -24'sd32768) begin
      clamped_x = 16'h8000;
    end else begin
      clamped_x = signed_x[15:0];
    end
    if (signed_y > 24'sd32767) begin
      clamped_y = 16'h7fff;
    end else if (signed_y < -24'sd32768) begin
      clamped_y = 16'h8000;
    end else begin
      clamped_y = signed_y[15:0];
    end
  end

  always_ff @(posedge clk) begin
    out_ref <= ref_4;
    out_ok <= ok_4;
    out_x <= clamped_x;
    out_y <= clamped_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], in_valid};
    end
  end

  assign out_valid = stage_valid[5];
  assign busy = |stage_valid;

endmodule
