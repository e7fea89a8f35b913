module rwp_slice_lookup
  import rwp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [PORTS-1:0]           lk_valid,
  input  logic [PORTS*TAG_W-1:0]     lk_tag,
  input  logic [PORTS*4-1:0]         lk_row,
  input  logic [PORTS*SEQ_W-1:0]     lk_seq,
  input  logic [ENTRIES-1:0]         entry_valid,
  input  logic [ENTRIES-1:0]         entry_kill,
  input  logic [ENTRIES*TAG_W-1:0]   entry_tag,
  output logic [PORTS-1:0]           stage_valid,
  output logic [PORTS*ENTRIES-1:0]   stage_hits,
  output logic [PORTS*4-1:0]         stage_row,
  output logic [PORTS*SEQ_W-1:0]     stage_seq,
  output logic [PORTS*3-1:0]         stage_reference
);

  logic [ENTRIES-1:0] usable;

  // an entry changed at this edge no longer hits
  assign usable = entry_valid & ~entry_kill;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= lk_valid;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [TAG_W-1:0]   key;
    logic [ENTRIES-1:0] hits;

    assign key = lk_tag[p*TAG_W +: TAG_W];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
      assign hits[e] = usable[e] && (entry_tag[e*TAG_W +: TAG_W] == key);
    end

    always_ff @(posedge clk) begin
      stage_hits[p*ENTRIES +: ENTRIES] <= hits;
      stage_row[p*4 +: 4] <= lk_row[p*4 +: 4];
      stage_seq[p*SEQ_W +: SEQ_W] <= lk_seq[p*SEQ_W +: SEQ_W];
      stage_reference[p*3 +: 3] <= key[19:17];
    end
  end

endmodule
