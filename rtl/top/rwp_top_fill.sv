module rwp_top_fill
  import rwp_pkg::*;
#(
  parameter int REQUEST_DEPTH = 4
) (
  input  logic                                 clk,
  input  logic                                 free_clk,
  input  logic                                 rst_n,

  input  logic                                 fq_valid,
  input  logic [1:0]                           fq_slice,
  input  logic [ENTRY_W-1:0]                   fq_entry,
  input  logic [2:0]                           fq_ref,
  input  logic                                 fq_level,
  input  logic [8:0]                           fq_tx,
  input  logic [8:0]                           fq_ty,
  output logic                                 fq_credit,

  input  logic [2*REFS*32-1:0]                 base,

  output logic [REQUEST_DEPTH*36-1:0]          request_storage,
  output logic [$clog2(REQUEST_DEPTH):0]       request_write_gray,
  input  logic [$clog2(REQUEST_DEPTH):0]       request_read_gray,

  input  logic [ROB_SLOTS-1:0]                 done_toggle,
  input  logic [ROB_SLOTS-1:0]                 slot_failed,
  output logic [ROB_SLOTS-1:0]                 release_toggle,
  input  logic                                 noc_rst_n,
  input  logic                                 noc_idle,
  output logic                                 noc_reset_done,

  output logic                                 offer_valid,
  output logic [3:0]                           offer_slot,
  output logic [1:0]                           offer_slice,
  output logic [ENTRY_W-1:0]                   offer_entry,
  input  logic                                 offer_take,
  input  logic [ROB_SLOTS-1:0]                 engine_release,
  output logic                                 engine_abort,
  input  logic [SLICES-1:0]                    pool_empty,

  output logic [SLICES-1:0]                    fr_valid,
  output logic [SLICES*ENTRY_W-1:0]            fr_entry,

  output logic                                 queue_full,
  output logic                                 fill_issued,
  output logic                                 fill_error,
  output logic                                 axi_error,
  output logic                                 noc_reset_seen,

  output logic                                 pin_valid,
  output logic                                 busy
);

  localparam int PTR_W = $clog2(REQUEST_DEPTH);
  localparam int REQUEST_W = 36;
  localparam int QUEUE_W = 2 + ENTRY_W + 3 + 1 + 9 + 9;

  logic                   in_valid;
  logic [QUEUE_W-1:0]     in_data;

  logic [QUEUE_W-1:0]     queue_head;
  logic                   queue_empty;
  logic                   queue_is_full;
  logic [1:0]             head_slice;
  logic [ENTRY_W-1:0]     head_entry;
  logic [2:0]             head_ref;
  logic                   head_level;
  logic [8:0]             head_tx;
  logic [8:0]             head_ty;

  logic [PTR_W:0]         read_gray_sync;
  logic [ROB_SLOTS-1:0]   done_sync;
  logic [ROB_SLOTS-1:0]   failed_sync;
  logic                   noc_reset_catch;
  logic                   noc_alive;
  logic                   noc_alive_last;
  logic                   noc_idle_sync;
  logic                   noc_lost;
  logic                   hold;

  logic [PTR_W:0]         write_bin;
  logic [PTR_W:0]         read_bin_sync;
  logic [PTR_W:0]         used;
  logic [PTR_W+1:0]       committed;
  logic [REQUEST_W-1:0]   storage [REQUEST_DEPTH];

  logic [ROB_SLOTS-1:0]   slot_busy;
  logic [ROB_SLOTS-1:0]   slot_waiting;
  logic [ROB_SLOTS-1:0]   slot_checking;
  logic [ROB_SLOTS-1:0]   slot_ready;
  logic [ROB_SLOTS-1:0]   slot_retire;
  logic [ROB_SLOTS-1:0]   slot_silent;
  logic [ROB_SLOTS-1:0]   slot_abandon;
  logic [ROB_SLOTS-1:0]   slot_copying;
  logic [ROB_SLOTS-1:0]   retire_allowed;
  logic [ROB_SLOTS-1:0]   done_last;
  logic [1:0]             slot_slice [ROB_SLOTS];
  logic [ENTRY_W-1:0]     slot_entry [ROB_SLOTS];

  logic                   free_found;
  logic [3:0]             free_slot;
  logic                   retire_found;
  logic [3:0]             retire_slot;
  logic                   take;

  logic [SLICES-1:0]      retire_valid;
  logic [ENTRY_W-1:0]     retire_entry;
  logic [ENTRY_W-1:0]     fr_entry_spine [SLICES];

  logic                   a_valid;
  logic [3:0]             a_slot;
  logic [2:0]             a_ref;
  logic                   a_level;
  logic [8:0]             a_tx;
  logic [8:0]             a_ty;
  logic                   b_valid;
  logic [3:0]             b_slot;
  logic [17:0]            b_tile;
  logic [31:0]            b_base;

  // request capture on the free clock
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fq_valid;
    end
  end

  always_ff @(posedge free_clk) begin
    in_data <= {fq_slice, fq_entry, fq_ref, fq_level, fq_tx, fq_ty};
  end

  // fill-request queue
  rwp_top_fifo #(
    .WIDTH(QUEUE_W),
    .DEPTH(FILL_QUEUE)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(in_valid),
    .push_data(in_data),
    .pop(take),
    .pop_data(queue_head),
    .count(),
    .empty(queue_empty),
    .full(queue_is_full)
  );

  assign {head_slice, head_entry, head_ref, head_level, head_tx, head_ty} = queue_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= 1'b0;
    end else begin
      queue_full <= queue_is_full;
    end
  end

  // crossings from noc_clk
  rwp_sync #(.WIDTH(PTR_W + 1)) u_read_sync (
    .clk(free_clk),
    .rst_n(rst_n),
    .d(request_read_gray),
    .q(read_gray_sync)
  );

  rwp_sync #(.WIDTH(ROB_SLOTS)) u_done_sync (
    .clk(free_clk),
    .rst_n(rst_n),
    .d(done_toggle),
    .q(done_sync)
  );

  rwp_sync #(.WIDTH(ROB_SLOTS)) u_failed_sync (
    .clk(free_clk),
    .rst_n(rst_n),
    .d(slot_failed),
    .q(failed_sync)
  );

  // a noc reset clears the catch register at once, so that one shorter than a core period is
  // not missed, and the synchronizer behind it gives every register one settled edge
  always_ff @(posedge free_clk or negedge noc_rst_n) begin
    if (!noc_rst_n) begin
      noc_reset_catch <= 1'b0;
    end else begin
      noc_reset_catch <= 1'b1;
    end
  end

  rwp_sync #(.WIDTH(1)) u_noc_reset_sync (
    .clk(free_clk),
    .rst_n(rst_n),
    .d(noc_reset_catch),
    .q(noc_alive)
  );

  rwp_sync #(.WIDTH(1)) u_noc_idle_sync (
    .clk(free_clk),
    .rst_n(rst_n),
    .d(noc_idle),
    .q(noc_idle_sync)
  );

  assign noc_lost = !noc_alive;
  assign engine_abort = noc_lost;

  // noc_alive_last runs on the free clock and a change of noc_alive enables the gate itself,
  // so the edge that sees a noc reset comes as early as before
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      noc_alive_last <= 1'b0;
    end else begin
      noc_alive_last <= noc_alive;
    end
  end

  // set once the core side has cleared its half of the request fifo after a noc reset. the noc side
  // pops nothing until it sees the flag, which the noc reset clears at once, so that it never takes
  // an entry written before the reset however short the reset or slow the core clock. noc_alive_last
  // is low from the edge after the one that first sees noc_lost, by which the gated clock has
  // cleared the write pointer
  always_ff @(posedge free_clk or negedge noc_rst_n) begin
    if (!noc_rst_n) begin
      noc_reset_done <= 1'b0;
    end else begin
      noc_reset_done <= noc_reset_done | !noc_alive_last;
    end
  end

  // no new fill after either reset until the noc side has no read in flight. after a noc reset
  // new fills also wait until every slot held at the reset has retired
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
      noc_reset_seen <= 1'b0;
    end else begin
      noc_reset_seen <= noc_alive_last && !noc_alive;
      if (noc_lost) begin
        hold <= 1'b1;
      end else if (noc_idle_sync && !(|slot_silent)) begin
        hold <= 1'b0;
      end
    end
  end

  // request fifo occupancy
  always_comb begin
    read_bin_sync[PTR_W] = read_gray_sync[PTR_W];
    for (int i = PTR_W - 1; i >= 0; i--) begin
      read_bin_sync[i] = read_bin_sync[i+1] ^ read_gray_sync[i];
    end
  end

  assign used = write_bin - read_bin_sync;
  assign committed = {1'b0, used} + (PTR_W+2)'(a_valid) + (PTR_W+2)'(b_valid);

  // an abandoned tile retires once its slice has emptied its pool, so no row of it follows the retire
  assign slot_copying = slot_busy & ~slot_waiting & ~slot_checking & ~slot_ready & ~slot_retire;

  always_comb begin
    for (int s = 0; s < ROB_SLOTS; s++) begin
      retire_allowed[s] = slot_retire[s] && (!slot_abandon[s] || pool_empty[slot_slice[s]]);
    end
  end

  // slot pick
  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    retire_found = 1'b0;
    retire_slot = '0;
    offer_valid = 1'b0;
    offer_slot = '0;
    for (int s = ROB_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_found = 1'b1;
        free_slot = 4'(s);
      end
      if (retire_allowed[s]) begin
        retire_found = 1'b1;
        retire_slot = 4'(s);
      end
      if (slot_ready[s]) begin
        offer_valid = 1'b1;
        offer_slot = 4'(s);
      end
    end
  end

  assign offer_slice = slot_slice[offer_slot];
  assign offer_entry = slot_entry[offer_slot];
  assign take = !queue_empty && free_found && !hold && !noc_lost && (committed < (PTR_W+2)'(REQUEST_DEPTH));

  // address pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      fq_credit <= 1'b0;
      fill_issued <= 1'b0;
    end else begin
      a_valid <= take;
      b_valid <= a_valid && !noc_lost;
      fq_credit <= take;
      fill_issued <= b_valid && !noc_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a_slot <= free_slot;
      a_ref <= head_ref;
      a_level <= head_level;
      a_tx <= head_tx;
      a_ty <= head_ty;
    end
    if (a_valid) begin
      b_slot <= a_slot;
      if (a_level) begin
        b_tile <= 18'(a_ty * QUARTER_TILES_X) + 18'(a_tx);
      end else begin
        b_tile <= 18'(a_ty * FULL_TILES_X) + 18'(a_tx);
      end
      b_base <= '0;
      for (int i = 0; i < 2*REFS; i++) begin
        if ({a_ref, a_level} == 4'(i)) begin
          b_base <= base[i*32 +: 32];
        end
      end
    end
  end

  // request fifo write side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bin <= '0;
      request_write_gray <= '0;
    end else if (noc_lost) begin
      write_bin <= '0;
      request_write_gray <= '0;
    end else if (b_valid) begin
      write_bin <= write_bin + 1'b1;
      request_write_gray <= (write_bin + 1'b1) ^ ((write_bin + 1'b1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      storage[write_bin[PTR_W-1:0]] <= {b_slot, b_base + {14'd0, b_tile}};
    end
  end

  always_comb begin
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      request_storage[i*REQUEST_W +: REQUEST_W] = storage[i];
    end
  end

  // slot table
  always_ff @(posedge clk) begin
    if (take) begin
      slot_slice[free_slot] <= head_slice;
      slot_entry[free_slot] <= head_entry;
    end
  end

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_waiting <= '0;
      slot_checking <= '0;
      slot_ready <= '0;
      slot_retire <= '0;
      slot_silent <= '0;
      slot_abandon <= '0;
      done_last <= '0;
      release_toggle <= '0;
    end else begin
      for (int s = 0; s < ROB_SLOTS; s++) begin
        logic retire_now;
        logic release_now;
        retire_now = retire_found && (retire_slot == 4'(s));
        release_now = engine_release[s] || retire_now;

        if (take && (free_slot == 4'(s))) begin
          slot_busy[s] <= 1'b1;
          slot_waiting[s] <= 1'b1;
          slot_silent[s] <= 1'b0;
        end
        if (offer_take && (offer_slot == 4'(s))) begin
          slot_ready[s] <= 1'b0;
        end
        if (retire_now) begin
          slot_retire[s] <= 1'b0;
        end
        if (release_now) begin
          slot_busy[s] <= 1'b0;
          slot_silent[s] <= 1'b0;
          slot_abandon[s] <= 1'b0;
          if (!slot_silent[s]) begin
            release_toggle[s] <= !release_toggle[s];
          end
        end

        // the noc side has forgotten every slot, so its toggles restart at 0
        if (noc_lost) begin
          done_last[s] <= 1'b0;
          release_toggle[s] <= 1'b0;
          // every slot held at the reset retires without install, also one whose tile is being copied
          if (slot_busy[s] && !release_now) begin
            slot_silent[s] <= 1'b1;
            slot_waiting[s] <= 1'b0;
            slot_checking[s] <= 1'b0;
            slot_ready[s] <= 1'b0;
            slot_retire[s] <= 1'b1;
          end
          if (slot_copying[s] && !release_now) begin
            slot_abandon[s] <= 1'b1;
          end
        end else begin
          if (!slot_busy[s]) begin
            done_last[s] <= done_sync[s];
          end
          if (slot_waiting[s] && (done_sync[s] != done_last[s])) begin
            done_last[s] <= done_sync[s];
            slot_waiting[s] <= 1'b0;
            slot_checking[s] <= 1'b1;
          end
          // the failed flag changes a noc cycle before the toggle, so it is read a cycle after the toggle is seen
          if (slot_checking[s]) begin
            slot_checking[s] <= 1'b0;
            if (failed_sync[s]) begin
              slot_retire[s] <= 1'b1;
            end else begin
              slot_ready[s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // retirement without install
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= '0;
      fr_valid <= '0;
      fill_error <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        retire_valid[i] <= retire_found && (slot_slice[retire_slot] == 2'(i));
      end
      fr_valid <= retire_valid;
      fill_error <= retire_found;
      axi_error <= !noc_lost && |(slot_checking & failed_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (retire_found) begin
      retire_entry <= slot_entry[retire_slot];
    end
  end

  // spine stage, one copy for each slice
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      if (retire_valid[i]) begin
        fr_entry_spine[i] <= retire_entry;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      fr_entry[i*ENTRY_W +: ENTRY_W] = fr_entry_spine[i];
    end
  end

  assign pin_valid = in_valid | (noc_alive ^ noc_alive_last);

  // a completion for a busy slot finds the gate open already. done_last of a free slot
  // is read only by its own update, so it may follow a cycle late
  assign busy = in_valid | !queue_empty | a_valid | b_valid | (used != '0) | (|slot_busy)
              | fq_credit | (|retire_valid) | (|fr_valid) | fill_issued | fill_error | axi_error | noc_reset_seen
              | (|(done_sync ^ done_last));

endmodule
