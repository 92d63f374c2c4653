// Target window

module ofe_window #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [6:0]             fill_line,
  input  logic [2:0]             fill_word,
  input  logic [127:0]           fill_data,
  output logic                   fill_empty,

  input  logic [1:0]             bank_read,
  input  logic [5:0]             pair0_row,
  input  logic [5:0]             pair1_row,
  input  logic [1:0]             even_word,
  input  logic [1:0]             odd_word,
  input  logic                   word_swap,
  input  logic [4:0]             byte_offset,
  input  logic                   top_odd,

  output logic [8*LANES+7:0]     line_top,
  output logic [8*LANES+7:0]     line_bot
);

  // buffer one fill word
  logic         buf_valid;
  logic [6:0]   buf_line;
  logic [2:0]   buf_word;
  logic [127:0] buf_data;
  logic [1:0]   buf_bank;
  logic [3:0]   lane_read;
  logic [3:0]   fill_we;
  logic         fill_go;

  assign buf_bank  = {buf_line[0], buf_word[0]};
  assign lane_read = {bank_read[1], bank_read[1], bank_read[0], bank_read[0]};

  // The lanes win a bank, and the fill word waits in its buffer.
  for (genvar b = 0; b < 4; b++) begin : g_fill_we
    assign fill_we[b] = buf_valid && buf_bank == 2'(b) && !lane_read[b];
  end

  assign fill_go    = |fill_we;
  assign fill_empty = !buf_valid;
  assign fill_ready = !rst && (!buf_valid || fill_go);

  always_ff @(posedge clk) begin
    if (rst)
      buf_valid <= 1'b0;
    else if (fill_valid && fill_ready)
      buf_valid <= 1'b1;
    else if (fill_go)
      buf_valid <= 1'b0;
    if (fill_valid && fill_ready) begin
      buf_line <= fill_line;
      buf_word <= fill_word;
      buf_data <= fill_data;
    end
  end

  // address banks by line and word parity
  logic [7:0]   lane_addr [4];
  logic [127:0] bank_data [4];
  // The bank read registers are a packed array, because each pair writes its half on its own gated clock and an
  // unpacked array written on several clocks is read as a memory.
  logic [3:0][127:0] bank_q;
  logic [1:0]   pair_read_q;

  assign lane_addr[0] = {pair0_row, even_word};
  assign lane_addr[1] = {pair0_row, odd_word};
  assign lane_addr[2] = {pair1_row, even_word};
  assign lane_addr[3] = {pair1_row, odd_word};

  ofe_sram_256x128 u_bank_0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (lane_read[0] | fill_we[0]),
    .we     (fill_we[0]),
    .addr   (lane_read[0] ? lane_addr[0] : {buf_line[6:1], buf_word[2:1]}),
    .wdata  (buf_data),
    .rdata  (bank_data[0])
  );

  ofe_sram_256x128 u_bank_1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (lane_read[1] | fill_we[1]),
    .we     (fill_we[1]),
    .addr   (lane_read[1] ? lane_addr[1] : {buf_line[6:1], buf_word[2:1]}),
    .wdata  (buf_data),
    .rdata  (bank_data[1])
  );

  ofe_sram_256x128 u_bank_2 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (lane_read[2] | fill_we[2]),
    .we     (fill_we[2]),
    .addr   (lane_read[2] ? lane_addr[2] : {buf_line[6:1], buf_word[2:1]}),
    .wdata  (buf_data),
    .rdata  (bank_data[2])
  );

  ofe_sram_256x128 u_bank_3 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (lane_read[3] | fill_we[3]),
    .we     (fill_we[3]),
    .addr   (lane_read[3] ? lane_addr[3] : {buf_line[6:1], buf_word[2:1]}),
    .wdata  (buf_data),
    .rdata  (bank_data[3])
  );

  // register bank reads
  logic       swap_q   [2];
  logic [4:0] offset_q [2];
  logic       top_q    [2];

  always_ff @(posedge clk) begin
    if (rst)
      pair_read_q <= '0;
    else
      pair_read_q <= bank_read;
    swap_q[0]   <= word_swap;
    offset_q[0] <= byte_offset;
    top_q[0]    <= top_odd;
    swap_q[1]   <= swap_q[0];
    offset_q[1] <= offset_q[0];
    top_q[1]    <= top_q[0];
  end

  // take each pair's read data on the edge after its read
  for (genvar p = 0; p < 2; p++) begin : g_pair_read
    logic pair_clk;

    ofe_clock_gate u_read_gate (
      .clk    (clk),
      .en     (pair_read_q[p]),
      .test_en(scan_en),
      .gclk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      bank_q[2*p]   <= bank_data[2*p];
      bank_q[2*p+1] <= bank_data[2*p+1];
    end
  end

  // align each bank pair
  logic [255:0]       pair_words [2];
  logic [255:0]       pair_shift [2];
  logic [8*LANES+7:0] pair_line [2];

  for (genvar p = 0; p < 2; p++) begin : g_align
    assign pair_words[p] = swap_q[1] ? {bank_q[2*p], bank_q[2*p+1]} : {bank_q[2*p+1], bank_q[2*p]};
    assign pair_shift[p] = pair_words[p] >> {offset_q[1], 3'b0};
    assign pair_line[p]  = pair_shift[p][8*LANES+7:0];
  end

  always_ff @(posedge clk) begin
    line_top <= top_q[1] ? pair_line[1] : pair_line[0];
    line_bot <= top_q[1] ? pair_line[0] : pair_line[1];
  end

  // check fills against lane reads
  always_ff @(posedge clk) begin
    if (!rst)
      lanes_win: assert ((fill_we & lane_read) == 4'b0);
  end

endmodule
