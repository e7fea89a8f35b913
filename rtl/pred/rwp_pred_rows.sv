module rwp_pred_rows
  import rwp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic [6:0]                        sb_x,
  input  logic [6:0]                        sb_y,
  input  logic [REFS-1:0][4:0]              candidate_ok,
  input  logic [4:0][REFS-1:0][31:0]        candidate_mv,
  input  logic [REFS-1:0][QUOTA_W-1:0]      quota,
  output logic                              busy,
  output logic                              fp_valid,
  output logic [2:0]                        fp_ref,
  output logic                              fp_level,
  output logic [8:0]                        fp_ty,
  output logic [8:0]                        fp_tx,
  output logic [3:0]                        fp_span,
  output logic [SCORE_W-1:0]                fp_weight,
  output logic [QUOTA_W-1:0]                fp_quota,
  output logic                              copy_valid,
  output logic [2:0]                        copy_ref,
  output logic                              copy_level,
  output logic [8:0]                        copy_ty,
  output logic [8:0]                        copy_tx,
  output logic [3:0]                        copy_span,
  output logic [SCORE_W-1:0]                copy_weight
);

  // candidate kinds in broadcast order
  localparam logic [2:0] KIND_COLOC = 3'd0;
  localparam logic [2:0] KIND_ABOVE = 3'd1;
  localparam logic [2:0] KIND_LEFT = 3'd2;
  localparam logic [2:0] KIND_ABOVE_LEFT = 3'd3;
  localparam logic [2:0] KIND_ABOVE_RIGHT = 3'd4;

  typedef enum logic [2:0] {
    ROWS_IDLE,
    ROWS_PICK,
    ROWS_MAP,
    ROWS_CLAMP,
    ROWS_EMIT
  } rows_state_t;

  rows_state_t state;
  logic        level;
  logic [2:0]  reference;
  logic [2:0]  kind;
  logic        last_slot;

  logic               pick_level;
  logic [2:0]         pick_ref;
  logic [SCORE_W-1:0] pick_weight;
  logic signed [15:0] pick_mv_x;
  logic signed [15:0] pick_mv_y;
  logic [31:0]        selected_mv;
  logic signed [17:0] base_x0;
  logic signed [17:0] base_x1;
  logic signed [17:0] base_y0;
  logic signed [17:0] base_y1;
  logic signed [17:0] pick_x0;
  logic signed [17:0] pick_x1;
  logic signed [17:0] pick_y0;
  logic signed [17:0] pick_y1;
  logic [SCORE_W-1:0] kind_weight;

  logic       map_empty;
  logic [8:0] map_tx_low;
  logic [3:0] map_span;
  logic [8:0] map_ty_low;
  logic [8:0] map_ty_high;

  logic [8:0] row_ty;
  logic [8:0] row_ty_high;
  logic [8:0] row_tx;
  logic [3:0] row_span;

  assign busy = state != ROWS_IDLE;
  assign last_slot = level && reference == 3'(REFS - 1) && kind == KIND_ABOVE_RIGHT;
  assign selected_mv = candidate_mv[kind][reference];

  always_comb begin
    case (kind)
      KIND_COLOC: kind_weight = SCORE_W'(8);
      KIND_ABOVE: kind_weight = SCORE_W'(6);
      KIND_LEFT: kind_weight = SCORE_W'(6);
      KIND_ABOVE_LEFT: kind_weight = SCORE_W'(4);
      default: kind_weight = SCORE_W'(4);
    endcase
  end

  rwp_pred_footprint u_footprint (
    .clk(clk),
    .level(level),
    .sb_x(sb_x),
    .sb_y(sb_y),
    .mv_x(pick_mv_x),
    .mv_y(pick_mv_y),
    .base_x0(base_x0),
    .base_x1(base_x1),
    .base_y0(base_y0),
    .base_y1(base_y1),
    .picked_level(pick_level),
    .picked_x0(pick_x0),
    .picked_x1(pick_x1),
    .picked_y0(pick_y0),
    .picked_y1(pick_y1),
    .empty(map_empty),
    .tx_low(map_tx_low),
    .span(map_span),
    .ty_low(map_ty_low),
    .ty_high(map_ty_high)
  );

  // candidate being mapped
  always_ff @(posedge clk) begin
    if (state == ROWS_PICK) begin
      pick_level <= level;
      pick_ref <= reference;
      pick_weight <= kind_weight;
      pick_mv_x <= selected_mv[15:0];
      pick_mv_y <= selected_mv[31:16];
      pick_x0 <= base_x0;
      pick_x1 <= base_x1;
      pick_y0 <= base_y0;
      pick_y1 <= base_y1;
    end
    if (state == ROWS_CLAMP) begin
      row_ty <= map_ty_low;
      row_ty_high <= map_ty_high;
      row_tx <= map_tx_low;
      row_span <= map_span;
    end else if (state == ROWS_EMIT) begin
      row_ty <= row_ty + 1'b1;
    end
  end

  // level, then reference, then kind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ROWS_IDLE;
      level <= 1'b0;
      reference <= '0;
      kind <= '0;
    end else begin
      case (state)
        ROWS_IDLE: begin
          if (start) begin
            state <= ROWS_PICK;
            level <= 1'b0;
            reference <= '0;
            kind <= '0;
          end
        end
        ROWS_PICK: begin
          if (candidate_ok[reference][kind]) begin
            state <= ROWS_MAP;
          end else if (last_slot) begin
            state <= ROWS_IDLE;
          end else begin
            state <= ROWS_PICK;
          end
        end
        ROWS_MAP: begin
          state <= ROWS_CLAMP;
        end
        ROWS_CLAMP: begin
          if (!map_empty) begin
            state <= ROWS_EMIT;
          end else if (last_slot) begin
            state <= ROWS_IDLE;
          end else begin
            state <= ROWS_PICK;
          end
        end
        ROWS_EMIT: begin
          if (row_ty != row_ty_high) begin
            state <= ROWS_EMIT;
          end else if (last_slot) begin
            state <= ROWS_IDLE;
          end else begin
            state <= ROWS_PICK;
          end
        end
        default: begin
          state <= ROWS_IDLE;
        end
      endcase

      // next slot once the current one is done or skipped
      if ((state == ROWS_PICK && !candidate_ok[reference][kind])
          || (state == ROWS_CLAMP && map_empty)
          || (state == ROWS_EMIT && row_ty == row_ty_high)) begin
        if (kind != KIND_ABOVE_RIGHT) begin
          kind <= kind + 1'b1;
        end else begin
          kind <= KIND_COLOC;
          if (reference != 3'(REFS - 1)) begin
            reference <= reference + 1'b1;
          end else begin
            reference <= '0;
            level <= !level;
          end
        end
      end
    end
  end

  // footprint row registers at the pins, and a copy for the allocation pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_valid <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      fp_valid <= state == ROWS_EMIT;
      copy_valid <= state == ROWS_EMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROWS_EMIT) begin
      fp_ref <= pick_ref;
      fp_level <= pick_level;
      fp_ty <= row_ty;
      fp_tx <= row_tx;
      fp_span <= row_span;
      fp_weight <= pick_weight;
      fp_quota <= quota[pick_ref] > QUOTA_W'(16) ? QUOTA_W'(16) : quota[pick_ref];
      copy_ref <= pick_ref;
      copy_level <= pick_level;
      copy_ty <= row_ty;
      copy_tx <= row_tx;
      copy_span <= row_span;
      copy_weight <= pick_weight;
    end
  end

endmodule
