// Job and level sequencer

module ofe_seq (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              cfg_start,
  input  logic              cfg_stop,
  input  logic              cfg_clear_done,
  input  logic              cfg_clear_err,
  input  logic [3:0]        cfg_axi_id,
  input  logic [11:0]       cfg_w1,
  input  logic [11:0]       cfg_h1,
  input  logic [7:0]        cfg_addr_hi,
  input  logic [27:0]       cfg_seam_base,
  input  logic [3:0][27:0]  cfg_ref_base,
  input  logic [3:0][27:0]  cfg_tgt_base,
  input  logic [3:0][27:0]  cfg_flow_base,
  input  logic [3:0][11:0]  cfg_img_stride,
  input  logic [3:0][11:0]  cfg_flow_stride,

  output logic              st_busy,
  output logic              st_done,
  output logic              st_err,
  output logic              st_rd_err,
  output logic              st_wr_err,
  output logic              st_idle,
  output logic [15:0]       st_clamp_count,

  output logic              level_start,
  output logic              job_abort,
  output logic [11:0]       lvl_w,
  output logic [11:0]       lvl_h,
  output logic [6:0]        lvl_tx_n,
  output logic [6:0]        lvl_ty_n,
  output logic [39:0]       lvl_ref_base,
  output logic [39:0]       lvl_tgt_base,
  output logic [39:0]       lvl_flow_base,
  output logic [15:0]       lvl_img_stride,
  output logic [15:0]       lvl_flow_stride,
  output logic [39:0]       lvl_up_flow_base,
  output logic [15:0]       lvl_up_flow_stride,
  output logic [11:0]       lvl_up_w,
  output logic [11:0]       lvl_up_h,
  output logic              lvl_top,
  output logic [39:0]       lvl_seam_base,
  output logic [3:0]        lvl_axi_id,

  input  logic              vote_level_done,
  input  logic              clamp_inc,
  input  logic              rd_idle,
  input  logic              rd_error,
  input  logic              wr_idle,
  input  logic              wr_error
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_SIZE,
    SEQ_TILES,
    SEQ_RUN,
    SEQ_DRAIN
  } seq_state_t;

  seq_state_t state;

  // copy the job at START
  logic [3:0]        job_axi_id;
  logic [11:0]       job_w1;
  logic [11:0]       job_h1;
  logic [7:0]        job_addr_hi;
  logic [27:0]       job_seam_base;
  logic [3:0][27:0]  job_ref_base;
  logic [3:0][27:0]  job_tgt_base;
  logic [3:0][27:0]  job_flow_base;
  logic [3:0][11:0]  job_img_stride;
  logic [3:0][11:0]  job_flow_stride;

  // detect configuration pulses
  logic start_seen;
  logic stop_seen;
  logic clear_done_seen;
  logic clear_err_seen;
  logic start_edge;
  logic stop_edge;
  logic clear_done_edge;
  logic clear_err_edge;

  // Start the edge detectors high, so that a pulse that is already high when the reset ends is lost, as a
  // START written during a core reset must be.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen      <= 1'b1;
      stop_seen       <= 1'b1;
      clear_done_seen <= 1'b1;
      clear_err_seen  <= 1'b1;
    end else begin
      start_seen      <= cfg_start;
      stop_seen       <= cfg_stop;
      clear_done_seen <= cfg_clear_done;
      clear_err_seen  <= cfg_clear_err;
    end
  end

  assign start_edge = cfg_start && !start_seen;
  assign stop_edge = cfg_stop && !stop_seen;
  assign clear_done_edge = cfg_clear_done && !clear_done_seen;
  assign clear_err_edge = cfg_clear_err && !clear_err_seen;

  // decode job events
  logic [1:0] level;
  logic [1:0] level_above;
  logic       error_seen;
  logic job_begin;
  logic job_fault;
  logic job_end;
  logic drain_end;

  assign job_begin = (state == SEQ_IDLE) && start_edge;
  assign job_fault = (state == SEQ_SIZE || state == SEQ_TILES || state == SEQ_RUN) && (stop_edge || rd_error || wr_error);
  assign job_end = (state == SEQ_RUN) && vote_level_done && wr_idle && !level_start && (level == 2'd0) && !job_fault;
  assign drain_end = (state == SEQ_DRAIN) && rd_idle && wr_idle;

  logic job_clk;

  ofe_clock_gate u_job_gate (
    .clk    (clk),
    .en     (job_begin),
    .test_en(scan_en),
    .gclk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_axi_id      <= cfg_axi_id;
    job_w1          <= cfg_w1;
    job_h1          <= cfg_h1;
    job_addr_hi     <= cfg_addr_hi;
    job_seam_base   <= cfg_seam_base;
    job_ref_base    <= cfg_ref_base;
    job_tgt_base    <= cfg_tgt_base;
    job_flow_base   <= cfg_flow_base;
    job_img_stride  <= cfg_img_stride;
    job_flow_stride <= cfg_flow_stride;
  end

  // walk the levels
  assign level_above = level + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= SEQ_IDLE;
      level       <= 2'd3;
      level_start <= 1'b0;
      job_abort   <= 1'b0;
    end else begin
      level_start <= 1'b0;
      job_abort   <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (job_begin) begin
            state <= SEQ_SIZE;
            level <= 2'd3;
          end
        end
        SEQ_SIZE: begin
          state <= SEQ_TILES;
        end
        SEQ_TILES: begin
          state       <= SEQ_RUN;
          level_start <= 1'b1;
        end
        SEQ_RUN: begin
          if (vote_level_done && wr_idle && !level_start && level != 2'd0) begin
            state <= SEQ_SIZE;
            level <= level - 2'd1;
          end
          if (job_end)
            state <= SEQ_IDLE;
        end
        SEQ_DRAIN: begin
          if (drain_end)
            state <= SEQ_IDLE;
        end
        default: state <= SEQ_IDLE;
      endcase
      if (job_fault) begin
        state       <= SEQ_DRAIN;
        level_start <= 1'b0;
        job_abort   <= 1'b1;
      end
    end
  end

  // size the level
  logic [27:0] ref_base;
  logic [27:0] tgt_base;
  logic [27:0] flow_base;
  logic [11:0] img_stride;
  logic [11:0] flow_stride;
  logic [27:0] up_flow_base;
  logic [11:0] up_flow_stride;

  // The address high byte, the seam base and the ID hold for the whole job, so they are taken from the job copy.
  assign lvl_ref_base = {job_addr_hi, ref_base, 4'd0};
  assign lvl_tgt_base = {job_addr_hi, tgt_base, 4'd0};
  assign lvl_flow_base = {job_addr_hi, flow_base, 4'd0};
  assign lvl_img_stride = {img_stride, 4'd0};
  assign lvl_flow_stride = {flow_stride, 4'd0};
  assign lvl_up_flow_base = {job_addr_hi, up_flow_base, 4'd0};
  assign lvl_up_flow_stride = {up_flow_stride, 4'd0};
  assign lvl_seam_base = {job_addr_hi, job_seam_base, 4'd0};
  assign lvl_axi_id = job_axi_id;

  logic [12:0] width_round;
  logic [12:0] height_round;
  logic [12:0] up_width_round;
  logic [12:0] up_height_round;

  assign width_round = {1'b0, job_w1} + 13'((1 << level) - 1);
  assign height_round = {1'b0, job_h1} + 13'((1 << level) - 1);
  assign up_width_round = {1'b0, job_w1} + 13'((2 << level) - 1);
  assign up_height_round = {1'b0, job_h1} + 13'((2 << level) - 1);

  logic level_clk;

  ofe_clock_gate u_level_gate (
    .clk    (clk),
    .en     (state == SEQ_SIZE),
    .test_en(scan_en),
    .gclk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    lvl_top        <= level == 2'd3;
    lvl_w          <= 12'(width_round >> level);
    lvl_h          <= 12'(height_round >> level);
    lvl_up_w       <= 12'(up_width_round >> level_above);
    lvl_up_h       <= 12'(up_height_round >> level_above);
    ref_base       <= job_ref_base[level];
    tgt_base       <= job_tgt_base[level];
    flow_base      <= job_flow_base[level];
    img_stride     <= job_img_stride[level];
    flow_stride    <= job_flow_stride[level];
    up_flow_base   <= job_flow_base[level_above];
    up_flow_stride <= job_flow_stride[level_above];
  end

  always_ff @(posedge clk) begin
    if (state == SEQ_TILES) begin
      lvl_tx_n <= 7'((lvl_w + 12'd31) >> 5);
      lvl_ty_n <= 7'((lvl_h + 12'd31) >> 5);
    end
  end

  // keep the status
  always_ff @(posedge clk) begin
    if (rst) begin
      st_busy    <= 1'b0;
      st_done    <= 1'b0;
      st_err     <= 1'b0;
      st_rd_err  <= 1'b0;
      st_wr_err  <= 1'b0;
      st_idle    <= 1'b1;
      error_seen <= 1'b0;
    end else begin
      if (clear_done_edge)
        st_done <= 1'b0;
      if (clear_err_edge)
        st_err <= 1'b0;
      if (job_begin) begin
        st_busy    <= 1'b1;
        st_done    <= 1'b0;
        st_err     <= 1'b0;
        st_rd_err  <= 1'b0;
        st_wr_err  <= 1'b0;
        error_seen <= 1'b0;
      end
      if (job_fault) begin
        st_rd_err  <= rd_error;
        st_wr_err  <= wr_error;
        error_seen <= rd_error || wr_error;
      end
      if (job_end) begin
        st_busy <= 1'b0;
        st_done <= 1'b1;
      end
      if (drain_end) begin
        st_busy <= 1'b0;
        st_err  <= error_seen;
      end
      st_idle <= ((state == SEQ_IDLE && !job_begin) || job_end || drain_end) && rd_idle && wr_idle;
    end
  end

  // count clamped patches
  always_ff @(posedge clk) begin
    if (rst)
      st_clamp_count <= '0;
    else if (job_begin)
      st_clamp_count <= '0;
    else if (clamp_inc && st_clamp_count != 16'hffff)
      st_clamp_count <= st_clamp_count + 16'd1;
  end

endmodule
