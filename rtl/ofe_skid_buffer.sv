// Two-entry skid buffer

module ofe_skid_buffer #(
  parameter int WIDTH      = 8,
  parameter bit CLEAR_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             skid_valid_next;

  assign out_free = out_ready || !out_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free)
      skid_valid_next = 1'b0;
    else if (in_valid && in_ready)
      skid_valid_next = 1'b1;
  end

  // track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= skid_valid || (in_valid && in_ready);
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // gate each data word on its load
  // Every accepted word is captured in the skid word as well, so that its enable does not wait for the ready input.
  // A buffer that drives block outputs clears its word at reset, so that no output is unknown before the first
  // transfer.
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;

  assign out_load  = (CLEAR_DATA && rst) || (out_free && (skid_valid || in_valid));
  assign skid_load = in_valid && in_ready;

  ofe_clock_gate u_out_gate (
    .clk    (clk),
    .en     (out_load),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  ofe_clock_gate u_skid_gate (
    .clk    (clk),
    .en     (skid_load),
    .test_en(scan_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (CLEAR_DATA && rst)
      out_data <= '0;
    else
      out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
