// AXI4 read manager

module ofe_axi_rd (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         active,

  input  logic         level_start,
  input  logic         job_abort,
  input  logic [3:0]   lvl_axi_id,

  input  logic         rc_valid,
  output logic         rc_ready,
  input  logic [39:0]  rc_addr,
  input  logic [7:0]   rc_len,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic         rd_last,

  output logic         rd_idle,
  output logic         rd_error,

  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  localparam int MAX_OUTSTANDING = 64;

  // register the address channel
  logic ar_in_ready;
  logic ar_valid;
  logic r_ready;

  ofe_skid_buffer #(.WIDTH(48), .CLEAR_DATA(1'b1)) u_ar_skid (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (rc_valid && rc_ready),
    .in_ready (ar_in_ready),
    .in_data  ({lvl_axi_id, rc_addr[39:4], rc_len}),
    .out_valid(ar_valid),
    .out_ready(m_axi_arready),
    .out_data ({m_axi_arid, m_axi_araddr[39:4], m_axi_arlen})
  );

  assign m_axi_araddr[3:0] = 4'd0;

  // Gate the port handshakes with the synchronizer, so that the port offers and accepts nothing from the moment the
  // reset asserts, not only from the next clock edge.
  assign m_axi_arvalid = ar_valid && active;
  assign m_axi_rready = r_ready && active;

  // register the data channel
  logic         beat_valid;
  logic         beat_ready;
  logic [3:0]   beat_id;
  logic [127:0] beat_data;
  logic         beat_fault;
  logic         beat_last;

  ofe_skid_buffer #(.WIDTH(134)) u_r_skid (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (m_axi_rvalid),
    .in_ready (r_ready),
    .in_data  ({m_axi_rid, m_axi_rresp[1], m_axi_rlast, m_axi_rdata}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data ({beat_id, beat_fault, beat_last, beat_data})
  );

  // drain after an error or abort
  logic draining;
  logic beat_bad;
  logic beat_take;
  logic [6:0] outstanding;
  logic request_take;
  logic burst_done;

  assign beat_bad = beat_valid && (beat_fault || beat_id != lvl_axi_id);
  assign rd_valid = beat_valid && !draining && !beat_bad;
  assign rd_data = beat_data;
  assign rd_last = beat_last;
  assign beat_ready = draining || beat_bad || rd_ready;
  assign beat_take = beat_valid && beat_ready;
  assign burst_done = beat_take && beat_last;

  assign rc_ready = ar_in_ready && !draining && (outstanding < 7'(MAX_OUTSTANDING));
  assign request_take = rc_valid && rc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining    <= 1'b0;
      rd_error    <= 1'b0;
      outstanding <= '0;
    end else begin
      if (level_start)
        draining <= 1'b0;
      if (job_abort || beat_bad)
        draining <= 1'b1;
      if (job_abort)
        rd_error <= 1'b0;
      else if (beat_bad && !draining)
        rd_error <= 1'b1;
      if (request_take && !burst_done)
        outstanding <= outstanding + 7'd1;
      else if (!request_take && burst_done && outstanding != 7'd0)
        outstanding <= outstanding - 7'd1;
    end
  end

  assign rd_idle = (outstanding == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst)
      assert (outstanding <= 7'(MAX_OUTSTANDING));
  end

endmodule
