// Warp address

module ofe_warp #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        issue_valid,
  input  logic [15:0] issue_u,
  input  logic [15:0] issue_v,
  input  logic [13:0] issue_dx,
  input  logic [13:0] issue_dy,
  input  logic [6:0]  issue_wx_lo,
  input  logic [6:0]  issue_wx_hi,
  input  logic [6:0]  issue_wy_lo,
  input  logic [6:0]  issue_wy_hi,
  input  logic        issue_buf,
  input  logic [2:0]  issue_col,

  output logic [1:0]  bank_read,
  output logic [5:0]  pair0_row,
  output logic [5:0]  pair1_row,
  output logic [1:0]  even_word,
  output logic [1:0]  odd_word,
  output logic        word_swap,
  output logic [4:0]  byte_offset,
  output logic        top_odd,

  output logic        tr_en,
  output logic        tr_buf,
  output logic [5:0]  tr_addr,

  output logic        lane_clock_en,
  output logic [5:0]  lane_fy,
  output logic [5:0]  lane_fx,
  output logic        lane_half,

  output logic        reduce_valid,
  output logic        reduce_first,
  output logic        reduce_last,

  output logic        clamp_valid,
  output logic        clamp_hit
);

  localparam int STEPS     = 64 / LANES;
  localparam int HALVES    = 8 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int HALF_BITS = $clog2(HALVES);

  // split the flow into whole pixels and fractions
  logic [13:0] whole_u;
  logic [13:0] whole_v;

  assign whole_u = {{4{issue_u[15]}}, issue_u[15:6]};
  assign whole_v = {{4{issue_v[15]}}, issue_v[15:6]};

  // hold the iteration context
  logic [13:0] x_offset;
  logic [5:0]  frac_x;
  logic [5:0]  frac_y;
  logic [6:0]  wx_lo;
  logic [6:0]  wx_hi;
  logic [6:0]  wy_lo;
  logic [6:0]  wy_hi;
  logic        buffer;
  logic [2:0]  column;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      x_offset <= issue_dx + whole_u;
      frac_x   <= issue_u[5:0];
      frac_y   <= issue_v[5:0];
      wx_lo    <= issue_wx_lo;
      wx_hi    <= issue_wx_hi;
      wy_lo    <= issue_wy_lo;
      wy_hi    <= issue_wy_hi;
      buffer   <= issue_buf;
      column   <= issue_col;
    end
  end

  // step through the rows
  logic                 step_active;
  logic [STEP_BITS-1:0] step;
  logic [13:0]          y_offset;
  logic                 step_half;
  logic [2:0]           step_row;
  logic                 step_first;
  logic                 step_last;

  if (HALVES == 1) begin : g_full_rows
    assign step_half = 1'b0;
    assign step_row  = step;
  end else begin : g_half_rows
    assign step_half = step[0];
    assign step_row  = step[STEP_BITS-1:HALF_BITS];
  end

  assign step_first = step == '0;
  assign step_last  = step == STEP_BITS'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_active <= 1'b0;
    end else if (issue_valid) begin
      step_active <= 1'b1;
    end else if (step_last) begin
      step_active <= 1'b0;
    end
    if (issue_valid) begin
      step     <= '0;
      y_offset <= issue_dy + whole_v;
    end else begin
      step <= step + 1'b1;
      if (step_half == 1'(HALVES - 1))
        y_offset <= y_offset + 14'd1;
    end
  end

  // Offsets count from the window origin, so the clamp bounds are 0, 87 and 94.
  logic       x_low;
  logic       x_high;
  logic       y_low;
  logic       y_high;
  logic [6:0] x_clamped;
  logic [6:0] y_clamped;
  logic [6:0] y_below;

  assign x_low     = x_offset[13];
  assign x_high    = !x_offset[13] && x_offset[12:0] > 13'd87;
  assign y_low     = y_offset[13];
  assign y_high    = !y_offset[13] && y_offset[12:0] > 13'd94;
  assign x_clamped = x_low ? wx_lo : x_high ? wx_hi : wx_lo + x_offset[6:0];
  assign y_clamped = y_low ? wy_lo : y_high ? wy_hi : wy_lo + y_offset[6:0];
  assign y_below   = y_clamped + 7'd1;

  // Row 0 reads both lines. A later row reads only its new lower line, or none when the clamped line stays.
  logic       row_start;
  logic       row_moved;
  logic [2:0] word;

  assign row_start    = step_active && step_half == 1'b0;
  assign row_moved    = !y_low && !y_high && y_offset != 14'd0;
  assign bank_read[0] = row_start && (step_first || (row_moved && !y_below[0]));
  assign bank_read[1] = row_start && (step_first || (row_moved && y_below[0]));
  assign pair0_row    = y_clamped[0] ? y_below[6:1] : y_clamped[6:1];
  assign pair1_row    = y_clamped[0] ? y_clamped[6:1] : y_below[6:1];
  assign top_odd      = y_clamped[0];

  assign word        = x_clamped[6:4];
  assign even_word   = word[0] ? word[2:1] + 2'd1 : word[2:1];
  assign odd_word    = word[2:1];
  assign word_swap   = word[0];
  assign byte_offset = {1'b0, x_clamped[3:0]} + {2'b0, step_half, 2'b0};

  // report clamped iterations
  logic row_clamped;
  logic clamp_seen;

  assign row_clamped = x_low | x_high | y_low | y_high;

  always_ff @(posedge clk) begin
    if (rst)
      clamp_valid <= 1'b0;
    else
      clamp_valid <= step_active && step_last;
    if (step_active)
      clamp_seen <= (clamp_seen && !step_first) | row_clamped;
    clamp_hit <= (clamp_seen && !step_first) | row_clamped;
  end

  // delay step tags to their users
  logic [8:1] tag_valid;
  logic [8:1] tag_first;
  logic [8:1] tag_last;
  logic [5:0] tag_fx  [1:4];
  logic [5:0] tag_fy  [1:3];
  logic       tag_buf [1:4];
  logic [5:0] tag_row [1:4];

  always_ff @(posedge clk) begin
    if (rst)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[7:1], step_active};
    tag_first  <= {tag_first[7:1], step_first};
    tag_last   <= {tag_last[7:1], step_last};
    tag_fx[1]  <= frac_x;
    tag_fy[1]  <= frac_y;
    tag_buf[1] <= buffer;
    tag_row[1] <= {column, step_row};
    for (int d = 2; d <= 4; d++)
      tag_fx[d] <= tag_fx[d-1];
    for (int d = 2; d <= 3; d++)
      tag_fy[d] <= tag_fy[d-1];
    for (int d = 2; d <= 4; d++) begin
      tag_buf[d] <= tag_buf[d-1];
      tag_row[d] <= tag_row[d-1];
    end
  end

  assign tr_en        = tag_valid[4];
  assign tr_buf       = tag_buf[4];
  assign tr_addr      = tag_row[4];
  assign lane_fy      = tag_fy[3];
  assign lane_fx      = tag_fx[4];
  assign reduce_valid = tag_valid[8];
  assign reduce_first = tag_first[8];
  assign reduce_last  = tag_last[8];

  // track the row half with four lanes
  if (HALVES == 1) begin : g_no_half
    assign lane_half = 1'b0;
  end else begin : g_half_tag
    logic [5:1] tag_half;

    always_ff @(posedge clk) begin
      tag_half <= {tag_half[4:1], step_half};
    end

    assign lane_half = tag_half[5];
  end

  // Lane registers load from the lane inputs (tag 3) to the products (tag 7).
  assign lane_clock_en = |tag_valid[7:3];

endmodule
