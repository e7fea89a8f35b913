module rwp_pred_clamp (
  input  logic signed [23:0] value,
  input  logic               negate,
  output logic [15:0]        clamped
);

  // the range tests look at the upper bits only, so the 16-bit negation runs beside them
  logic above;
  logic below;
  logic negated_above;
  logic negated_below;

  assign above = !value[23] && (|value[22:15]);
  assign below = value[23] && !(&value[22:15]);
  assign negated_above = value[23] && (!(&value[22:15]) || value[14:0] == '0);
  assign negated_below = !value[23] && ((|value[22:16]) || (value[15] && (|value[14:0])));

  always_comb begin
    if (negate) begin
      if (negated_above) begin
        clamped = 16'h7fff;
      end else if (negated_below) begin
        clamped = 16'h8000;
      end else begin
        clamped = 16'(-value[15:0]);
      end
    end else begin
      if (above) begin
        clamped = 16'h7fff;
      end else if (below) begin
        clamped = 16'h8000;
      end else begin
        clamped = value[15:0];
      end
    end
  end

endmodule
