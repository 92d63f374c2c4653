// Single-port 256x64 memory

module ofe_sram_256x64 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata
);

  logic macro_ce;
  logic macro_we;

  // keep the macro idle during scan shift
  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;

  // clock the macro only when it is enabled
  logic macro_clk;

  ofe_clock_gate u_clock_gate (
    .clk    (clk),
    .en     (macro_ce),
    .test_en(scan_en),
    .gclk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
