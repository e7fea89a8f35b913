module rwp_pred_intake
  import rwp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        credit,
  output logic        busy
);

  // the head always sits in word 0, so decode starts from a register
  logic [PRED_CREDITS-1:0][63:0] words;
  logic [PRED_CREDITS-1:0]       filled;
  logic                          take;

  assign head_valid = filled[0];
  assign head_data = words[0];
  assign take = pop && head_valid;
  assign busy = head_valid || credit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PRED_CREDITS; i++) begin
      if (take) begin
        if (i == PRED_CREDITS - 1) begin
          words[i] <= in_data;
        end else if (in_valid && !filled[i + 1]) begin
          words[i] <= in_data;
        end else begin
          words[i] <= words[i + 1];
        end
      end else if (in_valid && !filled[i] && (i == 0 || filled[i - 1])) begin
        words[i] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      credit <= 1'b0;
    end else begin
      if (take && !in_valid) begin
        filled <= filled >> 1;
      end else if (in_valid && !take) begin
        filled <= {filled[PRED_CREDITS-2:0], 1'b1};
      end
      credit <= take;
    end
  end

endmodule
