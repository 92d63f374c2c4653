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

  // take the reset pin directly in scan test
  assign rst = test_mode ? !reset_n : !stages[1];

  // Drive the port handshake gates from a net of their own, so that they stay off the reset's wide buffer tree.
  assign active = test_mode ? reset_n : stages[1];

endmodule
