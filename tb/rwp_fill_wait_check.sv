`timescale 1ns/1ps

module rwp_fill_wait_check
  import rwp_pkg::*;
#(
  parameter int BOUND = 4 * FILL_WAIT + FILL_POOL - 1
)
(
  input logic                     clk,
  input logic                     reset_n,
  input logic [FILL_POOL-1:0]     valid,
  input logic [FILL_POOL-1:0]     drop,
  input logic [FILL_POOL-1:0]     place_first,
  input logic [FILL_POOL-1:0]     place_second,
  input logic [LANES*ENTRY_W-1:0] fw_entry,
  input logic [FILL_POOL-1:0]     retired
);

  int bound = BOUND;
  int wait_cycles [FILL_POOL];
  int bank [FILL_POOL];
  int longest = -1;
  int longest_row = 0;
  int longest_bank = 0;
  realtime longest_time = 0;
  int longest_dropped = -1;
  int written = 0;
  int dropped = 0;
  int late = 0;
  string where;

  initial where = $sformatf("%m");

  initial begin
    void'($value$plusargs("fill_wait_bound=%d", bound));
    for (int i = 0; i < FILL_POOL; i++) begin
      wait_cycles[i] = 0;
      bank[i] = 0;
    end
  end

  // a row counts from its first cycle in the pool, so a row written at once has waited 0 cycles
  always @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < FILL_POOL; i++) begin
        wait_cycles[i] <= 0;
      end
    end else begin
      for (int i = 0; i < FILL_POOL; i++) begin
        if (valid[i] && retired[i] && !drop[i]) begin
          written++;
          if (wait_cycles[i] > longest) begin
            longest = wait_cycles[i];
            longest_row = i;
            longest_bank = bank[i];
            longest_time = $realtime;
          end
          if (wait_cycles[i] > bound) begin
            late++;
            $error("%s: fill row %0d of bank %0d was written after %0d cycles in the pool, bound %0d",
                   where, i, bank[i], wait_cycles[i], bound);
          end
        end

        if (valid[i] && retired[i] && drop[i]) begin
          dropped++;
          longest_dropped = (wait_cycles[i] > longest_dropped) ? wait_cycles[i] : longest_dropped;
        end

        if (place_first[i] || place_second[i]) begin
          wait_cycles[i] <= 0;
          bank[i] <= place_second[i] ? int'(fw_entry[ENTRY_W + 4 +: BANK_W]) : int'(fw_entry[4 +: BANK_W]);
        end else if (valid[i]) begin
          wait_cycles[i] <= wait_cycles[i] + 1;
        end
      end
    end
  end

  // rows left in the pool at the end are judged by their wait so far
  final begin
    for (int i = 0; i < FILL_POOL; i++) begin
      if (valid[i] && !drop[i] && wait_cycles[i] > bound) begin
        late++;
        $error("%s: fill row %0d of bank %0d still waits after %0d cycles, bound %0d",
               where, i, bank[i], wait_cycles[i], bound);
      end
    end
    if (written == 0) begin
      $display("FILL WAIT %s: no row written, bound %0d", where, bound);
    end else begin
      $display("FILL WAIT %s: longest %0d cycles (row %0d, bank %0d, at %t), bound %0d, %0d rows written, %0d over",
               where, longest, longest_row, longest_bank, longest_time, bound, written, late);
    end
    if (dropped > 0) begin
      $display("FILL WAIT %s: %0d rows dropped, longest stay %0d cycles", where, dropped, longest_dropped);
    end
  end

endmodule

bind rwp_slice_fill_pool rwp_fill_wait_check u_fill_wait_check (
  .clk(clk),
  .reset_n(reset_n),
  .valid(valid),
  .drop(drop),
  .place_first(place[0]),
  .place_second(place[1]),
  .fw_entry(fw_entry),
  .retired(retired)
);
