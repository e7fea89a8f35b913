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

  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] completed;
  logic [ENTRIES-1:0] report;
  logic [ENTRY_W-1:0] entry;

  // completions wait per entry, because two entries of one bank can finish on
  // nearby edges when the pool interleaves their rows
  always_comb begin
    completed = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (done_valid[b]) begin
        completed[b*SLOTS + done_slot[b*4 +: 4]] = 1'b1;
      end
    end
  end

  assign report = pending & ~(pending - 1'b1);

  always_comb begin
    entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry = entry | (report[e] ? ENTRY_W'(e) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      fill_done_valid <= 1'b0;
    end else begin
      pending <= (pending & ~report) | completed;
      fill_done_valid <= |pending;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_entry <= entry;
  end

  assign busy = (|pending) || fill_done_valid;

endmodule
