module rwp_top_engine
  import rwp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        abort,

  input  logic                        offer_valid,
  input  logic [3:0]                  offer_slot,
  input  logic [1:0]                  offer_slice,
  input  logic [ENTRY_W-1:0]          offer_entry,
  output logic                        offer_take,
  output logic [ROB_SLOTS-1:0]        engine_release,

  output logic                        even_read,
  output logic [6:0]                  even_address,
  input  logic [ROW_W-1:0]            even_data,
  output logic                        odd_read,
  output logic [6:0]                  odd_address,
  input  logic [ROW_W-1:0]            odd_data,

  output logic [SLICES*LANES-1:0]          fw_valid,
  output logic [SLICES*LANES*ENTRY_W-1:0]  fw_entry,
  output logic [SLICES*LANES*4-1:0]        fw_row,
  output logic [SLICES*LANES*ROW_W-1:0]    fw_data,
  input  logic [SLICES*LANES-1:0]          fw_credit,
  output logic [SLICES-1:0]                pool_empty,

  output logic                        busy
);

  localparam int CONTEXTS = 4;
  localparam int CONTEXT_W = $clog2(CONTEXTS);
  localparam int BEATS = 8;
  localparam int CREDIT_W = $clog2(FILL_POOL + 1);

  logic                   context_valid [CONTEXTS];
  logic [3:0]             context_slot [CONTEXTS];
  logic [1:0]             context_slice [CONTEXTS];
  logic [ENTRY_W-1:0]     context_entry [CONTEXTS];
  logic [3:0]             context_even [CONTEXTS];
  logic [3:0]             context_odd [CONTEXTS];

  logic [CREDIT_W-1:0]    credit [SLICES];
  logic [CREDIT_W-1:0]    available [SLICES];
  logic [SLICES*LANES-1:0] credit_spine;
  logic [SLICES*LANES-1:0] credit_return;

  logic                   even_found;
  logic [CONTEXT_W-1:0]   even_pick;
  logic                   odd_found;
  logic [CONTEXT_W-1:0]   odd_pick;
  logic                   load_found;
  logic [CONTEXT_W-1:0]   load_pick;
  logic [CONTEXTS-1:0]    finishing;
  logic [CONTEXTS-1:0]    older [CONTEXTS];
  logic [CONTEXTS-1:0]    even_ready;
  logic [CONTEXTS-1:0]    odd_ready;

  logic                   even_valid;
  logic [3:0]             even_slot;
  logic [2:0]             even_beat;
  logic [1:0]             even_slice;
  logic [ENTRY_W-1:0]     even_entry;
  logic                   odd_valid;
  logic [3:0]             odd_slot;
  logic [2:0]             odd_beat;
  logic [1:0]             odd_slice;
  logic [ENTRY_W-1:0]     odd_entry;

  logic                   even_meta_valid;
  logic [1:0]             even_meta_slice;
  logic [ENTRY_W-1:0]     even_meta_entry;
  logic [3:0]             even_meta_row;
  logic                   odd_meta_valid;
  logic [1:0]             odd_meta_slice;
  logic [ENTRY_W-1:0]     odd_meta_entry;
  logic [3:0]             odd_meta_row;

  logic [SLICES*LANES-1:0] east_valid;
  logic [ENTRY_W-1:0]     east_entry [LANES];
  logic [3:0]             east_row [LANES];
  logic [ROW_W-1:0]       east_data [LANES];
  logic [ENTRY_W-1:0]     spine_entry [SLICES*LANES];
  logic [3:0]             spine_row [SLICES*LANES];
  logic [ROW_W-1:0]       spine_data [SLICES*LANES];

  // a returned credit can be spent in the cycle it arrives
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      available[s] = credit[s] + CREDIT_W'(credit_return[s*LANES]) + CREDIT_W'(credit_return[s*LANES+1]);
    end
  end

  // lane picks, oldest tile first
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      even_ready[c] = !abort && context_valid[c] && (context_even[c] != 4'(BEATS)) && (available[context_slice[c]] != '0);
    end
    even_found = 1'b0;
    even_pick = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (even_ready[c] && !(|(even_ready & older[c]))) begin
        even_found = 1'b1;
        even_pick = CONTEXT_W'(c);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic shared;
      shared = even_found && (context_slice[even_pick] == context_slice[c]);
      odd_ready[c] = !abort && context_valid[c] && (context_odd[c] != 4'(BEATS))
                   && (available[context_slice[c]] > (shared ? CREDIT_W'(1) : CREDIT_W'(0)));
    end
    odd_found = 1'b0;
    odd_pick = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (odd_ready[c] && !(|(odd_ready & older[c]))) begin
        odd_found = 1'b1;
        odd_pick = CONTEXT_W'(c);
      end
    end
  end

  // contexts finish on their last scheduled row
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [3:0] even_next;
      logic [3:0] odd_next;
      even_next = context_even[c] + 4'((even_found && (even_pick == CONTEXT_W'(c))) ? 1 : 0);
      odd_next = context_odd[c] + 4'((odd_found && (odd_pick == CONTEXT_W'(c))) ? 1 : 0);
      finishing[c] = !abort && context_valid[c] && (even_next == 4'(BEATS)) && (odd_next == 4'(BEATS));
    end
    engine_release = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (finishing[c]) begin
        engine_release[context_slot[c]] = 1'b1;
      end
    end
  end

  always_comb begin
    load_found = 1'b0;
    load_pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!context_valid[c]) begin
        load_found = 1'b1;
        load_pick = CONTEXT_W'(c);
      end
    end
  end

  assign offer_take = offer_valid && load_found && !abort;

  // contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        context_valid[c] <= 1'b0;
        context_even[c] <= '0;
        context_odd[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (even_found && (even_pick == CONTEXT_W'(c))) begin
          context_even[c] <= context_even[c] + 1'b1;
        end
        if (odd_found && (odd_pick == CONTEXT_W'(c))) begin
          context_odd[c] <= context_odd[c] + 1'b1;
        end
        if (finishing[c]) begin
          context_valid[c] <= 1'b0;
        end
        if (offer_take && (load_pick == CONTEXT_W'(c))) begin
          context_valid[c] <= 1'b1;
          context_even[c] <= '0;
          context_odd[c] <= '0;
        end
        // a noc reset abandons every tile being copied, and the slot table retires them
        if (abort) begin
          context_valid[c] <= 1'b0;
        end
      end
    end
  end

  // older[c][d] is set while context d holds an earlier tile than context c
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        older[c] <= '0;
      end
    end else if (offer_take) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (load_pick == CONTEXT_W'(c)) begin
          older[c] <= ~(CONTEXTS'(1) << c);
        end else begin
          older[c][load_pick] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (offer_take && (load_pick == CONTEXT_W'(c))) begin
        context_slot[c] <= offer_slot;
        context_slice[c] <= offer_slice;
        context_entry[c] <= offer_entry;
      end
    end
  end

  // credits per slice pool, taken at the pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_spine <= '0;
      credit_return <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credit[s] <= CREDIT_W'(FILL_POOL);
      end
    end else begin
      credit_spine <= fw_credit;
      credit_return <= credit_spine;
      for (int s = 0; s < SLICES; s++) begin
        logic [1:0] taken;
        taken = 2'((even_found && (context_slice[even_pick] == 2'(s))) ? 1 : 0)
              + 2'((odd_found && (context_slice[odd_pick] == 2'(s))) ? 1 : 0);
        credit[s] <= available[s] - CREDIT_W'(taken);
      end
    end
  end

  // reorder-buffer reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
      even_meta_valid <= 1'b0;
      odd_meta_valid <= 1'b0;
    end else begin
      even_valid <= even_found;
      odd_valid <= odd_found;
      even_meta_valid <= even_valid;
      odd_meta_valid <= odd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (even_found) begin
      even_slot <= context_slot[even_pick];
      even_beat <= context_even[even_pick][2:0];
      even_slice <= context_slice[even_pick];
      even_entry <= context_entry[even_pick];
    end
    if (odd_found) begin
      odd_slot <= context_slot[odd_pick];
      odd_beat <= context_odd[odd_pick][2:0];
      odd_slice <= context_slice[odd_pick];
      odd_entry <= context_entry[odd_pick];
    end
    even_meta_slice <= even_slice;
    even_meta_entry <= even_entry;
    even_meta_row <= {even_beat, 1'b0};
    odd_meta_slice <= odd_slice;
    odd_meta_entry <= odd_entry;
    odd_meta_row <= {odd_beat, 1'b1};
  end

  assign even_read = even_valid;
  assign even_address = {even_slot, even_beat};
  assign odd_read = odd_valid;
  assign odd_address = {odd_slot, odd_beat};

  // rows leave the reorder buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        east_valid[s*LANES] <= even_meta_valid && (even_meta_slice == 2'(s));
        east_valid[s*LANES+1] <= odd_meta_valid && (odd_meta_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (even_meta_valid) begin
      east_entry[0] <= even_meta_entry;
      east_row[0] <= even_meta_row;
      east_data[0] <= even_data;
    end
    if (odd_meta_valid) begin
      east_entry[1] <= odd_meta_entry;
      east_row[1] <= odd_meta_row;
      east_data[1] <= odd_data;
    end
  end

  // spine stage, one copy for each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_valid <= '0;
    end else begin
      fw_valid <= east_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (east_valid[s*LANES + l]) begin
          spine_entry[s*LANES + l] <= east_entry[l];
          spine_row[s*LANES + l] <= east_row[l];
          spine_data[s*LANES + l] <= east_data[l];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLICES*LANES; i++) begin
      fw_entry[i*ENTRY_W +: ENTRY_W] = spine_entry[i];
      fw_row[i*4 +: 4] = spine_row[i];
      fw_data[i*ROW_W +: ROW_W] = spine_data[i];
    end
    for (int s = 0; s < SLICES; s++) begin
      pool_empty[s] = (credit[s] == CREDIT_W'(FILL_POOL));
    end
  end

  always_comb begin
    busy = even_valid | odd_valid | even_meta_valid | odd_meta_valid | (|east_valid) | (|fw_valid)
         | (|credit_spine) | (|credit_return);
    for (int c = 0; c < CONTEXTS; c++) begin
      busy = busy | context_valid[c];
    end
    for (int s = 0; s < SLICES; s++) begin
      busy = busy | (credit[s] != CREDIT_W'(FILL_POOL));
    end
  end

endmodule
