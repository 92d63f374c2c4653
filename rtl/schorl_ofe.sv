// Schorl-OFE optical flow engine

module schorl_ofe #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         irq,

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
  output logic         m_axi_bready,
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
  output logic         m_axi_rready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  // Tie the scan outputs low, because the chains are stitched into the netlist after synthesis.
  assign scan_out = 16'd0;

  // synchronize resets
  logic rst;
  logic active;
  logic cfg_rst;
  logic cfg_active;

  ofe_reset_sync u_rst_sync_core (
    .clk      (clk),
    .reset_n  (rst_n),
    .test_mode(test_mode),
    .rst      (rst),
    .active   (active)
  );

  ofe_reset_sync u_rst_sync_cfg (
    .clk      (cfg_clk),
    .reset_n  (cfg_rst_n),
    .test_mode(test_mode),
    .rst      (cfg_rst),
    .active   (cfg_active)
  );

  // configure
  logic              cfg_start;
  logic              cfg_stop;
  logic              cfg_clear_done;
  logic              cfg_clear_err;
  logic [3:0]        cfg_axi_id;
  logic [11:0]       cfg_w1;
  logic [11:0]       cfg_h1;
  logic [7:0]        cfg_addr_hi;
  logic [27:0]       cfg_seam_base;
  logic [3:0][27:0]  cfg_ref_base;
  logic [3:0][27:0]  cfg_tgt_base;
  logic [3:0][27:0]  cfg_flow_base;
  logic [3:0][11:0]  cfg_img_stride;
  logic [3:0][11:0]  cfg_flow_stride;
  logic              st_busy;
  logic              st_done;
  logic              st_err;
  logic              st_rd_err;
  logic              st_wr_err;
  logic              st_idle;
  logic [15:0]       st_clamp_count;

  ofe_cfg u_cfg (
    .cfg_clk        (cfg_clk),
    .rst            (cfg_rst),
    .scan_en        (scan_en),
    .active         (cfg_active),
    .s_axil_awaddr  (s_axil_awaddr[11:2]),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr[11:2]),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .cfg_start      (cfg_start),
    .cfg_stop       (cfg_stop),
    .cfg_clear_done (cfg_clear_done),
    .cfg_clear_err  (cfg_clear_err),
    .cfg_axi_id     (cfg_axi_id),
    .cfg_w1         (cfg_w1),
    .cfg_h1         (cfg_h1),
    .cfg_addr_hi    (cfg_addr_hi),
    .cfg_seam_base  (cfg_seam_base),
    .cfg_ref_base   (cfg_ref_base),
    .cfg_tgt_base   (cfg_tgt_base),
    .cfg_flow_base  (cfg_flow_base),
    .cfg_img_stride (cfg_img_stride),
    .cfg_flow_stride(cfg_flow_stride),
    .st_busy        (st_busy),
    .st_done        (st_done),
    .st_err         (st_err),
    .st_rd_err      (st_rd_err),
    .st_wr_err      (st_wr_err),
    .st_idle        (st_idle),
    .st_clamp_count (st_clamp_count)
  );

  // sequence levels
  logic        level_start;
  logic        job_abort;
  logic [11:0] lvl_w;
  logic [11:0] lvl_h;
  logic [6:0]  lvl_tx_n;
  logic [6:0]  lvl_ty_n;
  logic [39:0] lvl_ref_base;
  logic [39:0] lvl_tgt_base;
  logic [39:0] lvl_flow_base;
  logic [15:0] lvl_img_stride;
  logic [15:0] lvl_flow_stride;
  logic [39:0] lvl_up_flow_base;
  logic [15:0] lvl_up_flow_stride;
  logic [11:0] lvl_up_w;
  logic [11:0] lvl_up_h;
  logic        lvl_top;
  logic [39:0] lvl_seam_base;
  logic [3:0]  lvl_axi_id;

  logic         vote_level_done;
  logic         clamp_inc;
  logic         rd_idle;
  logic         rd_error;
  logic         wr_idle;
  logic         wr_error;

  ofe_seq u_seq (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_start         (cfg_start),
    .cfg_stop          (cfg_stop),
    .cfg_clear_done    (cfg_clear_done),
    .cfg_clear_err     (cfg_clear_err),
    .cfg_axi_id        (cfg_axi_id),
    .cfg_w1            (cfg_w1),
    .cfg_h1            (cfg_h1),
    .cfg_addr_hi       (cfg_addr_hi),
    .cfg_seam_base     (cfg_seam_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_tgt_base      (cfg_tgt_base),
    .cfg_flow_base     (cfg_flow_base),
    .cfg_img_stride    (cfg_img_stride),
    .cfg_flow_stride   (cfg_flow_stride),
    .st_busy           (st_busy),
    .st_done           (st_done),
    .st_err            (st_err),
    .st_rd_err         (st_rd_err),
    .st_wr_err         (st_wr_err),
    .st_idle           (st_idle),
    .st_clamp_count    (st_clamp_count),
    .level_start       (level_start),
    .job_abort         (job_abort),
    .lvl_w             (lvl_w),
    .lvl_h             (lvl_h),
    .lvl_tx_n          (lvl_tx_n),
    .lvl_ty_n          (lvl_ty_n),
    .lvl_ref_base      (lvl_ref_base),
    .lvl_tgt_base      (lvl_tgt_base),
    .lvl_flow_base     (lvl_flow_base),
    .lvl_img_stride    (lvl_img_stride),
    .lvl_flow_stride   (lvl_flow_stride),
    .lvl_up_flow_base  (lvl_up_flow_base),
    .lvl_up_flow_stride(lvl_up_flow_stride),
    .lvl_up_w          (lvl_up_w),
    .lvl_up_h          (lvl_up_h),
    .lvl_top           (lvl_top),
    .lvl_seam_base     (lvl_seam_base),
    .lvl_axi_id        (lvl_axi_id),
    .vote_level_done   (vote_level_done),
    .clamp_inc         (clamp_inc),
    .rd_idle           (rd_idle),
    .rd_error          (rd_error),
    .wr_idle           (wr_idle),
    .wr_error          (wr_error)
  );

  // fetch
  logic         rc_valid;
  logic         rc_ready;
  logic [39:0]  rc_addr;
  logic [7:0]   rc_len;
  logic         rd_valid;
  logic         rd_ready;
  logic [127:0] rd_data;
  logic         rd_last;
  logic         sf_valid;
  logic         sf_ready;
  logic         sf_tile_par;
  logic [5:0]   sf_patch;
  logic [15:0]  sf_u;
  logic [15:0]  sf_v;
  logic         win_valid;
  logic         win_ready;
  logic [12:0]  win_wx;
  logic [12:0]  win_wy;
  logic         fill_done_valid;
  logic         fill_done_ready;
  logic         fill_empty;
  logic         window_done_valid;
  logic         window_done_ready;
  logic         fill_valid;
  logic         fill_ready;
  logic [6:0]   fill_line;
  logic [2:0]   fill_word;
  logic [127:0] fill_data;
  logic         ref_wr_valid;
  logic         ref_wr_ready;
  logic [7:0]   ref_wr_addr;
  logic [127:0] ref_wr_data;
  logic         ref_tile_valid;
  logic         ref_tile_ready;
  logic [12:0]  ref_free;
  logic         seam_valid;
  logic         seam_ready;
  logic [2:0]   seam_j;
  logic [15:0]  seam_u;
  logic [15:0]  seam_v;
  logic [15:0]  seam_wt;
  logic [12:0]  seam_acked;
  logic [12:0]  wr_seam_acked;
  logic [12:0]  tiles_retired;

  ofe_fetch u_fetch (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .level_start       (level_start),
    .job_abort         (job_abort),
    .lvl_w             (lvl_w),
    .lvl_h             (lvl_h),
    .lvl_tx_n          (lvl_tx_n),
    .lvl_ty_n          (lvl_ty_n),
    .lvl_ref_base      (lvl_ref_base),
    .lvl_tgt_base      (lvl_tgt_base),
    .lvl_img_stride    (lvl_img_stride),
    .lvl_up_flow_base  (lvl_up_flow_base),
    .lvl_up_flow_stride(lvl_up_flow_stride),
    .lvl_up_w          (lvl_up_w),
    .lvl_up_h          (lvl_up_h),
    .lvl_top           (lvl_top),
    .lvl_seam_base     (lvl_seam_base),
    .tiles_retired     (tiles_retired),
    .ref_free          (ref_free),
    .seam_acked        (seam_acked),
    .rc_valid          (rc_valid),
    .rc_ready          (rc_ready),
    .rc_addr           (rc_addr),
    .rc_len            (rc_len),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_data           (rd_data),
    .rd_last           (rd_last),
    .sf_valid          (sf_valid),
    .sf_ready          (sf_ready),
    .sf_tile_par       (sf_tile_par),
    .sf_patch          (sf_patch),
    .sf_u              (sf_u),
    .sf_v              (sf_v),
    .win_valid         (win_valid),
    .win_ready         (win_ready),
    .win_wx            (win_wx),
    .win_wy            (win_wy),
    .fill_done_valid   (fill_done_valid),
    .fill_done_ready   (fill_done_ready),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_line         (fill_line),
    .fill_word         (fill_word),
    .fill_data         (fill_data),
    .ref_wr_valid      (ref_wr_valid),
    .ref_wr_ready      (ref_wr_ready),
    .ref_wr_addr       (ref_wr_addr),
    .ref_wr_data       (ref_wr_data),
    .ref_tile_valid    (ref_tile_valid),
    .ref_tile_ready    (ref_tile_ready),
    .seam_valid        (seam_valid),
    .seam_ready        (seam_ready),
    .seam_j            (seam_j),
    .seam_u            (seam_u),
    .seam_v            (seam_v),
    .seam_wt           (seam_wt)
  );

  ofe_axi_rd u_axi_rd (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .active       (active),
    .level_start  (level_start),
    .job_abort    (job_abort),
    .lvl_axi_id   (lvl_axi_id),
    .rc_valid     (rc_valid),
    .rc_ready     (rc_ready),
    .rc_addr      (rc_addr),
    .rc_len       (rc_len),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .rd_idle      (rd_idle),
    .rd_error     (rd_error),
    .m_axi_arid   (m_axi_arid),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready)
  );

  // build templates
  logic [15:0]  grp_ready_count;
  logic [15:0]  grp_retired_count;
  logic         tr_en;
  logic         tr_buf;
  logic [5:0]   tr_addr;
  logic [255:0] tr_data;
  logic         ih_valid;
  logic         ih_ready;
  logic         ih_tile_par;
  logic [5:0]   ih_patch;
  logic [15:0]  ih_m11;
  logic [15:0]  ih_m12;
  logic [15:0]  ih_m22;
  logic [5:0]   ih_sh;

  ofe_template u_template (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .level_start      (level_start),
    .job_abort        (job_abort),
    .ref_wr_valid     (ref_wr_valid),
    .ref_wr_ready     (ref_wr_ready),
    .ref_wr_addr      (ref_wr_addr),
    .ref_wr_data      (ref_wr_data),
    .ref_tile_valid   (ref_tile_valid),
    .ref_tile_ready   (ref_tile_ready),
    .ref_free         (ref_free),
    .grp_ready_count  (grp_ready_count),
    .grp_retired_count(grp_retired_count),
    .tr_en            (tr_en),
    .tr_buf           (tr_buf),
    .tr_addr          (tr_addr),
    .tr_data          (tr_data),
    .ih_valid         (ih_valid),
    .ih_ready         (ih_ready),
    .ih_tile_par      (ih_tile_par),
    .ih_patch         (ih_patch),
    .ih_m11           (ih_m11),
    .ih_m12           (ih_m12),
    .ih_m22           (ih_m22),
    .ih_sh            (ih_sh)
  );

  // schedule patches
  logic         ret_valid;
  logic         ret_ready;
  logic [15:0]  ret_u;
  logic [15:0]  ret_v;
  logic [13:0]  ret_err;
  logic         issue_valid;
  logic [15:0]  issue_u;
  logic [15:0]  issue_v;
  logic [13:0]  issue_dx;
  logic [13:0]  issue_dy;
  logic [6:0]   issue_wx_lo;
  logic [6:0]   issue_wx_hi;
  logic [6:0]   issue_wy_lo;
  logic [6:0]   issue_wy_hi;
  logic         issue_buf;
  logic [2:0]   issue_col;
  logic         clamp_valid;
  logic         clamp_hit;
  logic [15:0]  hessian_m11;
  logic [15:0]  hessian_m12;
  logic [15:0]  hessian_m22;
  logic [5:0]   hessian_sh;
  logic [15:0]  flow_u;
  logic [15:0]  flow_v;
  logic         update_valid;
  logic [15:0]  update_u;
  logic [15:0]  update_v;
  logic [13:0]  update_err;

  ofe_sched #(.LANES(LANES)) u_sched (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .level_start      (level_start),
    .job_abort        (job_abort),
    .lvl_tx_n         (lvl_tx_n),
    .sf_valid         (sf_valid),
    .sf_ready         (sf_ready),
    .sf_tile_par      (sf_tile_par),
    .sf_patch         (sf_patch),
    .sf_u             (sf_u),
    .sf_v             (sf_v),
    .ih_valid         (ih_valid),
    .ih_ready         (ih_ready),
    .ih_tile_par      (ih_tile_par),
    .ih_patch         (ih_patch),
    .ih_m11           (ih_m11),
    .ih_m12           (ih_m12),
    .ih_m22           (ih_m22),
    .ih_sh            (ih_sh),
    .win_valid        (win_valid),
    .win_ready        (win_ready),
    .win_wx           (win_wx),
    .win_wy           (win_wy),
    .fill_done_valid  (window_done_valid),
    .fill_done_ready  (window_done_ready),
    .tiles_retired    (tiles_retired),
    .grp_ready_count  (grp_ready_count),
    .grp_retired_count(grp_retired_count),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_u            (ret_u),
    .ret_v            (ret_v),
    .ret_err          (ret_err),
    .clamp_inc        (clamp_inc),
    .issue_valid      (issue_valid),
    .issue_u          (issue_u),
    .issue_v          (issue_v),
    .issue_dx         (issue_dx),
    .issue_dy         (issue_dy),
    .issue_wx_lo      (issue_wx_lo),
    .issue_wx_hi      (issue_wx_hi),
    .issue_wy_lo      (issue_wy_lo),
    .issue_wy_hi      (issue_wy_hi),
    .issue_buf        (issue_buf),
    .issue_col        (issue_col),
    .clamp_valid      (clamp_valid),
    .clamp_hit        (clamp_hit),
    .hessian_m11      (hessian_m11),
    .hessian_m12      (hessian_m12),
    .hessian_m22      (hessian_m22),
    .hessian_sh       (hessian_sh),
    .flow_u           (flow_u),
    .flow_v           (flow_v),
    .update_valid     (update_valid),
    .update_u         (update_u),
    .update_v         (update_v),
    .update_err       (update_err)
  );

  // warp addresses
  logic [1:0]   bank_read;
  logic [5:0]   pair0_row;
  logic [5:0]   pair1_row;
  logic [1:0]   even_word;
  logic [1:0]   odd_word;
  logic         word_swap;
  logic [4:0]   byte_offset;
  logic         top_odd;
  logic         lane_clock_en;
  logic [5:0]   lane_fy;
  logic [5:0]   lane_fx;
  logic         lane_half;
  logic         reduce_valid;
  logic         reduce_first;
  logic         reduce_last;

  ofe_warp #(.LANES(LANES)) u_warp (
    .clk          (clk),
    .rst          (rst),
    .issue_valid  (issue_valid),
    .issue_u      (issue_u),
    .issue_v      (issue_v),
    .issue_dx     (issue_dx),
    .issue_dy     (issue_dy),
    .issue_wx_lo  (issue_wx_lo),
    .issue_wx_hi  (issue_wx_hi),
    .issue_wy_lo  (issue_wy_lo),
    .issue_wy_hi  (issue_wy_hi),
    .issue_buf    (issue_buf),
    .issue_col    (issue_col),
    .bank_read    (bank_read),
    .pair0_row    (pair0_row),
    .pair1_row    (pair1_row),
    .even_word    (even_word),
    .odd_word     (odd_word),
    .word_swap    (word_swap),
    .byte_offset  (byte_offset),
    .top_odd      (top_odd),
    .tr_en        (tr_en),
    .tr_buf       (tr_buf),
    .tr_addr      (tr_addr),
    .lane_clock_en(lane_clock_en),
    .lane_fy      (lane_fy),
    .lane_fx      (lane_fx),
    .lane_half    (lane_half),
    .reduce_valid (reduce_valid),
    .reduce_first (reduce_first),
    .reduce_last  (reduce_last),
    .clamp_valid  (clamp_valid),
    .clamp_hit    (clamp_hit)
  );

  // hold the target window
  logic [8*LANES+7:0] line_top;
  logic [8*LANES+7:0] line_bot;

  // Hold a tile's fill-done until its last word has left the window's buffer, since a
  // word there can wait on lane reads after the fetch unit has handed it over.
  assign window_done_valid = fill_done_valid && fill_empty;
  assign fill_done_ready   = window_done_ready && fill_empty;

  ofe_window #(.LANES(LANES)) u_window (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_line  (fill_line),
    .fill_word  (fill_word),
    .fill_data  (fill_data),
    .fill_empty (fill_empty),
    .bank_read  (bank_read),
    .pair0_row  (pair0_row),
    .pair1_row  (pair1_row),
    .even_word  (even_word),
    .odd_word   (odd_word),
    .word_swap  (word_swap),
    .byte_offset(byte_offset),
    .top_odd    (top_odd),
    .line_top   (line_top),
    .line_bot   (line_bot)
  );

  // interpolate in the lanes
  logic [22*LANES-1:0] prod_x;
  logic [22*LANES-1:0] prod_y;
  logic [12*LANES-1:0] abs_err;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ofe_lane #(.LANES(LANES), .INDEX(i)) u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .clock_en(lane_clock_en),
      .line_top(line_top),
      .line_bot(line_bot),
      .fy      (lane_fy),
      .fx      (lane_fx),
      .half    (lane_half),
      .tr_data (tr_data),
      .prod_x  (prod_x[22*i +: 22]),
      .prod_y  (prod_y[22*i +: 22]),
      .abs_err (abs_err[12*i +: 12])
    );
  end

  // reduce and solve
  logic        sum_valid;
  logic [27:0] sum_bx;
  logic [27:0] sum_by;
  logic [17:0] sum_ea;

  ofe_reduce #(.LANES(LANES)) u_reduce (
    .clk         (clk),
    .rst         (rst),
    .reduce_valid(reduce_valid),
    .reduce_first(reduce_first),
    .reduce_last (reduce_last),
    .prod_x      (prod_x),
    .prod_y      (prod_y),
    .abs_err     (abs_err),
    .sum_valid   (sum_valid),
    .sum_bx      (sum_bx),
    .sum_by      (sum_by),
    .sum_ea      (sum_ea)
  );

  ofe_solver u_solver (
    .clk         (clk),
    .rst         (rst),
    .sum_valid   (sum_valid),
    .sum_bx      (sum_bx),
    .sum_by      (sum_by),
    .sum_ea      (sum_ea),
    .hessian_m11 (hessian_m11),
    .hessian_m12 (hessian_m12),
    .hessian_m22 (hessian_m22),
    .hessian_sh  (hessian_sh),
    .flow_u      (flow_u),
    .flow_v      (flow_v),
    .update_valid(update_valid),
    .update_u    (update_u),
    .update_v    (update_v),
    .update_err  (update_err)
  );

  // vote and write
  logic         wc_valid;
  logic         wc_ready;
  logic [39:0]  wc_addr;
  logic [5:0]   wc_npix;
  logic         wc_seam;
  logic [6:0]   wc_qaddr;
  logic         oq_re;
  logic [6:0]   oq_raddr;
  logic [63:0]  oq_rdata;
  logic         oq_free;

  ofe_vote u_vote (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .level_start    (level_start),
    .job_abort      (job_abort),
    .lvl_w          (lvl_w),
    .lvl_h          (lvl_h),
    .lvl_tx_n       (lvl_tx_n),
    .lvl_ty_n       (lvl_ty_n),
    .lvl_flow_base  (lvl_flow_base),
    .lvl_flow_stride(lvl_flow_stride),
    .lvl_seam_base  (lvl_seam_base),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_u          (ret_u),
    .ret_v          (ret_v),
    .ret_err        (ret_err),
    .seam_valid     (seam_valid),
    .seam_ready     (seam_ready),
    .seam_j         (seam_j),
    .seam_u         (seam_u),
    .seam_v         (seam_v),
    .seam_wt        (seam_wt),
    .wc_valid       (wc_valid),
    .wc_ready       (wc_ready),
    .wc_addr        (wc_addr),
    .wc_npix        (wc_npix),
    .wc_seam        (wc_seam),
    .wc_qaddr       (wc_qaddr),
    .oq_re          (oq_re),
    .oq_raddr       (oq_raddr),
    .oq_rdata       (oq_rdata),
    .oq_free        (oq_free),
    .wr_seam_acked  (wr_seam_acked),
    .seam_acked     (seam_acked),
    .vote_level_done(vote_level_done)
  );

  ofe_axi_wr u_axi_wr (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .active       (active),
    .level_start  (level_start),
    .job_abort    (job_abort),
    .lvl_axi_id   (lvl_axi_id),
    .wc_valid     (wc_valid),
    .wc_ready     (wc_ready),
    .wc_addr      (wc_addr),
    .wc_npix      (wc_npix),
    .wc_seam      (wc_seam),
    .wc_qaddr     (wc_qaddr),
    .oq_re        (oq_re),
    .oq_raddr     (oq_raddr),
    .oq_rdata     (oq_rdata),
    .oq_free      (oq_free),
    .seam_acked   (wr_seam_acked),
    .wr_idle      (wr_idle),
    .wr_error     (wr_error),
    .m_axi_awid   (m_axi_awid),
    .m_axi_awaddr (m_axi_awaddr),
    .m_axi_awlen  (m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata  (m_axi_wdata),
    .m_axi_wstrb  (m_axi_wstrb),
    .m_axi_wlast  (m_axi_wlast),
    .m_axi_wvalid (m_axi_wvalid),
    .m_axi_wready (m_axi_wready),
    .m_axi_bid    (m_axi_bid),
    .m_axi_bresp  (m_axi_bresp),
    .m_axi_bvalid (m_axi_bvalid),
    .m_axi_bready (m_axi_bready)
  );

  always_comb begin
    assert (LANES == 4 || LANES == 8);
  end

endmodule
