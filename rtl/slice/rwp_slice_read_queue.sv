module rwp_slice_read_queue
  import rwp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 stage_valid,
  input  logic [ENTRIES-1:0]   stage_hits,
  input  logic [3:0]           stage_row,
  input  logic [SEQ_W-1:0]     stage_seq,
  input  logic [2:0]           stage_reference,
  input  logic                 al_valid,
  input  logic [ENTRY_W-1:0]   al_entry,
  input  logic                 inv_valid,
  input  logic [REFS-1:0]      inv_refs,
  input  logic [BANKS-1:0]     bank_served,
  output logic [BANKS-1:0]     bank_request,
  output logic [BANKS*8-1:0]   bank_word,
  output logic                 out_valid,
  output logic                 out_hit,
  output logic [SEQ_W-1:0]     out_seq,
  output logic [BANKS-1:0]     out_select,
  output logic                 busy
);

  localparam int DEPTH = READ_CREDITS - 1;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic              hit;
    logic [BANK_W-1:0] bank;
    logic [3:0]        slot;
    logic [3:0]        row;
    logic [SEQ_W-1:0]  seq;
    logic [2:0]        reference_index;
  } lookup_t;

  logic [7:0]           invalidate_mask;
  logic [BANKS-1:0]     bank_hit;
  logic [BANKS*4-1:0]   slot_code;
  lookup_t              incoming;
  lookup_t              head;
  logic                 head_valid;
  lookup_t              body [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   body_count;
  logic                 body_empty;
  logic                 candidate_hit;
  logic [SEQ_W-1:0]     candidate_seq;
  logic                 candidate_valid;
  logic                 served;
  logic                 push;
  logic                 pop;

  assign invalidate_mask = {1'b0, inv_refs};

  // a queued lookup misses once its entry is reallocated or invalidated
  function automatic lookup_t oldest(input lookup_t items [DEPTH], input logic [POINTER_W-1:0] pointer);
    lookup_t result;
    result = items[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (pointer == POINTER_W'(i)) begin
        result = items[i];
      end
    end
    return result;
  endfunction

  function automatic lookup_t screen(input lookup_t item);
    lookup_t result;
    result = item;
    if ((al_valid && (al_entry == {item.bank, item.slot})) || (inv_valid && invalidate_mask[item.reference_index])) begin
      result.hit = 1'b0;
    end
    return result;
  endfunction

  // decode the new lookup
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SLOTS-1:0] hits;
    logic [3:0]       code;

    assign hits = stage_hits[b*SLOTS +: SLOTS];
    assign bank_hit[b] = |hits;

    always_comb begin
      code = 4'd0;
      for (int s = 0; s < SLOTS; s++) begin
        code = code | (hits[s] ? 4'(s) : 4'd0);
      end
    end

    assign slot_code[b*4 +: 4] = code;
  end

  always_comb begin
    incoming.hit = |bank_hit;
    incoming.bank = '0;
    incoming.slot = 4'd0;
    for (int b = 0; b < BANKS; b++) begin
      incoming.bank = incoming.bank | (bank_hit[b] ? BANK_W'(b) : '0);
      incoming.slot = incoming.slot | slot_code[b*4 +: 4];
    end
    incoming.row = stage_row;
    incoming.seq = stage_seq;
    incoming.reference_index = stage_reference;
  end

  // the queue head goes first, so the port keeps its order
  assign candidate_valid = head_valid || stage_valid;
  assign candidate_hit = head_valid ? head.hit : incoming.hit;
  assign candidate_seq = head_valid ? head.seq : incoming.seq;

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    assign bank_request[b] = head_valid ? (head.hit && (head.bank == BANK_W'(b))) : (stage_valid && bank_hit[b]);
    assign bank_word[b*8 +: 8] = head_valid ? {head.slot, head.row} : {slot_code[b*4 +: 4], stage_row};
  end

  assign served = (candidate_valid && !candidate_hit) || (|bank_served);
  assign body_empty = body_count == '0;
  assign push = stage_valid && head_valid && (!served || !body_empty);
  assign pop = head_valid && served && !body_empty;

  // response stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_hit <= 1'b0;
      out_select <= '0;
    end else begin
      out_valid <= candidate_valid && served;
      out_hit <= |bank_served;
      out_select <= bank_served;
    end
  end

  always_ff @(posedge clk) begin
    out_seq <= candidate_seq;
  end

  // head and retry queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      body_count <= '0;
    end else begin
      if (head_valid) begin
        head_valid <= !served || !body_empty || stage_valid;
      end else begin
        head_valid <= stage_valid && !served;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        body_count <= body_count + 1'b1;
      end else if (pop && !push) begin
        body_count <= body_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && !served) begin
      head <= screen(head);
    end else if (head_valid && !body_empty) begin
      head <= screen(oldest(body, read_pointer));
    end else begin
      head <= screen(incoming);
    end
  end

  // the free slot at the write pointer takes every new lookup
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (stage_valid && (write_pointer == POINTER_W'(i))) begin
        body[i] <= screen(incoming);
      end else begin
        body[i] <= screen(body[i]);
      end
    end
  end

  assign busy = head_valid || out_valid;

endmodule
