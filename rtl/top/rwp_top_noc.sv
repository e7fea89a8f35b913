module rwp_top_noc
  import rwp_pkg::*;
#(
  parameter int REQUEST_DEPTH = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 core_rst_n,

  input  logic [REQUEST_DEPTH*36-1:0]          request_storage,
  input  logic [$clog2(REQUEST_DEPTH):0]       request_write_gray,
  output logic [$clog2(REQUEST_DEPTH):0]       request_read_gray,

  output logic [ROB_SLOTS-1:0]                 done_toggle,
  output logic [ROB_SLOTS-1:0]                 slot_failed,
  input  logic [ROB_SLOTS-1:0]                 release_toggle,
  output logic                                 idle,
  input  logic                                 noc_reset_done,

  output logic                                 axi_arvalid,
  input  logic                                 axi_arready,
  output logic [3:0]                           axi_arid,
  output logic [39:0]                          axi_araddr,
  output logic [7:0]                           axi_arlen,
  output logic [2:0]                           axi_arsize,
  output logic [1:0]                           axi_arburst,
  output logic [3:0]                           axi_arcache,
  output logic [2:0]                           axi_arprot,
  input  logic                                 axi_rvalid,
  output logic                                 axi_rready,
  input  logic [3:0]                           axi_rid,
  input  logic [255:0]                         axi_rdata,
  input  logic [1:0]                           axi_rresp,
  input  logic                                 axi_rlast,

  output logic                                 rob_write,
  output logic [6:0]                           rob_address,
  output logic [255:0]                         rob_data
);

  localparam int PTR_W = $clog2(REQUEST_DEPTH);

  logic                   core_alive;
  logic                   reset_done_sync;
  logic                   fifo_opening;
  logic                   fifo_open;
  logic                   core_reset_clear_n;
  logic [PTR_W:0]         write_gray_sync;
  logic [ROB_SLOTS-1:0]   release_sync;

  logic [PTR_W:0]         read_bin;
  logic [3:0]             head_slot;
  logic [31:0]            head_address;
  logic                   slot_clear;
  logic                   load;
  logic                   pop;
  logic                   ar_accept;
  logic                   ar_stale;

  logic [ROB_SLOTS-1:0]   outstanding;
  logic [ROB_SLOTS-1:0]   stale;
  logic [2:0]             beat [ROB_SLOTS];

  logic                   r_valid;
  logic [3:0]             r_id;
  logic [1:0]             r_resp;
  logic                   r_last;
  logic [255:0]           r_data;
  logic                   r_transfer;
  logic                   r_live;

  logic                   last_pending;
  logic [3:0]             last_slot;

  // crossings from core_clk. a core reset clears its synchronizer at once, so that no request
  // written before it is popped afterwards and a reset shorter than a noc period is not missed.
  // core_alive then falls between edges: axi_arvalid is the only register that takes it with a
  // set, and every other use is a clear that the next edges repeat
  assign core_reset_clear_n = rst_n & core_rst_n;

  rwp_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(clk),
    .rst_n(core_reset_clear_n),
    .d(core_rst_n),
    .q(core_alive)
  );

  rwp_sync #(.WIDTH(PTR_W + 1)) u_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_write_gray),
    .q(write_gray_sync)
  );

  rwp_sync #(.WIDTH(ROB_SLOTS)) u_release_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(release_toggle),
    .q(release_sync)
  );

  rwp_sync #(.WIDTH(1)) u_reset_done_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(noc_reset_done),
    .q(reset_done_sync)
  );

  // the write pointer that the core side cleared crosses beside the flag and may land an edge
  // after it, so two more stages let it settle before the first pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_opening <= 1'b0;
      fifo_open <= 1'b0;
    end else begin
      fifo_opening <= reset_done_sync;
      fifo_open <= fifo_opening;
    end
  end

  // request fifo read side
  assign {head_slot, head_address} = request_storage[read_bin[PTR_W-1:0]*36 +: 36];

  // an id is reused only after its last read has ended and the core side has released it
  assign slot_clear = !outstanding[head_slot] && (done_toggle[head_slot] == release_sync[head_slot]);
  assign load = fifo_open && (request_read_gray != write_gray_sync) && slot_clear && !axi_arvalid;
  assign pop = core_alive && load;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_alive) begin
      read_bin <= '0;
      request_read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin + 1'b1;
      request_read_gray <= (read_bin + 1'b1) ^ ((read_bin + 1'b1) >> 1);
    end
  end

  // read address channel
  assign axi_arlen = 8'd7;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // cleared by the noc reset at once, so that no AR is presented during it or after a short one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (axi_arvalid) begin
      axi_arvalid <= !axi_arready;
    end else begin
      axi_arvalid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      axi_arid <= head_slot;
      axi_araddr <= {head_address, 8'd0};
    end
  end

  // an AR presented before a core reset is stale once accepted
  assign ar_accept = axi_arvalid && axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_stale <= 1'b0;
    end else begin
      ar_stale <= axi_arvalid && !axi_arready && (ar_stale || !core_alive);
    end
  end

  // read data capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= axi_rid;
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
    r_data <= axi_rdata;
  end

  // every slot has its own buffer space, so beats are always taken outside reset
  assign axi_rready = rst_n;

  assign r_transfer = r_valid && outstanding[r_id];
  assign r_live = r_transfer && !stale[r_id];

  // reorder buffer write
  assign rob_write = r_live;
  assign rob_address = {r_id, beat[r_id]};
  assign rob_data = r_data;

  // slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      stale <= '0;
      slot_failed <= '0;
      done_toggle <= '0;
      last_pending <= 1'b0;
      last_slot <= '0;
      for (int s = 0; s < ROB_SLOTS; s++) begin
        beat[s] <= '0;
      end
    end else begin
      last_pending <= r_live && r_last;
      last_slot <= r_id;
      for (int s = 0; s < ROB_SLOTS; s++) begin
        // after a core reset the reads in flight belong to nobody
        if (!core_alive) begin
          slot_failed[s] <= 1'b0;
          done_toggle[s] <= 1'b0;
          if (outstanding[s]) begin
            stale[s] <= 1'b1;
          end
        end
        if (ar_accept && (axi_arid == 4'(s))) begin
          outstanding[s] <= 1'b1;
          stale[s] <= ar_stale || !core_alive;
          slot_failed[s] <= 1'b0;
          beat[s] <= '0;
        end
        if (r_transfer && (r_id == 4'(s))) begin
          beat[s] <= beat[s] + 1'b1;
          if (r_live && (r_resp != 2'b00)) begin
            slot_failed[s] <= 1'b1;
          end
          if (r_last) begin
            outstanding[s] <= 1'b0;
            stale[s] <= 1'b0;
          end
        end
        // the toggle follows the failed flag by one cycle so that the core side reads a settled flag
        if (core_alive && last_pending && (last_slot == 4'(s))) begin
          done_toggle[s] <= !done_toggle[s];
        end
      end
    end
  end

  // cleared with core_alive, so that the core side never takes a flag from before its reset
  always_ff @(posedge clk or negedge core_reset_clear_n) begin
    if (!core_reset_clear_n) begin
      idle <= 1'b0;
    end else begin
      idle <= core_alive && (outstanding == '0) && !axi_arvalid;
    end
  end

endmodule
