// Reset synchronizer

module ofe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst,
  output logic active
);

  logic [1:0] stages;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // delay both edges by two plain flops
  // The domain's registers take their reset from the second of these flops, so that assertion is timed like release.
  // Straight from the synchronizer, the pin's falling edge could reach some registers one edge before others.
  logic [1:0] delayed;

  always_ff @(posedge clk)
    delayed <= {delayed[0], stages[1]};

  // take the reset pin directly in scan test
  // The bypass is an instantiated AND-OR cell, so that test_mode at 0 blocks the pin at one gate input. Synthesis
  // had merged both selects into one cell with a redundant term, which left the pin in every register's reset cone.
  logic test_off;
  logic reset_pin;
  logic released;
  logic active_n;
  logic ports_open;

  assign test_off   = !test_mode;
  assign reset_pin  = !reset_n;
  assign released   = delayed[1];
  assign active_n   = !released;
  assign ports_open = stages[1] && released;

  AO22x1_ASAP7_75t_R u_rst_select (
    .A1(test_mode),
    .A2(reset_pin),
    .B1(test_off),
    .B2(active_n),
    .Y (rst)
  );

  // Drive the port handshake gates from a net of their own, so that they stay off the reset's wide buffer tree. They
  // close with the pin at once and open only when the registers behind them have left reset.
  AO22x1_ASAP7_75t_R u_active_select (
    .A1(test_mode),
    .A2(reset_n),
    .B1(test_off),
    .B2(ports_open),
    .Y (active)
  );

endmodule
