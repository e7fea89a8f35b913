module rwp_pred_recip (
  input  logic [5:0]  distance,
  output logic [14:0] recip
);

  // round(16384 / d); 32 is reached by d_col = -32
  always_comb begin
    case (distance)
      6'd1: recip = 15'd16384;
      6'd2: recip = 15'd8192;
      6'd3: recip = 15'd5461;
      6'd4: recip = 15'd4096;
      6'd5: recip = 15'd3277;
      6'd6: recip = 15'd2731;
      6'd7: recip = 15'd2341;
      6'd8: recip = 15'd2048;
      6'd9: recip = 15'd1820;
      6'd10: recip = 15'd1638;
      6'd11: recip = 15'd1489;
      6'd12: recip = 15'd1365;
      6'd13: recip = 15'd1260;
      6'd14: recip = 15'd1170;
      6'd15: recip = 15'd1092;
      6'd16: recip = 15'd1024;
      6'd17: recip = 15'd964;
      6'd18: recip = 15'd910;
      6'd19: recip = 15'd862;
      6'd20: recip = 15'd819;
      6'd21: recip = 15'd780;
      6'd22: recip = 15'd745;
      6'd23: recip = 15'd712;
      6'd24: recip = 15'd683;
      6'd25: recip = 15'd655;
      6'd26: recip = 15'd630;
      6'd27: recip = 15'd607;
      6'd28: recip = 15'd585;
      6'd29: recip = 15'd565;
      6'd30: recip = 15'd546;
      6'd31: recip = 15'd529;
      6'd32: recip = 15'd512;
      default: recip = 15'd0;
    endcase
  end

endmodule
