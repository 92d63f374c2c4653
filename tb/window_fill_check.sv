// Target window fill against live patches

module window_fill_check (
  input  logic             clk,
  input  logic [3:0]       bank_ce,
  input  logic [3:0]       bank_we,
  input  logic [3:0][7:0]  bank_address,
  input  logic             fill_valid,
  input  logic             fill_ready,
  input  logic [12:0]      fill_count,
  input  logic [18:0]      retired,
  input  logic [18:0]      load_done,
  input  logic [18:0]      start_next,
  input  logic [12:0]      window_x [2],
  input  logic [12:0]      window_y [2]
);

  logic [12:0] fill_tile = '0;
  longint      writes = 0;
  longint      writes_beside_live = 0;

  // tag each fill word with the tile being filled
  always @(posedge clk) begin
    if (fill_valid && fill_ready)
      fill_tile <= fill_count;
  end

  // A patch is live from its load until it retires and reads its own tile's window. The loaded patches of the tile
  // being filled are left out until they start, because no patch of a tile starts before that tile's fill has ended.
  always @(posedge clk) begin
    logic [18:0] patch;
    logic [12:0] patch_tile;
    logic [6:0]  line;
    logic [2:0]  word;
    logic [12:0] live_x;
    logic [12:0] live_y;
    logic [6:0]  line_offset;
    logic [2:0]  word_offset;
    bit          beside_live;

    for (int bank = 0; bank < 4; bank++) begin
      if (bank_ce[bank] && bank_we[bank]) begin
        line = {bank_address[bank][7:2], 1'(bank >> 1)};
        word = {bank_address[bank][1:0], 1'(bank)};
        writes++;
        beside_live = 0;

        // compare with the window of every live patch
        for (int k = 0; k < 16; k++) begin
          patch = retired + 19'(k);
          patch_tile = patch[18:6];
          if (patch < load_done && (patch_tile != fill_tile || patch < start_next)) begin
            beside_live = beside_live || patch_tile != fill_tile;
            live_x = window_x[patch[6]];
            live_y = window_y[patch[6]];
            line_offset = line - live_y[6:0];
            word_offset = word - live_x[6:4];
            if (line_offset < 7'd96 && word_offset < 3'd6) begin
              $display("WINDOW FILL FAIL at %t: line %0d word %0d written for tile %0d,", $realtime, line, word, fill_tile,
                       " in the window (%0d, %0d) of live patch %0d of tile %0d", $signed(live_x), $signed(live_y),
                       patch[5:0], patch_tile);
              $fatal(1, "target window fill overwrote a live patch's window");
            end
          end
        end
        if (beside_live)
          writes_beside_live++;
      end
    end
  end

  final
    $display("window fill check: %0d target window writes checked, %0d of them beside another tile's live patches",
             writes, writes_beside_live);

endmodule

bind schorl_ofe window_fill_check u_window_fill_check (
  .clk         (clk),
  .bank_ce     ({u_window.u_bank_3.u_macro.ce_in, u_window.u_bank_2.u_macro.ce_in,
                 u_window.u_bank_1.u_macro.ce_in, u_window.u_bank_0.u_macro.ce_in}),
  .bank_we     ({u_window.u_bank_3.u_macro.we_in, u_window.u_bank_2.u_macro.we_in,
                 u_window.u_bank_1.u_macro.we_in, u_window.u_bank_0.u_macro.we_in}),
  .bank_address({u_window.u_bank_3.u_macro.addr_in, u_window.u_bank_2.u_macro.addr_in,
                 u_window.u_bank_1.u_macro.addr_in, u_window.u_bank_0.u_macro.addr_in}),
  .fill_valid  (u_window.fill_valid),
  .fill_ready  (u_window.fill_ready),
  .fill_count  (u_sched.fill_count),
  .retired     (u_sched.retired),
  .load_done   (u_sched.load_done),
  .start_next  (u_sched.start_next),
  .window_x    (u_sched.win_x),
  .window_y    (u_sched.win_y)
);
