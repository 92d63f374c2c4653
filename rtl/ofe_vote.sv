// Vote unit

module ofe_vote (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         level_start,
  input  logic         job_abort,
  input  logic [11:0]  lvl_w,
  input  logic [11:0]  lvl_h,
  input  logic [6:0]   lvl_tx_n,
  input  logic [6:0]   lvl_ty_n,
  input  logic [39:0]  lvl_flow_base,
  input  logic [15:0]  lvl_flow_stride,
  input  logic [39:0]  lvl_seam_base,

  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [15:0]  ret_u,
  input  logic [15:0]  ret_v,
  input  logic [13:0]  ret_err,

  input  logic         seam_valid,
  output logic         seam_ready,
  input  logic [2:0]   seam_j,
  input  logic [15:0]  seam_u,
  input  logic [15:0]  seam_v,
  input  logic [15:0]  seam_wt,

  output logic         wc_valid,
  input  logic         wc_ready,
  output logic [39:0]  wc_addr,
  output logic [5:0]   wc_npix,
  output logic         wc_seam,
  output logic [6:0]   wc_qaddr,

  input  logic         oq_re,
  input  logic [6:0]   oq_raddr,
  output logic [63:0]  oq_rdata,
  input  logic         oq_free,

  input  logic [12:0]  wr_seam_acked,
  output logic [12:0]  seam_acked,

  output logic         vote_level_done
);

  typedef struct packed {
    logic [15:0] u;
    logic [15:0] v;
    logic [15:0] wt;
  } patch_t;

  typedef enum logic [3:0] {
    V_IDLE,
    V_TILE,
    V_SEAM,
    V_ROW,
    V_WEIGHT,
    V_WEIGHT_WAIT,
    V_BLOCK,
    V_SEAM_CMD,
    V_HAND,
    V_UPDATE,
    V_FINISH
  } vote_state_t;

  vote_state_t state;

  logic restart;

  assign restart    = level_start | job_abort;
  assign seam_acked = wr_seam_acked;

  // Retire queue

  logic        fifo_push;
  logic        fifo_pop;
  logic [3:0]  fifo_wp;
  logic [3:0]  fifo_rp;
  logic        fifo_empty;
  logic [45:0] fifo_data [8];
  logic [15:0] head_u;
  logic [15:0] head_v;
  logic [13:0] head_err;

  assign fifo_empty = (fifo_wp == fifo_rp);
  assign ret_ready  = !rst && ((fifo_wp - fifo_rp) != 4'd8);
  assign fifo_push  = ret_valid && ret_ready;

  // load each entry through its own clock gate
  for (genvar k = 0; k < 8; k++) begin : g_fifo
    logic        entry_clk;
    logic [45:0] entry;

    ofe_clock_gate u_cg_entry (
      .clk    (clk),
      .en     (fifo_push && (fifo_wp[2:0] == 3'(k))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {ret_u, ret_v, ret_err};
    end

    assign fifo_data[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fifo_wp <= '0;
      fifo_rp <= '0;
    end else begin
      if (fifo_push)
        fifo_wp <= fifo_wp + 4'd1;
      if (fifo_pop)
        fifo_rp <= fifo_rp + 4'd1;
    end
  end

  assign {head_u, head_v, head_err} = fifo_data[fifo_rp[2:0]];

  // Tile position and output geometry

  logic [6:0]  tx;
  logic [6:0]  ty;
  logic        last_tx;
  logic        last_ty;
  logic [3:0]  block_row;
  logic [3:0]  block_col;
  logic        seam_row;
  logic [39:0] tile_row_addr;
  logic [39:0] line_addr;
  logic [13:0] col_offset;
  logic [5:0]  npix;
  logic [4:0]  entries;
  logic signed [13:0] y_top;
  logic [3:0]  plan_valid;
  logic [6:0]  plan_offset [4];
  logic [6:0]  plan_need;
  logic        plan_fresh;
  logic [3:0]  line_valid_q;
  logic [6:0]  line_qaddr [4];
  logic        row_fits;
  logic [6:0]  seam_qaddr;
  logic [6:0]  alloc_ptr;
  logic [7:0]  used;
  logic [3:0]  seam_count;

  assign seam_row = (block_row == 4'd7) && !last_ty;
  assign entries  = 5'((npix + 6'd1) >> 1);

  // plan the lines 32ty + 4bi - 2 + l that lie in the image, after the seam row if any
  always_ff @(posedge clk) begin
    logic signed [13:0] y;
    logic [6:0] place;
    place = seam_row ? 7'd8 : 7'd0;
    for (int l = 0; l < 4; l++) begin
      y = y_top + 14'(l);
      plan_valid[l]  <= (y >= 0) && (y < $signed({2'b00, lvl_h}));
      plan_offset[l] <= place;
      if ((y >= 0) && (y < $signed({2'b00, lvl_h})))
        place = place + 7'(entries);
    end
    plan_need  <= place;
    plan_fresh <= (state == V_ROW);
  end

  assign row_fits = ({1'b0, used} + {2'b00, plan_need}) <= 9'd128;

  // Patch buffers
  //
  // row holds the rest of the upper patch row followed by the lower row's
  // patches so far, so its head is the upper right patch of the next block.
  // left_col holds the patch column left of the tile, led by the corner patch.

  logic   row_clk;
  logic   col_clk;
  patch_t row [8];
  patch_t left_col [9];
  patch_t left_prev;
  patch_t new_patch;
  logic   seam_take;
  logic   row_shift;
  logic   col_push;

  assign seam_ready = !rst && (state == V_SEAM);
  assign seam_take  = seam_valid && seam_ready;
  assign col_push   = (state == V_UPDATE);

  ofe_clock_gate u_cg_row (
    .clk    (clk),
    .en     (seam_take || row_shift),
    .test_en(scan_en),
    .gclk   (row_clk)
  );

  ofe_clock_gate u_cg_col (
    .clk    (clk),
    .en     (col_push),
    .test_en(scan_en),
    .gclk   (col_clk)
  );

  // load left_prev on seam entries too, since no block reads it before the first shift
  always_ff @(posedge row_clk) begin
    for (int j = 0; j < 7; j++)
      row[j] <= row[j + 1];
    row[7]    <= seam_take ? '{u: seam_u, v: seam_v, wt: seam_wt} : new_patch;
    left_prev <= row[0];
  end

  // push the upper row's last patch, which stays in the row when block row 8 is skipped
  always_ff @(posedge col_clk) begin
    for (int r = 0; r < 8; r++)
      left_col[r] <= left_col[r + 1];
    left_col[8] <= ((block_row == 4'd8) && !last_ty) ? row[7] : left_prev;
  end

  // Reciprocal and multipliers

  logic        recip_start;
  logic [15:0] recip_dn;
  logic        recip_busy;
  logic        recip_done;
  logic [15:0] recip_q;

  ofe_recip #(
    .BITS      (2),
    .MAX_CYCLES(12)
  ) u_recip (
    .clk  (clk),
    .rst  (rst || restart),
    .start(recip_start),
    .dn   (recip_dn),
    .busy (recip_busy),
    .done (recip_done),
    .q    (recip_q)
  );

  logic        math_clk;
  logic [3:0]  step;
  logic        weight_done;

  // weight wt = rshr(q, p - 9) with d = E + 512
  logic [14:0] err_d;
  logic [3:0]  err_p;
  logic [3:0]  wt_shift;
  logic [15:0] wt_u;
  logic [15:0] wt_v;
  logic [15:0] weight;

  // block sums S, Nu, Nv and the result
  patch_t      op_patch [4];
  logic [3:0]  op_absent;
  patch_t      op_sel;
  logic        op_off;
  logic [16:0] mul_u_a;
  logic [16:0] mul_v_a;
  logic [15:0] mul_b;
  logic        mul_u_neg;
  logic        mul_v_neg;
  logic [32:0] prod_u;
  logic [32:0] prod_v;
  logic        prod_u_neg;
  logic        prod_v_neg;
  logic [17:0] sum_s;
  logic [4:0]  sum_p;
  logic [15:0] sum_dn;
  logic signed [33:0] acc_u;
  logic signed [33:0] acc_v;
  logic        neg_u;
  logic        neg_v;
  logic        acc_clk;
  logic [47:0] big_u;
  logic [47:0] big_v;
  logic [15:0] out_u;
  logic [15:0] out_v;
  logic        block_emit;
  logic        writer_busy;

  ofe_clock_gate u_cg_math (
    .clk    (clk),
    .en     ((state == V_WEIGHT) || (state == V_WEIGHT_WAIT) || (state == V_BLOCK)),
    .test_en(scan_en),
    .gclk   (math_clk)
  );

  assign err_d = 15'(head_err) + 15'd512;
  assign err_p = msb15(err_d);

  assign sum_p  = msb18(sum_s);
  assign sum_dn = (sum_p >= 5'd15) ? 16'(sum_s >> (sum_p - 5'd15)) : 16'(sum_s << (5'd15 - sum_p));

  assign fifo_pop    = (state == V_WEIGHT) && !fifo_empty;
  assign weight_done = (state == V_WEIGHT_WAIT) && recip_done;

  always_comb begin
    recip_start = fifo_pop || ((state == V_BLOCK) && (step == 4'd1));
    recip_dn    = fifo_pop ? 16'(err_d << (4'd15 - err_p)) : sum_dn;
  end

  always_comb begin
    logic [16:0] wide;
    wide   = 17'({recip_q, 1'b0} >> wt_shift) + 17'd1;
    weight = 16'(wide >> 1);
  end

  // select block corners upper left, upper right, lower left and lower right
  always_comb begin
    logic first;
    logic upper_off;
    logic lower_off;
    first     = (block_col == 4'd0);
    upper_off = (block_row == 4'd0) && (ty == 7'd0);
    lower_off = (block_row == 4'd8);
    op_patch[0]  = first ? left_col[0] : left_prev;
    op_patch[1]  = row[0];
    op_patch[2]  = first ? left_col[1] : row[7];
    op_patch[3]  = new_patch;
    op_absent[0] = upper_off || (first && (tx == 7'd0));
    op_absent[1] = upper_off || (block_col == 4'd8);
    op_absent[2] = lower_off || (first && (tx == 7'd0));
    op_absent[3] = lower_off || (block_col == 4'd8);
  end

  // zero an absent patch
  assign op_sel = op_patch[step[1:0]];
  assign op_off = op_absent[step[1:0]];

  always_ff @(posedge math_clk) begin
    if (fifo_pop) begin
      wt_u     <= head_u;
      wt_v     <= head_v;
      wt_shift <= err_p - 4'd9;
    end

    // load operands a cycle ahead of the multipliers
    if (step == 4'd7) begin
      mul_u_a <= acc_u[16:0];
      mul_v_a <= acc_v[16:0];
      mul_b   <= recip_q;
    end else if (step == 4'd8) begin
      mul_u_a <= 17'(acc_u[32:17]);
      mul_v_a <= 17'(acc_v[32:17]);
    end else begin
      mul_u_a   <= op_off ? 17'd0 : 17'(op_sel.u[15] ? 16'(-op_sel.u) : op_sel.u);
      mul_v_a   <= op_off ? 17'd0 : 17'(op_sel.v[15] ? 16'(-op_sel.v) : op_sel.v);
      mul_b     <= op_off ? 16'd0 : op_sel.wt;
      mul_u_neg <= !op_off && op_sel.u[15];
      mul_v_neg <= !op_off && op_sel.v[15];
    end

    prod_u     <= mul_u_a * mul_b;
    prod_v     <= mul_v_a * mul_b;
    prod_u_neg <= mul_u_neg;
    prod_v_neg <= mul_v_neg;

    if (step == 4'd0)
      sum_s <= (op_absent[0] ? 18'd0 : 18'(op_patch[0].wt)) + (op_absent[1] ? 18'd0 : 18'(op_patch[1].wt)) +
               (op_absent[2] ? 18'd0 : 18'(op_patch[2].wt)) + (op_absent[3] ? 18'd0 : 18'(op_patch[3].wt));
    if (step == 4'd10) begin
      big_u <= 48'(acc_u[32:0]) + (48'(prod_u) << 17);
      big_v <= 48'(acc_v[32:0]) + (48'(prod_v) << 17);
    end
  end

  // sum wt u in acc, then turn it into |N|, then keep the low half of |N| qs there
  ofe_clock_gate u_cg_acc (
    .clk    (clk),
    .en     ((state == V_BLOCK) && ((step == 4'd2) || (step == 4'd3) || (step == 4'd4) || (step == 4'd5) ||
                                    (step == 4'd6) || (step == 4'd9))),
    .test_en(scan_en),
    .gclk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    case (step)
      4'd6: begin
        neg_u <= acc_u[33];
        neg_v <= acc_v[33];
        acc_u <= acc_u[33] ? -acc_u : acc_u;
        acc_v <= acc_v[33] ? -acc_v : acc_v;
      end
      4'd9: begin
        acc_u <= 34'(prod_u);
        acc_v <= 34'(prod_v);
      end
      default: begin
        acc_u <= ((step == 4'd2) ? 34'sd0 : acc_u) + (prod_u_neg ? -34'(prod_u) : 34'(prod_u));
        acc_v <= ((step == 4'd2) ? 34'sd0 : acc_v) + (prod_v_neg ? -34'(prod_v) : 34'(prod_v));
      end
    endcase
  end

  assign out_u = scale(big_u, neg_u, sum_p);
  assign out_v = scale(big_v, neg_v, sum_p);

  // Output queue writer
  //
  // A block fills two entries in each of its lines, one a cycle.

  logic [2:0]  writer_slot;
  logic [15:0] writer_u;
  logic [15:0] writer_v;
  logic signed [6:0] writer_e0;
  logic        q_we;
  logic [6:0]  q_waddr;
  logic [63:0] q_wdata;

  always_comb begin
    logic [1:0] l;
    logic signed [6:0] e;
    l = writer_slot[2:1];
    e = writer_e0 + 7'(writer_slot[0]);
    q_we    = writer_busy && line_valid_q[l] && (e >= 0) && (e < $signed({2'b00, entries}));
    q_waddr = line_qaddr[l] + 7'(e);
    q_wdata = {writer_v, writer_u, writer_v, writer_u};
    if (weight_done && seam_row) begin
      q_we    = 1'b1;
      q_waddr = seam_qaddr + 7'(block_col);
      q_wdata = {16'd0, weight, wt_v, wt_u};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      writer_busy <= 1'b0;
      writer_slot <= '0;
    end else if (block_emit) begin
      writer_busy <= 1'b1;
      writer_slot <= '0;
    end else if (writer_busy) begin
      writer_slot <= writer_slot + 3'd1;
      if (writer_slot == 3'd7)
        writer_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_emit) begin
      writer_u  <= out_u;
      writer_v  <= out_v;
      writer_e0 <= $signed({2'b00, block_col, 1'b0}) - ((tx == 7'd0) ? 7'sd1 : 7'sd0);
    end
  end

  ofe_regfile_128x64 u_outq_mem (
    .clk    (clk),
    .scan_en(scan_en),
    .we     (q_we),
    .waddr  (q_waddr),
    .wdata  (q_wdata),
    .re     (oq_re),
    .raddr  (oq_raddr),
    .rdata  (oq_rdata)
  );

  // Control

  logic reserve;
  logic desc_load;
  logic desc_valid;
  logic last_block;

  assign block_emit = (state == V_BLOCK) && (step == 4'd11) && !writer_busy;
  assign last_block = (block_col == (last_tx ? 4'd8 : 4'd7));
  assign row_shift  = block_emit && (block_col != 4'd8);
  assign reserve    = (state == V_ROW) && plan_fresh && row_fits && !writer_busy && !((block_row == 4'd8) && !last_ty);
  assign desc_load  = ((state == V_SEAM_CMD) || (state == V_HAND)) && !desc_valid;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      used      <= '0;
      alloc_ptr <= '0;
    end else begin
      used <= used + (reserve ? 8'(plan_need) : 8'd0) - (oq_free ? 8'd1 : 8'd0);
      if (reserve)
        alloc_ptr <= alloc_ptr + plan_need;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      for (int l = 0; l < 4; l++)
        line_qaddr[l] <= alloc_ptr + plan_offset[l];
      line_valid_q <= plan_valid;
      seam_qaddr   <= alloc_ptr;
    end
  end

  // hold the new patch until its block is done
  always_ff @(posedge clk) begin
    if (weight_done)
      new_patch <= '{u: wt_u, v: wt_v, wt: weight};
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      state           <= (level_start && !rst) ? V_TILE : V_IDLE;
      vote_level_done <= 1'b0;
      step            <= '0;
      tx              <= '0;
      ty              <= '0;
      last_tx         <= (lvl_tx_n == 7'd1);
      last_ty         <= (lvl_ty_n == 7'd1);
      block_row       <= '0;
      block_col       <= '0;
      seam_count      <= '0;
    end else begin
      case (state)
        V_TILE: begin
          if (!writer_busy) begin
            block_row  <= '0;
            seam_count <= '0;
            state      <= (ty == 7'd0) ? V_ROW : V_SEAM;
          end
        end

        V_SEAM: begin
          if (seam_take) begin
            seam_count <= seam_count + 4'd1;
            if (seam_count == 4'd7)
              state <= V_ROW;
          end
        end

        V_ROW: begin
          block_col <= '0;
          step      <= '0;
          if ((block_row == 4'd8) && !last_ty)
            state <= V_UPDATE;
          else if (reserve)
            state <= (block_row == 4'd8) ? V_BLOCK : V_WEIGHT;
        end

        V_WEIGHT: begin
          if (fifo_pop)
            state <= V_WEIGHT_WAIT;
        end

        V_WEIGHT_WAIT: begin
          if (weight_done)
            state <= V_BLOCK;
        end

        V_BLOCK: begin
          if (step == 4'd7) begin
            if (recip_done)
              step <= 4'd8;
          end else if (step == 4'd11) begin
            if (block_emit) begin
              step      <= '0;
              block_col <= block_col + 4'd1;
              if (last_block)
                state <= seam_row ? V_SEAM_CMD : V_HAND;
              else if ((block_col != 4'd7) && (block_row != 4'd8))
                state <= V_WEIGHT;
            end
          end else begin
            step <= step + 4'd1;
          end
        end

        V_SEAM_CMD: begin
          if (desc_load)
            state <= V_HAND;
        end

        V_HAND: begin
          if (desc_load)
            state <= V_UPDATE;
        end

        V_UPDATE: begin
          block_row <= block_row + 4'd1;
          if (block_row != 4'd8) begin
            state <= V_ROW;
          end else if (!last_tx) begin
            tx      <= tx + 7'd1;
            last_tx <= (tx + 7'd2 == lvl_tx_n);
            state   <= V_TILE;
          end else if (!last_ty) begin
            tx            <= '0;
            ty            <= ty + 7'd1;
            last_tx       <= (lvl_tx_n == 7'd1);
            last_ty       <= (ty + 7'd2 == lvl_ty_n);
            state         <= V_TILE;
          end else begin
            state <= V_FINISH;
          end
        end

        V_FINISH: begin
          if (!desc_valid) begin
            vote_level_done <= 1'b1;
            state           <= V_IDLE;
          end
        end

        default: ;
      endcase
    end
  end

  // line addresses and the tile's pixel range
  always_ff @(posedge clk) begin
    if (level_start)
      tile_row_addr <= lvl_flow_base - 40'({lvl_flow_stride, 1'b0});
    else if ((state == V_UPDATE) && (block_row == 4'd8) && last_tx)
      tile_row_addr <= tile_row_addr + 40'({lvl_flow_stride, 5'd0});

    if ((state == V_TILE) && !writer_busy) begin
      line_addr  <= tile_row_addr;
      y_top      <= 14'(signed'({1'b0, ty, 5'd0})) - 14'sd2;
      col_offset <= (tx == 7'd0) ? 14'd0 : 14'({tx, 7'd0}) - 14'd8;
      if (last_tx)
        npix <= 6'(lvl_w - ((tx == 7'd0) ? 12'd0 : 12'({tx, 5'd0}) - 12'd2));
      else
        npix <= (tx == 7'd0) ? 6'd30 : 6'd32;
    end else if (state == V_UPDATE) begin
      y_top     <= y_top + 14'sd4;
      line_addr <= line_addr + 40'({lvl_flow_stride, 2'b00});
    end
  end

  // Write commands
  //
  // One descriptor of up to four lines, or a seam row, is handed over line by
  // line while the next block row is computed. A line waits for the writer, so
  // its entries are in the queue before the command.

  logic        desc_seam;
  logic [39:0] desc_addr;
  logic [3:0]  desc_lines;
  logic [6:0]  desc_qaddr [4];
  logic [5:0]  desc_npix;
  logic [1:0]  desc_line;
  logic        desc_next;
  logic        cmd_taken;

  assign cmd_taken = wc_valid && wc_ready;
  assign desc_next = desc_valid && (wc_valid ? wc_ready : !desc_lines[desc_line]);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      desc_valid <= 1'b0;
      wc_valid   <= 1'b0;
    end else begin
      if (cmd_taken)
        wc_valid <= 1'b0;
      if (desc_load)
        desc_valid <= 1'b1;
      else if (desc_next && (desc_line == 2'd3))
        desc_valid <= 1'b0;
      else if (desc_valid && !wc_valid && !writer_busy && desc_lines[desc_line])
        wc_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_load) begin
      desc_line <= '0;
      if (state == V_SEAM_CMD) begin
        desc_seam     <= 1'b1;
        desc_addr     <= lvl_seam_base + 40'({tx, 6'd0});
        desc_lines    <= 4'b0001;
        desc_qaddr[0] <= seam_qaddr;
        desc_npix     <= 6'd16;
      end else begin
        desc_seam  <= 1'b0;
        desc_addr  <= line_addr + 40'(col_offset);
        desc_lines <= line_valid_q;
        desc_qaddr <= line_qaddr;
        desc_npix  <= npix;
      end
    end else if (desc_next) begin
      desc_line <= desc_line + 2'd1;
      desc_addr <= desc_addr + 40'(lvl_flow_stride);
    end
  end

  assign wc_addr  = desc_addr;
  assign wc_npix  = desc_npix;
  assign wc_seam  = desc_seam;
  assign wc_qaddr = desc_qaddr[desc_line];

  // check queue bookkeeping, seam order and reciprocal use
  always_ff @(posedge clk) begin
    if (!rst && ((state != V_IDLE) || vote_level_done)) begin
      assert (used <= 8'd128);
      assert (!(oq_free && (used == 8'd0)));
    end
    if (!rst && seam_take)
      assert (seam_j == seam_count[2:0]);
    if (!rst && recip_start)
      assert (!recip_busy);
    if (!rst && wc_valid)
      assert ((wc_npix != 6'd0) && (wc_npix <= 6'd34));
  end

  function automatic logic [3:0] msb15(input logic [14:0] value);
    msb15 = '0;
    for (int b = 0; b < 15; b++)
      if (value[b])
        msb15 = 4'(b);
  endfunction

  function automatic logic [4:0] msb18(input logic [17:0] value);
    msb18 = '0;
    for (int b = 0; b < 18; b++)
      if (value[b])
        msb18 = 5'(b);
  endfunction

  // sign * sat((mag + 2^(p+14)) >> (p+15)), p of 9 to 17
  function automatic logic [15:0] scale(input logic [47:0] mag, input logic neg, input logic [4:0] p);
    logic [24:0] part;
    logic [24:0] rounded;
    part    = 25'(mag >> (p + 5'd14));
    rounded = (part + 25'd1) >> 1;
    if (!neg)
      scale = (rounded > 25'd32767) ? 16'h7fff : rounded[15:0];
    else
      scale = (rounded > 25'd32768) ? 16'h8000 : 16'(-rounded[15:0]);
  endfunction

endmodule
