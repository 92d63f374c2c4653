diff -ruN a/tb/ofe_axi_mem.sv b/tb/ofe_axi_mem.sv
--- a/tb/ofe_axi_mem.sv
+++ b/tb/ofe_axi_mem.sv
@@ -78,6 +78,14 @@
   longint      issue_closed_at = -1;
   logic [31:0] watch_low = 0;
   logic [31:0] watch_high = 0;
+  // Take reads and writes anywhere in the memory, for a job that the interface does not define, and still check
+  // the protocol
+  bit          any_address = 0;
+
+  // A job stopped just before this one started may still drain reads under its own ID
+  bit          stopped_id_valid = 0;
+  logic [3:0]  stopped_id = 4'h0;
+  longint      stopped_at = 0;
 
   // state read by the testbench
   int          errors = 0;
@@ -93,6 +101,8 @@
   realtime     last_response_time = 0;
   int          responses_held = 0;
   int          watched_beats = 0;
+  int          stopped_reads = 0;
+  realtime     level_response_time [1:4];
 
   // flow bytes of each tile, and the cycle in which its last one was written
   int          tile_bytes [int];
@@ -105,6 +115,7 @@
   longint      read_due [QUEUE];
   int          read_fault [QUEUE];
   bit          read_watched [QUEUE];
+  logic [3:0]  read_request_id [QUEUE];
   int          read_head, read_tail, read_count, read_beat;
 
   // write addresses and data beats waiting to be paired
@@ -112,6 +123,7 @@
   int          aw_length [QUEUE];
   int          aw_level [QUEUE];
   bit          aw_failed [QUEUE];
+  logic [3:0]  write_request_id [QUEUE];
   int          aw_head, aw_tail, aw_count;
   logic [127:0] w_data [WRITE_BUFFER];
   logic [15:0] w_strobe [WRITE_BUFFER];
@@ -123,6 +135,7 @@
   int          b_length [QUEUE];
   int          b_level [QUEUE];
   bit          b_failed [QUEUE];
+  logic [3:0]  response_id [QUEUE];
   longint      b_due [QUEUE];
   int          b_head, b_tail, b_count;
 
@@ -215,8 +228,12 @@
     read_error_taken = 0;
     drain_errors = 0;
     watched_beats = 0;
-    for (int l = 1; l <= 4; l++)
+    stopped_id_valid = 0;
+    stopped_reads = 0;
+    for (int l = 1; l <= 4; l++) begin
       flow_read_seen[l] = 0;
+      level_response_time[l] = -1.0;
+    end
     tile_bytes_left = tile_bytes;
     tile_done_cycle.delete();
   endtask
@@ -261,6 +278,14 @@
                      offset / flow_stride[level]);
   endfunction
 
+  // Tell whether every flow byte of a level is written and every write burst of it answered
+  function automatic bit level_done(input int level);
+    foreach (tile_bytes_left[key])
+      if (key >> 24 == level && tile_bytes_left[key] != 0)
+        return 0;
+    return level_pending[level] == 0;
+  endfunction
+
   function automatic int tile_key(input int level, input int tile_x, input int tile_y);
     return (level << 24) | (tile_y << 12) | tile_x;
   endfunction
@@ -320,7 +345,8 @@
       return 0;
     end
     if (last > 64'h10_0000) begin
-      fail($sformatf("%s burst 0x%010x length %0d reaches past 1 MiB", channel, address, length + 1));
+      if (!any_address)
+        fail($sformatf("%s burst 0x%010x length %0d reaches past 1 MiB", channel, address, length + 1));
       return 0;
     end
     if ((first >> 12) != ((last - 1) >> 12))
@@ -346,12 +372,12 @@
     for (int b = 0; b < 16; b++) begin
       if (strobe[b]) begin
         address = 16 * longint'(word) + b;
-        if (!mask_mem[word][b] && !in_seam(address)) begin
+        if (!mask_mem[word][b] && !in_seam(address) && !any_address) begin
           fail($sformatf("write strobe on byte 0x%05x outside the image and the seam buffer (%s)", address,
                          describe(address)));
           continue;
         end
-        level = flow_level(address);
+        level = any_address ? 0 : flow_level(address);
         if (level != 0) begin
           if (level > finest_level_written)
             fail($sformatf("write to level %0d after level %0d was written (%s)", level, finest_level_written,
@@ -384,9 +410,15 @@
     int word;
     int level;
     int fault;
-    job_reads++;
-    if (m_axi_arid != job_id)
-      fail($sformatf("read burst with ID %0d, AXI_ID is %0d", m_axi_arid, job_id));
+    if (stopped_id_valid && m_axi_arid == stopped_id && m_axi_arid != job_id) begin
+      stopped_reads++;
+      if (cycle > stopped_at + DRAIN_MARGIN)
+        fail($sformatf("read burst with the stopped job's ID %0d after the STOP", m_axi_arid));
+    end else begin
+      job_reads++;
+      if (m_axi_arid != job_id)
+        fail($sformatf("read burst with ID %0d, AXI_ID is %0d", m_axi_arid, job_id));
+    end
     if (!address_ok("read", m_axi_araddr, m_axi_arlen))
       word = -1;
     else
@@ -400,13 +432,13 @@
                          level_pending[level]));
       end
       for (int i = 0; i <= int'(m_axi_arlen) && word + i < WORDS; i++) begin
-        if (!readable[word + i]) begin
+        if (!readable[word + i] && !any_address) begin
           fail($sformatf("read of 0x%05x, outside the image lines, the flow fields of levels 2 to 4 and the seam buffer",
                          16 * (word + i)));
           break;
         end
       end
-      if (level != 0 || in_seam(m_axi_araddr[31:0])) begin
+      if ((level != 0 || in_seam(m_axi_araddr[31:0])) && !any_address) begin
         for (int i = 0; i <= int'(m_axi_arlen); i++)
           if (word + i < WORDS && pending_writes[word + i] != 0)
             fail($sformatf("read of 0x%05x while a write to it is outstanding", 16 * (word + i)));
@@ -427,6 +459,7 @@
     read_due[read_tail] = cycle + read_latency - 1;
     read_fault[read_tail] = fault;
     read_watched[read_tail] = m_axi_araddr[31:0] >= watch_low && m_axi_araddr[31:0] < watch_high;
+    read_request_id[read_tail] = m_axi_arid;
     read_tail = (read_tail + 1) % QUEUE;
     read_count++;
     reads_outstanding++;
@@ -456,6 +489,7 @@
     aw_length[aw_tail] = int'(m_axi_awlen) + 1;
     aw_level[aw_tail] = level;
     aw_failed[aw_tail] = write_error_burst != 0 && job_writes == write_error_burst;
+    write_request_id[aw_tail] = m_axi_awid;
     aw_tail = (aw_tail + 1) % QUEUE;
     aw_count++;
     writes_outstanding++;
@@ -477,6 +511,7 @@
         b_length[b_tail] = aw_length[aw_head];
         b_level[b_tail] = aw_level[aw_head];
         b_failed[b_tail] = aw_failed[aw_head];
+        response_id[b_tail] = write_request_id[aw_head];
         b_due[b_tail] = cycle + 1 + next_random() % response_delay;
         b_tail = (b_tail + 1) % QUEUE;
         b_count++;
@@ -493,8 +528,10 @@
       for (int i = 0; i < b_length[b_head]; i++)
         if (b_word[b_head] + i < WORDS)
           pending_writes[b_word[b_head] + i]--;
-    if (b_level[b_head] != 0)
+    if (b_level[b_head] != 0) begin
       level_pending[b_level[b_head]]--;
+      level_response_time[b_level[b_head]] = $realtime;
+    end
     b_head = (b_head + 1) % QUEUE;
     b_count--;
     writes_outstanding--;
@@ -675,9 +712,10 @@
         retire_write();
       end
       if (r_handshake) begin
-        if ((m_axi_rresp != OKAY || m_axi_rid != job_id) && issue_closed_at >= 0 && issue_closed_at != cycle)
+        if ((m_axi_rresp != OKAY || m_axi_rid != read_request_id[read_head]) && issue_closed_at >= 0 &&
+            issue_closed_at != cycle)
           drain_errors++;
-        if ((m_axi_rresp != OKAY || m_axi_rid != job_id) && issue_closed_at < 0)
+        if ((m_axi_rresp != OKAY || m_axi_rid != read_request_id[read_head]) && issue_closed_at < 0)
           issue_closed_at = cycle;
         if (read_watched[read_head])
           watched_beats++;
@@ -722,7 +760,7 @@
       if (!(m_axi_rvalid && !m_axi_rready)) begin
         if (read_count > 0 && cycle >= read_due[read_head] && !stall()) begin
           m_axi_rvalid <= 1;
-          m_axi_rid <= read_fault[read_head] == FAULT_ID ? ~job_id : job_id;
+          m_axi_rid <= read_fault[read_head] == FAULT_ID ? ~read_request_id[read_head] : read_request_id[read_head];
           m_axi_rdata <= read_word[read_head] >= 0 && read_word[read_head] + read_beat < WORDS ?
                          mem[read_word[read_head] + read_beat] : '0;
           m_axi_rresp <= read_fault[read_head] == FAULT_SLVERR ? SLVERR :
@@ -741,7 +779,7 @@
       if (!(m_axi_bvalid && !m_axi_bready)) begin
         if (b_count > 0 && cycle >= b_due[b_head] && !held && !stall()) begin
           m_axi_bvalid <= 1;
-          m_axi_bid <= job_id;
+          m_axi_bid <= response_id[b_head];
           m_axi_bresp <= b_failed[b_head] || (fail_writes_after_error && issue_closed_at >= 0) ? SLVERR : OKAY;
         end else begin
           m_axi_bvalid <= 0;
diff -ruN a/tb/ofe_axil_driver.sv b/tb/ofe_axil_driver.sv
--- a/tb/ofe_axil_driver.sv
+++ b/tb/ofe_axil_driver.sv
@@ -27,6 +27,7 @@
   int          max_delay = 2;
   int          stall_percent = 25;
   bit          start_at_once = 0;
+  int          data_lag = 0;
   bit          hold_responses = 0;
   realtime     skew = 0.1;
   int          access_limit = 2000;
@@ -37,11 +38,13 @@
   logic [11:0] batch_address [BATCH];
   logic [31:0] batch_data [BATCH];
   logic [1:0]  batch_response [BATCH];
+  realtime     batch_time [BATCH];
 
   // state read by the testbench
   int          errors = 0;
   longint      cycle = 0;
   realtime     last_w_time = 0;
+  realtime     last_aw_time = 0;
 
   // monitor state
   int          aw_taken, w_taken, b_taken, ar_taken, r_taken;
@@ -96,15 +99,17 @@
     s_axil_rready = 0;
   end
 
-  // Write one register, with address and data sent independently
+  // Write one register, with address and data sent independently. With start_at_once the address is offered at
+  // once and the data data_lag cycles after it.
   task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                        output logic [1:0] response, output bit aborted);
     int unsigned aw_delay, w_delay;
     bit aw_done, w_done;
     int waited;
     aw_delay = pick_delay();
-    w_delay = pick_delay();
+    w_delay = start_at_once ? data_lag : pick_delay();
     start_at_once = 0;
+    data_lag = 0;
     response = 2'bxx;
     aborted = 0;
     aw_done = 0;
@@ -251,8 +256,10 @@
       @(posedge cfg_clk);
       if (s_axil_awvalid && s_axil_awready)
         aw_count++;
-      if (s_axil_wvalid && s_axil_wready)
+      if (s_axil_wvalid && s_axil_wready) begin
+        batch_time[w_count] = $realtime;
         w_count++;
+      end
       if (s_axil_bvalid && s_axil_bready) begin
         batch_response[b_count] = s_axil_bresp;
         b_count++;
@@ -344,6 +351,7 @@
       if (s_axil_awvalid && s_axil_awready) begin
         aw_taken++;
         aw_release_edge = release_edges;
+        last_aw_time = $realtime;
       end
       if (s_axil_wvalid && s_axil_wready) begin
         w_taken++;
diff -ruN a/tb/schorl_ofe_tb.sv b/tb/schorl_ofe_tb.sv
--- a/tb/schorl_ofe_tb.sv
+++ b/tb/schorl_ofe_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [31:0] RD_ERR = 32'h10;
   localparam logic [31:0] WR_ERR = 32'h20;
   localparam logic [31:0] STATUS_BITS = 32'h3F;
-  localparam logic [31:0] ID_VALUE = 32'h00FE_0103;
+  localparam logic [31:0] ID_VALUE = 32'h00FE_0104;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -194,6 +194,7 @@
 
   // run settings
   string       test_name = "small";
+  string       tests [$];
   string       case_name = "";
   string       case_dir = "tests/cases";
   string       case_path;
@@ -206,6 +207,7 @@
   logic [7:0]  addr_hi = 8'h00;
   longint      timeout_cycles = 3000000;
   int          fill_stops = 0;
+  int          restart_burst = 3;
 
   // Interior level-1 tiles that the tile time must be measured over
   localparam int MIN_TILE_SAMPLES = 32;
@@ -225,6 +227,7 @@
   realtime     skew;
   realtime     irq_time;
   realtime     reset_time = -1.0;
+  realtime     irq_rise_time = -1.0;
 
   // Generate clk and cfg_clk with cfg_clk rising on every second rising edge of clk
   initial begin
@@ -259,6 +262,9 @@
   always @(irq)
     check_output_time("the irq");
 
+  always @(posedge irq)
+    irq_rise_time = $realtime;
+
   // Assert cfg_rst_n from a process of its own, so that it can cut a register access in progress
   int config_reset_delay = 0;
   bit config_reset_pulse = 0;
@@ -915,7 +921,9 @@
     expect_irq_after_write(STATUS, DONE, 0, "W1C of DONE");
     status_expect(STATUS_BITS, IDLE, "DONE cleared");
 
-    // START at the first edge at which the core is out of reset, apart from the core_reset run's edges
+    // START at the first edge at which the core is out of reset, apart from the core_reset run's edges. The job
+    // registers were changed while busy, so write the case again first.
+    program_case();
     start_at_core_edge(5, 1);
   endtask
 
@@ -1192,35 +1200,69 @@
   endtask
 
   // Release a one-period core reset so that a START reaches the core at the given clk edge after the pin rose, and
-  // check that it is lost while the core is in reset (edges 1 to 4) and starts the job from edge 5 on.
-  // The data beat of the write is registered at the port's edge, the configuration unit sends the pulse from the next
-  // cfg_clk edge, and the core first samples it at the clk edge after that, three clk edges after the data beat.
+  // check that it is lost while the core is in reset (edges 1 to 4) and starts the job from edge 5 on, the first edge
+  // after the core left reset
   int core_edges [7] = '{1, 2, 3, 4, 6, 7, 8};
 
   task automatic start_at_core_edge(input int edge_index, input bit run_to_end);
-    localparam int DATA_EDGE = 10;
-    int release_edge;
-    int data_edge;
     bit taken;
-    realtime rise_time;
     logic [31:0] data;
-    release_edge = DATA_EDGE + 3 - edge_index;
     $display("%s: START reaching the core at edge %0d after a one-period core reset", test_name, edge_index);
     job_number++;
     if (run_to_end)
       u_memory.reload(case_path);
     u_memory.start_job(axi_id, addr_hi);
+    write_at_core_edge(CTRL, control(axi_id, START), edge_index);
+
+    // Look for the job after its first reads would have gone out
+    core_cycles(64);
+    reg_read(STATUS, data);
+    taken = data[0] || u_memory.job_reads != 0;
+    $display("%s: START at core edge %0d: STATUS 0x%08x, %0d read bursts", test_name, edge_index, data,
+             u_memory.job_reads);
+    if (edge_index <= 4 && (taken || (data & STATUS_BITS) !== IDLE))
+      fail($sformatf("START that reached the core at edge %0d of its reset was not lost: STATUS 0x%08x, %0d reads",
+                     edge_index, data, u_memory.job_reads));
+    if (edge_index > 4 && !(data[0] && u_memory.job_reads != 0))
+      fail($sformatf("START that reached the core at edge %0d, after the core left reset at edge 4, was lost: %s",
+                     edge_index, $sformatf("STATUS 0x%08x, %0d reads", data, u_memory.job_reads)));
+    if (run_to_end && taken) begin
+      wait_irq($sformatf("job started at core edge %0d", edge_index));
+      status_expect(STATUS_BITS, DONE | IDLE, $sformatf("job started at core edge %0d", edge_index));
+      check_flows($sformatf("job started at core edge %0d", edge_index));
+    end
+  endtask
+
+  function automatic logic [31:0] control(input logic [3:0] id, input logic [31:0] command);
+    return {20'h0, id, 8'h0} | command;
+  endfunction
+
+  // Write a register so that the core first samples its pulse at the given clk edge after rst_n rises. The data beat
+  // is registered at the port's edge, the configuration unit sends the pulse from the next cfg_clk edge, and the core
+  // first samples it at the clk edge after that, three clk edges after the data beat. A core that is already in
+  // reset is only released, any other gets a one-period reset.
+  task automatic write_at_core_edge(input logic [11:0] address, input logic [31:0] data, input int edge_index,
+                                    input bit in_reset = 0);
+    localparam int DATA_EDGE = 10;
+    int release_edge;
+    int data_edge;
+    realtime rise_time;
+    release_edge = DATA_EDGE + 3 - edge_index;
 
     // Count clk edges from a cfg_clk edge
     @(posedge cfg_clk);
     fork
       begin
-        repeat (release_edge - 1) @(posedge clk);
-        #(period_ns * 0.3);
-        reset_time = $realtime;
-        rst_n = 0;
-        memory_rst_n = 0;
-        @(posedge clk);
+        if (in_reset) begin
+          repeat (release_edge) @(posedge clk);
+        end else begin
+          repeat (release_edge - 1) @(posedge clk);
+          #(period_ns * 0.3);
+          reset_time = $realtime;
+          rst_n = 0;
+          memory_rst_n = 0;
+          @(posedge clk);
+        end
         #(period_ns * 0.3);
         rst_n = 1;
         memory_rst_n = 1;
@@ -1230,31 +1272,13 @@
         repeat (DATA_EDGE / 2 - 1) @(posedge cfg_clk);
         #(skew);
         u_register_port.start_at_once = 1;
-        reg_write(CTRL, {20'h0, axi_id, 8'h0} | START);
+        reg_write(address, data);
       end
     join
     data_edge = int'($ceil((u_register_port.last_w_time - rise_time) / period_ns));
     if (data_edge + 3 != edge_index)
-      fail($sformatf("START data taken at edge %0d after the core reset pin rose, placed for edge %0d", data_edge,
-                     edge_index - 3));
-
-    // Look for the job after its first reads would have gone out
-    core_cycles(64);
-    reg_read(STATUS, data);
-    taken = data[0] || u_memory.job_reads != 0;
-    $display("%s: START at core edge %0d: STATUS 0x%08x, %0d read bursts", test_name, edge_index, data,
-             u_memory.job_reads);
-    if (edge_index <= 5 && (taken || (data & STATUS_BITS) !== IDLE))
-      fail($sformatf("START that reached the core at edge %0d of its reset was not lost: STATUS 0x%08x, %0d reads",
-                     edge_index, data, u_memory.job_reads));
-    if (edge_index > 5 && !(data[0] && u_memory.job_reads != 0))
-      fail($sformatf("START that reached the core at edge %0d, after the core left reset at edge 4, was lost: %s",
-                     edge_index, $sformatf("STATUS 0x%08x, %0d reads", data, u_memory.job_reads)));
-    if (run_to_end && taken) begin
-      wait_irq($sformatf("job started at core edge %0d", edge_index));
-      status_expect(STATUS_BITS, DONE | IDLE, $sformatf("job started at core edge %0d", edge_index));
-      check_flows($sformatf("job started at core edge %0d", edge_index));
-    end
+      fail($sformatf("data of the write to 0x%03x taken at edge %0d after the core reset pin rose, placed for edge %0d",
+                     address, data_edge, edge_index - 3));
   endtask
 
   // STOP while the first window of the job fills, at a later beat of the level-4 target image each time
@@ -1421,10 +1445,502 @@
                          delta[j]));
   endtask
 
+  // Put a scenario that follows another in the same run on a known footing
+  task automatic restart_scenario();
+    $display("%s: core and memory reset, case written again", test_name);
+    @(posedge cfg_clk);
+    pulse_core_reset();
+    cfg_cycles(8);
+    program_case();
+    reg_write(IRQ_EN, 32'h3);
+    status_expect(STATUS_BITS, IDLE, "start of the scenario");
+  endtask
+
+  task automatic begin_job(input logic [3:0] id);
+    job_number++;
+    u_memory.reload(case_path);
+    u_memory.start_job(id, addr_hi);
+  endtask
+
+  // Offer a write and a read of STATUS together as the first accesses after a reset, so that the read shows STATUS
+  // as the write found it
+  task automatic write_with_status(input logic [11:0] address, input logic [31:0] data,
+                                   input logic [31:0] expected_status, input string what);
+    logic [31:0] status;
+    int delay_limit;
+    delay_limit = u_register_port.max_delay;
+    u_register_port.max_delay = 0;
+    u_register_port.start_at_once = 1;
+    fork
+      reg_write(address, data);
+      reg_read(STATUS, status);
+    join
+    u_register_port.max_delay = delay_limit;
+    check_first_write(what);
+    if (u_register_port.ar_release_edge != 6)
+      fail($sformatf("%s: STATUS read beside it taken at edge %0d, expected the sixth", what,
+                     u_register_port.ar_release_edge));
+    if ((status & STATUS_BITS) !== expected_status)
+      fail($sformatf("%s: STATUS read beside it gave 0x%08x, expected 0x%08x", what, status, expected_status));
+  endtask
+
+  // Assert both resets together and open the register port again, the core still in reset
+  task automatic assert_both_resets();
+    logic [1:0] response;
+    bit aborted;
+    @(posedge cfg_clk);
+    #(period_ns * 0.6);
+    reset_time = $realtime;
+    rst_n = 0;
+    memory_rst_n = 0;
+    cfg_rst_n = 0;
+    cfg_cycles(4);
+    u_register_port.write(CTRL, control(axi_id, START), 4'hF, response, aborted);
+    if (!aborted)
+      fail("START written while both resets are asserted was answered");
+    cfg_rst_n = 1;
+    wait_config_release_edge(5);
+    status_expect(STATUS_BITS, IDLE, "both resets, the core still in reset");
+    check_defaults("both resets, the core still in reset");
+  endtask
+
+  // Check that a pulse left nothing behind: no job and the given status
+  task automatic expect_no_job(input logic [31:0] status, input string what);
+    core_cycles(64);
+    status_expect(STATUS_BITS, status, what);
+    if (u_memory.job_reads != 0 || u_memory.job_writes != 0)
+      fail($sformatf("%s: %0d read and %0d write bursts", what, u_memory.job_reads, u_memory.job_writes));
+  endtask
+
+  // START, STOP and the W1C writes first sampled at the first clk edge after each reset, and STARTs written during
+  // the resets
+  task automatic test_first_edge();
+    logic [31:0] clears [2] = '{DONE, ERROR};
+
+    // After rst_n alone
+    $display("%s: START first sampled at the first edge after a core reset, STOP a few cycles later", test_name);
+    begin_job(axi_id);
+    write_at_core_edge(CTRL, control(axi_id, START), 5);
+    status_expect(BUSY | DONE | ERROR | IDLE, BUSY, "START first sampled at the first edge after a core reset");
+    reg_write(CTRL, control(axi_id, STOP));
+    u_memory.issue_closed_at = u_memory.cycle;
+    wait_status(IDLE, IDLE, "STOP after a START at the first edge after a core reset");
+    status_expect(STATUS_BITS, IDLE, "STOP after a START at the first edge after a core reset");
+    if (irq !== 1'b0)
+      fail("irq high after a STOP");
+    $display("%s: job stopped after %0d read and %0d write bursts", test_name, u_memory.job_reads,
+             u_memory.job_writes);
+
+    $display("%s: STOP and each W1C first sampled at the first edge after a core reset, with no job", test_name);
+    u_memory.start_job(axi_id, addr_hi);
+    write_at_core_edge(CTRL, control(axi_id, STOP), 5);
+    expect_no_job(IDLE, "STOP first sampled at the first edge after a core reset");
+    foreach (clears[i]) begin
+      write_at_core_edge(STATUS, clears[i], 5);
+      expect_no_job(IDLE, $sformatf("W1C of 0x%0x first sampled at the first edge after a core reset", clears[i]));
+    end
+
+    $display("%s: START sampled at edges 4 and 5, across the end of a core reset", test_name);
+    write_at_core_edge(CTRL, control(axi_id, START), 4);
+    expect_no_job(IDLE, "START sampled across the end of a core reset");
+
+    $display("%s: START written while the core is in reset", test_name);
+    assert_between_edges();
+    reset_time = $realtime;
+    rst_n = 0;
+    memory_rst_n = 0;
+    reg_write(CTRL, control(axi_id, START));
+    cfg_cycles(4);
+    rst_n = 1;
+    memory_rst_n = 1;
+    expect_no_job(IDLE, "START written while the core is in reset");
+
+    // After both resets, with rst_n released after the register port has opened
+    $display("%s: STOP and each W1C first sampled at the first edge after both resets", test_name);
+    assert_both_resets();
+    write_at_core_edge(CTRL, control(4'h0, STOP), 5, 1);
+    expect_no_job(IDLE, "STOP first sampled at the first edge after both resets");
+    foreach (clears[i]) begin
+      assert_both_resets();
+      write_at_core_edge(STATUS, clears[i], 5, 1);
+      expect_no_job(IDLE, $sformatf("W1C of 0x%0x first sampled at the first edge after both resets", clears[i]));
+    end
+
+    $display("%s: case written and a START lost while the core is still in reset, START at the first edge", test_name);
+    assert_both_resets();
+    program_case();
+    reg_write(IRQ_EN, 32'h3);
+    reg_write(CTRL, control(axi_id, START));
+    cfg_cycles(4);
+    begin_job(axi_id);
+    write_at_core_edge(CTRL, control(axi_id, START), 5, 1);
+    status_expect(BUSY | DONE | IDLE, BUSY, "START first sampled at the first edge after both resets");
+    wait_irq("job started at the first edge after both resets");
+    status_expect(STATUS_BITS, DONE | IDLE, "job started at the first edge after both resets");
+    check_flows("job started at the first edge after both resets");
+
+    // After cfg_rst_n alone, which keeps the core's status
+    $display("%s: W1C of DONE as the first write after a configuration reset", test_name);
+    pulse_config_reset();
+    write_with_status(STATUS, DONE, DONE | IDLE, "W1C of DONE as the first write after a configuration reset");
+    status_expect(STATUS_BITS, IDLE, "W1C of DONE as the first write after a configuration reset");
+
+    $display("%s: W1C of ERROR as the first write after a configuration reset", test_name);
+    program_case();
+    reg_write(IRQ_EN, 32'h3);
+    u_memory.read_error_burst = 4;
+    u_memory.check_values = 0;
+    start_job();
+    wait_irq("job with a read error");
+    status_expect(STATUS_BITS, ERROR | RD_ERR | IDLE, "job with a read error");
+    u_memory.read_error_burst = 0;
+    u_memory.check_values = 1;
+    pulse_config_reset();
+    write_with_status(STATUS, ERROR, ERROR | RD_ERR | IDLE,
+                      "W1C of ERROR as the first write after a configuration reset");
+    status_expect(STATUS_BITS, RD_ERR | IDLE, "W1C of ERROR as the first write after a configuration reset");
+
+    $display("%s: STOP as the first write after a configuration reset in mid-job", test_name);
+    program_case();
+    reg_write(IRQ_EN, 32'h3);
+    start_job();
+    wait_mid_traffic(20);
+    pulse_config_reset();
+    write_with_status(CTRL, STOP, BUSY, "STOP as the first write after a configuration reset in mid-job");
+    u_memory.issue_closed_at = u_memory.cycle;
+    wait_status(IDLE, IDLE, "STOP as the first write after a configuration reset");
+    status_expect(STATUS_BITS, IDLE, "STOP as the first write after a configuration reset");
+    if (u_memory.masked_written == u_memory.masked_total)
+      fail("every flow byte written before the STOP, so the STOP shows nothing");
+  endtask
+
+  // A START as the first write after cfg_rst_n, with every register at its reset value, and STARTs cut by cfg_rst_n
+  task automatic test_config_start();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit aborted;
+    realtime offered;
+
+    // The interface supports no image size 0 and gives no outcome for it. Check only that the register port still
+    // answers, with irq low as IRQ_EN requires, and that a core reset then returns the block to work.
+    $display("%s: START as the first write after a configuration reset, every register at its reset value", test_name);
+    pulse_config_reset();
+    job_number++;
+    u_memory.start_job(4'h0, 8'h0);
+    u_memory.any_address = 1;
+    u_memory.check_values = 0;
+    u_register_port.start_at_once = 1;
+    reg_write(CTRL, START);
+    check_first_write("START as the first write after a configuration reset");
+    for (int i = 0; i < 4; i++) begin
+      cfg_cycles(40);
+      reg_read(STATUS, data);
+      $display("%s: image size 0, STATUS 0x%08x, %0d read and %0d write bursts", test_name, data,
+               u_memory.job_reads, u_memory.job_writes);
+      if (irq !== 1'b0)
+        fail("irq high with IRQ_EN at its reset value");
+    end
+    check_defaults("after a START with image size 0");
+    pulse_core_reset();
+    cfg_cycles(8);
+    u_memory.any_address = 0;
+    u_memory.check_values = 1;
+    status_expect(STATUS_BITS, IDLE, "core reset after a START with image size 0");
+    program_case();
+    reg_write(IRQ_EN, 32'h3);
+    run_clean_job("job after a START with image size 0 and a core reset");
+
+    // The port closes as the pin falls, so the write is dropped
+    $display("%s: START offered as cfg_rst_n falls", test_name);
+    u_memory.start_job(axi_id, addr_hi);
+    config_reset_pulse = 0;
+    config_reset_delay = 1;
+    @(posedge cfg_clk);
+    #(skew);
+    offered = $realtime;
+    u_register_port.start_at_once = 1;
+    u_register_port.write(CTRL, control(axi_id, START), 4'hF, response, aborted);
+    if (!aborted || u_register_port.last_aw_time > offered || u_register_port.last_w_time > offered)
+      fail("START offered as cfg_rst_n fell was taken");
+    cfg_cycles(8);
+    release_config_reset();
+    reg_write(IRQ_EN, 32'h1);
+    check_first_write("IRQ_EN after a START offered as cfg_rst_n fell");
+    expect_no_job(DONE | IDLE, "START offered as cfg_rst_n fell");
+    reg_expect(CTRL, 32'hFFFF_FFFF, 0, "CTRL after a START offered as cfg_rst_n fell");
+
+    // Take the address one edge before the pin falls and offer the data as it falls. The next write's data has bit 0
+    // set, so that an address kept through the reset would make it a START.
+    $display("%s: START whose address is taken and whose data is offered as cfg_rst_n falls", test_name);
+    config_reset_delay = 2;
+    @(posedge cfg_clk);
+    #(skew);
+    offered = $realtime;
+    u_register_port.start_at_once = 1;
+    u_register_port.data_lag = 1;
+    u_register_port.write(CTRL, control(axi_id, START), 4'hF, response, aborted);
+    if (u_register_port.last_aw_time < offered)
+      fail("address of the START not taken before cfg_rst_n fell, so the case shows nothing");
+    if (!aborted || u_register_port.last_w_time > offered)
+      fail("data of the START offered as cfg_rst_n fell was taken");
+    cfg_cycles(8);
+    release_config_reset();
+    reg_write(IRQ_EN, 32'h1);
+    check_first_write("IRQ_EN after a START cut between its address and its data");
+    expect_no_job(DONE | IDLE, "START cut between its address and its data");
+    reg_expect(CTRL, 32'hFFFF_FFFF, 0, "CTRL after a START cut between its address and its data");
+    reg_expect(IRQ_EN, 32'hFFFF_FFFF, 32'h1, "IRQ_EN after a START cut between its address and its data");
+    check_defaults("after a START cut between its address and its data", 1);
+  endtask
+
+  // Send writes to CTRL back to back, one a cfg_clk cycle, and check that the port took them so
+  task automatic write_commands(input logic [31:0] commands [$], input string what);
+    int stall_percent;
+    bit aborted;
+    stall_percent = u_register_port.stall_percent;
+    u_register_port.stall_percent = 0;
+    u_register_port.batch_count = commands.size();
+    foreach (commands[i]) begin
+      u_register_port.batch_address[i] = CTRL;
+      u_register_port.batch_data[i] = commands[i];
+    end
+    u_register_port.write_batch(0, aborted);
+    u_register_port.stall_percent = stall_percent;
+    foreach (commands[i]) begin
+      if (u_register_port.batch_response[i] !== OKAY)
+        fail($sformatf("%s: write %0d answered %b", what, i, u_register_port.batch_response[i]));
+      if (i > 0 && u_register_port.batch_time[i] - u_register_port.batch_time[i - 1] > 2.5 * period_ns)
+        fail($sformatf("%s: write %0d taken %0.3f ns after the one before", what, i,
+                       u_register_port.batch_time[i] - u_register_port.batch_time[i - 1]));
+    end
+  endtask
+
+  // After STOP and START back to back, expect the START ignored with the engine idle, or a new job from level 4 that
+  // uses the second START's AXI_ID
+  task automatic check_restart(input string what, input bit run_to_end, output bit taken);
+    logic [31:0] data;
+    string outcome;
+    core_cycles(64);
+    reg_read(STATUS, data);
+    taken = data[0] || u_memory.job_reads != 0;
+    outcome = taken ? "taken" : "ignored";
+    $display("%s: %s: START %s, STATUS 0x%08x, %0d read bursts, %0d more of the stopped job", test_name, what,
+             outcome, data, u_memory.job_reads, u_memory.stopped_reads);
+    if (!taken) begin
+      wait_status(IDLE, IDLE, what);
+      status_expect(STATUS_BITS, IDLE, what);
+      if (u_memory.job_writes != 0)
+        fail($sformatf("%s: %0d write bursts after an ignored START", what, u_memory.job_writes));
+    end else if ((data & STATUS_BITS) !== BUSY) begin
+      fail($sformatf("%s: STATUS 0x%08x 64 cycles after the START was taken", what, data));
+    end else if (run_to_end) begin
+      wait_status(BUSY, 0, what);
+      status_expect(STATUS_BITS, DONE | IDLE, what);
+      check_flows(what);
+    end
+  endtask
+
+  // Start the same job again from the same state: a core and memory reset, both random streams restored, and START
+  // written at the same cfg_clk phase, so that the job repeats edge for edge
+  int unsigned replay_memory_rng;
+  int unsigned replay_register_rng;
+
+  task automatic replay_job(output realtime data_time);
+    @(posedge cfg_clk);
+    pulse_core_reset();
+    cfg_cycles(8);
+    u_memory.rng = replay_memory_rng;
+    u_register_port.rng = replay_register_rng;
+    begin_job(axi_id);
+    u_register_port.start_at_once = 1;
+    reg_write(CTRL, control(axi_id, START));
+    data_time = u_register_port.last_w_time;
+  endtask
+
+  // Wait until one cfg_clk cycle before a write's data beat is due, and fail if that is already past
+  task automatic wait_for_data_edge(input realtime due, input string what);
+    if ($realtime > due - 2.0 * period_ns) begin
+      fail($sformatf("%s: data beat due at %t, already past", what, due));
+      end_run();
+    end
+    while ($realtime < due - 2.0 * period_ns - 0.001)
+      @(posedge cfg_clk);
+    #(skew);
+  endtask
+
+  // Give the clk edges from one time to a later one
+  function automatic int edges_between(input realtime first, input realtime last);
+    return int'((last - first) / period_ns);
+  endfunction
+
+  // START, STOP in the tiles state of the new job, and START with another AXI_ID, back to back
+  task automatic test_stop_start();
+    logic [31:0] commands [$];
+    logic [3:0] other_id;
+    bit taken;
+    other_id = axi_id ^ 4'h5;
+
+    // The STOP is first sampled two edges after the START, in the tiles state of the new job. No pulse from the
+    // register port can be first sampled in the size state, one edge after the START.
+    $display("%s: START, STOP and START with AXI_ID %0h back to back", test_name, other_id);
+    begin_job(other_id);
+    u_memory.stopped_id_valid = 1;
+    u_memory.stopped_id = axi_id;
+    u_memory.stopped_at = u_memory.cycle;
+    commands = '{control(axi_id, START), control(axi_id, STOP), control(other_id, START)};
+    write_commands(commands, "START, STOP and START");
+    check_restart("START, STOP and START back to back", 1, taken);
+    reg_write(CTRL, control(axi_id, 0));
+  endtask
+
+  // STOP swept across the end of level 4, each followed at once by START with another AXI_ID
+  task automatic test_stop_sweep();
+    logic [31:0] commands [$];
+    logic [3:0] other_id;
+    realtime data_time;
+    realtime due;
+    int unsigned memory_stream;
+    int unsigned register_stream;
+    int request;
+    int response;
+    bit taken;
+    other_id = axi_id ^ 4'h5;
+
+    // Place the STOP across the end of level 4, where the sequencer sizes and counts level 3. An unstopped pass finds
+    // the first read request of level 3, once every write of level 4 is answered, and the STOP is swept over the 32
+    // edges before it.
+    register_stream = u_register_port.rng;
+    memory_stream = u_memory.rng;
+    find_level_request(memory_stream, register_stream, request, response);
+    for (int sample = request - 32 + 1 - request % 2; sample <= request; sample += 2) begin
+      $display("%s: STOP first sampled %0d edges before level 3's first read request, then START with AXI_ID %0h",
+               test_name, request - sample, other_id);
+      replay_job(data_time);
+      due = data_time + (sample - 3) * period_ns;
+      wait_for_data_edge(due, "STOP across the end of level 4");
+      if (edges_between(data_time, u_memory.level_response_time[4]) != response)
+        fail("level 4 answered at another edge than in the first pass, so the job did not repeat");
+      begin_job(other_id);
+      u_memory.stopped_id_valid = 1;
+      u_memory.stopped_id = axi_id;
+      u_memory.stopped_at = u_memory.cycle;
+      commands = '{control(axi_id, STOP), control(other_id, START)};
+      write_commands(commands, "STOP and START");
+      if (edges_between(data_time, u_register_port.batch_time[0]) != sample - 3)
+        fail($sformatf("STOP data taken at %t, placed at %t", u_register_port.batch_time[0], due));
+      check_restart($sformatf("STOP %0d edges before the request", request - sample), sample + 2 > request, taken);
+    end
+    reg_write(CTRL, control(axi_id, 0));
+  endtask
+
+  // Replay the job until level 3 requests its first read, and give that edge and the edge of level 4's last write
+  // response, counted from the START's data beat
+  task automatic find_level_request(input int unsigned memory_stream, input int unsigned register_stream,
+                                    output int request, output int response);
+    realtime data_time;
+    longint limit;
+    replay_memory_rng = memory_stream;
+    replay_register_rng = register_stream;
+    replay_job(data_time);
+    limit = u_memory.cycle + job_timeout();
+    do begin
+      @(posedge clk);
+      if (u_memory.cycle > limit) begin
+        fail("no read request after level 4");
+        end_run();
+      end
+    end while (!(u_memory.level_done(4) && m_axi_arvalid === 1'b1));
+    request = edges_between(data_time, $realtime);
+    response = edges_between(data_time, u_memory.level_response_time[4]);
+    $display("%s: level 4 answered %0d edges after the START's data beat, level 3's first read request seen at %0d",
+             test_name, response, request);
+  endtask
+
+  // START swept across the end of a job that a write error stopped. Each pass replays the job, and the first finds
+  // the edge at which irq rises for ERROR.
+  task automatic test_error_restart();
+    int offsets [5] = '{-5, -3, -1, 1, 3};
+    realtime data_time;
+    realtime due;
+    int irq_edge;
+    bit taken;
+    string outcome;
+    logic [31:0] data;
+    $display("%s: SLVERR on write burst %0d, START placed around the end of the drain", test_name, restart_burst);
+    reg_write(IRQ_EN, 32'h3);
+    replay_memory_rng = u_memory.rng;
+    replay_register_rng = u_register_port.rng;
+    u_memory.write_error_burst = restart_burst;
+    u_memory.check_values = 0;
+    irq_rise_time = -1.0;
+    replay_job(data_time);
+    wait_irq("job with a write error");
+    status_expect(STATUS_BITS, ERROR | WR_ERR | IDLE, "job with a write error");
+    irq_edge = edges_between(data_time, irq_rise_time);
+    $display("%s: irq rises %0d edges after the START's data beat", test_name, irq_edge);
+
+    // irq rises at the first cfg_clk edge after the drain ends, so a START first sampled one edge before it may find
+    // the sequencer idle or not. Earlier ones are ignored and later ones taken.
+    foreach (offsets[i]) begin
+      $display("%s: START first sampled %0d edges from the rise of irq", test_name, offsets[i]);
+      u_memory.write_error_burst = restart_burst;
+      u_memory.check_values = 0;
+      irq_rise_time = -1.0;
+      replay_job(data_time);
+      due = data_time + (irq_edge + offsets[i] - 3) * period_ns;
+      wait_for_data_edge(due, "START around the end of a drain");
+      begin_job(axi_id);
+      u_memory.write_error_burst = 0;
+      u_memory.check_values = 1;
+      u_register_port.start_at_once = 1;
+      reg_write(CTRL, control(axi_id, START));
+      if (edges_between(data_time, u_register_port.last_w_time) != irq_edge + offsets[i] - 3)
+        fail($sformatf("START data taken at %t, placed at %t", u_register_port.last_w_time, due));
+      while ($realtime < data_time + (irq_edge + 64) * period_ns || $realtime < due + 64 * period_ns)
+        @(posedge cfg_clk);
+      #(skew);
+      reg_read(STATUS, data);
+      taken = data[0] || u_memory.job_reads != 0;
+      outcome = taken ? "taken" : "ignored";
+      $display("%s: START at %0d: %s, STATUS 0x%08x, %0d read bursts, irq rose at edge %0d", test_name, offsets[i],
+               outcome, data, u_memory.job_reads,
+               irq_rise_time < data_time ? -1 : edges_between(data_time, irq_rise_time));
+      if (taken && (data & STATUS_BITS) !== BUSY)
+        fail($sformatf("STATUS 0x%08x 64 cycles after a START that was taken", data));
+      if (!(taken && offsets[i] == -1) &&
+          (irq_rise_time < data_time || edges_between(data_time, irq_rise_time) != irq_edge))
+        fail($sformatf("irq did not rise at edge %0d of the replayed job, so the job did not repeat", irq_edge));
+      if (offsets[i] < -1 && taken)
+        fail($sformatf("START first sampled %0d edges before irq rose was taken while the job drained",
+                       -offsets[i]));
+      if (offsets[i] > 0 && !taken)
+        fail($sformatf("START first sampled %0d edges after irq rose was ignored", offsets[i]));
+      if (!taken && (data & STATUS_BITS) !== (ERROR | WR_ERR | IDLE))
+        fail($sformatf("STATUS 0x%08x after an ignored START", data));
+      if (taken && i == $size(offsets) - 1) begin
+        wait_status(BUSY, 0, "job started after a write error");
+        status_expect(STATUS_BITS, DONE | IDLE, "job started after a write error");
+        check_flows("job started after a write error");
+      end
+    end
+  endtask
+
+  function automatic void split_tests(input string list);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+  endfunction
+
   // Read the run's settings
   task automatic read_settings();
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
+    split_tests(test_name);
+    test_name = tests[0];
     case_name = test_name;
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("case_dir=%s", case_dir));
@@ -1436,6 +1952,7 @@
     void'($value$plusargs("axi_id=%h", axi_id));
     void'($value$plusargs("addr_hi=%h", addr_hi));
     void'($value$plusargs("fill_stops=%d", fill_stops));
+    void'($value$plusargs("restart_burst=%d", restart_burst));
     skew = period_ns * 0.1;
     u_register_port.skew = skew;
     u_memory.rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
@@ -1472,19 +1989,29 @@
     load_case();
     program_case();
     reg_write(IRQ_EN, 32'h3);
-    case (test_name)
-      "workload": test_throughput();
-      "busy": test_busy_requests();
-      "cfg_reset": test_config_reset();
-      "core_reset": test_core_reset();
-      "stop_reset": test_stop_reset();
-      "sizes": test_repeated_start();
-      "flat": test_config_reset_status();
-      "read_error": test_read_error();
-      "write_error": test_write_error();
-      "done_race": test_done_race();
-      default: run_clean_job(case_name);
-    endcase
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      if (i > 0)
+        restart_scenario();
+      case (test_name)
+        "workload": test_throughput();
+        "busy": test_busy_requests();
+        "cfg_reset": test_config_reset();
+        "core_reset": test_core_reset();
+        "stop_reset": test_stop_reset();
+        "sizes": test_repeated_start();
+        "flat": test_config_reset_status();
+        "read_error": test_read_error();
+        "write_error": test_write_error();
+        "done_race": test_done_race();
+        "first_edge": test_first_edge();
+        "config_start": test_config_start();
+        "stop_start": test_stop_start();
+        "stop_sweep": test_stop_sweep();
+        "error_restart": test_error_restart();
+        default: run_clean_job(case_name);
+      endcase
+    end
     end_run();
   end
 
