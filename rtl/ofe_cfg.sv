// Configuration registers

module ofe_cfg (
  input  logic              cfg_clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              active,

  input  logic [11:2]       s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [11:2]       s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic              irq,

  output logic              cfg_start,
  output logic              cfg_stop,
  output logic              cfg_clear_done,
  output logic              cfg_clear_err,
  output logic [3:0]        cfg_axi_id,
  output logic [11:0]       cfg_w1,
  output logic [11:0]       cfg_h1,
  output logic [7:0]        cfg_addr_hi,
  output logic [27:0]       cfg_seam_base,
  output logic [3:0][27:0]  cfg_ref_base,
  output logic [3:0][27:0]  cfg_tgt_base,
  output logic [3:0][27:0]  cfg_flow_base,
  output logic [3:0][11:0]  cfg_img_stride,
  output logic [3:0][11:0]  cfg_flow_stride,

  input  logic              st_busy,
  input  logic              st_done,
  input  logic              st_err,
  input  logic              st_rd_err,
  input  logic              st_wr_err,
  input  logic              st_idle,
  input  logic [15:0]       st_clamp_count
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] REG_CTRL        = 10'h000;
  localparam logic [9:0] REG_STATUS      = 10'h001;
  localparam logic [9:0] REG_IRQ_EN      = 10'h002;
  localparam logic [9:0] REG_IMG_SIZE    = 10'h003;
  localparam logic [9:0] REG_ADDR_HI     = 10'h004;
  localparam logic [9:0] REG_SEAM_BASE   = 10'h005;
  localparam logic [9:0] REG_CLAMP_COUNT = 10'h006;

  // register the port
  logic        aw_in_ready;
  logic        w_in_ready;
  logic        b_out_valid;
  logic        ar_in_ready;
  logic        r_out_valid;
  logic        aw_valid;
  logic        aw_ready;
  logic [9:0]  aw_addr;
  logic        w_valid;
  logic        w_ready;
  logic [35:0] w_payload;
  logic        b_valid;
  logic        b_ready;
  logic [1:0]  b_resp;
  logic        ar_valid;
  logic        ar_ready;
  logic [9:0]  ar_addr;
  logic        r_valid;
  logic        r_ready;
  logic [33:0] r_payload;

  ofe_skid_buffer #(.WIDTH(10)) u_aw_skid (
    .clk      (cfg_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (s_axil_awvalid),
    .in_ready (aw_in_ready),
    .in_data  (s_axil_awaddr),
    .out_valid(aw_valid),
    .out_ready(aw_ready),
    .out_data (aw_addr)
  );

  ofe_skid_buffer #(.WIDTH(36)) u_w_skid (
    .clk      (cfg_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (s_axil_wvalid),
    .in_ready (w_in_ready),
    .in_data  ({s_axil_wstrb, s_axil_wdata}),
    .out_valid(w_valid),
    .out_ready(w_ready),
    .out_data (w_payload)
  );

  ofe_skid_buffer #(.WIDTH(2), .CLEAR_DATA(1'b1)) u_b_skid (
    .clk      (cfg_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (b_valid),
    .in_ready (b_ready),
    .in_data  (b_resp),
    .out_valid(b_out_valid),
    .out_ready(s_axil_bready),
    .out_data (s_axil_bresp)
  );

  ofe_skid_buffer #(.WIDTH(10)) u_ar_skid (
    .clk      (cfg_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (s_axil_arvalid),
    .in_ready (ar_in_ready),
    .in_data  (s_axil_araddr),
    .out_valid(ar_valid),
    .out_ready(ar_ready),
    .out_data (ar_addr)
  );

  ofe_skid_buffer #(.WIDTH(34), .CLEAR_DATA(1'b1)) u_r_skid (
    .clk      (cfg_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (r_valid),
    .in_ready (r_ready),
    .in_data  (r_payload),
    .out_valid(r_out_valid),
    .out_ready(s_axil_rready),
    .out_data ({s_axil_rresp, s_axil_rdata})
  );

  // Gate the port handshakes with the synchronizer, so that the port offers and accepts nothing from the moment the
  // reset asserts, not only from the next clock edge.
  assign s_axil_awready = aw_in_ready && active;
  assign s_axil_wready = w_in_ready && active;
  assign s_axil_bvalid = b_out_valid && active;
  assign s_axil_arready = ar_in_ready && active;
  assign s_axil_rvalid = r_out_valid && active;

  // hold the registers
  logic [1:0] irq_en;

  // decode addresses
  function automatic logic is_level_reg(input logic [9:2] word);
    is_level_reg = (word[9:6] == 4'd0) && (word[5:3] >= 3'd2) && (word[5:3] <= 3'd5) && !word[2];
  endfunction

  function automatic logic [1:0] level_of(input logic [4:3] word);
    level_of = word[4:3] - 2'd2;
  endfunction

  function automatic logic is_listed(input logic [9:0] word);
    is_listed = (word <= REG_CLAMP_COUNT) || is_level_reg(word[9:2]);
  endfunction

  // read a register
  function automatic logic [31:0] read_value(input logic [9:0] word);
    logic [1:0] level;
    level = level_of(word[4:3]);
    read_value = 32'd0;
    case (word)
      REG_CTRL:        read_value[11:8] = cfg_axi_id;
      REG_STATUS:      read_value[5:0] = {st_wr_err, st_rd_err, st_idle, st_err, st_done, st_busy};
      REG_IRQ_EN:      read_value[1:0] = irq_en;
      REG_IMG_SIZE:    read_value = {4'd0, cfg_h1, 4'd0, cfg_w1};
      REG_ADDR_HI:     read_value[7:0] = cfg_addr_hi;
      REG_SEAM_BASE:   read_value = {cfg_seam_base, 4'd0};
      REG_CLAMP_COUNT: read_value[15:0] = st_clamp_count;
      default: begin
        if (is_level_reg(word[9:2])) begin
          case (word[1:0])
            2'd0:    read_value = {cfg_ref_base[level], 4'd0};
            2'd1:    read_value = {cfg_tgt_base[level], 4'd0};
            2'd2:    read_value = {cfg_flow_base[level], 4'd0};
            default: read_value = {cfg_flow_stride[level], 4'd0, cfg_img_stride[level], 4'd0};
          endcase
        end
      end
    endcase
  endfunction

  // merge by byte strobe
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    for (int b = 0; b < 4; b++)
      merge[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
  endfunction

  // take writes
  logic        write_fire;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [31:0] write_merged;
  logic [1:0]  write_level;
  logic [31:0] write_old;
  logic [31:0] read_data;

  // look up the addressed registers
  // An always_comb block also wakes on the registers that read_value reads, which a continuous assignment would not.
  always_comb write_old = read_value(write_word);
  always_comb read_data = read_value(ar_addr);

  assign write_fire = aw_valid && w_valid && b_ready;
  assign aw_ready = write_fire;
  assign w_ready = write_fire;
  assign write_word = aw_addr;
  assign write_data = w_payload[31:0];
  assign write_strb = w_payload[35:32];
  assign write_merged = merge(write_old, write_data, write_strb);
  assign write_level = level_of(write_word[4:3]);
  assign b_valid = write_fire;
  assign b_resp = is_listed(write_word) ? RESP_OKAY : RESP_SLVERR;

  // clock the registers on reset and on writes
  logic register_clk;

  ofe_clock_gate u_register_gate (
    .clk    (cfg_clk),
    .en     (rst || write_fire),
    .test_en(scan_en),
    .gclk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      cfg_axi_id      <= '0;
      irq_en          <= '0;
      cfg_w1          <= '0;
      cfg_h1          <= '0;
      cfg_addr_hi     <= '0;
      cfg_seam_base   <= '0;
      cfg_ref_base    <= '0;
      cfg_tgt_base    <= '0;
      cfg_flow_base   <= '0;
      cfg_img_stride  <= '0;
      cfg_flow_stride <= '0;
    end else begin
      case (write_word)
        REG_CTRL:      cfg_axi_id <= write_merged[11:8];
        REG_IRQ_EN:    irq_en <= write_merged[1:0];
        REG_IMG_SIZE: begin
          cfg_w1 <= write_merged[11:0];
          cfg_h1 <= write_merged[27:16];
        end
        REG_ADDR_HI:   cfg_addr_hi <= write_merged[7:0];
        REG_SEAM_BASE: cfg_seam_base <= write_merged[31:4];
        default: begin
          if (is_level_reg(write_word[9:2])) begin
            case (write_word[1:0])
              2'd0:    cfg_ref_base[write_level] <= write_merged[31:4];
              2'd1:    cfg_tgt_base[write_level] <= write_merged[31:4];
              2'd2:    cfg_flow_base[write_level] <= write_merged[31:4];
              default: begin
                cfg_img_stride[write_level] <= write_merged[15:4];
                cfg_flow_stride[write_level] <= write_merged[31:20];
              end
            endcase
          end
        end
      endcase
    end
  end

  // send command pulses
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg_start      <= 1'b0;
      cfg_stop       <= 1'b0;
      cfg_clear_done <= 1'b0;
      cfg_clear_err  <= 1'b0;
    end else begin
      cfg_start      <= write_fire && (write_word == REG_CTRL) && write_strb[0] && write_data[0];
      cfg_stop       <= write_fire && (write_word == REG_CTRL) && write_strb[0] && write_data[1];
      cfg_clear_done <= write_fire && (write_word == REG_STATUS) && write_strb[0] && write_data[1];
      cfg_clear_err  <= write_fire && (write_word == REG_STATUS) && write_strb[0] && write_data[2];
    end
  end

  // answer reads
  assign ar_ready = ar_valid && r_ready;
  assign r_valid = ar_valid && r_ready;
  assign r_payload = is_listed(ar_addr) ? {RESP_OKAY, read_data} : {RESP_SLVERR, 32'd0};

  // drive the interrupt
  always_ff @(posedge cfg_clk) begin
    if (rst)
      irq <= 1'b0;
    else
      irq <= (st_done && irq_en[0]) || (st_err && irq_en[1]);
  end

endmodule
