module rwp_slice_footprint
  import rwp_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic [1:0]         slice_id,
  input  logic               fp_valid,
  input  logic [8:0]         fp_tx,
  input  logic [3:0]         fp_span,
  input  logic [QUOTA_W-1:0] fp_quota,
  input  logic [BANKS*5-1:0] present_bank,
  output logic [6:0]         column_base,
  output logic [4:0]         column_enable,
  output logic               stage3_valid,
  output logic [QUOTA_W-1:0] stage2_quota,
  output logic               pr_valid,
  output logic [3:0]         pr_present,
  output logic               busy
);

  logic       stage2_valid;
  logic [5:0] span_end;
  logic       first_skip;
  logic       stage2_skip;
  logic [3:0] stage3_present;
  logic [4:0] present_column;

  // columns of this slice in the row
  assign column_base = fp_tx[8:2];
  assign span_end = {4'd0, fp_tx[1:0]} + {2'd0, fp_span};
  assign first_skip = slice_id < fp_tx[1:0];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      column_enable[k] = ((k != 0) || !first_skip) && ((6'(4 * k) + {4'd0, slice_id}) <= span_end);
    end
  end

  // result pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      pr_valid <= 1'b0;
    end else begin
      stage2_valid <= fp_valid;
      stage3_valid <= stage2_valid;
      pr_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_quota <= fp_quota;
    stage2_skip <= first_skip;
    stage3_present <= stage2_skip ? present_column[4:1] : present_column[3:0];
  end

  always_comb begin
    present_column = 5'd0;
    for (int b = 0; b < BANKS; b++) begin
      present_column = present_column | present_bank[b*5 +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pr_present <= '0;
    end else if (stage3_valid) begin
      pr_present <= stage3_present;
    end
  end

  assign busy = stage2_valid | stage3_valid | pr_valid;

endmodule
