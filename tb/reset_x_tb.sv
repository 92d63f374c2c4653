// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 0.842;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  wire [15:0]  scan_out;
  wire         irq;
  wire [3:0]   m_axi_awid;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire         m_axi_awvalid;
  wire [127:0] m_axi_wdata;
  wire [15:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire [3:0]   m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;

  // Inputs idle: no request, every ready high, data and IDs zero
  schorl_ofe dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .irq           (irq),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .s_axil_awaddr (12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b1),
    .s_axil_araddr (12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b1)
  );

  // Toggle both clocks in one process, so that the edges of cfg_clk coincide with rising edges of clk without a race.
  always begin
    #(CLK_PERIOD / 2);
    clk = ~clk;
    if (clk)
      cfg_clk = ~cfg_clk;
  end

  int unknown [string];
  int first_unknown [string];
  string checked [$];
  int samples = 0;
  int failures = 0;

  task automatic note(string name, logic is_unknown, int cycle);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first_unknown[name] = 0;
      checked.push_back(name);
    end
    if (is_unknown) begin
      if (unknown[name] == 0)
        first_unknown[name] = cycle;
      unknown[name]++;
    end
  endtask

  // Check every control output, and the addresses, which are registered with their valid.
  task automatic check(int cycle);
    note("irq", $isunknown(irq), cycle);
    note("m_axi_awid", $isunknown(m_axi_awid), cycle);
    note("m_axi_awaddr", $isunknown(m_axi_awaddr), cycle);
    note("m_axi_awlen", $isunknown(m_axi_awlen), cycle);
    note("m_axi_awvalid", $isunknown(m_axi_awvalid), cycle);
    note("m_axi_wstrb", $isunknown(m_axi_wstrb), cycle);
    note("m_axi_wlast", $isunknown(m_axi_wlast), cycle);
    note("m_axi_wvalid", $isunknown(m_axi_wvalid), cycle);
    note("m_axi_bready", $isunknown(m_axi_bready), cycle);
    note("m_axi_arid", $isunknown(m_axi_arid), cycle);
    note("m_axi_araddr", $isunknown(m_axi_araddr), cycle);
    note("m_axi_arlen", $isunknown(m_axi_arlen), cycle);
    note("m_axi_arvalid", $isunknown(m_axi_arvalid), cycle);
    note("m_axi_rready", $isunknown(m_axi_rready), cycle);
    note("s_axil_awready", $isunknown(s_axil_awready), cycle);
    note("s_axil_wready", $isunknown(s_axil_wready), cycle);
    note("s_axil_bresp", $isunknown(s_axil_bresp), cycle);
    note("s_axil_bvalid", $isunknown(s_axil_bvalid), cycle);
    note("s_axil_arready", $isunknown(s_axil_arready), cycle);
    note("s_axil_rresp", $isunknown(s_axil_rresp), cycle);
    note("s_axil_rvalid", $isunknown(s_axil_rvalid), cycle);
    samples++;
  endtask

  initial begin
    // assert both resets at power-up and hold them with the clocks running
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    $display("both resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES)
      @(negedge clk);

    // release both and run
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("both resets released, running %0d core cycles", RUN_CYCLES);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check(cycle);
    end

    // report each port
    foreach (checked[index]) begin
      if (unknown[checked[index]] == 0) begin
        $display("port %s: PASS, known in all %0d samples", checked[index], samples);
      end else begin
        failures++;
        $display("port %s: FAIL, unknown in %0d of %0d samples, first at cycle %0d from release",
                 checked[index], unknown[checked[index]], samples, first_unknown[checked[index]]);
      end
    end
    $display("not checked: m_axi_wdata and s_axil_rdata (data, read only with their valid), scan_out (scan data)");
    $display("RESET X %s: %0d of %0d control outputs unknown", failures ? "FAIL" : "PASS", failures, checked.size());
    $finish;
  end

endmodule
