// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int tail;
  int cycles;
  int seed;
  bit pattern [CHAINS][MAX_CYCLES];
  int measured [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failures;

  schorl_ofe dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (1'b1),
    .cfg_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .irq           (),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .s_axil_awaddr (12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_bresp  (),
    .s_axil_bvalid (),
    .s_axil_bready (1'b0),
    .s_axil_araddr (12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (),
    .s_axil_rready (1'b0)
  );

  // run both clocks edge-aligned at the tester period
  always begin
    #5;
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  initial begin
    // read the chains
    tail = 64;
    seed = 1;
    void'($value$plusargs("tail=%d", tail));
    void'($value$plusargs("seed=%d", seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]))
        $fatal(1, "no length given for chain %0d", chain);
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain]))
        $fatal(1, "no inversion given for chain %0d", chain);
      if (length[chain] + tail > cycles)
        cycles = length[chain] + tail;
      measured[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (cycles + 1 >= MAX_CYCLES)
      $fatal(1, "chains longer than %0d cycles", MAX_CYCLES);

    // draw the patterns
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle <= cycles; cycle++)
        pattern[chain][cycle] = $urandom_range(1);
    $display("shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Drive the first bit before the first rising edge, then sample and drive at each falling edge.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && !$isunknown(scan_out[chain]))
          measured[chain] = edges;
        if (edges >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ inverted[chain][0])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = edges;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edges];
      if (edges % 250 == 0)
        $display("shifted %0d of %0d cycles", edges, cycles);
    end

    // report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] == length[chain] && mismatches[chain] == 0) begin
        $display("chain %0d: PASS, first defined bit after %0d edges, %0d bits compared, %s", chain,
                 measured[chain], compared[chain], inverted[chain] ? "inverted" : "not inverted");
      end else begin
        failures++;
        $display("chain %0d: FAIL, first defined bit after %0d edges (expected %0d), %0d of %0d bits wrong, first at edge %0d",
                 chain, measured[chain], length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end
    end
    $display("SCAN SHIFT %s: %0d of %0d chains failed", failures ? "FAIL" : "PASS", failures, CHAINS);
    $finish;
  end

endmodule
