// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  logic [127:0] mem [256];

  // start from zeros so that every read is defined
  initial begin
    for (int i = 0; i < 256; i++)
      mem[i] = '0;
  end

  // write or read a word
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
