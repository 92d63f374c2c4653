// Fetch unit

module ofe_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         level_start,
  input  logic         job_abort,
  input  logic [11:0]  lvl_w,
  input  logic [11:0]  lvl_h,
  input  logic [6:0]   lvl_tx_n,
  input  logic [6:0]   lvl_ty_n,
  input  logic [39:0]  lvl_ref_base,
  input  logic [39:0]  lvl_tgt_base,
  input  logic [15:0]  lvl_img_stride,
  input  logic [39:0]  lvl_up_flow_base,
  input  logic [15:0]  lvl_up_flow_stride,
  input  logic [11:0]  lvl_up_w,
  input  logic [11:0]  lvl_up_h,
  input  logic         lvl_top,
  input  logic [39:0]  lvl_seam_base,

  input  logic [12:0]  tiles_retired,
  input  logic [12:0]  ref_free,
  input  logic [12:0]  seam_acked,

  output logic         rc_valid,
  input  logic         rc_ready,
  output logic [39:0]  rc_addr,
  output logic [7:0]   rc_len,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [127:0] rd_data,
  input  logic         rd_last,

  output logic         sf_valid,
  input  logic         sf_ready,
  output logic         sf_tile_par,
  output logic [5:0]   sf_patch,
  output logic [15:0]  sf_u,
  output logic [15:0]  sf_v,

  output logic         win_valid,
  input  logic         win_ready,
  output logic [12:0]  win_wx,
  output logic [12:0]  win_wy,
  output logic         fill_done_valid,
  input  logic         fill_done_ready,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [6:0]   fill_line,
  output logic [2:0]   fill_word,
  output logic [127:0] fill_data,

  output logic         ref_wr_valid,
  input  logic         ref_wr_ready,
  output logic [7:0]   ref_wr_addr,
  output logic [127:0] ref_wr_data,
  output logic         ref_tile_valid,
  input  logic         ref_tile_ready,

  output logic         seam_valid,
  input  logic         seam_ready,
  output logic [2:0]   seam_j,
  output logic [15:0]  seam_u,
  output logic [15:0]  seam_v,
  output logic [15:0]  seam_wt
);

  // derive level constants
  logic [7:0]  last_word;
  logic [3:0]  right_byte;
  logic [9:0]  last_up_word;
  logic signed [8:0]  wx_max_word;
  logic signed [12:0] wy_max;
  logic [11:0] h_max;
  logic [11:0] up_h_max;
  logic [8:0]  width_words;

  assign width_words = 9'(({1'b0, lvl_w} + 13'd15) >> 4);

  always_ff @(posedge clk) begin
    if (level_start) begin
      last_word    <= 8'((lvl_w - 12'd1) >> 4);
      right_byte   <= 4'(lvl_w - 12'd1);
      last_up_word <= 10'((lvl_up_w - 12'd1) >> 2);
      wx_max_word  <= (width_words > 9'd4) ? width_words - 9'd5 : -9'sd1;
      wy_max       <= (lvl_h > 12'd64) ? {1'b0, lvl_h} - 13'd80 : -13'sd16;
      h_max        <= lvl_h - 12'd1;
      up_h_max     <= lvl_up_h - 12'd1;
    end
  end

  // count beats of flow rows and reference lines
  function automatic logic [2:0] flow_beats(input logic [6:0] tx, input logic [9:0] last);
    logic [9:0] first;
    logic [9:0] final_word;
    first = {1'b0, tx, 2'd0};
    final_word = (first + 10'd3 < last) ? first + 10'd3 : last;
    flow_beats = 3'(final_word - first + 10'd1);
  endfunction

  function automatic logic [7:0] ref_first_word(input logic [6:0] tx);
    ref_first_word = (tx == 7'd0) ? 8'd0 : {tx, 1'b0} - 8'd1;
  endfunction

  function automatic logic [2:0] ref_beats(input logic [6:0] tx, input logic [7:0] last);
    logic [8:0] final_word;
    final_word = ({1'b0, tx, 1'b0} + 9'd2 < {1'b0, last}) ? {1'b0, tx, 1'b0} + 9'd2 : {1'b0, last};
    ref_beats = 3'(final_word - {1'b0, ref_first_word(tx)} + 9'd1);
  endfunction

  // find the new window words of a line
  function automatic logic [20:0] fill_run(input logic signed [13:0] y, input logic signed [9:0] word,
                                           input logic signed [12:0] prev_wy, input logic signed [9:0] prev_word,
                                           input logic full);
    logic signed [9:0] first;
    logic signed [9:0] final_word;
    logic              empty;
    logic              line_kept;
    line_kept = !full && (y >= 14'(prev_wy)) && (y <= 14'(prev_wy) + 14'sd95);
    first = word;
    final_word = word + 10'sd5;
    empty = 1'b0;
    if (line_kept) begin
      if (word > prev_word)
        first = (prev_word + 10'sd6 > word) ? prev_word + 10'sd6 : word;
      else if (word < prev_word)
        final_word = (prev_word - 10'sd1 < final_word) ? prev_word - 10'sd1 : final_word;
      else
        empty = 1'b1;
    end
    fill_run = {empty, first, final_word};
  endfunction

  // map a window word to an image word
  function automatic logic [9:0] read_word(input logic signed [9:0] word, input logic [7:0] last);
    if (word[9])
      read_word = 10'd0;
    else if (word > $signed({2'd0, last}))
      read_word = {2'd0, last};
    else
      read_word = word;
  endfunction

  // pass the placement to the request side
  logic        place_valid;
  logic        place_take;
  logic signed [9:0]  place_wx_word;
  logic signed [12:0] place_wy;
  logic signed [9:0]  place_prev_wx_word;
  logic signed [12:0] place_prev_wy;
  logic        place_full;

  // walk the requests

  typedef enum logic [3:0] {
    RQ_IDLE,
    RQ_TILE,
    RQ_REF_WAIT,
    RQ_PLACE_WAIT,
    RQ_FILL_WAIT,
    RQ_MULTIPLY,
    RQ_LINE,
    RQ_SEGMENT,
    RQ_STEP,
    RQ_SEAM_WAIT,
    RQ_SEAM,
    RQ_NEXT
  } rq_state_t;

  typedef enum logic [1:0] {
    PHASE_FLOW,
    PHASE_REF,
    PHASE_FILL
  } phase_t;

  rq_state_t   rq_state;
  phase_t      rq_phase;
  logic        rq_active;
  logic [12:0] rq_n;
  logic [6:0]  rq_tx;
  logic [6:0]  rq_ty;
  logic [2:0]  rq_flow_beats;
  logic [2:0]  rq_ref_beats;
  logic signed [9:0]  rq_wx_word;
  logic signed [12:0] rq_wy;
  logic signed [9:0]  rq_prev_wx_word;
  logic signed [12:0] rq_prev_wy;
  logic        rq_full;

  // track the line address
  logic [39:4] rq_base;
  logic [15:4] rq_stride;
  logic signed [13:0] rq_y;
  logic [11:0] rq_y_max;
  logic [6:0]  rq_lines_left;
  logic [1:0]  rq_steps_left;
  logic [23:0] rq_product;
  logic [3:0]  rq_bit;
  logic [39:4] rq_line_addr;

  // split segments at 4 KB
  logic        seg_valid;
  logic [39:4] seg_addr;
  logic [3:0]  seg_beats;
  logic [8:0]  seg_room;
  logic [3:0]  seg_burst;
  logic        seg_load;
  logic [39:4] seg_load_addr;
  logic [3:0]  seg_load_beats;

  assign seg_room = 9'd256 - {1'b0, seg_addr[11:4]};
  assign seg_burst = ({5'd0, seg_beats} < seg_room) ? seg_beats : 4'(seg_room);
  assign rc_valid = seg_valid;
  assign rc_addr = {seg_addr, 4'd0};
  assign rc_len = {4'd0, seg_burst - 4'd1};

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
    end else if (job_abort) begin
      seg_valid <= 1'b0;
    end else if (seg_load) begin
      seg_valid <= 1'b1;
    end else if (rc_valid && rc_ready && seg_beats == seg_burst) begin
      seg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_load) begin
      seg_addr  <= seg_load_addr;
      seg_beats <= seg_load_beats;
    end else if (rc_valid && rc_ready) begin
      seg_addr  <= {seg_addr[39:12] + 28'd1, 8'd0};
      seg_beats <= seg_beats - seg_burst;
    end
  end

  // clamp the line
  logic [11:0] rq_y_clamped;
  logic [15:0] rq_multiplier;

  assign rq_y_clamped = rq_y[13] ? 12'd0 : (rq_y[12:0] > {1'b0, rq_y_max}) ? rq_y_max : rq_y[11:0];

  // Pad the multiplier to 16 bits, the range of its 4-bit index, so that no read falls outside it.
  assign rq_multiplier = {4'd0, rq_y_clamped};

  // form the segment of a line
  logic [20:0] rq_run;
  logic [9:0]  rq_fill_first;
  logic [9:0]  rq_fill_last;
  logic [9:0]  rq_seg_word;
  logic [3:0]  rq_seg_beats;
  logic        rq_seg_empty;

  always_ff @(posedge clk) begin
    if (rq_state == RQ_LINE)
      rq_run <= fill_run(rq_y, rq_wx_word, rq_prev_wy, rq_prev_wx_word, rq_full);
  end

  assign rq_fill_first = read_word(rq_run[19:10], last_word);
  assign rq_fill_last = read_word(rq_run[9:0], last_word);

  always_comb begin
    rq_seg_empty = 1'b0;
    case (rq_phase)
      PHASE_FLOW: begin
        rq_seg_word  = {1'b0, rq_tx, 2'd0};
        rq_seg_beats = {1'b0, rq_flow_beats};
      end
      PHASE_REF: begin
        rq_seg_word  = {2'd0, ref_first_word(rq_tx)};
        rq_seg_beats = {1'b0, rq_ref_beats};
      end
      default: begin
        rq_seg_word  = rq_fill_first;
        rq_seg_beats = 4'(rq_fill_last - rq_fill_first + 10'd1);
        rq_seg_empty = rq_run[20];
      end
    endcase
  end

  assign seg_load = (rq_state == RQ_SEGMENT && !seg_valid && !rq_seg_empty) || (rq_state == RQ_SEAM && !seg_valid);
  assign seg_load_addr = (rq_state == RQ_SEAM) ? lvl_seam_base[39:4] + {27'd0, rq_tx, 2'd0}
                                               : rq_line_addr + {26'd0, rq_seg_word};
  assign seg_load_beats = (rq_state == RQ_SEAM) ? 4'd4 : rq_seg_beats;

  // check the request rules
  logic rq_tile_open;
  logic rq_ref_open;
  logic rq_fill_open;
  logic rq_seam_open;
  logic rq_last_tile;

  assign rq_tile_open = ({1'b0, rq_n} <= {1'b0, tiles_retired} + 14'd1);
  assign rq_ref_open = ({1'b0, rq_n} <= {1'b0, ref_free} + 14'd1);
  assign rq_fill_open = !rq_full || (rq_n <= tiles_retired);
  assign rq_seam_open = ({1'b0, rq_n} + 14'd1 <= {1'b0, seam_acked} + {7'd0, lvl_tx_n});
  assign rq_last_tile = (rq_tx == lvl_tx_n - 7'd1) && (rq_ty == lvl_ty_n - 7'd1);
  assign place_take = (rq_state == RQ_PLACE_WAIT) && place_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_state  <= RQ_IDLE;
      rq_active <= 1'b0;
    end else if (job_abort) begin
      rq_state  <= RQ_IDLE;
      rq_active <= 1'b0;
    end else if (level_start) begin
      rq_state  <= RQ_IDLE;
      rq_active <= 1'b1;
    end else begin
      case (rq_state)
        RQ_IDLE: begin
          if (rq_active)
            rq_state <= RQ_TILE;
        end
        RQ_TILE: begin
          if (rq_tile_open) begin
            rq_phase      <= PHASE_FLOW;
            rq_flow_beats <= flow_beats(rq_tx, last_up_word);
            rq_ref_beats  <= ref_beats(rq_tx, last_word);
            rq_base       <= lvl_up_flow_base[39:4];
            rq_stride     <= lvl_up_flow_stride[15:4];
            rq_y          <= {3'd0, rq_ty, 4'd1};
            rq_y_max      <= up_h_max;
            rq_lines_left <= 7'd8;
            rq_steps_left <= 2'd2;
            rq_state      <= lvl_top ? RQ_REF_WAIT : RQ_MULTIPLY;
          end
        end
        RQ_REF_WAIT: begin
          if (rq_ref_open) begin
            rq_phase      <= PHASE_REF;
            rq_base       <= lvl_ref_base[39:4];
            rq_stride     <= lvl_img_stride[15:4];
            rq_y          <= {2'd0, rq_ty, 5'd0} - 14'sd3;
            rq_y_max      <= h_max;
            rq_lines_left <= 7'd38;
            rq_steps_left <= 2'd1;
            rq_state      <= RQ_MULTIPLY;
          end
        end
        RQ_PLACE_WAIT: begin
          if (place_valid) begin
            rq_wx_word      <= place_wx_word;
            rq_wy           <= place_wy;
            rq_prev_wx_word <= place_prev_wx_word;
            rq_prev_wy      <= place_prev_wy;
            rq_full         <= place_full;
            rq_state        <= RQ_FILL_WAIT;
          end
        end
        RQ_FILL_WAIT: begin
          if (rq_fill_open) begin
            rq_phase      <= PHASE_FILL;
            rq_base       <= lvl_tgt_base[39:4];
            rq_stride     <= lvl_img_stride[15:4];
            rq_y          <= 14'(rq_wy);
            rq_y_max      <= h_max;
            rq_lines_left <= 7'd96;
            rq_steps_left <= 2'd1;
            rq_state      <= RQ_MULTIPLY;
          end
        end
        RQ_MULTIPLY: begin
          if (rq_bit == 4'd12)
            rq_state <= RQ_LINE;
        end
        RQ_LINE: begin
          rq_state <= RQ_SEGMENT;
        end
        RQ_SEGMENT: begin
          if (rq_seg_empty || !seg_valid) begin
            if (rq_lines_left == 7'd1) begin
              case (rq_phase)
                PHASE_FLOW: rq_state <= RQ_REF_WAIT;
                PHASE_REF:  rq_state <= RQ_PLACE_WAIT;
                default:    rq_state <= RQ_SEAM_WAIT;
              endcase
            end else begin
              rq_state <= RQ_STEP;
            end
            rq_lines_left <= rq_lines_left - 7'd1;
          end
        end
        RQ_STEP: begin
          rq_y <= rq_y + 14'sd1;
          if (rq_steps_left == 2'd1) begin
            rq_state      <= RQ_LINE;
            rq_steps_left <= (rq_phase == PHASE_FLOW) ? 2'd2 : 2'd1;
          end else begin
            rq_steps_left <= rq_steps_left - 2'd1;
          end
        end
        RQ_SEAM_WAIT: begin
          if (rq_ty == 7'd0)
            rq_state <= RQ_NEXT;
          else if (rq_seam_open)
            rq_state <= RQ_SEAM;
        end
        RQ_SEAM: begin
          if (!seg_valid)
            rq_state <= RQ_NEXT;
        end
        RQ_NEXT: begin
          rq_state <= RQ_TILE;
          if (rq_last_tile) begin
            rq_state  <= RQ_IDLE;
            rq_active <= 1'b0;
          end
        end
        default: rq_state <= RQ_IDLE;
      endcase
    end
  end

  // step the request tile
  always_ff @(posedge clk) begin
    if (rst || level_start) begin
      rq_n  <= '0;
      rq_tx <= '0;
      rq_ty <= '0;
    end else if (rq_state == RQ_NEXT) begin
      rq_n <= rq_n + 13'd1;
      if (rq_tx == lvl_tx_n - 7'd1) begin
        rq_tx <= '0;
        rq_ty <= rq_ty + 7'd1;
      end else begin
        rq_tx <= rq_tx + 7'd1;
      end
    end
  end

  // multiply the first line, then step
  always_ff @(posedge clk) begin
    if (rq_state != RQ_MULTIPLY) begin
      rq_bit     <= '0;
      rq_product <= '0;
    end else if (rq_bit != 4'd12) begin
      rq_bit     <= rq_bit + 4'd1;
      rq_product <= {rq_product[22:0], 1'b0} + (rq_multiplier[4'd11 - rq_bit] ? {12'd0, rq_stride} : 24'd0);
    end
    if (rq_state == RQ_MULTIPLY && rq_bit == 4'd12)
      rq_line_addr <= rq_base + {12'd0, rq_product};
    if (rq_state == RQ_STEP && !rq_y[13] && rq_y[12:0] < {1'b0, rq_y_max})
      rq_line_addr <= rq_line_addr + {24'd0, rq_stride};
  end

  // walk the responses

  typedef enum logic [3:0] {
    RS_IDLE,
    RS_TILE,
    RS_FLOW_BEATS,
    RS_FLOW_SEND,
    RS_PLACE_MEAN,
    RS_PLACE_CLAMP,
    RS_PLACE_SEND,
    RS_REF_BEATS,
    RS_REF_SEND,
    RS_REF_DONE,
    RS_FILL_LINE,
    RS_FILL_WORD,
    RS_FILL_DONE,
    RS_SEAM,
    RS_NEXT
  } rs_state_t;

  rs_state_t   rs_state;
  logic        rs_active;
  logic [12:0] rs_n;
  logic [6:0]  rs_tx;
  logic [6:0]  rs_ty;
  logic [2:0]  rs_last_slot;
  logic [2:0]  rs_slot;
  logic [2:0]  rs_row;
  logic [2:0]  rs_column;
  logic [5:0]  rs_line;
  logic [1:0]  rs_word;
  logic [6:0]  rs_ref_addr;
  logic [3:0]  rs_flow_element [8];
  logic [5:0]  rs_right_pixel;
  logic        rs_left_edge;
  logic        rs_last_tile;
  logic        beat_take;
  logic        rs_segment_end;

  // Hold a tile until tile n - 2 has retired, because its starting flows overwrite that tile's half of the patch
  // memory even at level 4, where no read paces the walk.
  logic rs_tile_open;

  assign rs_tile_open = ({1'b0, rs_n} <= {1'b0, tiles_retired} + 14'd1);
  assign rs_last_tile = (rs_tx == lvl_tx_n - 7'd1) && (rs_ty == lvl_ty_n - 7'd1);
  assign beat_take = rd_valid && rd_ready;

  // capture flow elements
  logic [31:0] flow_pixel [8];
  logic [7:0]  flow_gclk;
  logic [3:0]  flow_limit;
  logic [12:0] flow_limit_wide;

  assign flow_limit_wide = {1'b0, lvl_up_w} - 13'd1 - {2'd0, rs_tx, 4'd0};

  always_comb begin
    flow_limit = 4'd15;
    if (flow_limit_wide < 13'd15)
      flow_limit = flow_limit_wide[3:0];
  end

  for (genvar j = 0; j < 8; j++) begin : g_flow
    ofe_clock_gate u_flow_gate (
      .clk    (clk),
      .en     (rs_state == RS_FLOW_BEATS && beat_take && rs_slot[1:0] == rs_flow_element[j][3:2]),
      .test_en(scan_en),
      .gclk   (flow_gclk[j])
    );

    logic [31:0] pixel;

    always_ff @(posedge flow_gclk[j]) begin
      pixel <= rd_data[32 * rs_flow_element[j][1:0] +: 32];
    end

    assign flow_pixel[j] = pixel;
  end

  // capture reference pixels
  logic [7:0] ref_pixel [38];
  logic [3:0] ref_gclk;

  for (genvar s = 0; s < 4; s++) begin : g_ref_gate
    ofe_clock_gate u_ref_gate (
      .clk    (clk),
      .en     (rs_state == RS_REF_BEATS && beat_take && rs_slot[1:0] == 2'(s)),
      .test_en(scan_en),
      .gclk   (ref_gclk[s])
    );
  end

  for (genvar p = 0; p < 38; p++) begin : g_ref_pixel
    logic [7:0] pixel;

    always_ff @(posedge ref_gclk[(13 + p) / 16]) begin
      pixel <= rd_data[8 * ((13 + p) % 16) +: 8];
    end

    assign ref_pixel[p] = pixel;
  end

  // replicate reference edges
  logic [7:0] ref_right_value;
  logic [7:0] ref_clamped [48];

  // select the edge pixel
  always_comb begin
    ref_right_value = ref_pixel[37];
    for (int p = 0; p < 37; p++) begin
      if (rs_right_pixel == 6'(p))
        ref_right_value = ref_pixel[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 48; p++)
      ref_clamped[p] = 8'd0;
    for (int p = 0; p < 38; p++) begin
      ref_clamped[p] = ref_pixel[p];
      if (p < 3 && rs_left_edge)
        ref_clamped[p] = ref_pixel[3];
      if (6'(p) > rs_right_pixel)
        ref_clamped[p] = ref_right_value;
    end
  end

  // build window words
  logic [127:0] fill_held;
  logic         fill_gclk;
  logic [20:0]        rs_run;
  logic signed [9:0]  rs_fill_word;
  logic signed [9:0]  rs_fill_last;
  logic signed [9:0]  rs_fill_first;
  logic [6:0]   rs_fill_line;
  logic [6:0]   rs_fill_lines_left;
  logic signed [8:0]  rs_wx;
  logic signed [12:0] rs_wy;
  logic signed [8:0]  rs_prev_wx;
  logic signed [12:0] rs_prev_wy;
  logic         rs_full;
  logic signed [13:0] rs_y;
  logic         rs_fill_needs_beat;
  logic [127:0] fill_source;
  logic [127:0] fill_word_data;

  ofe_clock_gate u_fill_gate (
    .clk    (clk),
    .en     (rs_state == RS_FILL_WORD && beat_take),
    .test_en(scan_en),
    .gclk   (fill_gclk)
  );

  always_ff @(posedge fill_gclk) begin
    fill_held <= rd_data;
  end

  assign rs_run = fill_run(rs_y, 10'(rs_wx), rs_prev_wy, 10'(rs_prev_wx), rs_full);
  assign rs_fill_needs_beat = (rs_fill_word == rs_fill_first)
                              || (rs_fill_word >= 10'sd1 && rs_fill_word <= $signed({2'd0, last_word}));
  assign fill_source = rs_fill_needs_beat ? rd_data : fill_held;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      fill_word_data[8 * b +: 8] = fill_source[8 * b +: 8];
      if (rs_fill_word > $signed({2'd0, last_word}) || (rs_fill_word == $signed({2'd0, last_word}) && 4'(b) > right_byte))
        fill_word_data[8 * b +: 8] = fill_source[8 * right_byte +: 8];
      if (rs_fill_word[9])
        fill_word_data[8 * b +: 8] = fill_source[7:0];
    end
  end

  // capture seam entries
  logic [47:0] seam_entry [8];
  logic [3:0]  seam_gclk;
  logic [3:0]  seam_count;
  logic [2:0]  seam_next;

  for (genvar k = 0; k < 4; k++) begin : g_seam
    ofe_clock_gate u_seam_gate (
      .clk    (clk),
      .en     (rs_state == RS_SEAM && beat_take && rs_slot[1:0] == 2'(k)),
      .test_en(scan_en),
      .gclk   (seam_gclk[k])
    );

    logic [47:0] low_entry;
    logic [47:0] high_entry;

    always_ff @(posedge seam_gclk[k]) begin
      low_entry  <= rd_data[47:0];
      high_entry <= rd_data[111:64];
    end

    assign seam_entry[2 * k] = low_entry;
    assign seam_entry[2 * k + 1] = high_entry;
  end

  // double with saturation
  function automatic logic [15:0] double_sat(input logic [15:0] value);
    if (value[15] != value[14])
      double_sat = value[15] ? 16'h8000 : 16'h7fff;
    else
      double_sat = {value[14:0], 1'b0};
  endfunction

  // place the window
  logic signed [8:0]  win_wx_word;

  assign win_wx = {win_wx_word, 4'd0};

  logic signed [21:0] sum_u;
  logic signed [21:0] sum_v;
  logic signed [10:0] mean_u;
  logic signed [10:0] mean_v;
  logic signed [13:0] place_x;
  logic signed [13:0] place_y;
  logic signed [9:0]  place_x_word;
  logic signed [8:0]  new_wx;
  logic signed [12:0] new_wy;
  logic               sf_free;
  logic               ref_free_out;
  logic               fill_free;
  logic               seam_free;

  // round the mean
  function automatic logic signed [10:0] mean_of(input logic signed [21:0] sum);
    logic signed [22:0] biased;
    biased = 23'(sum) + 23'sd2048 - (sum < 0 ? 23'sd1 : 23'sd0);
    mean_of = 11'(biased >>> 12);
  endfunction

  assign place_x = {1'b0, rs_tx, 5'd0} - 14'sd32 + 14'(mean_u);
  assign place_y = {1'b0, rs_ty, 5'd0} - 14'sd32 + 14'(mean_v);
  assign place_x_word = 10'((place_x + 14'sd8 - (place_x[13] ? 14'sd1 : 14'sd0)) >>> 4);
  assign new_wx = (place_x_word < -10'sd1) ? -9'sd1 : (place_x_word > 10'(wx_max_word)) ? wx_max_word : 9'(place_x_word);
  assign new_wy = (place_y < -14'sd16) ? -13'sd16 : (place_y > 14'(wy_max)) ? wy_max : 13'(place_y);

  logic [12:0] move_x;
  logic [12:0] move_y;

  assign move_x = (rs_wx > rs_prev_wx) ? {rs_wx - rs_prev_wx, 4'd0} : {rs_prev_wx - rs_wx, 4'd0};
  assign move_y = (rs_wy > rs_prev_wy) ? rs_wy - rs_prev_wy : rs_prev_wy - rs_wy;

  assign sf_free = !sf_valid || sf_ready;
  assign ref_free_out = !ref_wr_valid || ref_wr_ready;
  assign fill_free = !fill_valid || fill_ready;
  assign seam_free = !seam_valid || seam_ready;

  // accept read data
  always_comb begin
    rd_ready = 1'b0;
    case (rs_state)
      RS_FLOW_BEATS: rd_ready = 1'b1;
      RS_REF_BEATS:  rd_ready = 1'b1;
      RS_FILL_WORD:  rd_ready = rs_fill_needs_beat && fill_free;
      RS_SEAM:       rd_ready = (seam_count == 4'd0) && !seam_valid;
      default:       rd_ready = 1'b0;
    endcase
  end

  assign rs_segment_end = (rs_state == RS_FLOW_BEATS || rs_state == RS_REF_BEATS || rs_state == RS_SEAM)
                          && rs_slot == rs_last_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_state        <= RS_IDLE;
      rs_active       <= 1'b0;
      sf_valid        <= 1'b0;
      win_valid       <= 1'b0;
      fill_done_valid <= 1'b0;
      fill_valid      <= 1'b0;
      ref_wr_valid    <= 1'b0;
      ref_tile_valid  <= 1'b0;
      seam_valid      <= 1'b0;
      seam_count      <= '0;
      place_valid     <= 1'b0;
    end else if (job_abort || level_start) begin
      rs_state        <= RS_IDLE;
      rs_active       <= level_start;
      sf_valid        <= 1'b0;
      win_valid       <= 1'b0;
      fill_done_valid <= 1'b0;
      fill_valid      <= 1'b0;
      ref_wr_valid    <= 1'b0;
      ref_tile_valid  <= 1'b0;
      seam_valid      <= 1'b0;
      seam_count      <= '0;
      place_valid     <= 1'b0;
    end else begin
      if (sf_valid && sf_ready)
        sf_valid <= 1'b0;
      if (win_valid && win_ready)
        win_valid <= 1'b0;
      if (fill_done_valid && fill_done_ready)
        fill_done_valid <= 1'b0;
      if (fill_valid && fill_ready)
        fill_valid <= 1'b0;
      if (ref_wr_valid && ref_wr_ready)
        ref_wr_valid <= 1'b0;
      if (ref_tile_valid && ref_tile_ready)
        ref_tile_valid <= 1'b0;
      if (place_take)
        place_valid <= 1'b0;

      // hand seam entries on
      if (seam_free && seam_count != 4'd0) begin
        seam_valid <= 1'b1;
        seam_count <= seam_count - 4'd1;
      end else if (seam_valid && seam_ready) begin
        seam_valid <= 1'b0;
      end

      case (rs_state)
        RS_IDLE: begin
          if (rs_active)
            rs_state <= RS_TILE;
        end
        RS_TILE: begin
          if (rs_tile_open) begin
            rs_last_slot <= flow_beats(rs_tx, last_up_word) - 3'd1;
            rs_slot      <= '0;
            rs_row       <= '0;
            rs_column    <= '0;
            rs_state     <= lvl_top ? RS_FLOW_SEND : RS_FLOW_BEATS;
          end
        end
        RS_FLOW_BEATS: begin
          if (beat_take) begin
            rs_slot <= rs_slot + 3'd1;
            if (rs_segment_end) begin
              rs_slot  <= '0;
              rs_state <= RS_FLOW_SEND;
            end
          end
        end
        RS_FLOW_SEND: begin
          if (sf_free) begin
            sf_valid  <= 1'b1;
            rs_column <= rs_column + 3'd1;
            if (rs_column == 3'd7) begin
              rs_row <= rs_row + 3'd1;
              if (rs_row == 3'd7)
                rs_state <= RS_PLACE_MEAN;
              else if (!lvl_top)
                rs_state <= RS_FLOW_BEATS;
            end
          end
        end
        RS_PLACE_MEAN: begin
          rs_state <= RS_PLACE_CLAMP;
        end
        RS_PLACE_CLAMP: begin
          rs_state <= RS_PLACE_SEND;
        end
        RS_PLACE_SEND: begin
          if (!win_valid && !place_valid) begin
            win_valid   <= 1'b1;
            place_valid <= 1'b1;
            rs_last_slot <= ref_beats(rs_tx, last_word) - ((rs_tx == 7'd0) ? 3'd0 : 3'd1);
            rs_slot     <= (rs_tx == 7'd0) ? 3'd1 : 3'd0;
            rs_line     <= '0;
            rs_state    <= RS_REF_BEATS;
          end
        end
        RS_REF_BEATS: begin
          if (beat_take) begin
            rs_slot <= rs_slot + 3'd1;
            if (rs_segment_end) begin
              rs_word  <= '0;
              rs_state <= RS_REF_SEND;
            end
          end
        end
        RS_REF_SEND: begin
          if (ref_free_out) begin
            ref_wr_valid <= 1'b1;
            rs_word      <= rs_word + 2'd1;
            if (rs_word == 2'd2) begin
              rs_line <= rs_line + 6'd1;
              rs_slot <= (rs_tx == 7'd0) ? 3'd1 : 3'd0;
              rs_state <= (rs_line == 6'd37) ? RS_REF_DONE : RS_REF_BEATS;
            end
          end
        end
        RS_REF_DONE: begin
          if (!ref_wr_valid && !ref_tile_valid) begin
            ref_tile_valid     <= 1'b1;
            rs_y               <= 14'(rs_wy);
            rs_fill_lines_left <= 7'd96;
            rs_state           <= RS_FILL_LINE;
          end
        end
        RS_FILL_LINE: begin
          if (rs_fill_lines_left == 7'd0) begin
            rs_state <= RS_FILL_DONE;
          end else begin
            rs_fill_lines_left <= rs_fill_lines_left - 7'd1;
            if (rs_run[20]) begin
              rs_y <= rs_y + 14'sd1;
            end else begin
              rs_fill_word  <= rs_run[19:10];
              rs_fill_first <= rs_run[19:10];
              rs_fill_last  <= rs_run[9:0];
              rs_fill_line <= rs_y[6:0];
              rs_state     <= RS_FILL_WORD;
            end
          end
        end
        RS_FILL_WORD: begin
          if (fill_free && (!rs_fill_needs_beat || rd_valid)) begin
            fill_valid   <= 1'b1;
            rs_fill_word <= rs_fill_word + 10'sd1;
            if (rs_fill_word == rs_fill_last) begin
              rs_y     <= rs_y + 14'sd1;
              rs_state <= RS_FILL_LINE;
            end
          end
        end
        RS_FILL_DONE: begin
          if (!fill_valid && !fill_done_valid) begin
            fill_done_valid <= 1'b1;
            rs_slot         <= '0;
            rs_last_slot    <= 3'd3;
            rs_state        <= (rs_ty == 7'd0) ? RS_NEXT : RS_SEAM;
          end
        end
        RS_SEAM: begin
          if (beat_take) begin
            rs_slot <= rs_slot + 3'd1;
            if (rs_segment_end) begin
              seam_count <= 4'd8;
              rs_state   <= RS_NEXT;
            end
          end
        end
        RS_NEXT: begin
          rs_state <= RS_TILE;
          if (rs_last_tile) begin
            rs_state  <= RS_IDLE;
            rs_active <= 1'b0;
          end
        end
        default: rs_state <= RS_IDLE;
      endcase
    end
  end

  // step the response tile
  always_ff @(posedge clk) begin
    if (rst || level_start) begin
      rs_n  <= '0;
      rs_tx <= '0;
      rs_ty <= '0;
    end else if (rs_state == RS_NEXT) begin
      rs_n <= rs_n + 13'd1;
      if (rs_tx == lvl_tx_n - 7'd1) begin
        rs_tx <= '0;
        rs_ty <= rs_ty + 7'd1;
      end else begin
        rs_tx <= rs_tx + 7'd1;
      end
    end
  end

  logic [12:0] right_pixel_wide;

  assign right_pixel_wide = {1'b0, lvl_w} + 13'd2 - {1'b0, rs_tx, 5'd0};

  always_ff @(posedge clk) begin
    if (rs_state == RS_TILE && rs_tile_open) begin
      for (int j = 0; j < 8; j++)
        rs_flow_element[j] <= (4'(2 * j + 1) > flow_limit) ? flow_limit : 4'(2 * j + 1);
      rs_right_pixel <= (right_pixel_wide < 13'd37) ? right_pixel_wide[5:0] : 6'd37;
      rs_left_edge   <= (rs_tx == 7'd0);
    end
  end

  // send starting flows
  logic [31:0] flow_selected;
  logic [15:0] flow_u;
  logic [15:0] flow_v;

  assign flow_selected = lvl_top ? 32'd0 : flow_pixel[rs_column];
  assign flow_u = double_sat(flow_selected[15:0]);
  assign flow_v = double_sat(flow_selected[31:16]);

  always_ff @(posedge clk) begin
    if (rs_state == RS_TILE) begin
      sum_u <= '0;
      sum_v <= '0;
    end
    if (rs_state == RS_FLOW_SEND && sf_free) begin
      sf_tile_par <= rs_n[0];
      sf_patch    <= {rs_row, rs_column};
      sf_u        <= flow_u;
      sf_v        <= flow_v;
      sum_u       <= sum_u + 22'(signed'(flow_u));
      sum_v       <= sum_v + 22'(signed'(flow_v));
    end
    if (rs_state == RS_PLACE_MEAN) begin
      mean_u <= mean_of(sum_u);
      mean_v <= mean_of(sum_v);
    end
    if (rs_state == RS_PLACE_CLAMP) begin
      rs_prev_wx <= rs_wx;
      rs_prev_wy <= rs_wy;
      rs_wx      <= new_wx;
      rs_wy      <= new_wy;
    end
    if (rs_state == RS_PLACE_SEND && !win_valid && !place_valid) begin
      win_wx_word        <= rs_wx;
      win_wy             <= rs_wy;
      place_wx_word      <= 10'(rs_wx);
      place_wy           <= rs_wy;
      place_prev_wx_word <= 10'(rs_prev_wx);
      place_prev_wy      <= rs_prev_wy;
      place_full         <= (rs_n == 13'd0) || (move_x > 13'd32) || (move_y > 13'd32);
      rs_full            <= (rs_n == 13'd0) || (move_x > 13'd32) || (move_y > 13'd32);
    end
  end

  // write reference words
  logic ref_send;
  logic ref_word_clk;

  assign ref_send = rs_state == RS_REF_SEND && ref_free_out;

  ofe_clock_gate u_ref_word_gate (
    .clk    (clk),
    .en     (ref_send),
    .test_en(scan_en),
    .gclk   (ref_word_clk)
  );

  always_ff @(posedge ref_word_clk) begin
    ref_wr_addr <= {rs_n[0], rs_ref_addr};
    // Select word 2 by its own bit, so that no index passes the 48 bytes of a line.
    for (int b = 0; b < 16; b++)
      ref_wr_data[8 * b +: 8] <= rs_word[1] ? ref_clamped[32 + b] : ref_clamped[16 * rs_word[0] + b];
  end

  always_ff @(posedge clk) begin
    if (ref_send)
      rs_ref_addr <= rs_ref_addr + 7'd1;
    if (rs_state == RS_PLACE_SEND)
      rs_ref_addr <= '0;
  end

  // write window words
  logic fill_send;
  logic fill_word_clk;

  assign fill_send = rs_state == RS_FILL_WORD && fill_free && (!rs_fill_needs_beat || rd_valid);

  ofe_clock_gate u_fill_word_gate (
    .clk    (clk),
    .en     (fill_send),
    .test_en(scan_en),
    .gclk   (fill_word_clk)
  );

  always_ff @(posedge fill_word_clk) begin
    fill_line <= rs_fill_line;
    fill_word <= rs_fill_word[2:0];
    fill_data <= fill_word_data;
  end

  // load seam entries
  always_ff @(posedge clk) begin
    if (rs_state == RS_SEAM && beat_take && rs_slot == 3'd0)
      seam_next <= '0;
    if (seam_free && seam_count != 4'd0) begin
      seam_j    <= seam_next;
      seam_u    <= seam_entry[seam_next][15:0];
      seam_v    <= seam_entry[seam_next][31:16];
      seam_wt   <= seam_entry[seam_next][47:32];
      seam_next <= seam_next + 3'd1;
    end
  end

  // check the walks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rs_state == RS_PLACE_SEND && !win_valid && !place_valid) || !place_take);
      assert (!(beat_take && rs_segment_end) || rd_last);
      assert (rs_state != RS_REF_SEND || (rs_word != 2'd3 && rs_right_pixel <= 6'd37));
      assert (rq_state != RQ_MULTIPLY || rq_bit <= 4'd12);
      assert (!(beat_take && (rs_state == RS_FILL_WORD)
                && rs_fill_needs_beat && (rs_fill_word >= rs_fill_last || rs_fill_word >= $signed({2'd0, last_word})
                || rs_fill_last < 10'sd1 || last_word == 8'd0)) || rd_last);
    end
  end

endmodule
