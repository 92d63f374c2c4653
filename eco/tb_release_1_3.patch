diff -ruN a/tb/models/fakeram7_64x256.sv b/tb/models/fakeram7_64x256.sv
--- a/tb/models/fakeram7_64x256.sv
+++ b/tb/models/fakeram7_64x256.sv
@@ -17,6 +17,17 @@
       mem[i] = '0;
   end
 
+  // Fail on a clock edge without an access once the macro has been used, because its clock gate is enabled by
+  // ce_in alone. Scan shift clocks the macro with ce_in held low and never uses it, so it is not checked there.
+  bit used = 0;
+
+  always @(posedge clk) begin
+    macro_clock_with_access: assert (ce_in === 1'b1 || !used)
+      else $error("%m: clock edge with ce_in %b, so the macro's clock gate passed an idle cycle", ce_in);
+    if (ce_in === 1'b1)
+      used <= 1'b1;
+  end
+
   // write replaces the word, read is registered
   always @(posedge clk) begin
     if (ce_in && we_in)
diff -ruN a/tb/models/fakeram_256x128.sv b/tb/models/fakeram_256x128.sv
--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -17,6 +17,17 @@
       mem[i] = '0;
   end
 
+  // Fail on a clock edge without an access once the macro has been used, because its clock gate is enabled by
+  // ce_in alone. Scan shift clocks the macro with ce_in held low and never uses it, so it is not checked there.
+  bit used = 0;
+
+  always @(posedge clk) begin
+    macro_clock_with_access: assert (ce_in === 1'b1 || !used)
+      else $error("%m: clock edge with ce_in %b, so the macro's clock gate passed an idle cycle", ce_in);
+    if (ce_in === 1'b1)
+      used <= 1'b1;
+  end
+
   // write or read a word
   always @(posedge clk) begin
     if (ce_in && we_in)
diff -ruN a/tb/models/fakeram_256x64.sv b/tb/models/fakeram_256x64.sv
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -17,6 +17,17 @@
       mem[i] = '0;
   end
 
+  // Fail on a clock edge without an access once the macro has been used, because its clock gate is enabled by
+  // ce_in alone. Scan shift clocks the macro with ce_in held low and never uses it, so it is not checked there.
+  bit used = 0;
+
+  always @(posedge clk) begin
+    macro_clock_with_access: assert (ce_in === 1'b1 || !used)
+      else $error("%m: clock edge with ce_in %b, so the macro's clock gate passed an idle cycle", ce_in);
+    if (ce_in === 1'b1)
+      used <= 1'b1;
+  end
+
   // write or read a word
   always @(posedge clk) begin
     if (ce_in && we_in)
diff -ruN a/tb/models/fakeregfile_128x64.sv b/tb/models/fakeregfile_128x64.sv
--- a/tb/models/fakeregfile_128x64.sv
+++ b/tb/models/fakeregfile_128x64.sv
@@ -20,6 +20,25 @@
       mem[i] = '0;
   end
 
+  // Fail on a port clock edge without an access once the port has been used, because each port's clock gate is
+  // enabled by that port's enable alone. Scan shift clocks both ports with the enables held low and never uses them.
+  bit written = 0;
+  bit read = 0;
+
+  always @(posedge wclk) begin
+    write_clock_with_access: assert (wen_in === 1'b1 || !written)
+      else $error("%m: write clock edge with wen_in %b, so the write port's gate passed an idle cycle", wen_in);
+    if (wen_in === 1'b1)
+      written <= 1'b1;
+  end
+
+  always @(posedge rclk) begin
+    read_clock_with_access: assert (ren_in === 1'b1 || !read)
+      else $error("%m: read clock edge with ren_in %b, so the read port's gate passed an idle cycle", ren_in);
+    if (ren_in === 1'b1)
+      read <= 1'b1;
+  end
+
   // write through the bit mask
   always @(posedge wclk) begin
     if (wen_in)
diff -ruN a/tb/ofe_axi_mem.sv b/tb/ofe_axi_mem.sv
--- a/tb/ofe_axi_mem.sv
+++ b/tb/ofe_axi_mem.sv
@@ -76,6 +76,8 @@
   bit          release_responses = 0;
   longint      release_at_cycle = -1;
   longint      issue_closed_at = -1;
+  logic [31:0] watch_low = 0;
+  logic [31:0] watch_high = 0;
 
   // state read by the testbench
   int          errors = 0;
@@ -90,6 +92,7 @@
   longint      last_request_cycle = 0;
   realtime     last_response_time = 0;
   int          responses_held = 0;
+  int          watched_beats = 0;
 
   // flow bytes of each tile, and the cycle in which its last one was written
   int          tile_bytes [int];
@@ -101,6 +104,7 @@
   int          read_length [QUEUE];
   longint      read_due [QUEUE];
   int          read_fault [QUEUE];
+  bit          read_watched [QUEUE];
   int          read_head, read_tail, read_count, read_beat;
 
   // write addresses and data beats waiting to be paired
@@ -210,6 +214,7 @@
     read_errors_left = 0;
     read_error_taken = 0;
     drain_errors = 0;
+    watched_beats = 0;
     for (int l = 1; l <= 4; l++)
       flow_read_seen[l] = 0;
     tile_bytes_left = tile_bytes;
@@ -421,6 +426,7 @@
     read_length[read_tail] = int'(m_axi_arlen) + 1;
     read_due[read_tail] = cycle + read_latency - 1;
     read_fault[read_tail] = fault;
+    read_watched[read_tail] = m_axi_araddr[31:0] >= watch_low && m_axi_araddr[31:0] < watch_high;
     read_tail = (read_tail + 1) % QUEUE;
     read_count++;
     reads_outstanding++;
@@ -673,6 +679,8 @@
           drain_errors++;
         if ((m_axi_rresp != OKAY || m_axi_rid != job_id) && issue_closed_at < 0)
           issue_closed_at = cycle;
+        if (read_watched[read_head])
+          watched_beats++;
         read_beat++;
         if (read_beat == read_length[read_head]) begin
           read_head = (read_head + 1) % QUEUE;
diff -ruN a/tb/schorl_ofe_tb.sv b/tb/schorl_ofe_tb.sv
--- a/tb/schorl_ofe_tb.sv
+++ b/tb/schorl_ofe_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [11:0] ADDR_HI = 12'h010;
   localparam logic [11:0] SEAM_BASE = 12'h014;
   localparam logic [11:0] CLAMP_COUNT = 12'h018;
+  localparam logic [11:0] ID = 12'h01C;
   localparam logic [11:0] LEVEL_BASE = 12'h040;
 
   localparam logic [31:0] START = 32'h1;
@@ -21,6 +22,7 @@
   localparam logic [31:0] RD_ERR = 32'h10;
   localparam logic [31:0] WR_ERR = 32'h20;
   localparam logic [31:0] STATUS_BITS = 32'h3F;
+  localparam logic [31:0] ID_VALUE = 32'h00FE_0103;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -203,6 +205,7 @@
   logic [3:0]  axi_id = 4'h3;
   logic [7:0]  addr_hi = 8'h00;
   longint      timeout_cycles = 3000000;
+  int          fill_stops = 0;
 
   // Interior level-1 tiles that the tile time must be measured over
   localparam int MIN_TILE_SAMPLES = 32;
@@ -406,12 +409,13 @@
     reg_expect(SEAM_BASE, 32'hFFFF_FFFF, 0, what);
     for (int i = 0; level_register(i, address); i++)
       reg_expect(address, 32'hFFFF_FFFF, 0, what);
+    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, what);
   endtask
 
   // Check field masks, byte strobes and unlisted addresses
   task automatic check_register_map();
     logic [11:0] address;
-    logic [11:0] unlisted [4] = '{12'h01C, 12'h050, 12'h0B0, 12'hFFC};
+    logic [11:0] unlisted [7] = '{12'h020, 12'h024, 12'h03C, 12'h050, 12'h05C, 12'h0B0, 12'hFFC};
     logic [31:0] data;
     $display("%s: register map", test_name);
     reg_write(CTRL, 32'hFFFF_FF00);
@@ -457,35 +461,65 @@
     end
     check_defaults("after writes to unlisted addresses");
     reg_expect(CLAMP_COUNT, 32'hFFFF_FFFF, 0, "CLAMP_COUNT with no job run");
+    check_read_only();
+  endtask
+
+  // Write the read-only registers, which answer OKAY and keep their values, and read the words beside ID
+  task automatic check_read_only();
+    logic [31:0] data;
+    $display("%s: read-only registers and the words beside ID", test_name);
+    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
+    reg_write(ID, 32'hFFFF_FFFF);
+    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write of ones");
+    reg_write(ID, 32'h0000_0000);
+    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write of zeros");
+    reg_write(ID, 32'h5AA5_C33C, OKAY, 4'b0110);
+    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write with byte strobes 0110");
+    reg_write(CLAMP_COUNT, 32'hFFFF_FFFF);
+    reg_expect(CLAMP_COUNT, 32'hFFFF_FFFF, 0, "CLAMP_COUNT after a write of ones");
+    reg_expect(STATUS, 32'hFFFF_FFFF, IDLE, "STATUS beside the read-only writes");
+    reg_read(12'h020, data, SLVERR);
+    reg_write(12'h020, 32'h00FE_0103, SLVERR);
+    reg_read(12'h018, data);
+    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the unlisted word above it was written");
+    check_defaults("after writes to the read-only registers");
   endtask
 
   // Send writes, then reads, back to back with their responses held back, and clear the registers again
   task automatic check_batches();
-    logic [11:0] addresses [6] = '{LEVEL_BASE, LEVEL_BASE + 12'h004, 12'h050, IMG_SIZE, SEAM_BASE, stride_address(1)};
-    logic [31:0] values [6] = '{32'h1357_9BD0, 32'h2468_ACE0, 32'hFFFF_FFFF, 32'h0ABC_0DEF, 32'h0004_2110, 32'h0FA0_0320};
+    logic [11:0] addresses [8] = '{LEVEL_BASE, LEVEL_BASE + 12'h004, 12'h050, IMG_SIZE, ID, SEAM_BASE, 12'h020,
+                                   stride_address(1)};
+    logic [31:0] values [8] = '{32'h1357_9BD0, 32'h2468_ACE0, 32'hFFFF_FFFF, 32'h0ABC_0DEF, 32'hFFFF_FFFF,
+                                32'h0004_2110, 32'h00FE_0103, 32'h0FA0_0320};
+    logic [31:0] expected;
     bit aborted;
-    u_register_port.batch_count = 6;
+    u_register_port.batch_count = 8;
     foreach (addresses[i]) begin
       u_register_port.batch_address[i] = addresses[i];
       u_register_port.batch_data[i] = values[i];
     end
     u_register_port.write_batch(12, aborted);
     foreach (addresses[i])
-      if (u_register_port.batch_response[i] !== (addresses[i] == 12'h050 ? SLVERR : OKAY))
+      if (u_register_port.batch_response[i] !== batch_response(addresses[i]))
         fail($sformatf("write %0d of a batch, to 0x%03x, answered %b", i, addresses[i], u_register_port.batch_response[i]));
     u_register_port.read_batch(12, aborted);
     foreach (addresses[i]) begin
-      if (u_register_port.batch_response[i] !== (addresses[i] == 12'h050 ? SLVERR : OKAY))
+      expected = addresses[i] == ID ? ID_VALUE : values[i] & field_mask(addresses[i]);
+      if (u_register_port.batch_response[i] !== batch_response(addresses[i]))
         fail($sformatf("read %0d of a batch, of 0x%03x, answered %b", i, addresses[i], u_register_port.batch_response[i]));
-      else if (addresses[i] != 12'h050 && u_register_port.batch_data[i] !== (values[i] & field_mask(addresses[i])))
+      else if (batch_response(addresses[i]) == OKAY && u_register_port.batch_data[i] !== expected)
         fail($sformatf("read %0d of a batch, of 0x%03x, gave 0x%08x, expected 0x%08x", i, addresses[i],
-                       u_register_port.batch_data[i], values[i] & field_mask(addresses[i])));
+                       u_register_port.batch_data[i], expected));
     end
     foreach (addresses[i])
-      if (addresses[i] != 12'h050)
+      if (batch_response(addresses[i]) == OKAY && addresses[i] != ID)
         reg_write(addresses[i], 32'h0);
   endtask
 
+  function automatic logic [1:0] batch_response(input logic [11:0] address);
+    return address == 12'h050 || address == 12'h020 ? SLVERR : OKAY;
+  endfunction
+
   function automatic logic [11:0] stride_address(input int level);
     return LEVEL_BASE + 12'(32 * (level - 1) + 12);
   endfunction
@@ -562,6 +596,8 @@
       u_memory.tile_rows[l] = (height[l] + 31) / 32;
     end
     u_memory.seam_low = seam_base;
+    u_memory.watch_low = target[4];
+    u_memory.watch_high = target[4] + stride[4][15:0] * height[4];
     u_memory.seam_high = seam_base + 64 * ((width[1] + 31) / 32);
     u_memory.count_tile_bytes();
 
@@ -878,6 +914,9 @@
     status_expect(STATUS_BITS, DONE | IDLE, "W1C of ERROR and STOP after the job");
     expect_irq_after_write(STATUS, DONE, 0, "W1C of DONE");
     status_expect(STATUS_BITS, IDLE, "DONE cleared");
+
+    // START at the first edge at which the core is out of reset, apart from the core_reset run's edges
+    start_at_core_edge(5, 1);
   endtask
 
   task automatic expect_irq_after_write(input logic [11:0] address, input logic [31:0] data, input logic level,
@@ -888,6 +927,74 @@
       fail($sformatf("irq is %b after %s, expected %b", irq, what, level));
   endtask
 
+  // Hold cfg_rst_n low for one cfg_clk period and wait until the port has opened
+  task automatic pulse_config_reset();
+    @(posedge cfg_clk);
+    #(period_ns * 0.6);
+    reset_time = $realtime;
+    cfg_rst_n = 0;
+    #(2.0 * period_ns);
+    cfg_rst_n = 1;
+    wait_config_release_edge(5);
+  endtask
+
+  // Two STARTs with no other register write between them, then a configuration reset in mid-job
+  task automatic test_repeated_start();
+    logic [31:0] data;
+    run_clean_job("first of two STARTs");
+    $display("%s: second START with no other register write since the first", test_name);
+    start_job();
+    status_expect(BUSY | DONE | IDLE, BUSY, "second START with no other register write between");
+    wait_irq("second of two STARTs");
+    status_expect(STATUS_BITS, DONE | IDLE, "second of two STARTs");
+    check_flows("second of two STARTs");
+
+    // Reset the configuration once the job has counted clamped patches
+    $display("%s: one-period configuration reset in mid-job, then CLAMP_COUNT at the job's end", test_name);
+    start_job();
+    do
+      reg_read(CLAMP_COUNT, data);
+    while (data == 0 && u_memory.masked_written != u_memory.masked_total);
+    $display("%s: mid-job at cycle %0d, %0d of %0d flow bytes written, CLAMP_COUNT %0d", test_name, u_memory.cycle,
+             u_memory.masked_written, u_memory.masked_total, data);
+    if (data == 0)
+      fail("CLAMP_COUNT still 0 when the last flow byte was written, so a reset in mid-job shows nothing");
+    pulse_config_reset();
+    status_expect(BUSY | DONE | IDLE, BUSY, "job running across a one-period configuration reset");
+    check_defaults("after a one-period configuration reset in mid-job");
+    wait_status(BUSY, 0, "job across a configuration reset");
+    status_expect(STATUS_BITS, DONE | IDLE, "job across a configuration reset");
+    check_flows("job across a configuration reset");
+  endtask
+
+  // A configuration reset alone keeps BUSY, DONE and ERROR in STATUS and returns every other register to its reset
+  // value, CLAMP_COUNT, RD_ERR and WR_ERR included
+  task automatic test_config_reset_status();
+    run_clean_job(case_name);
+    if (clamp_known && clamp_expect[0][15:0] == 0)
+      fail("the case has no clamped patch, so CLAMP_COUNT cannot show a reset");
+    $display("%s: configuration reset alone with DONE and CLAMP_COUNT set", test_name);
+    pulse_config_reset();
+    status_expect(STATUS_BITS, DONE | IDLE, "STATUS after a configuration reset alone, DONE kept");
+    reg_expect(CLAMP_COUNT, 32'hFFFF_FFFF, clamp_expect[0], "CLAMP_COUNT after a configuration reset alone, kept");
+    check_defaults("after a configuration reset alone");
+
+    $display("%s: configuration reset alone with ERROR and RD_ERR set", test_name);
+    program_case();
+    reg_write(IRQ_EN, 32'h2);
+    u_memory.read_error_burst = 4;
+    u_memory.check_values = 0;
+    start_job();
+    wait_irq("job with a read error");
+    status_expect(STATUS_BITS, ERROR | RD_ERR | IDLE, "job with a read error");
+    u_memory.read_error_burst = 0;
+    u_memory.check_values = 1;
+    pulse_config_reset();
+    status_expect(STATUS_BITS, ERROR | RD_ERR | IDLE, "STATUS after a configuration reset alone, ERROR and RD_ERR kept");
+
+    check_defaults("after a configuration reset alone with ERROR set");
+  endtask
+
   // Configuration reset in mid-job and at the job's last write response
   task automatic test_config_reset();
     logic [31:0] data;
@@ -1028,6 +1135,7 @@
     rst_n = 0;
     memory_rst_n = 0;
     status_expect(STATUS_BITS, IDLE, "core in reset");
+    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID while the core is in reset");
     if (irq !== 1'b0)
       fail("irq high while the core is in reset");
     check_programmed("registers through a core reset");
@@ -1077,11 +1185,106 @@
     wait_irq("job started after a one-period core reset");
     status_expect(STATUS_BITS, DONE | IDLE, "job started after a one-period core reset");
     check_flows("job started after a one-period core reset");
+
+    // The pulse reaches the core at edge 5 in the busy run
+    foreach (core_edges[i])
+      start_at_core_edge(core_edges[i], i == $size(core_edges) - 1);
+  endtask
+
+  // Release a one-period core reset so that a START reaches the core at the given clk edge after the pin rose, and
+  // check that it is lost while the core is in reset (edges 1 to 4) and starts the job from edge 5 on.
+  // The data beat of the write is registered at the port's edge, the configuration unit sends the pulse from the next
+  // cfg_clk edge, and the core first samples it at the clk edge after that, three clk edges after the data beat.
+  int core_edges [7] = '{1, 2, 3, 4, 6, 7, 8};
+
+  task automatic start_at_core_edge(input int edge_index, input bit run_to_end);
+    localparam int DATA_EDGE = 10;
+    int release_edge;
+    int data_edge;
+    bit taken;
+    realtime rise_time;
+    logic [31:0] data;
+    release_edge = DATA_EDGE + 3 - edge_index;
+    $display("%s: START reaching the core at edge %0d after a one-period core reset", test_name, edge_index);
+    job_number++;
+    if (run_to_end)
+      u_memory.reload(case_path);
+    u_memory.start_job(axi_id, addr_hi);
+
+    // Count clk edges from a cfg_clk edge
+    @(posedge cfg_clk);
+    fork
+      begin
+        repeat (release_edge - 1) @(posedge clk);
+        #(period_ns * 0.3);
+        reset_time = $realtime;
+        rst_n = 0;
+        memory_rst_n = 0;
+        @(posedge clk);
+        #(period_ns * 0.3);
+        rst_n = 1;
+        memory_rst_n = 1;
+        rise_time = $realtime;
+      end
+      begin
+        repeat (DATA_EDGE / 2 - 1) @(posedge cfg_clk);
+        #(skew);
+        u_register_port.start_at_once = 1;
+        reg_write(CTRL, {20'h0, axi_id, 8'h0} | START);
+      end
+    join
+    data_edge = int'($ceil((u_register_port.last_w_time - rise_time) / period_ns));
+    if (data_edge + 3 != edge_index)
+      fail($sformatf("START data taken at edge %0d after the core reset pin rose, placed for edge %0d", data_edge,
+                     edge_index - 3));
+
+    // Look for the job after its first reads would have gone out
+    core_cycles(64);
+    reg_read(STATUS, data);
+    taken = data[0] || u_memory.job_reads != 0;
+    $display("%s: START at core edge %0d: STATUS 0x%08x, %0d read bursts", test_name, edge_index, data,
+             u_memory.job_reads);
+    if (edge_index <= 5 && (taken || (data & STATUS_BITS) !== IDLE))
+      fail($sformatf("START that reached the core at edge %0d of its reset was not lost: STATUS 0x%08x, %0d reads",
+                     edge_index, data, u_memory.job_reads));
+    if (edge_index > 5 && !(data[0] && u_memory.job_reads != 0))
+      fail($sformatf("START that reached the core at edge %0d, after the core left reset at edge 4, was lost: %s",
+                     edge_index, $sformatf("STATUS 0x%08x, %0d reads", data, u_memory.job_reads)));
+    if (run_to_end && taken) begin
+      wait_irq($sformatf("job started at core edge %0d", edge_index));
+      status_expect(STATUS_BITS, DONE | IDLE, $sformatf("job started at core edge %0d", edge_index));
+      check_flows($sformatf("job started at core edge %0d", edge_index));
+    end
+  endtask
+
+  // STOP while the first window of the job fills, at a later beat of the level-4 target image each time
+  task automatic stop_during_fill();
+    longint limit;
+    for (int i = 0; i < fill_stops; i++) begin
+      start_job();
+      limit = u_memory.cycle + job_timeout();
+      while (u_memory.watched_beats < 1 + 7 * i) begin
+        if (u_memory.cycle > limit) begin
+          fail($sformatf("only %0d level-4 target beats read, STOP %0d needs %0d", u_memory.watched_beats, i + 1,
+                         1 + 7 * i));
+          end_run();
+        end
+        @(posedge clk);
+      end
+      #(skew);
+      u_register_port.start_at_once = 1;
+      reg_write(CTRL, {20'h0, axi_id, 8'h0} | STOP);
+      $display("%s: STOP %0d after %0d level-4 target beats", test_name, i + 1, u_memory.watched_beats);
+      u_memory.issue_closed_at = u_memory.cycle;
+      wait_status(IDLE, IDLE, "stop during the window fill");
+      status_expect(STATUS_BITS, IDLE, "after a STOP during the window fill");
+    end
   endtask
 
   // STOP, the idle state, then a core reset with the memory side left running
   task automatic test_stop_reset();
     int reads_before;
+    stop_during_fill();
     start_job();
     wait_mid_traffic(20, 1);
     $display("%s: STOP in mid-job", test_name);
@@ -1232,6 +1435,7 @@
     void'($value$plusargs("foreign_id_burst=%d", foreign_id_burst));
     void'($value$plusargs("axi_id=%h", axi_id));
     void'($value$plusargs("addr_hi=%h", addr_hi));
+    void'($value$plusargs("fill_stops=%d", fill_stops));
     skew = period_ns * 0.1;
     u_register_port.skew = skew;
     u_memory.rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
@@ -1274,6 +1478,8 @@
       "cfg_reset": test_config_reset();
       "core_reset": test_core_reset();
       "stop_reset": test_stop_reset();
+      "sizes": test_repeated_start();
+      "flat": test_config_reset_status();
       "read_error": test_read_error();
       "write_error": test_write_error();
       "done_race": test_done_race();
