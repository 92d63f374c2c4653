// Template unit

module ofe_template (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         level_start,
  input  logic         job_abort,

  input  logic         ref_wr_valid,
  output logic         ref_wr_ready,
  input  logic [7:0]   ref_wr_addr,
  input  logic [127:0] ref_wr_data,
  input  logic         ref_tile_valid,
  output logic         ref_tile_ready,
  output logic [12:0]  ref_free,

  output logic [15:0]  grp_ready_count,
  input  logic [15:0]  grp_retired_count,

  input  logic         tr_en,
  input  logic         tr_buf,
  input  logic [5:0]   tr_addr,
  output logic [255:0] tr_data,

  output logic         ih_valid,
  input  logic         ih_ready,
  output logic         ih_tile_par,
  output logic [5:0]   ih_patch,
  output logic [15:0]  ih_m11,
  output logic [15:0]  ih_m12,
  output logic [15:0]  ih_m22,
  output logic [5:0]   ih_sh
);

  logic restart;

  assign restart = level_start | job_abort;

  // Row sequencer
  //
  // A group shifts 11 reference lines through the line registers, one 10-cycle
  // row a line. Rows 0 to 2 only fill them, and rows 3 to 10 are patch rows 0
  // to 7, which write the template words and accumulate the Hessians.

  logic        tile_on;
  logic        row_on;
  logic [3:0]  cycle;
  logic [3:0]  row;
  logic [2:0]  group;
  logic [15:0] group_count;
  logic [3:0]  ring_count;

  logic        row_end;
  logic        tile_end;
  logic [3:0]  next_row;
  logic [2:0]  next_group;
  logic [3:0]  pend_row;
  logic [2:0]  pend_group;
  logic        gate_ok;
  logic        start_ok;
  logic [6:0]  line_go;
  logic [6:0]  line_cur;
  logic        row_go;
  logic        tile_accept;

  assign row_end  = row_on && (cycle == 4'd9);
  assign tile_end = row_end && (row == 4'd10) && (group == 3'd7);

  assign next_row   = (row == 4'd10) ? 4'd0 : row + 4'd1;
  assign next_group = (row == 4'd10) ? group + 3'd1 : group;
  assign pend_row   = row_on ? next_row : row;
  assign pend_group = row_on ? next_group : group;

  // hold the first patch row for its buffer and an empty Hessian ring
  assign start_ok = (pend_row != 4'd3) || gate_ok;

  assign row_go = tile_on && start_ok && (row_on ? (row_end && !tile_end) : 1'b1);

  assign ref_tile_ready = !tile_on && !rst;
  assign tile_accept    = ref_tile_valid && ref_tile_ready;

  // register the gate, which can only delay the start because both counts only grow
  always_ff @(posedge clk) begin
    if (rst || restart)
      gate_ok <= 1'b0;
    else
      gate_ok <= (({1'b0, grp_retired_count} + 17'd1) >= {1'b0, group_count}) && (ring_count == 4'd0);
  end

  // track 3 * line of the next row and of the current one
  always_ff @(posedge clk) begin
    if (row_go)
      line_cur <= line_go;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      line_go <= '0;
    end else if (row_go) begin
      if (pend_row != 4'd10)
        line_go <= line_go + 7'd3;
      else if (pend_group != 3'd7)
        line_go <= line_go - 7'd18;
      else
        line_go <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      tile_on     <= 1'b0;
      row_on      <= 1'b0;
      cycle       <= '0;
      row         <= '0;
      group       <= '0;
      group_count <= '0;
      ref_free    <= '0;
    end else begin
      if (tile_accept)
        tile_on <= 1'b1;
      if (row_on) begin
        cycle <= cycle + 4'd1;
        if (row_end) begin
          cycle  <= '0;
          row    <= next_row;
          group  <= next_group;
          row_on <= row_go;
          if (row == 4'd10)
            group_count <= group_count + 16'd1;
          if (tile_end) begin
            tile_on  <= 1'b0;
            ref_free <= ref_free + 13'd1;
          end
        end
      end else if (row_go) begin
        row_on <= 1'b1;
        cycle  <= '0;
      end
    end
  end

  // Reference memory

  logic         ref_rd;
  logic [6:0]   ref_line;
  logic [127:0] ref_rdata;
  logic         ref_ce;
  logic [7:0]   ref_addr;

  // read word 0 before the row starts, words 1 and 2 ahead of their first use
  always_comb begin
    ref_rd   = 1'b0;
    ref_line = line_go;
    if (row_go) begin
      ref_rd = (pend_row <= 4'd9);
    end else if (row_on && (row <= 4'd9) && (cycle == 4'd3)) begin
      ref_rd   = 1'b1;
      ref_line = line_cur + 7'd1;
    end else if (row_on && (row <= 4'd9) && (cycle == 4'd7)) begin
      ref_rd   = 1'b1;
      ref_line = line_cur + 7'd2;
    end
  end

  // give reads the port, so writes wait
  assign ref_wr_ready = !ref_rd && !rst;
  assign ref_ce       = ref_rd || (ref_wr_valid && ref_wr_ready);
  assign ref_addr     = ref_rd ? {ref_free[0], ref_line} : ref_wr_addr;

  ofe_sram_256x128 u_ref_mem (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (ref_ce),
    .we     (!ref_rd),
    .addr   (ref_addr),
    .wdata  (ref_wr_data),
    .rdata  (ref_rdata)
  );

  // Line registers

  logic       line_clk;
  logic [7:0] line_top [40];
  logic [7:0] line_mid [40];
  logic [7:0] line_bot [40];
  logic [31:0] feed;

  ofe_clock_gate u_cg_lines (
    .clk    (clk),
    .en     (row_on),
    .test_en(scan_en),
    .gclk   (line_clk)
  );

  // cycles 0-3 take word 0, 4-7 word 1, 8-9 the first half of word 2
  assign feed = ref_rdata[32 * cycle[1:0] +: 32];

  // shift four pixels a cycle, each line into the one above
  always_ff @(posedge line_clk) begin
    for (int x = 0; x < 36; x++) begin
      line_top[x] <= line_top[x + 4];
      line_mid[x] <= line_mid[x + 4];
      line_bot[x] <= line_bot[x + 4];
    end
    for (int m = 0; m < 4; m++) begin
      line_top[36 + m] <= line_mid[m];
      line_mid[36 + m] <= line_bot[m];
      line_bot[36 + m] <= feed[8 * m +: 8];
    end
  end

  // Gradient and product pipeline
  //
  // In cycle c of a patch row the window holds pixels 4c to 4c+5 of each line,
  // and column group c (pixels 4c+1 to 4c+4) is computed. Patch j takes column
  // groups j and j+1.

  logic        s0_valid;
  logic        pipe_clk;

  logic        s1_valid;
  logic [3:0]  s1_group;
  logic [2:0]  s1_row;
  logic        s1_buf;
  logic [7:0]  s1_t  [4];
  logic [8:0]  s1_gx [4];
  logic [8:0]  s1_gy [4];
  logic [7:0]  s1_t_prev  [4];
  logic [8:0]  s1_gx_prev [4];
  logic [8:0]  s1_gy_prev [4];

  logic        s2_valid;
  logic [3:0]  s2_group;
  logic [2:0]  s2_row;
  logic [15:0] s2_xx [4];
  logic [15:0] s2_yy [4];
  logic [16:0] s2_xy [4];

  logic        s3_valid;
  logic [3:0]  s3_group;
  logic [2:0]  s3_row;
  logic [17:0] s3_xx;
  logic [17:0] s3_yy;
  logic [18:0] s3_xy;
  logic [17:0] s3_xx_prev;
  logic [17:0] s3_yy_prev;
  logic [18:0] s3_xy_prev;

  assign s0_valid = row_on && (row >= 4'd3) && (cycle <= 4'd8);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  ofe_clock_gate u_cg_pipe (
    .clk    (clk),
    .en     (s0_valid || s1_valid || s2_valid),
    .test_en(scan_en),
    .gclk   (pipe_clk)
  );

  // move the stages together, since a bubble only spoils the group before column group 0, which no patch uses
  always_ff @(posedge pipe_clk) begin
    s1_group <= cycle;
    s1_row   <= 3'(row - 4'd3);
    s1_buf   <= group_count[0];
    for (int m = 0; m < 4; m++) begin
      s1_t[m]       <= line_mid[m + 1];
      s1_gx[m]      <= 9'({1'b0, line_mid[m + 2]} - {1'b0, line_mid[m]});
      s1_gy[m]      <= 9'({1'b0, line_bot[m + 1]} - {1'b0, line_top[m + 1]});
      s1_t_prev[m]  <= s1_t[m];
      s1_gx_prev[m] <= s1_gx[m];
      s1_gy_prev[m] <= s1_gy[m];
    end

    s2_group <= s1_group;
    s2_row   <= s1_row;
    for (int m = 0; m < 4; m++) begin
      s2_xx[m] <= 16'(product9(s1_gx[m], s1_gx[m]));
      s2_yy[m] <= 16'(product9(s1_gy[m], s1_gy[m]));
      s2_xy[m] <= product9(s1_gx[m], s1_gy[m]);
    end

    s3_group   <= s2_group;
    s3_row     <= s2_row;
    s3_xx      <= 18'(s2_xx[0]) + 18'(s2_xx[1]) + 18'(s2_xx[2]) + 18'(s2_xx[3]);
    s3_yy      <= 18'(s2_yy[0]) + 18'(s2_yy[1]) + 18'(s2_yy[2]) + 18'(s2_yy[3]);
    s3_xy      <= 19'($signed(s2_xy[0])) + 19'($signed(s2_xy[1])) + 19'($signed(s2_xy[2])) + 19'($signed(s2_xy[3]));
    s3_xx_prev <= s3_xx;
    s3_yy_prev <= s3_yy;
    s3_xy_prev <= s3_xy;
  end

  // Template buffers

  logic         tmpl_we;
  logic [5:0]   tmpl_waddr;
  logic [255:0] tmpl_wdata;
  logic [255:0] tmpl_rdata [2];
  logic         tr_buf_q;

  assign tmpl_we    = s1_valid && (s1_group != 4'd0);
  assign tmpl_waddr = {3'(s1_group - 4'd1), s1_row};

  // pack pixel c as {6'b0, gy, gx, t}
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tmpl_wdata[32 * m +: 32]       = {6'd0, s1_gy_prev[m], s1_gx_prev[m], s1_t_prev[m]};
      tmpl_wdata[32 * (m + 4) +: 32] = {6'd0, s1_gy[m], s1_gx[m], s1_t[m]};
    end
  end

  logic tmpl_write [2];
  logic tmpl_read  [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      tmpl_write[b] = tmpl_we && (s1_buf == 1'(b));
      tmpl_read[b]  = tr_en && (tr_buf == 1'(b));
    end
  end

  ofe_sram_64x256 u_tmpl_mem_0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (tmpl_write[0] || tmpl_read[0]),
    .we     (tmpl_write[0]),
    .addr   (tmpl_write[0] ? tmpl_waddr : tr_addr),
    .wdata  (tmpl_wdata),
    .rdata  (tmpl_rdata[0])
  );

  ofe_sram_64x256 u_tmpl_mem_1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (tmpl_write[1] || tmpl_read[1]),
    .we     (tmpl_write[1]),
    .addr   (tmpl_write[1] ? tmpl_waddr : tr_addr),
    .wdata  (tmpl_wdata),
    .rdata  (tmpl_rdata[1])
  );

  // check that no buffer is written while the lanes read it
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tmpl_write[0] && tmpl_read[0]));
      assert (!(tmpl_write[1] && tmpl_read[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (tr_en)
      tr_buf_q <= tr_buf;
  end

  assign tr_data = tmpl_rdata[tr_buf_q];

  // Hessian ring
  //
  // Patch j is updated in column group j+1 of every row, so the eight sums
  // rotate once a row and the head is always the next patch.

  logic        ring_clk;
  logic        ring_add;
  logic        front_take;
  logic [21:0] ring_xx [8];
  logic [21:0] ring_yy [8];
  logic [22:0] ring_xy [8];
  logic [21:0] sum_xx;
  logic [21:0] sum_yy;
  logic [22:0] sum_xy;

  assign ring_add = s3_valid && (s3_group != 4'd0);

  ofe_clock_gate u_cg_ring (
    .clk    (clk),
    .en     (ring_add || front_take),
    .test_en(scan_en),
    .gclk   (ring_clk)
  );

  // start the sums at patch row 0
  always_comb begin
    sum_xx = 22'(s3_xx) + 22'(s3_xx_prev);
    sum_yy = 22'(s3_yy) + 22'(s3_yy_prev);
    sum_xy = 23'($signed(s3_xy)) + 23'($signed(s3_xy_prev));
    if (s3_row != 3'd0) begin
      sum_xx = sum_xx + ring_xx[0];
      sum_yy = sum_yy + ring_yy[0];
      sum_xy = sum_xy + ring_xy[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int j = 0; j < 7; j++) begin
      ring_xx[j] <= ring_xx[j + 1];
      ring_yy[j] <= ring_yy[j + 1];
      ring_xy[j] <= ring_xy[j + 1];
    end
    ring_xx[7] <= sum_xx;
    ring_yy[7] <= sum_yy;
    ring_xy[7] <= sum_xy;
  end

  always_ff @(posedge clk) begin
    if (rst || restart)
      ring_count <= '0;
    else if (ring_add && (s3_row == 3'd7) && (s3_group == 4'd8))
      ring_count <= 4'd8;
    else if (front_take)
      ring_count <= ring_count - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ring_add && front_take));
      assert (!(ring_add && (s3_row == 3'd0) && (s3_group == 4'd1) && (ring_count != 4'd0)));
    end
  end

  // Inverse front (A, B, C, det and its normalization)

  typedef enum logic [2:0] {
    FR_IDLE,
    FR_MUL_AC,
    FR_MUL_BB,
    FR_SHIFT,
    FR_MSB,
    FR_HAND
  } front_state_t;

  front_state_t front_state;

  logic        inv_clk;
  logic        inv_active;
  logic [21:0] fr_a;
  logic [21:0] fr_c;
  logic [21:0] fr_bm;
  logic        fr_bneg;
  logic [4:0]  fr_k;
  logic [15:0] fr_as;
  logic [15:0] fr_bs;
  logic [15:0] fr_cs;
  logic [43:0] fr_det;
  logic [5:0]  fr_pd;
  logic [21:0] mul_x;
  logic [21:0] mul_y;
  logic [32:0] mul_lo;
  logic [32:0] mul_hi;
  logic [43:0] mul_product;
  logic [21:0] ac_max;
  logic [15:0] fr_dn;
  logic        handoff;

  logic        back_busy;
  logic        rc_full;
  logic        back_take;
  logic        recip_start;
  logic        recip_busy;
  logic        recip_done;
  logic [15:0] recip_q;

  assign front_take = (front_state == FR_IDLE) && (ring_count != 4'd0);
  assign handoff    = (front_state == FR_HAND) && (!rc_full || back_take);
  assign inv_active = (front_state != FR_IDLE) || front_take || back_busy || back_take;

  ofe_clock_gate u_cg_inv (
    .clk    (clk),
    .en     (inv_active),
    .test_en(scan_en),
    .gclk   (inv_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      front_state <= FR_IDLE;
    end else begin
      case (front_state)
        FR_IDLE:   if (front_take) front_state <= FR_MUL_AC;
        FR_MUL_AC: front_state <= FR_MUL_BB;
        FR_MUL_BB: front_state <= FR_SHIFT;
        FR_SHIFT:  front_state <= FR_MSB;
        FR_MSB:    front_state <= FR_HAND;
        FR_HAND:   if (handoff) front_state <= FR_IDLE;
        default:   front_state <= FR_IDLE;
      endcase
    end
  end

  // multiply in two 22x11 halves, then add them
  assign mul_x = (front_state == FR_MUL_AC) ? fr_a : fr_bm;
  assign mul_y = (front_state == FR_MUL_AC) ? fr_c : fr_bm;
  assign mul_product = 44'(mul_lo) + (44'(mul_hi) << 11);

  assign ac_max = (fr_a > fr_c) ? fr_a : fr_c;

  // det >> (pd - 15), a shift of 1 to 28
  assign fr_dn = 16'(fr_det >> (fr_pd - 6'd15));

  always_ff @(posedge inv_clk) begin
    mul_lo <= mul_x * mul_y[10:0];
    mul_hi <= mul_x * mul_y[21:11];
    case (front_state)
      FR_IDLE: begin
        if (front_take) begin
          fr_a    <= ring_xx[0] + 22'd256;
          fr_c    <= ring_yy[0] + 22'd256;
          fr_bm   <= ring_xy[0][22] ? 22'(-ring_xy[0]) : ring_xy[0][21:0];
          fr_bneg <= ring_xy[0][22];
        end
      end
      FR_MUL_AC: begin
        fr_k <= msb22(ac_max);
      end
      FR_MUL_BB: begin
        fr_det <= mul_product;
      end
      FR_SHIFT: begin
        fr_det <= fr_det - 44'(mul_lo) - (44'(mul_hi) << 11);
        fr_as  <= norm15(fr_a, fr_k);
        fr_bs  <= norm15(fr_bm, fr_k);
        fr_cs  <= norm15(fr_c, fr_k);
      end
      FR_MSB: begin
        fr_pd <= msb44(fr_det);
      end
      default: ;
    endcase
  end

  // Reciprocal of det

  logic [15:0] rc_as;
  logic [15:0] rc_bs;
  logic [15:0] rc_cs;
  logic        rc_bneg;
  logic [5:0]  rc_sh;

  assign recip_start = handoff;

  ofe_recip #(
    .BITS      (2),
    .MAX_CYCLES(24)
  ) u_recip (
    .clk  (clk),
    .rst  (rst || restart),
    .start(recip_start),
    .dn   (fr_dn),
    .busy (recip_busy),
    .done (recip_done),
    .q    (recip_q)
  );

  assign back_take = rc_full && !recip_busy && !back_busy;

  // check that every result has a waiting patch
  always_ff @(posedge clk) begin
    if (!rst && !restart && recip_done)
      assert (rc_full);
  end

  always_ff @(posedge clk) begin
    if (rst || restart)
      rc_full <= 1'b0;
    else if (handoff)
      rc_full <= 1'b1;
    else if (back_take)
      rc_full <= 1'b0;
  end

  always_ff @(posedge inv_clk) begin
    if (handoff) begin
      rc_as   <= fr_as;
      rc_bs   <= fr_bs;
      rc_cs   <= fr_cs;
      rc_bneg <= fr_bneg;
      rc_sh   <= 6'(fr_pd - 6'(fr_k) + 6'd10);
    end
  end

  // Inverse back (m11, m12, m22)

  logic [2:0]  back_step;
  logic [15:0] bk_q;
  logic [15:0] bk_as;
  logic [15:0] bk_bs;
  logic        bk_bneg;
  logic [5:0]  bk_sh;
  logic [15:0] bk_m11;
  logic [15:0] bk_m12;
  logic [15:0] bk_factor;
  logic [31:0] bk_product;
  logic [15:0] bk_round;
  logic        ih_free;
  logic [2:0]  ih_index;

  assign ih_free = !ih_valid || ih_ready;

  // (product + 2^15) >> 16, never above 2^14
  assign bk_round = 16'((bk_product + 32'h8000) >> 16);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      back_busy <= 1'b0;
      back_step <= '0;
    end else if (back_take) begin
      back_busy <= 1'b1;
      back_step <= 3'd1;
    end else if (back_busy) begin
      if (back_step != 3'd4)
        back_step <= back_step + 3'd1;
      else if (ih_free)
        back_busy <= 1'b0;
    end
  end

  always_ff @(posedge inv_clk) begin
    // C', B' and A' take turns at the multiplier
    if (back_take) begin
      bk_q      <= recip_q;
      bk_as     <= rc_as;
      bk_bs     <= rc_bs;
      bk_factor <= rc_cs;
      bk_bneg   <= rc_bneg;
      bk_sh     <= rc_sh;
    end
    if (back_busy && (back_step == 3'd1))
      bk_factor <= bk_bs;
    if (back_busy && (back_step == 3'd2))
      bk_factor <= bk_as;
    if (back_busy && (back_step != 3'd4))
      bk_product <= bk_factor * bk_q;
    if (back_busy && (back_step == 3'd2))
      bk_m11 <= bk_round;
    if (back_busy && (back_step == 3'd3))
      bk_m12 <= bk_bneg ? bk_round : 16'(-bk_round);
  end

  // Inverse Hessian port and group count

  logic ih_load;

  assign ih_load = back_busy && (back_step == 3'd4) && ih_free;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      ih_valid        <= 1'b0;
      ih_index        <= '0;
      grp_ready_count <= '0;
    end else begin
      if (ih_valid && ih_ready) begin
        ih_valid <= 1'b0;
        ih_index <= ih_index + 3'd1;
        if (ih_index == 3'd7)
          grp_ready_count <= grp_ready_count + 16'd1;
      end
      if (ih_load)
        ih_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ih_load) begin
      ih_m11 <= bk_m11;
      ih_m12 <= bk_m12;
      ih_m22 <= bk_round;
      ih_sh  <= bk_sh;
    end
  end

  assign ih_patch    = {grp_ready_count[2:0], ih_index};
  assign ih_tile_par = grp_ready_count[3];

  function automatic logic [16:0] product9(input logic [8:0] a, input logic [8:0] b);
    logic signed [16:0] wide_a;
    logic signed [16:0] wide_b;
    wide_a = {{8{a[8]}}, a};
    wide_b = {{8{b[8]}}, b};
    product9 = wide_a * wide_b;
  endfunction

  function automatic logic [4:0] msb22(input logic [21:0] value);
    msb22 = '0;
    for (int b = 0; b < 22; b++)
      if (value[b])
        msb22 = 5'(b);
  endfunction

  function automatic logic [5:0] msb44(input logic [43:0] value);
    msb44 = '0;
    for (int b = 0; b < 44; b++)
      if (value[b])
        msb44 = 6'(b);
  endfunction

  // nsh(x, k - 14) as ((x << 7 >> (k - 8)) + 1) >> 1, for k of 8 to 21
  function automatic logic [15:0] norm15(input logic [21:0] value, input logic [4:0] k);
    logic [16:0] wide;
    logic [16:0] half;
    wide = 17'({value, 7'd0} >> (k - 5'd8));
    half = wide + 17'd1;
    norm15 = 16'(half >> 1);
  endfunction

endmodule
