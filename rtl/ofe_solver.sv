// 2x2 solver and flow update

module ofe_solver (
  input  logic        clk,
  input  logic        rst,

  input  logic        sum_valid,
  input  logic [27:0] sum_bx,
  input  logic [27:0] sum_by,
  input  logic [17:0] sum_ea,
  input  logic [15:0] hessian_m11,
  input  logic [15:0] hessian_m12,
  input  logic [15:0] hessian_m22,
  input  logic [5:0]  hessian_sh,

  input  logic [15:0] flow_u,
  input  logic [15:0] flow_v,

  output logic        update_valid,
  output logic [15:0] update_u,
  output logic [15:0] update_v,
  output logic [13:0] update_err
);

  // The u and v rows share one multiplier pair in consecutive cycles, so the coefficients are held until v is done.
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic [15:0] m12_held;
  logic [15:0] m22_held;
  logic [5:0]  shift_held;
  logic [13:0] err_held;
  logic [18:0] err_round;

  assign err_round = {1'b0, sum_ea} + 19'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= sum_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
    if (sum_valid) begin
      m12_held   <= hessian_m12;
      m22_held   <= hessian_m22;
      shift_held <= hessian_sh;
      err_held   <= (err_round[18:4] > 15'd16383) ? 14'd16383 : err_round[17:4];
    end
  end

  // Each 16x28 product is split at bit 14 of the vector, so a stage holds only 16x14 multipliers.
  // The vector needs no select, because the reduction holds its sums through both cycles.
  logic signed [15:0] coef_x;
  logic signed [15:0] coef_y;
  logic signed [14:0] x_lo;
  logic signed [13:0] x_hi;
  logic signed [14:0] y_lo;
  logic signed [13:0] y_hi;
  logic signed [31:0] part_lo;
  logic signed [30:0] part_hi;

  assign coef_x = $signed(valid_1 ? m12_held : hessian_m11);
  assign coef_y = $signed(valid_1 ? m22_held : hessian_m12);
  assign x_lo   = $signed({1'b0, sum_bx[13:0]});
  assign x_hi   = $signed(sum_bx[27:14]);
  assign y_lo   = $signed({1'b0, sum_by[13:0]});
  assign y_hi   = $signed(sum_by[27:14]);

  always_ff @(posedge clk) begin
    part_lo <= coef_x * x_lo + coef_y * y_lo;
    part_hi <= coef_x * x_hi + coef_y * y_hi;
  end

  // add the partial products
  logic signed [45:0] num;

  always_ff @(posedge clk) begin
    num <= (46'(part_hi) <<< 14) + 46'(part_lo);
  end

  // Steps saturate at 18 bits, because any wider step saturates the flow all the same.
  function automatic logic signed [17:0] round_shift(input logic signed [45:0] value, input logic [5:0] shift);
    logic signed [45:0] coarse;
    logic        [45:0] low_mask;
    logic               exact;
    logic signed [45:0] bump;
    logic signed [45:0] rounded;
    coarse   = value >>> (shift - 6'd1);
    low_mask = (46'd1 << (shift - 6'd1)) - 46'd1;
    exact    = (value & low_mask) == 46'd0;
    bump     = $signed({45'd0, !(value[45] && exact)});
    rounded  = (coarse + bump) >>> 1;
    if (rounded > 46'sd131071)
      return 18'sd131071;
    if (rounded < -46'sd131072)
      return -18'sd131072;
    return rounded[17:0];
  endfunction

  logic signed [17:0] step;
  logic signed [17:0] step_u;

  always_ff @(posedge clk) begin
    step   <= round_shift(num, shift_held);
    step_u <= step;
  end

  // update the flow
  function automatic logic [15:0] sat_sub(input logic [15:0] flow, input logic signed [17:0] delta);
    logic signed [18:0] diff;
    diff = $signed({{3{flow[15]}}, flow}) - 19'(delta);
    if (diff > 19'sd32767)
      return 16'h7fff;
    if (diff < -19'sd32768)
      return 16'h8000;
    return diff[15:0];
  endfunction

  assign update_valid = valid_4;
  assign update_u     = sat_sub(flow_u, step_u);
  assign update_v     = sat_sub(flow_v, step);
  assign update_err   = err_held;

  // check operand spacing
  always_ff @(posedge clk) begin
    if (!rst)
      operands_held: assert (!(sum_valid && (valid_1 || valid_2 || valid_3)));
  end

endmodule
