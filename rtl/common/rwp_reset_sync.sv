module rwp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic functional;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan capture drives the reset from the pin; the bypass is built from kit
  // cells so that synthesis cannot fold the raw reset into the logic it feeds
  INVx1_ASAP7_75t_R u_bypass_select (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional),
    .B2(stage2),
    .Y(rst_out_n)
  );

endmodule
