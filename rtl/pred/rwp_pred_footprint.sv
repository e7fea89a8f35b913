module rwp_pred_footprint
  import rwp_pkg::*;
(
  input  logic               clk,
  input  logic               level,
  input  logic [6:0]         sb_x,
  input  logic [6:0]         sb_y,
  input  logic signed [15:0] mv_x,
  input  logic signed [15:0] mv_y,
  output logic signed [17:0] base_x0,
  output logic signed [17:0] base_x1,
  output logic signed [17:0] base_y0,
  output logic signed [17:0] base_y1,
  input  logic               picked_level,
  input  logic signed [17:0] picked_x0,
  input  logic signed [17:0] picked_x1,
  input  logic signed [17:0] picked_y0,
  input  logic signed [17:0] picked_y1,
  output logic               empty,
  output logic [8:0]         tx_low,
  output logic [3:0]         span,
  output logic [8:0]         ty_low,
  output logic [8:0]         ty_high
);

  // window edges less the vector, in full-level pixels; the quarter level folds its halving into the offsets
  assign base_x0 = $signed({5'b0, sb_x, 6'b0}) + (level ? -18'sd64 : -18'sd32);
  assign base_x1 = $signed({5'b0, sb_x, 6'b0}) + (level ? 18'sd126 : 18'sd95);
  assign base_y0 = $signed({5'b0, sb_y, 6'b0}) + (level ? -18'sd64 : -18'sd32);
  assign base_y1 = $signed({5'b0, sb_y, 6'b0}) + (level ? 18'sd126 : 18'sd95);

  logic signed [17:0] edge_x0;
  logic signed [17:0] edge_x1;
  logic signed [17:0] edge_y0;
  logic signed [17:0] edge_y1;

  assign edge_x0 = 18'(mv_x) + picked_x0;
  assign edge_x1 = 18'(mv_x) + picked_x1;
  assign edge_y0 = 18'(mv_y) + picked_y0;
  assign edge_y1 = 18'(mv_y) + picked_y1;

  // tile bounds before clamping
  logic               level_a;
  logic signed [13:0] tile_x0;
  logic signed [13:0] tile_x1;
  logic signed [13:0] tile_y0;
  logic signed [13:0] tile_y1;

  always_ff @(posedge clk) begin
    level_a <= picked_level;
    tile_x0 <= picked_level ? 14'(edge_x0 >>> 5) : 14'(edge_x0 >>> 4);
    tile_x1 <= picked_level ? 14'(edge_x1 >>> 5) : 14'(edge_x1 >>> 4);
    tile_y0 <= picked_level ? 14'(edge_y0 >>> 5) : 14'(edge_y0 >>> 4);
    tile_y1 <= picked_level ? 14'(edge_y1 >>> 5) : 14'(edge_y1 >>> 4);
  end

  // clamp to the frame of the level
  logic signed [13:0] last_x;
  logic signed [13:0] last_y;
  logic [8:0]         tx_high;

  assign last_x = level_a ? 14'(QUARTER_TILES_X - 1) : 14'(FULL_TILES_X - 1);
  assign last_y = level_a ? 14'(QUARTER_TILES_Y - 1) : 14'(FULL_TILES_Y - 1);

  assign empty = tile_x1 < 0 || tile_x0 > last_x || tile_y1 < 0 || tile_y0 > last_y;
  assign tx_low = tile_x0 < 0 ? 9'd0 : tile_x0[8:0];
  assign tx_high = tile_x1 > last_x ? last_x[8:0] : tile_x1[8:0];
  assign ty_low = tile_y0 < 0 ? 9'd0 : tile_y0[8:0];
  assign ty_high = tile_y1 > last_y ? last_y[8:0] : tile_y1[8:0];
  assign span = 4'(tx_high - tx_low);

endmodule
