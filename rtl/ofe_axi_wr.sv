// AXI4 write manager

module ofe_axi_wr (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         active,

  input  logic         level_start,
  input  logic         job_abort,
  input  logic [3:0]   lvl_axi_id,

  input  logic         wc_valid,
  output logic         wc_ready,
  input  logic [39:0]  wc_addr,
  input  logic [5:0]   wc_npix,
  input  logic         wc_seam,
  input  logic [6:0]   wc_qaddr,

  output logic         oq_re,
  output logic [6:0]   oq_raddr,
  input  logic [63:0]  oq_rdata,
  output logic         oq_free,

  output logic [12:0]  seam_acked,
  output logic         wr_idle,
  output logic         wr_error,

  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready
);

  localparam int MAX_BURSTS = 16;

  typedef enum logic [2:0] {
    WR_IDLE,
    WR_ADDRESS,
    WR_LOW,
    WR_HIGH,
    WR_CAPTURE,
    WR_PUSH
  } wr_state_t;

  wr_state_t state;

  // register the port
  logic         aw_push;
  logic         aw_in_ready;
  logic [39:4]  aw_beat;
  logic [7:0]   aw_len;
  logic         w_push;
  logic         w_in_ready;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_last;
  logic         aw_valid;
  logic         w_valid;
  logic         b_ready;
  logic         b_valid;
  logic [3:0]   b_id;
  logic         b_fault;

  ofe_skid_buffer #(.WIDTH(48), .CLEAR_DATA(1'b1)) u_aw_skid (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (aw_push),
    .in_ready (aw_in_ready),
    .in_data  ({lvl_axi_id, aw_beat, aw_len}),
    .out_valid(aw_valid),
    .out_ready(m_axi_awready),
    .out_data ({m_axi_awid, m_axi_awaddr[39:4], m_axi_awlen})
  );

  assign m_axi_awaddr[3:0] = 4'd0;

  // Gate the port handshakes with the synchronizer, so that the port offers and accepts nothing from the moment the
  // reset asserts, not only from the next clock edge.
  assign m_axi_awvalid = aw_valid && active;
  assign m_axi_wvalid = w_valid && active;
  assign m_axi_bready = b_ready && active;

  ofe_skid_buffer #(.WIDTH(145), .CLEAR_DATA(1'b1)) u_w_skid (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (w_push),
    .in_ready (w_in_ready),
    .in_data  ({w_last, w_strb, w_data}),
    .out_valid(w_valid),
    .out_ready(m_axi_wready),
    .out_data ({m_axi_wlast, m_axi_wstrb, m_axi_wdata})
  );

  ofe_skid_buffer #(.WIDTH(5)) u_b_skid (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (m_axi_bvalid),
    .in_ready (b_ready),
    .in_data  ({m_axi_bid, m_axi_bresp[1]}),
    .out_valid(b_valid),
    .out_ready(1'b1),
    .out_data ({b_id, b_fault})
  );

  // hold the command
  logic [39:4] beat_addr;
  logic [3:0]  beats_left;
  logic [8:0]  burst_left;
  logic [4:0]  chunks_left;
  logic        chunk_high;
  logic        last_partial;
  logic        cmd_seam;
  logic [6:0]  queue_ptr;
  logic        draining;
  logic [4:0]  outstanding;
  logic        low_pending;
  logic        high_pending;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [7:0]  low_strb;
  logic [7:0]  high_strb;

  // size the command
  logic        cmd_take;
  logic [3:0]  cmd_end_beat;
  logic [3:0]  cmd_beat_count;

  assign wc_ready = (state == WR_IDLE) && !draining;
  assign cmd_take = wc_valid && wc_ready;
  assign cmd_end_beat = 4'((wc_addr[7:0] + {wc_npix, 2'd0} - 8'd1) >> 4);
  assign cmd_beat_count = cmd_end_beat - wc_addr[7:4] + 4'd1;

  // end bursts at 4 KB
  logic [8:0] page_room;
  logic [8:0] burst_beats;
  logic       burst_is_seam_end;

  assign page_room = 9'd256 - {1'b0, beat_addr[11:4]};
  assign burst_beats = ({5'd0, beats_left} < page_room) ? {5'd0, beats_left} : page_room;
  assign burst_is_seam_end = cmd_seam && (burst_beats == {5'd0, beats_left});
  assign aw_beat = beat_addr;
  assign aw_len = 8'(burst_beats - 9'd1);
  assign aw_push = (state == WR_ADDRESS) && !draining && (burst_left == 9'd0) && aw_in_ready && (outstanding < 5'(MAX_BURSTS));

  // read the queue
  logic chunk_strb_partial;

  assign chunk_strb_partial = (chunks_left == 5'd1) && last_partial;

  always_comb begin
    oq_re = 1'b0;
    if (!draining && state == WR_LOW)
      oq_re = !chunk_high && (chunks_left != 5'd0);
    if (!draining && state == WR_HIGH)
      oq_re = chunk_high && (chunks_left != 5'd0);
  end

  assign oq_raddr = queue_ptr;
  assign oq_free = oq_re;

  // Hold each beat until its burst's address has left the port, so that write data never leads its address.
  logic address_sent;

  assign address_sent = !aw_valid;

  // send beats
  always_comb begin
    w_push = 1'b0;
    w_data = {high_word, low_word};
    w_strb = {high_strb, low_strb};
    w_last = (burst_left == 9'd1);
    if (state == WR_CAPTURE) begin
      w_push = w_in_ready && address_sent;
      w_data[127:64] = oq_rdata;
    end
    if (state == WR_PUSH)
      w_push = w_in_ready && address_sent;
    if (draining) begin
      w_push = (state == WR_LOW || state == WR_HIGH || state == WR_CAPTURE || state == WR_PUSH) && w_in_ready && address_sent;
      w_strb = 16'd0;
    end
  end

  // step through beats
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= WR_IDLE;
      beats_left   <= '0;
      burst_left   <= '0;
      chunks_left  <= '0;
      low_pending  <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      case (state)
        WR_IDLE: begin
          if (cmd_take) begin
            state       <= WR_ADDRESS;
            beats_left  <= cmd_beat_count;
            burst_left  <= '0;
            chunks_left <= 5'((wc_npix + 6'd1) >> 1);
          end
        end
        WR_ADDRESS: begin
          if (draining)
            state <= WR_IDLE;
          else if (aw_push) begin
            burst_left <= burst_beats;
            state      <= WR_LOW;
          end
        end
        WR_LOW: begin
          low_pending <= oq_re;
          if (oq_re)
            chunks_left <= chunks_left - 5'd1;
          state <= WR_HIGH;
        end
        WR_HIGH: begin
          high_pending <= oq_re;
          if (oq_re)
            chunks_left <= chunks_left - 5'd1;
          state <= WR_CAPTURE;
        end
        WR_CAPTURE, WR_PUSH: begin
          if (!w_push)
            state <= WR_PUSH;
        end
        default: state <= WR_IDLE;
      endcase
      if (w_push) begin
        burst_left <= burst_left - 9'd1;
        beats_left <= beats_left - 4'd1;
        if (beats_left == 4'd1)
          state <= WR_IDLE;
        else if (burst_left == 9'd1)
          state <= draining ? WR_IDLE : WR_ADDRESS;
        else
          state <= draining ? WR_PUSH : WR_LOW;
      end
    end
  end

  // assemble beats
  always_ff @(posedge clk) begin
    if (cmd_take) begin
      beat_addr    <= wc_addr[39:4];
      chunk_high   <= wc_addr[3];
      last_partial <= wc_npix[0];
      cmd_seam     <= wc_seam;
      queue_ptr    <= wc_qaddr;
    end
    if (oq_re) begin
      queue_ptr  <= queue_ptr + 7'd1;
      chunk_high <= !chunk_high;
    end
    if (state == WR_LOW) begin
      low_strb  <= 8'd0;
      high_strb <= 8'd0;
      if (oq_re)
        low_strb <= chunk_strb_partial ? 8'h0f : 8'hff;
    end
    if (state == WR_HIGH && oq_re)
      high_strb <= chunk_strb_partial ? 8'h0f : 8'hff;
    if (w_push)
      beat_addr <= beat_addr + 36'd1;
  end

  // take each half of a beat from the output queue
  logic low_clk;
  logic high_clk;

  ofe_clock_gate u_low_gate (
    .clk    (clk),
    .en     (state == WR_HIGH && low_pending),
    .test_en(scan_en),
    .gclk   (low_clk)
  );

  ofe_clock_gate u_high_gate (
    .clk    (clk),
    .en     (state == WR_CAPTURE && high_pending),
    .test_en(scan_en),
    .gclk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= oq_rdata;
  end

  always_ff @(posedge high_clk) begin
    high_word <= oq_rdata;
  end

  // track seam bursts
  logic [MAX_BURSTS-1:0] seam_flags;
  logic [3:0]            flag_write;
  logic [3:0]            flag_read;
  logic                  response_take;
  logic                  response_bad;

  assign response_take = b_valid;
  assign response_bad = b_valid && (b_fault || b_id != lvl_axi_id);

  always_ff @(posedge clk) begin
    if (aw_push)
      seam_flags[flag_write] <= burst_is_seam_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_write  <= '0;
      flag_read   <= '0;
      outstanding <= '0;
      seam_acked  <= '0;
      draining    <= 1'b0;
      wr_error    <= 1'b0;
    end else begin
      if (aw_push)
        flag_write <= flag_write + 4'd1;
      if (response_take && outstanding != 5'd0)
        flag_read <= flag_read + 4'd1;
      if (aw_push && !(response_take && outstanding != 5'd0))
        outstanding <= outstanding + 5'd1;
      else if (!aw_push && response_take && outstanding != 5'd0)
        outstanding <= outstanding - 5'd1;
      if (level_start)
        seam_acked <= '0;
      else if (response_take && outstanding != 5'd0 && seam_flags[flag_read])
        seam_acked <= seam_acked + 13'd1;
      if (level_start)
        draining <= 1'b0;
      if (job_abort || response_bad)
        draining <= 1'b1;
      if (job_abort)
        wr_error <= 1'b0;
      else if (response_bad && !draining)
        wr_error <= 1'b1;
    end
  end

  assign wr_idle = (state == WR_IDLE) && (outstanding == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (outstanding <= 5'(MAX_BURSTS));
      assert (!(state == WR_IDLE && cmd_take) || (wc_npix != 6'd0 && wc_npix <= 6'd34));
    end
  end

endmodule
