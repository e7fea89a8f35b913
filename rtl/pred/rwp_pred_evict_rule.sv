module rwp_pred_evict_rule
  import rwp_pkg::*;
(
  input  logic [SCORE_W-1:0] weight,
  output logic               limit_valid,
  output logic [SCORE_W-1:0] limit
);

  // the incoming weight must beat a valid victim's score by this much
  localparam logic [SCORE_W-1:0] MARGIN = SCORE_W'(1);

  // highest victim score that the weight may replace
  assign limit_valid = weight >= MARGIN;
  assign limit = weight - MARGIN;

endmodule
