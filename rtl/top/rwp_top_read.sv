module rwp_top_read
  import rwp_pkg::*;
(
  input  logic                      clk,
  input  logic                      free_clk,
  input  logic                      rst_n,

  input  logic                      req_valid,
  input  logic [2:0]                req_ref,
  input  logic                      req_level,
  input  logic [12:0]               req_x,
  input  logic [12:0]               req_y,
  output logic                      req_ready,

  output logic                      rsp_valid,
  output logic                      rsp_hit,
  output logic [ROW_W-1:0]          rsp_data,

  output logic [SLICES-1:0]         lk_valid,
  output logic [SLICES*TAG_W-1:0]   lk_tag,
  output logic [SLICES*4-1:0]       lk_row,
  output logic [SLICES*SEQ_W-1:0]   lk_seq,

  input  logic [SLICES-1:0]         rs_valid,
  input  logic [SLICES-1:0]         rs_hit,
  input  logic [SLICES*SEQ_W-1:0]   rs_seq,
  input  logic [SLICES*ROW_W-1:0]   rs_data,

  output logic                      pin_valid,
  output logic                      busy
);

  localparam int DEPTH = 1 << SEQ_W;
  localparam int BYTES = ROW_W / 8;
  localparam int COUNT_W = $clog2(READ_CREDITS + 1);
  localparam logic [12:0] FULL_X_LIMIT = 13'(FULL_TILES_X * 16 - 15);
  localparam logic [12:0] FULL_Y_LIMIT = 13'(FULL_TILES_Y * 16);
  localparam logic [12:0] QUARTER_X_LIMIT = 13'(QUARTER_TILES_X * 16 - 15);
  localparam logic [12:0] QUARTER_Y_LIMIT = 13'(QUARTER_TILES_Y * 16);

  logic               in_valid;
  logic               in_ready;
  logic [2:0]         in_ref;
  logic               in_level;
  logic [12:0]        in_x;
  logic [12:0]        in_y;
  logic               ready_reg;
  logic               accept;

  logic [3:0]         offset;
  logic [1:0]         first_slice;
  logic [1:0]         second_slice;
  logic               two_tiles;
  logic               out_of_frame;

  logic [SEQ_W-1:0]   issue_seq;
  logic [SLICES-1:0]  lk_valid_reg;
  logic [TAG_W-1:0]   lk_tag_reg [SLICES];
  logic [3:0]         lk_row_reg [SLICES];
  logic [SEQ_W-1:0]   lk_seq_reg [SLICES];

  logic [3:0]         entry_offset [DEPTH];
  logic [1:0]         entry_slice [DEPTH];
  logic [1:0]         entry_pending [DEPTH];
  logic               entry_miss [DEPTH];
  logic [ROW_W-1:0]   entry_data [DEPTH];

  logic [SLICES-1:0]  arrive_valid;
  logic [SLICES-1:0]  arrive_hit;
  logic [SEQ_W-1:0]   arrive_seq [SLICES];
  logic [ROW_W-1:0]   arrive_data [SLICES];

  logic [SEQ_W-1:0]   head;
  logic [COUNT_W-1:0] in_flight;
  logic [COUNT_W-1:0] in_flight_next;
  logic               head_done;

  function automatic logic [ROW_W-1:0] rotate_bytes(input logic [ROW_W-1:0] row, input logic [3:0] shift);
    logic [2*ROW_W-1:0] doubled;
    doubled = {row, row};
    return doubled[shift*8 +: ROW_W];
  endfunction

  // request capture
  assign req_ready = ready_reg & rst_n;
  assign accept = in_valid & in_ready;

  // pin registers on the free clock
  always_ff @(posedge free_clk) begin
    in_ref <= req_ref;
    in_level <= req_level;
    in_x <= req_x;
    in_y <= req_y;
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= req_valid;
      in_ready <= ready_reg;
    end
  end

  // decode
  assign offset = in_x[3:0];
  assign first_slice = in_x[5:4];
  assign second_slice = in_x[5:4] + 2'd1;
  assign two_tiles = |in_x[3:0];

  always_comb begin
    if (in_level) begin
      out_of_frame = (in_x >= QUARTER_X_LIMIT) || (in_y >= QUARTER_Y_LIMIT);
    end else begin
      out_of_frame = (in_x >= FULL_X_LIMIT) || (in_y >= FULL_Y_LIMIT);
    end
  end

  // lookups to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid_reg <= '0;
      issue_seq <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        lk_valid_reg[s] <= accept && ((first_slice == 2'(s)) || (two_tiles && (second_slice == 2'(s))));
      end
      if (accept) begin
        issue_seq <= issue_seq + 1'b1;
      end
    end
  end

  // every slice gets its own copy, placed beside it, so that the wire across the die
  // lies between two top registers. the second tile of a row that starts in slice 3
  // lies in the next column group
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (accept) begin
        lk_tag_reg[s] <= {in_ref, in_level, in_x[12:6] + 7'((s == 0) && (first_slice == 2'd3)), in_y[12:4]};
        lk_row_reg[s] <= in_y[3:0];
        lk_seq_reg[s] <= issue_seq;
      end
    end
  end

  assign lk_valid = lk_valid_reg;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lk_tag[s*TAG_W +: TAG_W] = lk_tag_reg[s];
      lk_row[s*4 +: 4] = lk_row_reg[s];
      lk_seq[s*SEQ_W +: SEQ_W] = lk_seq_reg[s];
    end
  end

  // entry table
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_offset[issue_seq] <= offset;
      entry_slice[issue_seq] <= first_slice;
    end
  end

  // half capture and mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= rs_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      logic [SEQ_W-1:0] seq;
      logic             first;
      logic [3:0]       half_offset;
      logic [ROW_W-1:0] mask;
      seq = rs_seq[s*SEQ_W +: SEQ_W];
      first = (entry_slice[seq] == 2'(s));
      half_offset = entry_offset[seq];
      for (int j = 0; j < BYTES; j++) begin
        mask[j*8 +: 8] = {8{first == (4'(j) >= half_offset)}};
      end
      arrive_seq[s] <= seq;
      arrive_hit[s] <= rs_hit[s];
      arrive_data[s] <= rs_data[s*ROW_W +: ROW_W] & mask;
    end
  end

  // assembly buffer
  always_ff @(posedge clk) begin
    for (int q = 0; q < DEPTH; q++) begin
      logic [ROW_W-1:0] merged;
      merged = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (arrive_valid[s] && (arrive_seq[s] == SEQ_W'(q))) begin
          merged = merged | arrive_data[s];
        end
      end
      if (accept && (issue_seq == SEQ_W'(q))) begin
        entry_data[q] <= '0;
      end else begin
        entry_data[q] <= entry_data[q] | merged;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < DEPTH; q++) begin
        entry_pending[q] <= '0;
        entry_miss[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < DEPTH; q++) begin
        logic [1:0] arrivals;
        logic       missed;
        arrivals = '0;
        missed = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          if (arrive_valid[s] && (arrive_seq[s] == SEQ_W'(q))) begin
            arrivals = arrivals + 2'd1;
            missed = missed | !arrive_hit[s];
          end
        end
        if (accept && (issue_seq == SEQ_W'(q))) begin
          entry_pending[q] <= two_tiles ? 2'd2 : 2'd1;
          entry_miss[q] <= out_of_frame;
        end else begin
          entry_pending[q] <= entry_pending[q] - arrivals;
          entry_miss[q] <= entry_miss[q] | missed;
        end
      end
    end
  end

  // in-order release
  assign head_done = (in_flight != '0) && (entry_pending[head] == 2'd0);
  assign in_flight_next = in_flight + COUNT_W'(accept) - COUNT_W'(head_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      in_flight <= '0;
      ready_reg <= 1'b1;
      rsp_valid <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      rsp_valid <= head_done;
      if (head_done) begin
        head <= head + 1'b1;
      end
      // a transfer on the coming edge already takes a credit
      if (req_valid && ready_reg) begin
        ready_reg <= (in_flight_next < COUNT_W'(READ_CREDITS - 1));
      end else begin
        ready_reg <= (in_flight_next < COUNT_W'(READ_CREDITS));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      rsp_hit <= !entry_miss[head];
      rsp_data <= entry_miss[head] ? '0 : rotate_bytes(entry_data[head], entry_offset[head]);
    end
  end

  assign pin_valid = in_valid;
  assign busy = in_valid | (in_flight != '0) | rsp_valid;

endmodule
