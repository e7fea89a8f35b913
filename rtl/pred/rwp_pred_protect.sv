module rwp_pred_protect (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       protect_valid,
  input  logic [2:0] protect_ref,
  output logic       fp_prot_valid,
  output logic [2:0] fp_prot_ref,
  output logic       guard,
  output logic       busy
);

  // loop depth from the fp registers to al_*, plus margin
  localparam logic [3:0] GUARD_CYCLES = 4'd9;

  logic       changed;
  logic [3:0] guard_count;
  logic       sent_valid;
  logic [2:0] sent_ref;

  // sent_* copy the pin registers so that the pins drive no logic
  assign changed = {protect_valid, protect_ref} != {sent_valid, sent_ref};
  assign guard = guard_count != '0;
  assign busy = guard || changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_prot_valid <= 1'b0;
      fp_prot_ref <= '0;
      sent_valid <= 1'b0;
      sent_ref <= '0;
      guard_count <= '0;
    end else begin
      fp_prot_valid <= protect_valid;
      fp_prot_ref <= protect_ref;
      sent_valid <= protect_valid;
      sent_ref <= protect_ref;
      if (changed) begin
        guard_count <= GUARD_CYCLES;
      end else if (guard) begin
        guard_count <= guard_count - 1'b1;
      end
    end
  end

endmodule
