// Lane reduction and row accumulation

module ofe_reduce #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                reduce_valid,
  input  logic                reduce_first,
  input  logic                reduce_last,
  input  logic [22*LANES-1:0] prod_x,
  input  logic [22*LANES-1:0] prod_y,
  input  logic [12*LANES-1:0] abs_err,

  output logic                sum_valid,
  output logic [27:0]         sum_bx,
  output logic [27:0]         sum_by,
  output logic [17:0]         sum_ea
);

  localparam int HALF      = LANES / 2;
  localparam int HALF_PROD = 22 + $clog2(HALF);
  localparam int HALF_ERR  = 12 + $clog2(HALF);
  localparam int ROW_PROD  = 22 + $clog2(LANES);
  localparam int ROW_ERR   = 12 + $clog2(LANES);

  // sum each half of the lanes
  logic signed [HALF_PROD-1:0] part_x [2];
  logic signed [HALF_PROD-1:0] part_y [2];
  logic        [HALF_ERR-1:0]  part_e [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      part_x[h] = '0;
      part_y[h] = '0;
      part_e[h] = '0;
      for (int c = h * HALF; c < (h + 1) * HALF; c++) begin
        part_x[h] = part_x[h] + HALF_PROD'($signed(prod_x[22*c +: 22]));
        part_y[h] = part_y[h] + HALF_PROD'($signed(prod_y[22*c +: 22]));
        part_e[h] = part_e[h] + HALF_ERR'(abs_err[12*c +: 12]);
      end
    end
  end

  logic signed [HALF_PROD-1:0] half_x [2];
  logic signed [HALF_PROD-1:0] half_y [2];
  logic        [HALF_ERR-1:0]  half_e [2];
  logic                        half_valid;
  logic                        half_first;
  logic                        half_last;

  always_ff @(posedge clk) begin
    if (rst)
      half_valid <= 1'b0;
    else
      half_valid <= reduce_valid;
    half_first <= reduce_first;
    half_last  <= reduce_last;
    half_x     <= part_x;
    half_y     <= part_y;
    half_e     <= part_e;
  end

  // sum the two halves
  logic signed [ROW_PROD-1:0] row_x;
  logic signed [ROW_PROD-1:0] row_y;
  logic        [ROW_ERR-1:0]  row_e;
  logic                       row_valid;
  logic                       row_first;
  logic                       row_last;

  always_ff @(posedge clk) begin
    if (rst)
      row_valid <= 1'b0;
    else
      row_valid <= half_valid;
    row_first <= half_first;
    row_last  <= half_last;
    row_x     <= ROW_PROD'(half_x[0]) + ROW_PROD'(half_x[1]);
    row_y     <= ROW_PROD'(half_y[0]) + ROW_PROD'(half_y[1]);
    row_e     <= ROW_ERR'(half_e[0]) + ROW_ERR'(half_e[1]);
  end

  // accumulate the rows of one iteration
  logic signed [27:0] acc_x;
  logic signed [27:0] acc_y;
  logic        [17:0] acc_e;
  logic signed [27:0] next_x;
  logic signed [27:0] next_y;
  logic signed [27:0] total_x;
  logic signed [27:0] total_y;

  assign next_x = (row_first ? 28'sd0 : acc_x) + 28'(row_x);
  assign next_y = (row_first ? 28'sd0 : acc_y) + 28'(row_y);

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= row_valid && row_last;
    if (row_valid) begin
      acc_x <= next_x;
      acc_y <= next_y;
      acc_e <= (row_first ? 18'd0 : acc_e) + 18'(row_e);
    end
  end

  // The totals stay until the next iteration ends, so the solver reads them in both of its multiply cycles.
  always_ff @(posedge clk) begin
    if (row_valid && row_last) begin
      total_x <= next_x;
      total_y <= next_y;
    end
  end

  assign sum_bx = total_x;
  assign sum_by = total_y;
  assign sum_ea = acc_e;

endmodule
