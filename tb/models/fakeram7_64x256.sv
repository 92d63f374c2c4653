// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out
);

  logic [255:0] mem [64];

  // start from zeros so that every read is defined
  initial begin
    for (int i = 0; i < 64; i++)
      mem[i] = '0;
  end

  // write replaces the word, read is registered
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
