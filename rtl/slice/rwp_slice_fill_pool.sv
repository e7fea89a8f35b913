module rwp_slice_fill_pool
  import rwp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic [LANES-1:0]         fw_valid,
  input  logic [LANES*ENTRY_W-1:0] fw_entry,
  input  logic [LANES*4-1:0]       fw_row,
  input  logic [LANES*ROW_W-1:0]   fw_data,
  input  logic [ENTRIES-1:0]       entry_closed,
  input  logic [ENTRIES*TAG_W-1:0] entry_tag,
  input  logic                     inv_valid,
  input  logic [REFS-1:0]          inv_refs,
  input  logic [BANKS-1:0]         fill_retire,
  output logic [BANKS-1:0]         fill_valid,
  output logic [BANKS-1:0]         fill_block,
  output logic [BANKS-1:0]         fill_drop,
  output logic [BANKS*8-1:0]       fill_address,
  output logic [BANKS*ROW_W-1:0]   fill_data,
  output logic [LANES-1:0]         fw_credit,
  output logic [BANKS-1:0]         retire_valid,
  output logic [BANKS*4-1:0]       retire_slot,
  output logic                     busy
);

  localparam int WAIT_LIMIT = 4 * FILL_WAIT;
  localparam int AGE_W = $clog2(WAIT_LIMIT + 1);
  localparam int OWED_W = $clog2(FILL_POOL + 1);

  logic [7:0]                invalidate_mask;
  logic [FILL_POOL-1:0]      valid;
  logic [FILL_POOL-1:0]      drop;
  logic [3:0]                slot [FILL_POOL];
  logic [3:0]                row [FILL_POOL];
  logic [2:0]                reference [FILL_POOL];
  logic [AGE_W-1:0]          age [FILL_POOL];
  logic [ROW_W-1:0]          data [FILL_POOL];
  logic [FILL_POOL-1:0]      forced;
  logic [FILL_POOL-1:0]      member [BANKS];
  logic [FILL_POOL-1:0]      place [LANES];
  logic [LANES-1:0]          lane_drop;
  logic [2:0]                lane_reference [LANES];
  logic [FILL_POOL-1:0]      pick [BANKS];
  logic [FILL_POOL-1:0]      retired;
  logic [OWED_W-1:0]         owed_before;
  logic [OWED_W-1:0]         owed;
  logic [OWED_W-1:0]         retired_before;
  logic [OWED_W-1:0]         sent_before;
  logic                      retire_one;
  logic                      retire_two;

  assign invalidate_mask = {1'b0, inv_refs};

  // lane 0 takes the lowest free row, lane 1 the next
  always_comb begin
    logic [FILL_POOL-1:0] free;
    free = ~valid;
    for (int l = 0; l < LANES; l++) begin
      place[l] = fw_valid[l] ? (free & ~(free - 1'b1)) : '0;
      free = free & ~place[l];
    end
  end

  // rows of an entry that is not an uncancelled fill are counted but not written
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ENTRY_W-1:0] entry;

    assign entry = fw_entry[l*ENTRY_W +: ENTRY_W];

    always_comb begin
      lane_drop[l] = 1'b1;
      lane_reference[l] = 3'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry == ENTRY_W'(e)) begin
          lane_drop[l] = entry_closed[e];
          lane_reference[l] = entry_tag[e*TAG_W + 17 +: 3];
        end
      end
    end
  end

  // in each bank a waited-out row goes first, then any row to write, and dropped rows last
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [FILL_POOL-1:0] rows;
    logic [FILL_POOL-1:0] writable;
    logic [FILL_POOL-1:0] blocking;
    logic [7:0]           address;
    logic [ROW_W-1:0]     selected;

    assign rows = member[b];
    assign writable = rows & ~drop;
    assign blocking = writable & forced;
    assign pick[b] = (|blocking) ? (blocking & ~(blocking - 1'b1)) : (|writable) ? (writable & ~(writable - 1'b1)) : (rows & ~(rows - 1'b1));

    always_comb begin
      address = 8'd0;
      selected = '0;
      for (int i = 0; i < FILL_POOL; i++) begin
        address = address | (pick[b][i] ? {slot[i], row[i]} : 8'd0);
        selected = selected | (pick[b][i] ? data[i] : '0);
      end
    end

    assign fill_valid[b] = |rows;
    assign fill_block[b] = |blocking;
    assign fill_drop[b] = (|rows) && !(|writable);
    assign fill_address[b*8 +: 8] = address;
    assign fill_data[b*ROW_W +: ROW_W] = selected;
  end

  always_comb begin
    retired = '0;
    for (int b = 0; b < BANKS; b++) begin
      retired = retired | (fill_retire[b] ? pick[b] : '0);
    end
  end

  // pool rows
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        member[b] <= '0;
      end
    end else begin
      valid <= (valid & ~retired) | place[0] | place[1];
      for (int b = 0; b < BANKS; b++) begin
        member[b] <= (member[b] & ~(fill_retire[b] ? pick[b] : '0))
                   | ((fw_entry[4 +: BANK_W] == BANK_W'(b)) ? place[0] : '0)
                   | ((fw_entry[ENTRY_W + 4 +: BANK_W] == BANK_W'(b)) ? place[1] : '0);
      end
    end
  end

  // a waited row takes its bank from the reads only when the pool is full, so the lanes would stall,
  // or after WAIT_LIMIT cycles. a bank that the reads hold for a tile's worth of rows is usually free again by then
  always_ff @(posedge clk) begin
    for (int i = 0; i < FILL_POOL; i++) begin
      if (place[0][i] || place[1][i]) begin
        slot[i] <= place[1][i] ? fw_entry[ENTRY_W +: 4] : fw_entry[0 +: 4];
        row[i] <= place[1][i] ? fw_row[7:4] : fw_row[3:0];
        data[i] <= place[1][i] ? fw_data[ROW_W +: ROW_W] : fw_data[0 +: ROW_W];
        reference[i] <= place[1][i] ? lane_reference[1] : lane_reference[0];
        drop[i] <= place[1][i] ? lane_drop[1] : lane_drop[0];
        age[i] <= '0;
        forced[i] <= 1'b0;
      end else begin
        drop[i] <= drop[i] || (inv_valid && invalidate_mask[reference[i]]);
        if (!forced[i]) begin
          age[i] <= age[i] + 1'b1;
        end
        forced[i] <= forced[i] || ((&valid) && (age[i] >= AGE_W'(FILL_WAIT - 1))) || (age[i] == AGE_W'(WAIT_LIMIT - 1));
      end
    end
  end

  // owed credits come from last cycle's registers, so only this cycle's retires arrive late
  always_comb begin
    retired_before = '0;
    for (int b = 0; b < BANKS; b++) begin
      retired_before = retired_before + OWED_W'(retire_valid[b]);
    end
    sent_before = OWED_W'(fw_credit[0]) + OWED_W'(fw_credit[1]);
    owed = owed_before + retired_before - sent_before;
  end

  always_comb begin
    retire_one = 1'b0;
    retire_two = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      retire_two = retire_two || (retire_one && fill_retire[b]);
      retire_one = retire_one || fill_retire[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed_before <= '0;
      fw_credit <= '0;
      retire_valid <= '0;
    end else begin
      owed_before <= owed;
      fw_credit[0] <= (owed != '0) || retire_one;
      fw_credit[1] <= (owed > OWED_W'(1)) || ((owed != '0) && retire_one) || retire_two;
      retire_valid <= fill_retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      retire_slot[b*4 +: 4] <= fill_address[b*8 + 4 +: 4];
    end
  end

  assign busy = (|valid) || (owed_before != '0) || (|fw_credit) || (|retire_valid);

endmodule
