// Two-port 128x64 register file

module ofe_regfile_128x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         we,
  input  logic [6:0]   waddr,
  input  logic [63:0]  wdata,
  input  logic         re,
  input  logic [6:0]   raddr,
  output logic [63:0]  rdata
);

  logic macro_we;
  logic macro_re;

  // keep the macro idle during scan shift
  assign macro_we = we & ~scan_en;
  assign macro_re = re & ~scan_en;

  // write whole entries
  fakeregfile_128x64 u_macro (
    .wclk     (clk),
    .rclk     (clk),
    .wen_in   (macro_we),
    .ren_in   (macro_re),
    .waddr_in (waddr),
    .raddr_in (raddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
