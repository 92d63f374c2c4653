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

  // clock each port only when it is used
  logic write_clk;
  logic read_clk;

  ofe_clock_gate u_write_gate (
    .clk    (clk),
    .en     (macro_we),
    .test_en(scan_en),
    .gclk   (write_clk)
  );

  ofe_clock_gate u_read_gate (
    .clk    (clk),
    .en     (macro_re),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  // write whole entries
  fakeregfile_128x64 u_macro (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (macro_we),
    .ren_in   (macro_re),
    .waddr_in (waddr),
    .raddr_in (raddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata)
  );

  // The two gated clocks have no timing order between them, so an entry must never be read and written at one edge.
  always_ff @(posedge clk) begin
    if (macro_we && macro_re)
      no_read_of_written_entry: assert (waddr != raddr);
  end

endmodule
