// Iterative reciprocal

module ofe_recip #(
  parameter int BITS       = 2,
  parameter int MAX_CYCLES = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] dn,
  output logic        busy,
  output logic        done,
  output logic [15:0] q
);

  localparam int STEPS = 16 / BITS;

  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [4:0]  step;

  // compute one cycle of restoring steps
  logic [15:0] rem_next;
  logic [15:0] quo_next;

  always_comb begin
    logic [16:0] doubled;
    logic        fits;
    rem_next = remainder;
    quo_next = q;
    for (int b = 0; b < BITS; b++) begin
      doubled  = {rem_next, 1'b0};
      fits     = doubled >= {1'b0, divisor};
      quo_next = {quo_next[14:0], fits};
      rem_next = fits ? 16'(doubled - {1'b0, divisor}) : doubled[15:0];
    end
  end

  // load 2^14 at start, the part of 2^30 above the first quotient bit
  always_ff @(posedge clk) begin
    if (start) begin
      divisor   <= dn;
      remainder <= 16'h4000;
    end else if (busy) begin
      remainder <= rem_next;
      q         <= quo_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'(STEPS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // check the divisor, restarts and the result's bound
  always_ff @(posedge clk) begin
    if (!rst && start) begin
      assert (STEPS * BITS == 16);
      assert (dn[15]);
      assert (!busy);
    end
    if (!rst && done)
      assert (32'(step) + 1 <= MAX_CYCLES);
  end

endmodule
