module rwp_slice_fill_done
  import rwp_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic [BANKS-1:0]   done_valid,
  input  logic [BANKS*4-1:0] done_slot,
  output logic               fill_done_valid,
  output logic [ENTRY_W-1:0] fill_done_entry,
  output logic               busy
);

  logic [BANKS-1:0]   waiting;
  logic [3:0]         slot [BANKS];
  logic [BANKS-1:0]   report;
  logic [ENTRY_W-1:0] entry;

  // a bank completes at most once in 16 cycles, so one report a cycle keeps up
  assign report = waiting & ~(waiting - 1'b1);

  always_comb begin
    entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      entry = entry | (report[b] ? {BANK_W'(b), slot[b]} : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= '0;
      fill_done_valid <= 1'b0;
    end else begin
      waiting <= (waiting & ~report) | done_valid;
      fill_done_valid <= |waiting;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (done_valid[b]) begin
        slot[b] <= done_slot[b*4 +: 4];
      end
    end
    fill_done_entry <= entry;
  end

  assign busy = (|waiting) || fill_done_valid;

endmodule
