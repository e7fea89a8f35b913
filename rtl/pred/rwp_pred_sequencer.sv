module rwp_pred_sequencer
  import rwp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       head_valid,
  input  logic [63:0]                head_data,
  output logic                       pop,
  output logic [1:0]                 ram_ce,
  output logic                       ram_we,
  output logic [7:0]                 ram_addr,
  output logic [63:0]                ram_wdata,
  input  logic [1:0][63:0]           ram_rdata,
  output logic                       fine_valid,
  output logic [2:0]                 fine_ref,
  output logic                       sb_halve,
  output logic                       rows_start,
  input  logic                       rows_busy,
  output logic [6:0]                 sb_x,
  output logic [6:0]                 sb_y,
  output logic [REFS-1:0][4:0]       candidate_ok,
  output logic [4:0][REFS-1:0][31:0] candidate_mv,
  output logic                       busy
);

  localparam int COLUMNS = 120;
  localparam logic [6:0] LAST_SB_X = 7'(COLUMNS - 1);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_MV_READ,
    SEQ_MV_MERGE,
    SEQ_MV_WRITE,
    SEQ_SB_READ,
    SEQ_SB_ROWS
  } seq_state_t;

  seq_state_t state;

  logic [3:0] packet_type;
  logic [2:0] packet_ref;
  logic [31:0] packet_mv;
  logic        project_busy;
  logic        take_frame;
  logic        take_superblock;
  logic        take_final;
  logic        take_coloc;
  logic        take_pass;
  logic [6:0]  current_x;
  logic [6:0]  current_y;
  logic        current_seen;

  assign packet_type = head_data[63:60];
  assign packet_ref = head_data[2:0];
  assign packet_mv = head_data[47:16];

  // frame and superblock packets wait for projections in flight
  always_comb begin
    pop = 1'b0;
    if (state == SEQ_IDLE && head_valid) begin
      if (packet_type == PKT_FRAME || packet_type == PKT_SUPERBLOCK) begin
        pop = !project_busy;
      end else begin
        pop = 1'b1;
      end
    end
  end

  assign take_frame = pop && packet_type == PKT_FRAME;
  assign take_superblock = pop && packet_type == PKT_SUPERBLOCK;
  assign take_final = pop && packet_type == PKT_FINAL_MV && packet_ref != 3'd7 && current_seen;
  assign take_coloc = pop && packet_type == PKT_COLOC_MV && packet_ref != 3'd7;
  assign take_pass = pop && packet_type == PKT_PASS;

  // frame registers
  logic [REFS-1:0]           enables;
  logic [REFS-1:0][5:0]      distance;

  always_ff @(posedge clk) begin
    if (take_frame) begin
      for (int r = 0; r < REFS; r++) begin
        distance[r] <= head_data[8 + 6 * r +: 6];
      end
    end
  end

  // fine-pass register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_valid <= 1'b0;
      fine_ref <= '0;
    end else if (take_pass) begin
      fine_valid <= !head_data[3];
      fine_ref <= head_data[3] ? 3'd0 : head_data[2:0];
    end
  end

  // collocated projection
  logic        projected_valid;
  logic [2:0]  projected_ref;
  logic        projected_ok;
  logic [15:0] projected_x;
  logic [15:0] projected_y;

  rwp_pred_project u_project (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(take_coloc),
    .in_ref(packet_ref),
    .in_mv_x(head_data[31:16]),
    .in_mv_y(head_data[47:32]),
    .in_dist(distance[packet_ref]),
    .in_dcol(head_data[9:4]),
    .out_valid(projected_valid),
    .out_ref(projected_ref),
    .out_ok(projected_ok),
    .out_x(projected_x),
    .out_y(projected_y),
    .busy(project_busy)
  );

  // vectors per reference
  logic [REFS-1:0][31:0] coloc_mv;
  logic [REFS-1:0][31:0] left_mv;
  logic [REFS-1:0][31:0] above_mv;
  logic [REFS-1:0][31:0] above_left_mv;
  logic [REFS-1:0][31:0] above_right_mv;
  logic [REFS-1:0]       coloc_seen;
  logic [REFS-1:0]       left_current;
  logic [REFS-1:0]       left_usable;

  always_ff @(posedge clk) begin
    if (projected_valid) begin
      coloc_mv[projected_ref] <= {projected_y, projected_x};
    end
    if (take_final) begin
      left_mv[packet_ref] <= packet_mv;
    end
  end

  // superblock position and the one before it
  logic       same_row;
  logic       adjacent;
  logic       repeated;
  logic       follows_left;
  logic       follows_self;
  logic [2:0] read_step;
  logic [2:0] final_ref;
  logic [31:0] final_mv;

  assign same_row = current_seen && head_data[14:8] == current_y;
  assign adjacent = same_row && head_data[6:0] == current_x + 1'b1;
  assign repeated = same_row && head_data[6:0] == current_x;
  assign sb_x = current_x;
  assign sb_y = current_y;

  // written flags per column and reference. the row that a column's flags belong to is kept in
  // the unused vector slot of reference 7 (RAM 1, upper half of the column's second word), which
  // the superblock read fetches for columns x and x + 1 and the first final vector of a row writes
  logic [COLUMNS-1:0][REFS-1:0] column_written;
  logic [6:0]                   column_row;
  logic [31:0]                  column_vector6;
  logic                         row_stale;
  logic                         above_row_ok;
  logic                         above_right_row_ok;
  logic [REFS-1:0]              column_flags;
  logic [REFS-1:0]              right_flags;
  logic [REFS-1:0]              above_written;
  logic [REFS-1:0]              above_right_written;

  assign above_row_ok = column_row == current_y - 1'b1;
  assign above_right_row_ok = ram_rdata[1][38:32] == current_y - 1'b1;

  always_comb begin
    column_flags = '0;
    right_flags = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (7'(c) == current_x) begin
        column_flags = column_written[c];
      end
      if (7'(c) == current_x + 1'b1) begin
        right_flags = column_written[c];
      end
    end
  end

  assign above_written = above_row_ok ? column_flags : '0;
  assign above_right_written = above_right_row_ok ? right_flags : '0;

  // the flags of a column that has none, or that belong to another row, give way to the new row's
  always_ff @(posedge clk) begin
    if (!rst_n || take_frame) begin
      column_written <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (state == SEQ_MV_READ && 7'(c) == current_x) begin
          if (row_stale) begin
            column_written[c] <= '0;
          end
          column_written[c][final_ref] <= 1'b1;
        end
      end
    end
  end

  // stored row and reference 6 vector of the current column, kept up to date by its own writes
  always_ff @(posedge clk) begin
    if (state == SEQ_SB_READ && read_step == 3'd2) begin
      column_row <= ram_rdata[1][38:32];
      column_vector6 <= ram_rdata[1][31:0];
      row_stale <= !((|column_flags) && ram_rdata[1][38:32] == current_y);
    end
    if (state == SEQ_MV_WRITE) begin
      row_stale <= 1'b0;
    end
    if (state == SEQ_MV_MERGE && final_ref == 3'd6) begin
      column_vector6 <= final_mv;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      enables <= '0;
      coloc_seen <= '0;
      left_current <= '0;
      left_usable <= '0;
      current_seen <= 1'b0;
      follows_left <= 1'b0;
      follows_self <= 1'b0;
      current_x <= '0;
      current_y <= '0;
      read_step <= '0;
      ram_ce <= '0;
      ram_we <= 1'b0;
      ram_addr <= '0;
      sb_halve <= 1'b0;
      rows_start <= 1'b0;
      candidate_ok <= '0;
    end else begin
      sb_halve <= take_superblock;
      rows_start <= 1'b0;

      if (projected_valid) begin
        coloc_seen[projected_ref] <= projected_ok;
      end

      case (state)
        SEQ_IDLE: begin
          if (take_frame) begin
            enables <= head_data[6:0];
            coloc_seen <= '0;
            left_current <= '0;
            left_usable <= '0;
            current_seen <= 1'b0;
          end
          if (take_final) begin
            left_current[packet_ref] <= 1'b1;
            left_usable[packet_ref] <= 1'b0;
            ram_ce <= 2'b01 << packet_ref[2];
            ram_we <= 1'b0;
            ram_addr <= {current_x, packet_ref[1]};
            state <= SEQ_MV_READ;
          end
          if (take_superblock) begin
            current_x <= head_data[6:0];
            current_y <= head_data[14:8];
            current_seen <= 1'b1;
            follows_left <= adjacent;
            follows_self <= repeated;
            if (adjacent) begin
              left_usable <= left_current;
              left_current <= '0;
            end else if (!repeated) begin
              left_usable <= '0;
              left_current <= '0;
            end
            ram_ce <= 2'b11;
            ram_we <= 1'b0;
            ram_addr <= {head_data[6:0], 1'b0};
            read_step <= '0;
            state <= SEQ_SB_READ;
          end
        end

        // read, merge and write back one half of a word. the first final vector of a column in a
        // row also writes the row into RAM 1 in the merge cycle, while the word waits in its register
        SEQ_MV_READ: begin
          if (row_stale && final_ref != 3'd6) begin
            ram_ce <= 2'b10;
            ram_we <= 1'b1;
            ram_addr <= {current_x, 1'b1};
          end else begin
            ram_ce <= '0;
          end
          state <= SEQ_MV_MERGE;
        end
        SEQ_MV_MERGE: begin
          ram_ce <= 2'b01 << final_ref[2];
          ram_we <= 1'b1;
          ram_addr <= {current_x, final_ref[1]};
          state <= SEQ_MV_WRITE;
        end
        SEQ_MV_WRITE: begin
          ram_ce <= '0;
          ram_we <= 1'b0;
          state <= SEQ_IDLE;
        end

        // columns x and x + 1, two words in each RAM
        SEQ_SB_READ: begin
          read_step <= read_step + 1'b1;
          case (read_step)
            3'd0: ram_addr <= {current_x, 1'b1};
            3'd1: ram_addr <= {current_x + 1'b1, 1'b0};
            3'd2: ram_addr <= {current_x + 1'b1, 1'b1};
            default: ram_ce <= '0;
          endcase
          // a repeated superblock keeps the above vectors read before its own final vectors
          if (read_step == 3'd4) begin
            for (int r = 0; r < REFS; r++) begin
              candidate_ok[r][0] <= enables[r] && coloc_seen[r];
              if (!follows_self) begin
                candidate_ok[r][1] <= enables[r] && above_written[r] && current_y != '0;
                candidate_ok[r][3] <= follows_left && candidate_ok[r][1];
              end
              candidate_ok[r][2] <= enables[r] && left_usable[r] && current_x != '0;
              candidate_ok[r][4] <= enables[r] && above_right_written[r] && current_y != '0 && current_x != LAST_SB_X;
            end
            coloc_seen <= '0;
            rows_start <= 1'b1;
            state <= SEQ_SB_ROWS;
          end
        end
        SEQ_SB_ROWS: begin
          if (!rows_start && !rows_busy) begin
            state <= SEQ_IDLE;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // data of the pending final vector
  always_ff @(posedge clk) begin
    if (take_final) begin
      final_ref <= packet_ref;
      final_mv <= packet_mv;
    end
    if (state == SEQ_MV_MERGE) begin
      if (final_ref == 3'd6) begin
        ram_wdata <= {25'd0, current_y, final_mv};
      end else begin
        ram_wdata <= final_ref[0] ? {final_mv, ram_rdata[final_ref[2]][31:0]} : {ram_rdata[final_ref[2]][63:32], final_mv};
      end
    end
    if (state == SEQ_MV_READ) begin
      ram_wdata <= {25'd0, current_y, column_vector6};
    end
  end

  // above row, captured a cycle after each read; the old above vector becomes above-left
  always_ff @(posedge clk) begin
    if (take_superblock && adjacent) begin
      above_left_mv <= above_mv;
    end
    if (state == SEQ_SB_READ) begin
      case (read_step)
        3'd1: begin
          if (!follows_self) begin
            above_mv[0] <= ram_rdata[0][31:0];
            above_mv[1] <= ram_rdata[0][63:32];
            above_mv[4] <= ram_rdata[1][31:0];
            above_mv[5] <= ram_rdata[1][63:32];
          end
        end
        3'd2: begin
          if (!follows_self) begin
            above_mv[2] <= ram_rdata[0][31:0];
            above_mv[3] <= ram_rdata[0][63:32];
            above_mv[6] <= ram_rdata[1][31:0];
          end
        end
        3'd3: begin
          above_right_mv[0] <= ram_rdata[0][31:0];
          above_right_mv[1] <= ram_rdata[0][63:32];
          above_right_mv[4] <= ram_rdata[1][31:0];
          above_right_mv[5] <= ram_rdata[1][63:32];
        end
        3'd4: begin
          above_right_mv[2] <= ram_rdata[0][31:0];
          above_right_mv[3] <= ram_rdata[0][63:32];
          above_right_mv[6] <= ram_rdata[1][31:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign candidate_mv[0] = coloc_mv;
  assign candidate_mv[1] = above_mv;
  assign candidate_mv[2] = left_mv;
  assign candidate_mv[3] = above_left_mv;
  assign candidate_mv[4] = above_right_mv;

  assign busy = state != SEQ_IDLE || project_busy || sb_halve;

endmodule
