module rwp_top_config
  import rwp_pkg::*;
(
  input  logic                        clk,
  input  logic                        free_clk,
  input  logic                        rst_n,

  input  logic                        cand_valid,
  input  logic [63:0]                 cand_data,
  output logic                        cand_ready,
  output logic                        stat_valid,
  output logic [63:0]                 stat_data,
  input  logic                        stat_ready,

  output logic                        pc_valid,
  output logic [63:0]                 pc_data,
  input  logic                        pc_credit,
  output logic [REFS*QUOTA_W-1:0]     cfg_quota,
  output logic                        cfg_prot_valid,
  output logic [2:0]                  cfg_prot_ref,
  input  logic                        fine_valid,
  input  logic [2:0]                  fine_ref,
  output logic                        inv_valid,
  output logic [6:0]                  inv_refs,
  output logic [2*REFS*32-1:0]        base,

  input  logic                        fill_issued,
  input  logic                        fill_error,
  input  logic                        axi_error,
  input  logic                        noc_reset_seen,
  input  logic [SLICES-1:0]           fill_done,
  input  logic [PORTS-1:0]            read_hit,
  input  logic [PORTS-1:0]            read_miss,

  output logic                        pin_valid,
  output logic                        busy
);

  localparam int INPUT_DEPTH = 4;
  localparam int STATUS_DEPTH = 4;
  localparam int INPUT_COUNT_W = $clog2(INPUT_DEPTH) + 1;
  localparam int CREDIT_W = $clog2(PRED_CREDITS + 1);
  localparam logic [1:0] INV_WAIT = 2'd3;

  localparam logic [7:0] ADDR_QUOTA = 8'h10;
  localparam logic [7:0] ADDR_PROTECT = 8'h18;
  localparam logic [7:0] ADDR_FINE_PASS = 8'h19;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_FILLS_ISSUED = 8'h21;
  localparam logic [7:0] ADDR_FILLS_DONE = 8'h22;
  localparam logic [7:0] ADDR_FILL_ERRORS = 8'h23;
  localparam logic [7:0] ADDR_READ_HITS = 8'h24;
  localparam logic [7:0] ADDR_READ_MISSES = 8'h25;

  logic                       in_valid;
  logic                       in_ready;
  logic [63:0]                in_data;
  logic                       accepted;
  logic                       ready_reg;

  logic [63:0]                head;
  logic [INPUT_COUNT_W-1:0]   input_count;
  logic [INPUT_COUNT_W-1:0]   input_count_next;
  logic                       input_empty;
  logic [3:0]                 head_type;
  logic [7:0]                 head_address;
  logic [31:0]                head_value;
  logic                       to_predictor;
  logic                       consume;
  logic                       write_register;
  logic                       read_register;

  logic [CREDIT_W-1:0]        pred_credits;
  logic                       pc_credit_in;
  logic [1:0]                 inv_wait;
  logic [6:0]                 inv_mask;

  logic                       status_push;
  logic [63:0]                status_word;
  logic                       status_pop;
  logic [63:0]                status_head;
  logic                       status_empty;
  logic                       status_full;
  logic [$clog2(STATUS_DEPTH):0] status_count;

  logic [31:0]                base_reg [2*REFS];
  logic [QUOTA_W-1:0]         quota [REFS];
  logic [3:0]                 protect;
  logic [7:0]                 sticky;
  logic [7:0]                 sticky_set;
  logic [7:0]                 sticky_clear;
  logic [31:0]                fills_issued;
  logic [31:0]                fills_done;
  logic [31:0]                fill_errors;
  logic [31:0]                read_hits;
  logic [31:0]                read_misses;
  logic [SLICES-1:0]          fill_done_in;
  logic [PORTS-1:0]           read_hit_in;
  logic [PORTS-1:0]           read_miss_in;
  logic [31:0]                read_value;
  logic                       read_pending;
  logic [7:0]                 read_address;
  logic                       status_room;

  // stream capture on the free clock
  always_ff @(posedge free_clk) begin
    in_data <= cand_data;
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= cand_valid;
      in_ready <= ready_reg;
    end
  end

  assign accepted = in_valid && in_ready;

  rwp_top_fifo #(
    .WIDTH(64),
    .DEPTH(INPUT_DEPTH)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .push(accepted),
    .push_data(in_data),
    .pop(consume),
    .pop_data(head),
    .count(input_count),
    .empty(input_empty),
    .full()
  );

  // the word on the pins and the one in the capture register may both still arrive
  assign input_count_next = input_count + INPUT_COUNT_W'(accepted) - INPUT_COUNT_W'(consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b1;
    end else begin
      ready_reg <= (input_count_next + INPUT_COUNT_W'(ready_reg)) < INPUT_COUNT_W'(INPUT_DEPTH);
    end
  end

  assign cand_ready = ready_reg & rst_n;

  // decoder
  assign head_type = head[63:60];
  assign head_address = head[47:40];
  assign head_value = head[31:0];
  assign to_predictor = (head_type >= PKT_FRAME) && (head_type <= PKT_PASS);

  // words for the top wait until the predictor has taken every earlier word
  always_comb begin
    consume = 1'b0;
    if (!input_empty && (inv_wait == '0)) begin
      if (to_predictor) begin
        consume = (pred_credits != '0);
      end else if (head_type == PKT_INVALIDATE) begin
        consume = (pred_credits == CREDIT_W'(PRED_CREDITS)) && status_room;
      end else if (head_type == PKT_CFG_WRITE) begin
        consume = (pred_credits == CREDIT_W'(PRED_CREDITS));
      end else if (head_type == PKT_CFG_READ) begin
        consume = (pred_credits == CREDIT_W'(PRED_CREDITS)) && status_room;
      end else begin
        consume = 1'b1;
      end
    end
  end

  assign status_room = (status_count + ($clog2(STATUS_DEPTH)+1)'(read_pending)) < ($clog2(STATUS_DEPTH)+1)'(STATUS_DEPTH);
  assign write_register = consume && (head_type == PKT_CFG_WRITE);
  assign read_register = consume && (head_type == PKT_CFG_READ);

  // predictor forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
      pc_credit_in <= 1'b0;
      pred_credits <= CREDIT_W'(PRED_CREDITS);
    end else begin
      pc_valid <= consume && to_predictor;
      pc_credit_in <= pc_credit;
      pred_credits <= pred_credits - CREDIT_W'(consume && to_predictor) + CREDIT_W'(pc_credit_in);
    end
  end

  always_ff @(posedge clk) begin
    if (consume && to_predictor) begin
      pc_data <= head;
    end
  end

  // invalidation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      inv_wait <= '0;
    end else begin
      inv_valid <= consume && (head_type == PKT_INVALIDATE);
      if (consume && (head_type == PKT_INVALIDATE)) begin
        inv_wait <= INV_WAIT;
      end else if (inv_wait != '0) begin
        inv_wait <= inv_wait - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && (head_type == PKT_INVALIDATE)) begin
      inv_refs <= head[6:0];
      inv_mask <= head[6:0];
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2*REFS; i++) begin
        base_reg[i] <= '0;
      end
      for (int r = 0; r < REFS; r++) begin
        quota[r] <= QUOTA_W'(16);
        cfg_quota[r*QUOTA_W +: QUOTA_W] <= QUOTA_W'(16);
      end
      protect <= '0;
    end else if (write_register) begin
      for (int i = 0; i < 2*REFS; i++) begin
        if (head_address == 8'(i)) begin
          base_reg[i] <= head_value;
        end
      end
      // quotas above 16 act as 16
      for (int r = 0; r < REFS; r++) begin
        if (head_address == ADDR_QUOTA + 8'(r)) begin
          quota[r] <= head_value[QUOTA_W-1:0];
          cfg_quota[r*QUOTA_W +: QUOTA_W] <= (head_value[QUOTA_W-1:0] > QUOTA_W'(16)) ? QUOTA_W'(16) : head_value[QUOTA_W-1:0];
        end
      end
      if (head_address == ADDR_PROTECT) begin
        protect <= head_value[3:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2*REFS; i++) begin
      base[i*32 +: 32] = base_reg[i];
    end
  end

  assign cfg_prot_valid = protect[3];
  assign cfg_prot_ref = protect[2:0];

  // sticky status bits, where a set wins over a clear
  assign sticky_set = {4'd0, noc_reset_seen, 1'b0, consume && (head_type == 4'd0 || head_type > PKT_CFG_READ), axi_error};
  assign sticky_clear = (write_register && (head_address == ADDR_STATUS)) ? head_value[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // a slice can report a completion after the fill engine has gone idle
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      fill_done_in <= '0;
    end else begin
      fill_done_in <= fill_done;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hit_in <= '0;
      read_miss_in <= '0;
      fills_issued <= '0;
      fills_done <= '0;
      fill_errors <= '0;
      read_hits <= '0;
      read_misses <= '0;
    end else begin
      read_hit_in <= read_hit;
      read_miss_in <= read_miss;
      fills_issued <= fills_issued + 32'(fill_issued);
      fills_done <= fills_done + 32'($countones(fill_done_in));
      fill_errors <= fill_errors + 32'(fill_error);
      read_hits <= read_hits + 32'($countones(read_hit_in));
      read_misses <= read_misses + 32'($countones(read_miss_in));
    end
  end

  // register read, a cycle after the word is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_register;
    end
  end

  always_ff @(posedge clk) begin
    if (read_register) begin
      read_address <= head_address;
    end
  end

  always_comb begin
    read_value = '0;
    for (int i = 0; i < 2*REFS; i++) begin
      if (read_address == 8'(i)) begin
        read_value = base_reg[i];
      end
    end
    for (int r = 0; r < REFS; r++) begin
      if (read_address == ADDR_QUOTA + 8'(r)) begin
        read_value = {27'd0, quota[r]};
      end
    end
    case (read_address)
      ADDR_PROTECT: read_value = {28'd0, protect};
      ADDR_FINE_PASS: read_value = {28'd0, fine_valid, fine_ref};
      ADDR_STATUS: read_value = {24'd0, sticky};
      ADDR_FILLS_ISSUED: read_value = fills_issued;
      ADDR_FILLS_DONE: read_value = fills_done;
      ADDR_FILL_ERRORS: read_value = fill_errors;
      ADDR_READ_HITS: read_value = read_hits;
      ADDR_READ_MISSES: read_value = read_misses;
      default: ;
    endcase
  end

  // status builder
  always_comb begin
    status_push = 1'b0;
    status_word = '0;
    if (read_pending) begin
      status_push = 1'b1;
      status_word = {STAT_READ_DATA, 4'd0, sticky, read_address, 8'd0, read_value};
    end else if (inv_wait == 2'd1) begin
      status_push = 1'b1;
      status_word = {STAT_INV_DONE, 4'd0, sticky, 41'd0, inv_mask};
    end
  end

  rwp_top_fifo #(
    .WIDTH(64),
    .DEPTH(STATUS_DEPTH)
  ) u_status (
    .clk(clk),
    .rst_n(rst_n),
    .push(status_push),
    .push_data(status_word),
    .pop(status_pop),
    .pop_data(status_head),
    .count(status_count),
    .empty(status_empty),
    .full(status_full)
  );

  // status stream
  assign status_pop = (!stat_valid || stat_ready) && !status_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
    end else if (!stat_valid || stat_ready) begin
      stat_valid <= !status_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (status_pop) begin
      stat_data <= status_head;
    end
  end

  assign pin_valid = in_valid | (|fill_done_in);
  assign busy = in_valid | !input_empty | !status_empty | stat_valid | pc_valid | inv_valid | pc_credit_in | read_pending
              | (inv_wait != '0) | (pred_credits != CREDIT_W'(PRED_CREDITS))
              | (|fill_done_in) | (|read_hit_in) | (|read_miss_in);

endmodule
