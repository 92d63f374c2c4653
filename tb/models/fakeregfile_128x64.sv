// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  input  logic         wclk,
  input  logic         rclk,
  input  logic         wen_in,
  input  logic         ren_in,
  input  logic [6:0]   waddr_in,
  input  logic [6:0]   raddr_in,
  input  logic [63:0]  wdata_in,
  input  logic [63:0]  wmask_in,
  output logic [63:0]  rdata_out
);

  logic [63:0] mem [128];

  // start from zeros so that every read is defined
  initial begin
    for (int i = 0; i < 128; i++)
      mem[i] = '0;
  end

  // write through the bit mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // register the read data, so a read at the edge that writes the same entry returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
