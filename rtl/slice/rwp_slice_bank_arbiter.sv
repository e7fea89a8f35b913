module rwp_slice_bank_arbiter
  import rwp_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic [PORTS-1:0]   request,
  input  logic [PORTS*8-1:0] word,
  input  logic               fill_valid,
  input  logic               fill_block,
  input  logic               fill_drop,
  input  logic [7:0]         fill_address,
  output logic [PORTS-1:0]   served,
  output logic               fill_retire,
  output logic               ram_enable,
  output logic               ram_write,
  output logic [7:0]         ram_address
);

  logic [PORTS-1:0] pointer;
  logic [PORTS-1:0] upper;
  logic [PORTS-1:0] grant;
  logic             reading;
  logic             writing;
  logic [7:0]       read_address;

  // round robin from the pointer, wrapping to the lowest port
  assign upper = request & ~(pointer - 1'b1);
  assign grant = (|upper) ? (upper & ~(upper - 1'b1)) : (request & ~(request - 1'b1));
  assign reading = (|request) && !fill_block;

  // every port that wants the granted word is served by the same read
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      served[q] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        served[q] = served[q] | (grant[p] && (word[p*8 +: 8] == word[q*8 +: 8]));
      end
      served[q] = served[q] && request[q] && !fill_block;
    end
  end

  always_comb begin
    read_address = 8'd0;
    for (int p = 0; p < PORTS; p++) begin
      read_address = read_address | (grant[p] ? word[p*8 +: 8] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= PORTS'(1);
    end else if (reading) begin
      pointer <= {grant[PORTS-2:0], grant[PORTS-1]};
    end
  end

  // a dropped row needs no bank, a blocking row takes it from the reads
  assign fill_retire = fill_valid && (fill_drop || fill_block || !(|request));
  assign writing = fill_retire && !fill_drop;

  assign ram_enable = reading || writing;
  assign ram_write = writing;
  assign ram_address = writing ? fill_address : read_address;

endmodule
