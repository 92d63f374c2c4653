// Pixel lane

module ofe_lane #(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               clock_en,

  input  logic [8*LANES+7:0] line_top,
  input  logic [8*LANES+7:0] line_bot,
  input  logic [5:0]         fy,
  input  logic [5:0]         fx,
  input  logic               half,
  input  logic [255:0]       tr_data,

  output logic [21:0]        prod_x,
  output logic [21:0]        prod_y,
  output logic [11:0]        abs_err
);

  logic lane_clk;

  ofe_clock_gate u_lane_gate (
    .clk    (clk),
    .en     (clock_en),
    .test_en(scan_en),
    .gclk   (lane_clk)
  );

  // capture pixels, vertical differences and weights
  logic        [7:0] top_left;
  logic        [7:0] top_right;
  logic signed [8:0] diff_left;
  logic signed [8:0] diff_right;
  logic        [5:0] weight_y;
  logic        [5:0] weight_x;

  // Take each weight one stage ahead of its multiply, so that the fanout to the lanes has a cycle of its own.
  always_ff @(posedge lane_clk) begin
    weight_y   <= fy;
    weight_x   <= fx;
    top_left   <= line_top[8*INDEX +: 8];
    top_right  <= line_top[8*INDEX+8 +: 8];
    diff_left  <= $signed({1'b0, line_bot[8*INDEX +: 8]}) - $signed({1'b0, line_top[8*INDEX +: 8]});
    diff_right <= $signed({1'b0, line_bot[8*INDEX+8 +: 8]}) - $signed({1'b0, line_top[8*INDEX+8 +: 8]});
  end

  // The rounding constant sits in the zero bits below the scaled pixel, so it needs no adder.
  logic signed [15:0] vertical_left;
  logic signed [15:0] vertical_right;
  logic        [11:0] col_left;
  logic        [11:0] col_right;

  assign vertical_left  = $signed({2'b0, top_left, 6'd2}) + $signed({1'b0, weight_y}) * diff_left;
  assign vertical_right = $signed({2'b0, top_right, 6'd2}) + $signed({1'b0, weight_y}) * diff_right;

  always_ff @(posedge lane_clk) begin
    col_left  <= vertical_left[13:2];
    col_right <= vertical_right[13:2];
  end

  // interpolate horizontally
  logic signed [12:0] diff_col;
  logic signed [19:0] horizontal;
  logic        [11:0] warped;
  logic        [25:0] pixel;
  logic        [7:0]  template_pixel;
  logic signed [8:0]  grad_x;
  logic signed [8:0]  grad_y;

  assign diff_col   = $signed({1'b0, col_right}) - $signed({1'b0, col_left});
  assign horizontal = $signed({2'b0, col_left, 6'd32}) + $signed({1'b0, weight_x}) * diff_col;

  if (LANES == 8) begin : g_one_half
    assign pixel = tr_data[32*INDEX +: 26];
  end else begin : g_two_halves
    assign pixel = half ? tr_data[32*(INDEX+LANES) +: 26] : tr_data[32*INDEX +: 26];
  end

  always_ff @(posedge lane_clk) begin
    warped         <= horizontal[17:6];
    template_pixel <= pixel[7:0];
    grad_x         <= pixel[16:8];
    grad_y         <= pixel[25:17];
  end

  // form the residual
  logic signed [12:0] residual;
  logic signed [8:0]  grad_x_q;
  logic signed [8:0]  grad_y_q;

  always_ff @(posedge lane_clk) begin
    residual <= $signed({1'b0, warped}) - $signed({1'b0, template_pixel, 4'b0});
    grad_x_q <= grad_x;
    grad_y_q <= grad_y;
  end

  // form gradient products
  logic signed [12:0] residual_neg;

  assign residual_neg = -residual;

  always_ff @(posedge lane_clk) begin
    prod_x  <= grad_x_q * residual;
    prod_y  <= grad_y_q * residual;
    abs_err <= residual[12] ? residual_neg[11:0] : residual[11:0];
  end

endmodule
