// Patch scheduler

module ofe_sched #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        level_start,
  input  logic        job_abort,
  input  logic [6:0]  lvl_tx_n,

  input  logic        sf_valid,
  output logic        sf_ready,
  input  logic        sf_tile_par,
  input  logic [5:0]  sf_patch,
  input  logic [15:0] sf_u,
  input  logic [15:0] sf_v,

  input  logic        ih_valid,
  output logic        ih_ready,
  input  logic        ih_tile_par,
  input  logic [5:0]  ih_patch,
  input  logic [15:0] ih_m11,
  input  logic [15:0] ih_m12,
  input  logic [15:0] ih_m22,
  input  logic [5:0]  ih_sh,

  input  logic        win_valid,
  output logic        win_ready,
  input  logic [12:0] win_wx,
  input  logic [12:0] win_wy,
  input  logic        fill_done_valid,
  output logic        fill_done_ready,
  output logic [12:0] tiles_retired,

  input  logic [15:0] grp_ready_count,
  output logic [15:0] grp_retired_count,

  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [15:0] ret_u,
  output logic [15:0] ret_v,
  output logic [13:0] ret_err,
  output logic        clamp_inc,

  output logic        issue_valid,
  output logic [15:0] issue_u,
  output logic [15:0] issue_v,
  output logic [13:0] issue_dx,
  output logic [13:0] issue_dy,
  output logic [6:0]  issue_wx_lo,
  output logic [6:0]  issue_wx_hi,
  output logic [6:0]  issue_wy_lo,
  output logic [6:0]  issue_wy_hi,
  output logic        issue_buf,
  output logic [2:0]  issue_col,

  input  logic        clamp_valid,
  input  logic        clamp_hit,

  output logic [15:0] hessian_m11,
  output logic [15:0] hessian_m12,
  output logic [15:0] hessian_m22,
  output logic [5:0]  hessian_sh,
  output logic [15:0] flow_u,
  output logic [15:0] flow_v,
  input  logic        update_valid,
  input  logic [15:0] update_u,
  input  logic [15:0] update_v,
  input  logic [13:0] update_err
);

  // Stages count from the register-file read of the flow (stage 0).
  localparam int STEPS         = 64 / LANES;
  localparam int PHASE_BITS    = $clog2(STEPS);
  localparam int CLAMP_STAGE   = STEPS + 2;
  localparam int SUM_STAGE     = STEPS + 12;
  localparam int HESSIAN_STAGE = SUM_STAGE - 1;
  localparam int FLOW_STAGE    = SUM_STAGE + 3;
  localparam int WRITE_STAGE   = SUM_STAGE + 4;
  localparam int QUEUE_DEPTH   = 3;

  // With four lanes the loop takes more than 24 cycles, a listed miss. The check then only guards the next read.
  localparam int LOOP_LIMIT = (LANES == 8) ? 24 : 3 * STEPS;

  logic restart;

  assign restart = rst | job_abort | level_start;

  // count level progress
  logic [18:0] sf_count;
  logic [18:0] load_next;
  logic [18:0] load_done;
  logic [18:0] start_next;
  logic [18:0] retired;
  logic [12:0] win_count;
  logic [12:0] fill_count;

  assign tiles_retired     = retired[18:6];
  assign grp_retired_count = retired[18:3];

  // arbitrate the patch memory port
  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_HESS,
    LOAD_FLOW
  } load_state_t;

  load_state_t load_state;
  logic        mem_read;
  logic        ih_fire;
  logic        sf_fire;
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  assign mem_read = load_state != LOAD_IDLE;
  assign ih_ready = !rst && !mem_read;
  assign sf_ready = !rst && !mem_read && !ih_valid;
  assign ih_fire  = ih_valid && ih_ready;
  assign sf_fire  = sf_valid && sf_ready;
  assign mem_we   = ih_fire | sf_fire;
  assign mem_ce   = mem_read | mem_we;

  always_comb begin
    if (mem_read) begin
      mem_addr  = {load_next[6:0], load_state == LOAD_FLOW};
      mem_wdata = '0;
    end else if (ih_valid) begin
      mem_addr  = {ih_tile_par, ih_patch, 1'b0};
      mem_wdata = {10'b0, ih_sh, ih_m22, ih_m12, ih_m11};
    end else begin
      mem_addr  = {sf_tile_par, sf_patch, 1'b1};
      mem_wdata = {32'b0, sf_v, sf_u};
    end
  end

  ofe_sram_256x64 u_patch_mem (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mem_ce),
    .we     (mem_we),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  // count starting flows in tile order
  always_ff @(posedge clk) begin
    if (restart)
      sf_count <= '0;
    else if (sf_fire)
      sf_count <= sf_count + 19'd1;
  end

  // load patches into free entries
  logic        load_ok;
  logic        load_write;
  logic [53:0] load_hessian;
  logic [18:0] load_ahead;

  assign load_ahead = load_next - retired;
  assign load_ok    = load_ahead < 19'd16
                      && grp_ready_count > load_next[18:3]
                      && sf_count[18:6] > load_next[18:6]
                      && win_count > load_next[18:6];

  always_ff @(posedge clk) begin
    if (restart) begin
      load_state <= LOAD_IDLE;
      load_next  <= '0;
      load_write <= 1'b0;
      load_done  <= '0;
    end else begin
      load_write <= load_state == LOAD_FLOW;
      if (load_write)
        load_done <= load_done + 19'd1;
      case (load_state)
        LOAD_IDLE: begin
          if (load_ok)
            load_state <= LOAD_HESS;
        end
        LOAD_HESS: begin
          load_state <= LOAD_FLOW;
        end
        default: begin
          load_state <= LOAD_IDLE;
          load_next  <= load_next + 19'd1;
        end
      endcase
    end
  end

  // hold word 0 for the load
  always_ff @(posedge clk) begin
    if (load_state == LOAD_FLOW)
      load_hessian <= mem_rdata[53:0];
  end

  // keep two tile windows, signed because they may overhang the image
  logic [12:0] win_x [2];
  logic [12:0] win_y [2];
  logic [12:0] win_ahead;

  assign win_ahead       = win_count - tiles_retired;
  assign win_ready       = !rst && win_ahead < 13'd2;
  assign fill_done_ready = !rst;

  always_ff @(posedge clk) begin
    if (restart) begin
      win_count  <= '0;
      fill_count <= '0;
    end else begin
      if (win_valid && win_ready)
        win_count <= win_count + 13'd1;
      if (fill_done_valid)
        fill_count <= fill_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid && win_ready) begin
      win_x[win_count[0]] <= win_wx;
      win_y[win_count[0]] <= win_wy;
    end
  end

  // prepare the next patch
  logic [6:0]  start_tx;
  logic [6:0]  start_ty;
  logic [12:0] start_tile;
  logic [13:0] start_x0;
  logic [13:0] start_y0;
  logic        start_ok;
  logic [13:0] start_dx;
  logic [13:0] start_dy;

  assign start_tile = start_next[18:6];
  assign start_x0   = {2'b0, start_tx, 5'b0} + {9'b0, start_next[2:0], 2'b0} - 14'd2;
  assign start_y0   = {2'b0, start_ty, 5'b0} + {9'b0, start_next[5:3], 2'b0} - 14'd2;

  always_ff @(posedge clk) begin
    start_ok <= !restart
               && start_next != load_done
               && win_count > start_tile
               && fill_count > start_tile;
    start_dx <= start_x0 - {win_x[start_tile[0]][12], win_x[start_tile[0]]};
    start_dy <= start_y0 - {win_y[start_tile[0]][12], win_y[start_tile[0]]};
  end

  // rotate issue turns over slots
  logic [PHASE_BITS-1:0] phase;
  logic [1:0]            turn;
  logic                  decide;

  assign decide = phase == PHASE_BITS'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      turn  <= '0;
    end else begin
      phase <= phase + 1'b1;
      if (decide)
        turn <= (turn == 2'd2) ? 2'd0 : turn + 2'd1;
    end
  end

  // track three patch slots
  typedef struct packed {
    logic        busy;
    logic [3:0]  entry;
    logic [13:0] dx;
    logic [13:0] dy;
    logic [2:0]  iterations;
    logic        clamped;
  } slot_t;

  slot_t slot [3];

  function automatic slot_t pick_slot(input slot_t slots [3], input logic [1:0] index);
    case (index)
      2'd0:    return slots[0];
      2'd1:    return slots[1];
      default: return slots[2];
    endcase
  endfunction

  slot_t turn_slot;

  assign turn_slot = pick_slot(slot, turn);

  // Final iterations issue in patch order and only with space in the retire queue, so retiring never reorders.
  logic [3:0] final_entry;
  logic [1:0] retire_credit;
  logic       final_ok;
  logic       go_next;
  logic       go_final;
  logic       go_start;
  logic       go_free;

  assign final_ok = turn_slot.entry == final_entry && retire_credit < 2'(QUEUE_DEPTH);
  assign go_next  = decide && turn_slot.busy && turn_slot.iterations != 3'd4
                    && (turn_slot.iterations != 3'd3 || final_ok);
  assign go_final = go_next && turn_slot.iterations == 3'd3;
  assign go_start = decide && (!turn_slot.busy || turn_slot.iterations == 3'd4) && start_ok;
  assign go_free  = decide && turn_slot.busy && turn_slot.iterations == 3'd4 && !start_ok;

  // tag iterations by stage
  logic                 read_go;
  logic [1:0]           read_slot;
  logic [3:0]           read_entry;
  logic [WRITE_STAGE:1] tag_valid;
  logic [1:0]           tag_slot [1:WRITE_STAGE];

  always_ff @(posedge clk) begin
    if (restart) begin
      read_go   <= 1'b0;
      tag_valid <= '0;
    end else begin
      read_go   <= go_next | go_start;
      tag_valid <= {tag_valid[WRITE_STAGE-1:1], read_go};
    end
    read_slot   <= turn;
    read_entry  <= go_start ? start_next[3:0] : turn_slot.entry;
    tag_slot[1] <= read_slot;
    for (int k = 2; k <= WRITE_STAGE; k++)
      tag_slot[k] <= tag_slot[k-1];
  end

  // look up slots by stage
  slot_t hessian_slot;
  slot_t flow_slot;
  slot_t read_slot_state;

  assign hessian_slot    = pick_slot(slot, tag_slot[HESSIAN_STAGE]);
  assign flow_slot       = pick_slot(slot, tag_slot[FLOW_STAGE]);
  assign read_slot_state = pick_slot(slot, read_slot);

  // The slot may take its next patch in the cycle of the flow read, so the write keeps its own copy.
  logic [3:0] write_entry;
  logic       write_last;
  logic       write_clamped;

  always_ff @(posedge clk) begin
    write_entry   <= flow_slot.entry;
    write_last    <= flow_slot.iterations == 3'd4;
    write_clamped <= flow_slot.clamped;
  end

  // write back and retire
  logic write_now;
  logic retire_now;

  assign write_now  = tag_valid[WRITE_STAGE] && update_valid;
  assign retire_now = write_now && write_last;

  // update slot state
  always_ff @(posedge clk) begin
    if (restart) begin
      for (int s = 0; s < 3; s++)
        slot[s].busy <= 1'b0;
      start_next  <= '0;
      start_tx    <= '0;
      start_ty    <= '0;
      final_entry <= '0;
    end else begin
      if (clamp_valid && clamp_hit && tag_valid[CLAMP_STAGE])
        slot[tag_slot[CLAMP_STAGE]].clamped <= 1'b1;

      if (go_start) begin
        slot[turn].busy       <= 1'b1;
        slot[turn].entry      <= start_next[3:0];
        slot[turn].dx         <= start_dx;
        slot[turn].dy         <= start_dy;
        slot[turn].iterations <= 3'd1;
        slot[turn].clamped    <= 1'b0;
        start_next            <= start_next + 19'd1;
        if (start_next[5:0] == 6'd63) begin
          if (start_tx == lvl_tx_n - 7'd1) begin
            start_tx <= '0;
            start_ty <= start_ty + 7'd1;
          end else begin
            start_tx <= start_tx + 7'd1;
          end
        end
      end else if (go_next) begin
        slot[turn].iterations <= turn_slot.iterations + 3'd1;
      end else if (go_free) begin
        slot[turn].busy <= 1'b0;
      end

      if (go_final)
        final_entry <= final_entry + 4'd1;
    end
  end

  // store patch state
  // Each patch keeps its own tile's window origin, a whole word across and a line down, modulo 128.
  logic [9:0]  load_window;
  logic [31:0] rf_flow0;
  logic [9:0]  rf_window0;
  logic [53:0] rf_hessian;
  logic [31:0] rf_flow2;

  assign load_window = {win_y[load_done[6]][6:0], win_x[load_done[6]][6:4]};

  ofe_patch_rf #(
    .FLOW_BITS   (32),
    .HESSIAN_BITS(54),
    .WINDOW_BITS (10)
  ) u_patch_rf (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .rd0_entry  (read_entry),
    .rd0_flow   (rf_flow0),
    .rd0_window (rf_window0),
    .rd1_entry  (hessian_slot.entry),
    .rd1_hessian(rf_hessian),
    .rd2_entry  (flow_slot.entry),
    .rd2_flow   (rf_flow2),
    .flow_we    (write_now),
    .flow_entry (write_entry),
    .flow_data  ({update_v, update_u}),
    .load_we    (load_write),
    .load_entry (load_done[3:0]),
    .load_data  ({load_window, load_hessian, mem_rdata[31:0]})
  );

  // issue to the warp
  always_ff @(posedge clk) begin
    if (restart)
      issue_valid <= 1'b0;
    else
      issue_valid <= read_go;
    issue_u     <= rf_flow0[15:0];
    issue_v     <= rf_flow0[31:16];
    issue_dx    <= read_slot_state.dx;
    issue_dy    <= read_slot_state.dy;
    issue_wx_lo <= {rf_window0[2:0], 4'd0};
    issue_wx_hi <= {rf_window0[2:0], 4'd0} + 7'd87;
    issue_wy_lo <= rf_window0[9:3];
    issue_wy_hi <= rf_window0[9:3] + 7'd94;
    issue_buf   <= read_entry[3];
    issue_col   <= read_entry[2:0];
  end

  // read solver operands
  always_ff @(posedge clk) begin
    hessian_m11 <= rf_hessian[15:0];
    hessian_m12 <= rf_hessian[31:16];
    hessian_m22 <= rf_hessian[47:32];
    hessian_sh  <= rf_hessian[53:48];
    flow_u      <= rf_flow2[15:0];
    flow_v      <= rf_flow2[31:16];
  end

  // queue retired patches
  // The queue is a packed array, because each entry is written on its own gated clock.
  logic [QUEUE_DEPTH-1:0][45:0] retire_queue;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;
  logic        queue_pop;

  assign ret_valid = queue_count != 2'd0;
  assign queue_pop = ret_valid && ret_ready;
  always_comb begin
    case (queue_read)
      2'd0:    {ret_err, ret_v, ret_u} = retire_queue[0];
      2'd1:    {ret_err, ret_v, ret_u} = retire_queue[1];
      default: {ret_err, ret_v, ret_u} = retire_queue[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      queue_write   <= '0;
      queue_read    <= '0;
      queue_count   <= '0;
      retire_credit <= '0;
      retired       <= '0;
      clamp_inc     <= 1'b0;
    end else begin
      clamp_inc <= retire_now && write_clamped;
      if (retire_now) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
        retired     <= retired + 19'd1;
      end
      if (queue_pop)
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      queue_count   <= queue_count + 2'(retire_now) - 2'(queue_pop);
      retire_credit <= retire_credit + 2'(go_final) - 2'(queue_pop);
    end
  end

  // clock each queue entry only when it is written
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_retire_entry
    logic entry_clk;

    ofe_clock_gate u_entry_gate (
      .clk    (clk),
      .en     (retire_now && queue_write == 2'(k)),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      retire_queue[k] <= {update_err, update_v, update_u};
    end
  end

  // check loop and order
  logic slot_in_flight;

  always_comb begin
    slot_in_flight = 1'b0;
    for (int k = 1; k < WRITE_STAGE; k++)
      if (tag_valid[k] && tag_slot[k] == read_slot)
        slot_in_flight = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!restart) begin
      if (tag_valid[WRITE_STAGE])
        loop_bound: assert (update_valid && WRITE_STAGE <= LOOP_LIMIT);
      if (read_go)
        read_after_write: assert (!slot_in_flight);
      if (retire_now)
        retire_space: assert (queue_count != 2'(QUEUE_DEPTH) || queue_pop);
    end
  end

endmodule
