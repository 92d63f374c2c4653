--- a/tb/models/fakeram7_64x256.sv
+++ b/tb/models/fakeram7_64x256.sv
@@ -18,14 +18,17 @@
   end
 
   // Fail on a clock edge without an access once the macro has been used, because its clock gate is enabled by
-  // ce_in alone. Scan shift clocks the macro with ce_in held low and never uses it, so it is not checked there.
+  // ce_in alone. The gate passes every edge in scan shift, which runs at the tester's clock of about 100 MHz, so an
+  // edge 5 ns or more after the one before is not checked. The model sees no test pin.
   bit used = 0;
+  realtime last_edge = 0.0;
 
   always @(posedge clk) begin
-    macro_clock_with_access: assert (ce_in === 1'b1 || !used)
+    macro_clock_with_access: assert (ce_in === 1'b1 || !used || $realtime - last_edge >= 5.0)
       else $error("%m: clock edge with ce_in %b, so the macro's clock gate passed an idle cycle", ce_in);
     if (ce_in === 1'b1)
       used <= 1'b1;
+    last_edge = $realtime;
   end
 
   // write replaces the word, read is registered
--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -18,14 +18,17 @@
   end
 
   // Fail on a clock edge without an access once the macro has been used, because its clock gate is enabled by
-  // ce_in alone. Scan shift clocks the macro with ce_in held low and never uses it, so it is not checked there.
+  // ce_in alone. The gate passes every edge in scan shift, which runs at the tester's clock of about 100 MHz, so an
+  // edge 5 ns or more after the one before is not checked. The model sees no test pin.
   bit used = 0;
+  realtime last_edge = 0.0;
 
   always @(posedge clk) begin
-    macro_clock_with_access: assert (ce_in === 1'b1 || !used)
+    macro_clock_with_access: assert (ce_in === 1'b1 || !used || $realtime - last_edge >= 5.0)
       else $error("%m: clock edge with ce_in %b, so the macro's clock gate passed an idle cycle", ce_in);
     if (ce_in === 1'b1)
       used <= 1'b1;
+    last_edge = $realtime;
   end
 
   // write or read a word
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -18,14 +18,17 @@
   end
 
   // Fail on a clock edge without an access once the macro has been used, because its clock gate is enabled by
-  // ce_in alone. Scan shift clocks the macro with ce_in held low and never uses it, so it is not checked there.
+  // ce_in alone. The gate passes every edge in scan shift, which runs at the tester's clock of about 100 MHz, so an
+  // edge 5 ns or more after the one before is not checked. The model sees no test pin.
   bit used = 0;
+  realtime last_edge = 0.0;
 
   always @(posedge clk) begin
-    macro_clock_with_access: assert (ce_in === 1'b1 || !used)
+    macro_clock_with_access: assert (ce_in === 1'b1 || !used || $realtime - last_edge >= 5.0)
       else $error("%m: clock edge with ce_in %b, so the macro's clock gate passed an idle cycle", ce_in);
     if (ce_in === 1'b1)
       used <= 1'b1;
+    last_edge = $realtime;
   end
 
   // write or read a word
--- a/tb/models/fakeregfile_128x64.sv
+++ b/tb/models/fakeregfile_128x64.sv
@@ -21,22 +21,27 @@
   end
 
   // Fail on a port clock edge without an access once the port has been used, because each port's clock gate is
-  // enabled by that port's enable alone. Scan shift clocks both ports with the enables held low and never uses them.
+  // enabled by that port's enable alone. Both gates pass every edge in scan shift, which runs at the tester's clock
+  // of about 100 MHz, so an edge 5 ns or more after the one before is not checked. The model sees no test pin.
   bit written = 0;
   bit read = 0;
+  realtime last_write_edge = 0.0;
+  realtime last_read_edge = 0.0;
 
   always @(posedge wclk) begin
-    write_clock_with_access: assert (wen_in === 1'b1 || !written)
+    write_clock_with_access: assert (wen_in === 1'b1 || !written || $realtime - last_write_edge >= 5.0)
       else $error("%m: write clock edge with wen_in %b, so the write port's gate passed an idle cycle", wen_in);
     if (wen_in === 1'b1)
       written <= 1'b1;
+    last_write_edge = $realtime;
   end
 
   always @(posedge rclk) begin
-    read_clock_with_access: assert (ren_in === 1'b1 || !read)
+    read_clock_with_access: assert (ren_in === 1'b1 || !read || $realtime - last_read_edge >= 5.0)
       else $error("%m: read clock edge with ren_in %b, so the read port's gate passed an idle cycle", ren_in);
     if (ren_in === 1'b1)
       read <= 1'b1;
+    last_read_edge = $realtime;
   end
 
   // write through the bit mask
--- a/tb/ofe_axi_mem.sv
+++ b/tb/ofe_axi_mem.sv
@@ -36,12 +36,14 @@
   localparam int WRITE_BUFFER = 16;
   localparam int MAX_READS = 64;
   localparam int DRAIN_MARGIN = 32;
+  localparam int ISSUE_BOUND = 8;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
   localparam int FAULT_SLVERR = 1;
   localparam int FAULT_DECERR = 2;
   localparam int FAULT_ID = 3;
+  localparam int FAULT_BEAT = 4;
 
   // storage and the case's expected result
   logic [127:0] mem [0:WORDS-1];
@@ -87,6 +89,19 @@
   logic [3:0]  stopped_id = 4'h0;
   longint      stopped_at = 0;
 
+  // Times of the clk edges at which the core first samples a STOP or a START, as the register port took them
+  realtime     stop_samples [$];
+  realtime     start_samples [$];
+
+  // back-pressure and faults of single scenarios
+  int          beat_stall_percent = -1;
+  bit          hold_arready = 0;
+  bit          hold_wready = 0;
+  bit          data_after_address = 0;
+  int          seam_error_read = 0;
+  int          seam_error_beat = 0;
+  int          write_error_reads = 0;
+
   // state read by the testbench
   int          errors = 0;
   longint      cycle = 0;
@@ -103,6 +118,22 @@
   int          watched_beats = 0;
   int          stopped_reads = 0;
   realtime     level_response_time [1:4];
+  int          beats_taken = 0;
+  logic [15:0] last_beat_strobe = '0;
+  int          seam_reads = 0;
+  bit          write_error_sent = 0;
+
+  // read requests offered while nothing was outstanding: the edge's time and the address
+  realtime     quiet_request_time [$];
+  logic [39:0] quiet_request_address [$];
+
+  // Edge of the STOP's first sample or of the error response after which issue must end, -1 while it may go on
+  longint      closed_at = -1;
+  string       close_cause = "";
+  bit          late_request_seen = 0;
+  bit          late_beat_seen = 0;
+  bit          ready_low_seen = 0;
+  bit          early_start_seen = 0;
 
   // flow bytes of each tile, and the cycle in which its last one was written
   int          tile_bytes [int];
@@ -173,6 +204,12 @@
     return (next_random() % 100) < stall_percent;
   endfunction
 
+  function automatic bit beat_stall();
+    if (beat_stall_percent < 0)
+      return stall();
+    return (next_random() % 100) < beat_stall_percent;
+  endfunction
+
   function automatic void fail(input string message);
     errors++;
     $display("ERROR %t cycle %0d memory: %s", $realtime, cycle, message);
@@ -230,6 +267,11 @@
     watched_beats = 0;
     stopped_id_valid = 0;
     stopped_reads = 0;
+    seam_reads = 0;
+    write_error_sent = 0;
+    early_start_seen = 0;
+    quiet_request_time.delete();
+    quiet_request_address.delete();
     for (int l = 1; l <= 4; l++) begin
       flow_read_seen[l] = 0;
       level_response_time[l] = -1.0;
@@ -405,6 +447,15 @@
     end
   endtask
 
+  function automatic int stopped_reads_outstanding();
+    int count;
+    count = 0;
+    for (int i = 0; i < read_count; i++)
+      if (read_request_id[(read_head + i) % QUEUE] == stopped_id)
+        count++;
+    return count;
+  endfunction
+
   // Accept a read burst
   task automatic accept_read();
     int word;
@@ -418,6 +469,11 @@
       job_reads++;
       if (m_axi_arid != job_id)
         fail($sformatf("read burst with ID %0d, AXI_ID is %0d", m_axi_arid, job_id));
+      if (stopped_id_valid && stopped_id != job_id && stopped_reads_outstanding() > 0 && !early_start_seen) begin
+        early_start_seen = 1;
+        fail($sformatf("read burst of the new job while %0d of the stopped job are outstanding, so BUSY fell early",
+                       stopped_reads_outstanding()));
+      end
     end
     if (!address_ok("read", m_axi_araddr, m_axi_arlen))
       word = -1;
@@ -454,6 +510,13 @@
       read_error_taken = job_reads;
       read_errors_left = read_error_bursts - 1;
     end
+
+    // Count the four-beat seam reads and fail one beat of the chosen one
+    if (word >= 0 && in_seam(m_axi_araddr[31:0]) && m_axi_arlen == 8'd3) begin
+      seam_reads++;
+      if (fault == 0 && seam_error_read != 0 && seam_reads == seam_error_read)
+        fault = FAULT_BEAT;
+    end
     read_word[read_tail] = word;
     read_length[read_tail] = int'(m_axi_arlen) + 1;
     read_due[read_tail] = cycle + read_latency - 1;
@@ -538,7 +601,63 @@
     last_response_time = $realtime;
   endtask
 
+  // Note the edge after which issue must end, unless an earlier one is already noted
+  function automatic void close_issue(input string cause);
+    if (closed_at < 0) begin
+      closed_at = cycle;
+      close_cause = cause;
+      late_request_seen = 0;
+      late_beat_seen = 0;
+      ready_low_seen = 0;
+    end
+  endfunction
+
+  // Take the STOP and START samples of this edge. The core takes a START only with nothing outstanding, so only a
+  // START sampled while the port is quiet lets issue go on.
+  function automatic void take_samples();
+    bit quiet;
+    quiet = reads_outstanding == 0 && writes_outstanding == 0 && m_axi_arvalid !== 1'b1 && m_axi_awvalid !== 1'b1 &&
+            m_axi_wvalid !== 1'b1;
+    while (stop_samples.size() > 0 && stop_samples[0] < $realtime + 0.01) begin
+      void'(stop_samples.pop_front());
+      close_issue("the STOP's first sample");
+    end
+    while (start_samples.size() > 0 && start_samples[0] < $realtime + 0.01) begin
+      void'(start_samples.pop_front());
+      if (quiet)
+        closed_at = -1;
+    end
+  endfunction
+
+  // Check that nothing new is offered, and every response is taken, from ISSUE_BOUND edges after issue ended. A valid
+  // or ready first seen at this edge was driven from the edge before, so it counts at that edge.
+  function automatic void check_issue_bound();
+    longint late;
+    late = cycle - 1 - closed_at;
+    if (closed_at < 0 || late <= ISSUE_BOUND)
+      return;
+    if (m_axi_arvalid === 1'b1 && !ar_waiting && !late_request_seen) begin
+      late_request_seen = 1;
+      fail($sformatf("read request 0x%010x offered %0d edges after %s", m_axi_araddr, late, close_cause));
+    end
+    if (m_axi_awvalid === 1'b1 && !aw_waiting && !late_request_seen) begin
+      late_request_seen = 1;
+      fail($sformatf("write request 0x%010x offered %0d edges after %s", m_axi_awaddr, late, close_cause));
+    end
+    if (m_axi_wvalid === 1'b1 && !w_waiting && m_axi_wstrb != 0 && !late_beat_seen) begin
+      late_beat_seen = 1;
+      fail($sformatf("write beat with strobes 0x%04x offered %0d edges after %s", m_axi_wstrb, late, close_cause));
+    end
+    if (((reads_outstanding != 0 && m_axi_rready !== 1'b1) || (writes_outstanding != 0 && m_axi_bready !== 1'b1)) &&
+        !ready_low_seen) begin
+      ready_low_seen = 1;
+      fail($sformatf("rready %b and bready %b with %0d reads and %0d writes outstanding, %0d edges after %s",
+                     m_axi_rready, m_axi_bready, reads_outstanding, writes_outstanding, late, close_cause));
+    end
+  endfunction
+
   task automatic clear_state();
+    closed_at = -1;
     read_head = 0;
     read_tail = 0;
     read_count = 0;
@@ -601,6 +720,7 @@
     bit ar_handshake, aw_handshake, w_handshake, b_handshake, r_handshake;
     bit held;
     cycle++;
+    take_samples();
 
     // Check the manager's handshake outputs while the core is in reset
     if (!core_rst_n) begin
@@ -685,6 +805,12 @@
           fail("bready low while draining writes after the stop or error");
       end
 
+      check_issue_bound();
+      if (m_axi_arvalid === 1'b1 && !ar_waiting && reads_outstanding == 0 && writes_outstanding == 0) begin
+        quiet_request_time.push_back($realtime);
+        quiet_request_address.push_back(m_axi_araddr);
+      end
+
       // Take requests
       if (ar_handshake)
         accept_read();
@@ -696,6 +822,8 @@
         w_last[w_tail] = m_axi_wlast;
         w_tail = (w_tail + 1) % WRITE_BUFFER;
         w_count++;
+        beats_taken++;
+        last_beat_strobe = m_axi_wstrb;
       end
       if (aw_handshake || w_handshake)
         last_write_cycle = cycle;
@@ -705,6 +833,8 @@
 
       // Retire responses that were taken
       if (b_handshake) begin
+        if (m_axi_bresp[1] || m_axi_bid != response_id[b_head])
+          close_issue("the write error response");
         if (m_axi_bresp != OKAY && issue_closed_at >= 0)
           drain_errors++;
         if (m_axi_bresp != OKAY && issue_closed_at < 0)
@@ -712,6 +842,8 @@
         retire_write();
       end
       if (r_handshake) begin
+        if (m_axi_rresp[1] || m_axi_rid != read_request_id[read_head])
+          close_issue("the read error response");
         if ((m_axi_rresp != OKAY || m_axi_rid != read_request_id[read_head]) && issue_closed_at >= 0 &&
             issue_closed_at != cycle)
           drain_errors++;
@@ -742,9 +874,9 @@
       w_last_before = m_axi_wlast;
 
       // Drive ready with random back-pressure
-      m_axi_arready <= !stall() && read_count < QUEUE - 1;
+      m_axi_arready <= !stall() && read_count < QUEUE - 1 && !hold_arready;
       m_axi_awready <= !stall() && aw_count < QUEUE - 1;
-      m_axi_wready <= !stall() && w_count < WRITE_BUFFER - 2;
+      m_axi_wready <= !stall() && w_count < WRITE_BUFFER - 2 && !hold_wready && (!data_after_address || aw_count > 0);
 
       // Fail the next read burst due while a write burst has only part of its data
       if (read_error_on_half_write && read_error_burst != 0 && read_error_taken == 0 && job_reads >= read_error_burst &&
@@ -758,13 +890,14 @@
 
       // Present the next read beat once its round trip has passed
       if (!(m_axi_rvalid && !m_axi_rready)) begin
-        if (read_count > 0 && cycle >= read_due[read_head] && !stall()) begin
+        if (read_count > 0 && cycle >= read_due[read_head] && !beat_stall()) begin
           m_axi_rvalid <= 1;
           m_axi_rid <= read_fault[read_head] == FAULT_ID ? ~read_request_id[read_head] : read_request_id[read_head];
           m_axi_rdata <= read_word[read_head] >= 0 && read_word[read_head] + read_beat < WORDS ?
                          mem[read_word[read_head] + read_beat] : '0;
           m_axi_rresp <= read_fault[read_head] == FAULT_SLVERR ? SLVERR :
-                         read_fault[read_head] == FAULT_DECERR ? DECERR : OKAY;
+                         read_fault[read_head] == FAULT_DECERR ? DECERR :
+                         read_fault[read_head] == FAULT_BEAT && read_beat == seam_error_beat ? SLVERR : OKAY;
           m_axi_rlast <= read_beat == read_length[read_head] - 1;
         end else begin
           m_axi_rvalid <= 0;
@@ -778,6 +911,11 @@
       responses_held = held ? b_count : 0;
       if (!(m_axi_bvalid && !m_axi_bready)) begin
         if (b_count > 0 && cycle >= b_due[b_head] && !held && !stall()) begin
+          // Fail the first write response offered with the given number of reads outstanding
+          if (write_error_reads != 0 && !write_error_sent && reads_outstanding >= write_error_reads) begin
+            b_failed[b_head] = 1;
+            write_error_sent = 1;
+          end
           m_axi_bvalid <= 1;
           m_axi_bid <= response_id[b_head];
           m_axi_bresp <= b_failed[b_head] || (fail_writes_after_error && issue_closed_at >= 0) ? SLVERR : OKAY;
--- a/tb/ofe_axil_driver.sv
+++ b/tb/ofe_axil_driver.sv
@@ -31,6 +31,7 @@
   bit          hold_responses = 0;
   realtime     skew = 0.1;
   int          access_limit = 2000;
+  bit          scan_shift = 0;
 
   // accesses sent back to back, set and read by the testbench
   localparam int BATCH = 8;
@@ -303,7 +304,11 @@
   // Watch the subordinate's side of every handshake
   always @(posedge cfg_clk) begin
     cycle++;
-    if (!cfg_rst_n) begin
+    if (scan_shift) begin
+      // Scan shift moves the port's registers through the chains, so its outputs carry no transfer
+      b_waiting = 0;
+      r_waiting = 0;
+    end else if (!cfg_rst_n) begin
       reset_edges++;
       if ((first_reset_done || reset_edges > 1) &&
           (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
--- a/tb/schorl_ofe_tb.sv
+++ b/tb/schorl_ofe_tb.sv
@@ -208,6 +208,7 @@
   longint      timeout_cycles = 3000000;
   int          fill_stops = 0;
   int          restart_burst = 3;
+  int unsigned scenario_rng = 1;
 
   // Interior level-1 tiles that the tile time must be measured over
   localparam int MIN_TILE_SAMPLES = 32;
@@ -230,24 +231,38 @@
   realtime     irq_rise_time = -1.0;
 
   // Generate clk and cfg_clk with cfg_clk rising on every second rising edge of clk
+  // For scan shift the generator passes one rising edge in twelve, for the tester's clock of about 100 MHz, and
+  // keeps every edge on the core clock's grid.
+  bit shift_clock = 0;
+  int edge_count = 0;
+
   initial begin
     if ($value$plusargs("period_ns=%f", period_ns) == 0)
       period_ns = 0.842;
     forever begin
       #(period_ns / 2.0);
-      clk = 1;
-      cfg_clk = !cfg_clk;
+      if (!shift_clock || edge_count % 12 == 0) begin
+        clk = 1;
+        cfg_clk = !cfg_clk;
+      end
+      edge_count++;
       #(period_ns / 2.0);
       clk = 0;
     end
   end
 
-  // Check that outputs move only on clk edges, or as a reset asserts, since every port is registered
+  // test_mode is static and reaches the ports' handshake gates directly, so after scan shift, with the registers
+  // behind those gates holding shifted data, an output may move at the instant that test_mode changes
+  realtime test_mode_time = -1.0;
+
+  // Check that outputs move only on clk edges, as a reset asserts or as test_mode changes, since every port is
+  // registered
   function automatic void check_output_time(input string port);
     realtime phase;
     phase = $realtime - period_ns / 2.0;
     phase = phase - period_ns * $floor(phase / period_ns + 0.5);
-    if ($realtime > period_ns && $realtime != reset_time && (phase > 0.001 || phase < -0.001))
+    if ($realtime > period_ns && $realtime != reset_time && $realtime != test_mode_time &&
+        (phase > 0.001 || phase < -0.001))
       fail($sformatf("%s output moved between clock edges, so it follows an input through logic", port));
   endfunction
 
@@ -302,6 +317,34 @@
                      s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
   end
 
+  // Follow the commands that the register port takes. The core first samples a START or STOP pulse three clk edges
+  // after the cfg_clk edge at which the port holds both the write's address and its data, so the memory is told that
+  // edge, from which it counts the end of issue. A configuration reset drops a write that is still incomplete.
+  logic [11:0] taken_address [$];
+  logic [31:0] taken_data [$];
+
+  always @(posedge cfg_clk) begin
+    logic [11:0] address;
+    logic [31:0] data;
+    if (!cfg_rst_n) begin
+      taken_address.delete();
+      taken_data.delete();
+    end else begin
+      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
+        taken_address.push_back(s_axil_awaddr);
+      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
+        taken_data.push_back(s_axil_wstrb[0] ? s_axil_wdata : 32'h0);
+      while (taken_address.size() > 0 && taken_data.size() > 0) begin
+        address = taken_address.pop_front();
+        data = taken_data.pop_front();
+        if (address == CTRL && data[1])
+          u_memory.stop_samples.push_back($realtime + 3.0 * period_ns);
+        if (address == CTRL && data[0])
+          u_memory.start_samples.push_back($realtime + 3.0 * period_ns);
+      end
+    end
+  end
+
   // Wait for clock edges, then move off the edge so that drives never race the design's flops
   task automatic cfg_cycles(input int count);
     repeat (count) @(posedge cfg_clk);
@@ -313,6 +356,14 @@
     #(skew);
   endtask
 
+  // Draw a number from low to high for a scenario. The stream is its own, so that the ports' streams stay as they were.
+  function automatic int scenario_random(input int low, input int high);
+    scenario_rng ^= scenario_rng << 13;
+    scenario_rng ^= scenario_rng >> 17;
+    scenario_rng ^= scenario_rng << 5;
+    return low + int'(scenario_rng % (high - low + 1));
+  endfunction
+
   function automatic void fail(input string message);
     errors++;
     $display("ERROR %t: %s", $realtime, message);
@@ -1001,6 +1052,7 @@
     status_expect(STATUS_BITS, ERROR | RD_ERR | IDLE, "STATUS after a configuration reset alone, ERROR and RD_ERR kept");
 
     check_defaults("after a configuration reset alone with ERROR set");
+    test_seam_error_drain();
   endtask
 
   // Configuration reset in mid-job and at the job's last write response
@@ -1383,6 +1435,7 @@
     u_memory.fail_writes_after_error = 1;
     run_failing_job("read error", RD_ERR);
     run_job_after_error("read error");
+    test_error_status_in_drain();
   endtask
 
   // SLVERR on a write, a read response with a foreign ID, then a clean job
@@ -1443,6 +1496,7 @@
         if (delta[i] < delta[j] && !done[i] && done[j])
           fail($sformatf("DONE cleared by a W1C %0d cycles after the end but kept by one %0d cycles after", delta[i],
                          delta[j]));
+    test_stop_held_beat();
   endtask
 
   // Put a scenario that follows another in the same run on a known footing
@@ -1612,6 +1666,7 @@
     status_expect(STATUS_BITS, IDLE, "STOP as the first write after a configuration reset");
     if (u_memory.masked_written == u_memory.masked_total)
       fail("every flow byte written before the STOP, so the STOP shows nothing");
+    test_stop_held_request();
   endtask
 
   // A START as the first write after cfg_rst_n, with every register at its reset value, and STARTs cut by cfg_rst_n
@@ -1691,6 +1746,7 @@
     reg_expect(CTRL, 32'hFFFF_FFFF, 0, "CTRL after a START cut between its address and its data");
     reg_expect(IRQ_EN, 32'hFFFF_FFFF, 32'h1, "IRQ_EN after a START cut between its address and its data");
     check_defaults("after a START cut between its address and its data", 1);
+    test_scan_after_use();
   endtask
 
   // Send writes to CTRL back to back, one a cfg_clk cycle, and check that the port took them so
@@ -1805,6 +1861,7 @@
     int response;
     bit taken;
     other_id = axi_id ^ 4'h5;
+    test_stop_before_quiet_read();
 
     // Place the STOP across the end of level 4, where the sequencer sizes and counts level 3. An unstopped pass finds
     // the first read request of level 3, once every write of level 4 is answered, and the STOP is swept over the 32
@@ -1833,6 +1890,132 @@
     reg_write(CTRL, control(axi_id, 0));
   endtask
 
+  // Poll STATUS until BUSY falls after a STOP or an error, and expect the given status and nothing outstanding then
+  task automatic wait_drain_end(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    longint limit;
+    limit = u_memory.cycle + job_timeout();
+    do begin
+      if (u_memory.cycle > limit) begin
+        fail($sformatf("%s: STATUS stays 0x%08x", what, data));
+        end_run();
+      end
+      u_register_port.start_at_once = 1;
+      reg_read(STATUS, data);
+    end while (data[0] !== 1'b0);
+    if ((data & STATUS_BITS) !== expected)
+      fail($sformatf("%s: STATUS 0x%08x as BUSY fell, expected 0x%08x", what, data, expected));
+    if (u_memory.reads_outstanding != 0 || u_memory.writes_outstanding != 0)
+      fail($sformatf("%s: BUSY fell with %0d reads and %0d writes outstanding", what, u_memory.reads_outstanding,
+                     u_memory.writes_outstanding));
+  endtask
+
+  // Write START as soon as the stopped job has ended, and run the new job to its end or check that it runs
+  task automatic start_after_stop(input logic [3:0] id, input bit run_to_end, input string what);
+    logic [31:0] data;
+    begin_job(id);
+    u_memory.stopped_id_valid = id != axi_id;
+    u_memory.stopped_id = axi_id;
+    u_memory.stopped_at = u_memory.cycle;
+    u_register_port.start_at_once = 1;
+    reg_write(CTRL, control(id, START));
+    if (run_to_end) begin
+      wait_irq(what);
+      status_expect(STATUS_BITS, DONE | IDLE, what);
+      check_flows(what);
+    end else begin
+      core_cycles(96);
+      reg_read(STATUS, data);
+      if ((data & STATUS_BITS) !== BUSY || u_memory.job_reads == 0)
+        fail($sformatf("%s: STATUS 0x%08x and %0d read bursts 96 cycles after the START", what, data,
+                       u_memory.job_reads));
+    end
+  endtask
+
+  // STOP first sampled just before a read request that the engine offers with nothing outstanding, then START as soon
+  // as BUSY reads 0. The drain must also wait for a request that the read manager takes at the edge where it would end.
+  localparam int RECORD_EDGES = 13000;
+
+  task automatic test_stop_before_quiet_read();
+    logic [31:0] commands [$];
+    logic [3:0] other_id;
+    realtime data_time;
+    realtime due;
+    int request_edge [$];
+    logic [39:0] request_address [$];
+    int chosen [$];
+    int request;
+    int level;
+    int passes;
+    string what;
+    other_id = axi_id ^ 4'h5;
+    reg_write(IRQ_EN, 32'h3);
+
+    // Record the quiet read requests of one pass, up to the first tiles of level 2
+    u_memory.read_latency = scenario_random(20, 60);
+    replay_memory_rng = u_memory.rng;
+    replay_register_rng = u_register_port.rng;
+    replay_job(data_time);
+    while (edges_between(data_time, $realtime) < RECORD_EDGES && irq !== 1'b1)
+      @(posedge clk);
+    foreach (u_memory.quiet_request_time[i])
+      request_edge.push_back(edges_between(data_time, u_memory.quiet_request_time[i]));
+    request_address = u_memory.quiet_request_address;
+    $display("%s: %0d read requests offered with nothing outstanding in the first %0d edges, round trip %0d cycles",
+             test_name, request_edge.size(), RECORD_EDGES, u_memory.read_latency);
+
+    // Choose the job's first read, the first read of a level's starting flow, the first seam read and the last
+    // starting-flow read of a later tile
+    chosen.push_back(0);
+    foreach (request_address[i]) begin
+      level = u_memory.flow_level(request_address[i][31:0]);
+      if (level != 0 && level < 4) begin
+        chosen.push_back(i);
+        break;
+      end
+    end
+    foreach (request_address[i]) begin
+      if (u_memory.in_seam(request_address[i][31:0])) begin
+        chosen.push_back(i);
+        break;
+      end
+    end
+    for (int i = request_address.size() - 1; i > 0; i--) begin
+      if (u_memory.flow_level(request_address[i][31:0]) != 0) begin
+        chosen.push_back(i);
+        break;
+      end
+    end
+    if (chosen.size() < 4)
+      fail($sformatf("only %0d kinds of quiet read request found, expected four", chosen.size()));
+
+    // Place the STOP's first sample one to three edges before each request, as far as the cfg_clk phase allows
+    passes = 0;
+    foreach (chosen[k]) begin
+      request = request_edge[chosen[k]];
+      for (int sample = request - 3; sample < request; sample++) begin
+        if ((sample - 3) % 2 != 0)
+          continue;
+        what = $sformatf("STOP %0d edges before the read of 0x%010x (%s)", request - sample, request_address[chosen[k]],
+                         u_memory.describe(request_address[chosen[k]][31:0]));
+        $display("%s: %s at edge %0d, then START once BUSY reads 0", test_name, what, request);
+        replay_job(data_time);
+        due = data_time + (sample - 3) * period_ns;
+        wait_for_data_edge(due, what);
+        commands = '{control(axi_id, STOP)};
+        write_commands(commands, what);
+        if (edges_between(data_time, u_register_port.batch_time[0]) != sample - 3)
+          fail($sformatf("%s: STOP data taken at %t, placed at %t", what, u_register_port.batch_time[0], due));
+        wait_drain_end(IDLE, what);
+        passes++;
+        start_after_stop(passes % 2 == 1 ? other_id : axi_id,
+                         k == chosen.size() - 1 && sample + 2 >= request, $sformatf("job started after the %s", what));
+      end
+    end
+    reg_write(CTRL, control(axi_id, 0));
+    u_memory.read_latency = read_latency;
+  endtask
+
   // Replay the job until level 3 requests its first read, and give that edge and the edge of level 4's last write
   // response, counted from the START's data beat
   task automatic find_level_request(input int unsigned memory_stream, input int unsigned register_stream,
@@ -1923,6 +2106,371 @@
         check_flows("job started after a write error");
       end
     end
+    test_error_ends_issue();
+  endtask
+
+  // Read STATUS back to back from an error response until BUSY falls. ERROR and the channel's flag must stay 0 until
+  // the drain ends, so every read with BUSY set must give BUSY alone.
+  task automatic watch_drain_status(input logic [31:0] flag, input string what);
+    logic [31:0] data;
+    longint limit;
+    int busy_reads;
+    limit = u_memory.cycle + job_timeout();
+    while (u_memory.issue_closed_at < 0) begin
+      if (u_memory.cycle > limit) begin
+        fail($sformatf("%s: no error response sent", what));
+        end_run();
+      end
+      @(posedge clk);
+    end
+    #(skew);
+    busy_reads = 0;
+    do begin
+      if (u_memory.cycle > limit) begin
+        fail($sformatf("%s: STATUS stays 0x%08x", what, data));
+        end_run();
+      end
+      u_register_port.start_at_once = 1;
+      reg_read(STATUS, data);
+      if (data[0] === 1'b1) begin
+        busy_reads++;
+        if ((data & STATUS_BITS) !== BUSY)
+          fail($sformatf("%s: STATUS 0x%08x during the drain, %0d cycles after the error response, expected 0x%08x",
+                         what, data, u_memory.cycle - u_memory.issue_closed_at, BUSY));
+      end
+    end while (data[0] !== 1'b0);
+    $display("%s: %s: STATUS read %0d times with BUSY set, the drain ended %0d cycles after the error response",
+             test_name, what, busy_reads, u_memory.cycle - u_memory.issue_closed_at);
+    if (busy_reads < 8)
+      fail($sformatf("%s: STATUS read only %0d times during the drain, so the drain shows nothing", what, busy_reads));
+    if ((data & STATUS_BITS) !== (ERROR | IDLE | flag))
+      fail($sformatf("%s: STATUS 0x%08x as BUSY fell, expected 0x%08x", what, data, ERROR | IDLE | flag));
+    if (u_memory.reads_outstanding != 0 || u_memory.writes_outstanding != 0)
+      fail($sformatf("%s: BUSY fell with %0d reads and %0d writes outstanding", what, u_memory.reads_outstanding,
+                     u_memory.writes_outstanding));
+  endtask
+
+  // Put the memory's fault and back-pressure settings back to those of the run
+  task automatic clear_faults();
+    u_memory.read_error_burst = 0;
+    u_memory.read_error_on_half_write = 0;
+    u_memory.foreign_read_id = 0;
+    u_memory.read_error_bursts = 1;
+    u_memory.write_error_burst = 0;
+    u_memory.fail_writes_after_error = 0;
+    u_memory.seam_error_read = 0;
+    u_memory.write_error_reads = 0;
+    u_memory.beat_stall_percent = -1;
+    u_memory.hold_arready = 0;
+    u_memory.hold_wready = 0;
+    u_memory.data_after_address = 0;
+    u_memory.read_latency = read_latency;
+    u_memory.check_values = 1;
+  endtask
+
+  // An error response on the third read burst and on the first write response, with reads answered 400 cycles after
+  // their request, and STATUS read through the drain
+  task automatic test_error_status_in_drain();
+    restart_scenario();
+    $display("%s: SLVERR on read burst 3, reads answered after 400 cycles, STATUS read through the drain", test_name);
+    u_memory.read_latency = 400;
+    u_memory.read_error_burst = 3;
+    u_memory.check_values = 0;
+    start_job();
+    watch_drain_status(RD_ERR, "SLVERR on read burst 3");
+    clear_faults();
+
+    $display("%s: SLVERR on the first write response with 16 reads outstanding, reads answered after 400 cycles",
+             test_name);
+    u_memory.read_latency = 400;
+    u_memory.write_error_reads = 16;
+    u_memory.check_values = 0;
+    start_job();
+    watch_drain_status(WR_ERR, "SLVERR on a write response with 16 reads outstanding");
+    clear_faults();
+    reg_write(STATUS, ERROR);
+    status_expect(STATUS_BITS, IDLE | WR_ERR, "ERROR cleared after the write error");
+  endtask
+
+  // Fail once a read request is taken beyond the one still offered ISSUE_BOUND edges after issue ended. The AR
+  // channel holds one request at a time, so at most one may be taken from then on.
+  bit watch_reads = 0;
+
+  task automatic watch_late_reads(input string what);
+    int base;
+    int allowed;
+    while (watch_reads && (u_memory.closed_at < 0 || u_memory.cycle < u_memory.closed_at + u_memory.ISSUE_BOUND + 1))
+      core_cycles(1);
+    base = u_memory.job_reads;
+    allowed = u_memory.ar_waiting;
+    while (watch_reads) begin
+      if (u_memory.job_reads > base + allowed) begin
+        fail($sformatf("%s: read burst %0d taken %0d edges after %s, beyond the %0d still offered at edge %0d",
+                       what, u_memory.job_reads, u_memory.cycle - u_memory.closed_at, u_memory.close_cause, allowed,
+                       u_memory.ISSUE_BOUND + 1));
+        break;
+      end
+      core_cycles(1);
+    end
+  endtask
+
+  // Fail when the read channel holds rready low while it drains
+  bit watch_ready = 0;
+
+  task automatic watch_drain_ready(input string what);
+    while (watch_ready && (u_memory.closed_at < 0 || u_memory.cycle < u_memory.closed_at + u_memory.ISSUE_BOUND + 1))
+      core_cycles(1);
+    while (watch_ready) begin
+      core_cycles(1);
+      if (u_memory.reads_outstanding != 0 && m_axi_rready !== 1'b1) begin
+        fail($sformatf("%s: rready low %0d edges after %s with %0d reads outstanding", what,
+                       u_memory.cycle - u_memory.closed_at, u_memory.close_cause, u_memory.reads_outstanding));
+        break;
+      end
+    end
+  endtask
+
+  // An error response on the second read burst, with reads answered seven cycles after their request, must end issue
+  // as a STOP does, while the fetch unit still holds read data back
+  task automatic test_error_ends_issue();
+    string what;
+    restart_scenario();
+    for (int foreign = 0; foreign <= 1; foreign++) begin
+      what = foreign ? "foreign RID on read burst 2" : "SLVERR on read burst 2";
+      $display("%s: %s, reads answered after 7 cycles", test_name, what);
+      u_memory.read_latency = 7;
+      u_memory.read_error_burst = 2;
+      u_memory.foreign_read_id = foreign;
+      u_memory.check_values = 0;
+      reg_write(IRQ_EN, 32'h2);
+      start_job();
+      watch_reads = 1;
+      watch_ready = 1;
+      fork
+        watch_late_reads(what);
+        watch_drain_ready(what);
+        begin
+          wait_irq(what);
+          watch_reads = 0;
+          watch_ready = 0;
+        end
+      join
+      $display("%s: %s: %0d read bursts in the job, error response at cycle %0d", test_name, what, u_memory.job_reads,
+               u_memory.issue_closed_at);
+      status_expect(STATUS_BITS, ERROR | RD_ERR | IDLE, what);
+      clear_faults();
+      reg_write(STATUS, ERROR);
+    end
+    reg_write(IRQ_EN, 32'h3);
+  endtask
+
+  // SLVERR on the second beat of a four-beat seam read, with read beats slowed to about one in three cycles, so that
+  // the error beat waits behind seam data that the vote has not yet taken
+  task automatic test_seam_error_drain();
+    string what;
+    restart_scenario();
+    what = "SLVERR on beat 2 of the first seam read";
+    $display("%s: %s, reads answered after 20 cycles at about one beat in three cycles", test_name, what);
+    u_memory.read_latency = 20;
+    u_memory.beat_stall_percent = 67;
+    u_memory.seam_error_read = 1;
+    u_memory.seam_error_beat = 1;
+    u_memory.check_values = 0;
+    reg_write(IRQ_EN, 32'h2);
+    start_job();
+    watch_reads = 1;
+    watch_ready = 1;
+    fork
+      watch_late_reads(what);
+      watch_drain_ready(what);
+      begin
+        wait_irq(what);
+        watch_reads = 0;
+        watch_ready = 0;
+      end
+    join
+    if (u_memory.seam_reads < 1)
+      fail($sformatf("%s: the job ended before its first seam read", what));
+    $display("%s: %s: %0d read bursts, %0d of them four-beat seam reads, error response at cycle %0d", test_name, what,
+             u_memory.job_reads, u_memory.seam_reads, u_memory.issue_closed_at);
+    status_expect(STATUS_BITS, ERROR | RD_ERR | IDLE, what);
+    clear_faults();
+    reg_write(STATUS, ERROR);
+    reg_write(IRQ_EN, 32'h3);
+  endtask
+
+  // Hold arready low under an offered read request, write STOP 50 to 400 cycles later and release arready 300 to
+  // 1,200 cycles after that. Only the request that was offered may be taken.
+  task automatic test_stop_held_request();
+    int stop_delay;
+    int release_delay;
+    int reads_at_stop;
+    string what;
+    restart_scenario();
+    stop_delay = scenario_random(50, 400);
+    release_delay = scenario_random(300, 1200);
+    what = "STOP with arready held low";
+    $display("%s: arready held under a read request, STOP %0d cycles later, arready back %0d cycles after the STOP",
+             test_name, stop_delay, release_delay);
+    u_memory.read_latency = 20;
+    start_job();
+    wait_mid_traffic(20);
+    u_memory.hold_arready = 1;
+    core_cycles(2);
+    while (m_axi_arvalid !== 1'b1)
+      core_cycles(1);
+    core_cycles(stop_delay);
+    reads_at_stop = u_memory.job_reads;
+    watch_reads = 1;
+    fork
+      watch_late_reads(what);
+      begin
+        u_register_port.start_at_once = 1;
+        reg_write(CTRL, control(axi_id, STOP));
+        u_memory.issue_closed_at = u_memory.cycle;
+        core_cycles(release_delay);
+        if (m_axi_arvalid !== 1'b1 || u_memory.job_reads != reads_at_stop)
+          fail($sformatf("%s: the read request did not wait for arready (arvalid %b, %0d bursts taken)", what,
+                         m_axi_arvalid, u_memory.job_reads - reads_at_stop));
+        u_memory.hold_arready = 0;
+        wait_drain_end(IDLE, what);
+        watch_reads = 0;
+      end
+    join
+    $display("%s: %s: %0d read bursts taken after the STOP", test_name, what, u_memory.job_reads - reads_at_stop);
+    if (u_memory.job_reads - reads_at_stop != 1)
+      fail($sformatf("%s: %0d read bursts taken after the STOP, expected only the one offered", what,
+                     u_memory.job_reads - reads_at_stop));
+    clear_faults();
+  endtask
+
+  // Fail on a beat with strobes taken after the first one from the given count, which was offered before the STOP
+  bit watch_beats = 0;
+
+  task automatic watch_cleared_beats(input int base, input string what);
+    int seen;
+    seen = base;
+    while (watch_beats) begin
+      core_cycles(1);
+      if (u_memory.beats_taken != seen) begin
+        seen = u_memory.beats_taken;
+        if (seen > base + 1 && u_memory.last_beat_strobe != 0) begin
+          fail($sformatf("%s: beat %0d after the one offered has strobes 0x%04x, %0d edges after %s", what,
+                         seen - base - 1, u_memory.last_beat_strobe, u_memory.cycle - u_memory.closed_at,
+                         u_memory.close_cause));
+          break;
+        end
+      end
+    end
+  endtask
+
+  // Take W beats only after their write request and hold wready low from up to three cycles after the job's first
+  // write request. STOP comes 20 to 300 cycles later and wready returns 300 to 1,200 cycles after that. The beat that
+  // was offered keeps its strobes, and every later beat must have them cleared.
+  task automatic test_stop_held_beat();
+    int hold_delay;
+    int stop_delay;
+    int release_delay;
+    int beats_at_release;
+    longint limit;
+    string what;
+    restart_scenario();
+    hold_delay = scenario_random(0, 3);
+    stop_delay = scenario_random(20, 300);
+    release_delay = scenario_random(300, 1200);
+    what = "STOP with wready held low";
+    $display("%s: wready held from %0d cycles after the first write request, STOP %0d cycles later, back %0d after it",
+             test_name, hold_delay, stop_delay, release_delay);
+    u_memory.read_latency = 20;
+    u_memory.data_after_address = 1;
+    start_job();
+    limit = u_memory.cycle + job_timeout();
+    while (u_memory.job_writes == 0) begin
+      if (u_memory.cycle > limit) begin
+        fail($sformatf("%s: no write request in the job", what));
+        end_run();
+      end
+      core_cycles(1);
+    end
+    core_cycles(hold_delay);
+    u_memory.hold_wready = 1;
+    core_cycles(stop_delay);
+    u_register_port.start_at_once = 1;
+    reg_write(CTRL, control(axi_id, STOP));
+    u_memory.issue_closed_at = u_memory.cycle;
+    core_cycles(release_delay);
+    if (m_axi_wvalid !== 1'b1)
+      fail($sformatf("%s: no write beat offered while wready was held", what));
+    beats_at_release = u_memory.beats_taken;
+    u_memory.hold_wready = 0;
+    watch_beats = 1;
+    fork
+      watch_cleared_beats(beats_at_release, what);
+      begin
+        wait_drain_end(IDLE, what);
+        watch_beats = 0;
+      end
+    join
+    $display("%s: %s: %0d beats taken after wready returned", test_name, what, u_memory.beats_taken - beats_at_release);
+    if (u_memory.beats_taken == beats_at_release)
+      fail($sformatf("%s: the beat that was offered was never taken", what));
+    clear_faults();
+  endtask
+
+  // Shift scan data through the block after a job, then reset both domains as after scan test and run another job
+  task automatic test_scan_after_use();
+    int shift_cycles;
+    realtime config_fall;
+    restart_scenario();
+    run_clean_job("job before scan shift");
+    shift_cycles = scenario_random(200, 1200);
+    $display("%s: scan shift of %0d cycles at one clk edge in twelve after the job, with random scan data", test_name,
+             shift_cycles);
+
+    // Hold the memory side in reset, since shift moves the port registers as data
+    memory_rst_n = 0;
+    u_register_port.scan_shift = 1;
+    @(posedge clk);
+    #(period_ns * 0.3);
+    test_mode_time = $realtime;
+    test_mode = 1;
+    scan_en = 1;
+    shift_clock = 1;
+    repeat (shift_cycles) begin
+      @(posedge clk);
+      #(skew);
+      scan_in = 16'(scenario_random(0, 65535));
+    end
+    #(period_ns * 0.2);
+    shift_clock = 0;
+    scan_en = 0;
+    test_mode_time = $realtime;
+    test_mode = 0;
+    scan_in = '0;
+
+    // Assert both resets, and hold rst_n low for 5,052 ps and a quarter period past the fall of cfg_rst_n
+    $display("%s: both resets after scan shift", test_name);
+    @(posedge cfg_clk);
+    #(period_ns * 0.6);
+    reset_time = $realtime;
+    config_fall = $realtime;
+    cfg_rst_n = 0;
+    rst_n = 0;
+    u_register_port.scan_shift = 0;
+    #(3.0 * 2.0 * period_ns + 0.25 * period_ns);
+    rst_n = 1;
+    cfg_rst_n = 1;
+    memory_rst_n = 1;
+    $display("%s: rst_n held low %0.3f ns past the fall of cfg_rst_n", test_name, $realtime - config_fall);
+    wait_config_release_edge(5);
+    cfg_cycles(4);
+    status_expect(32'hFFFF_FFFF, IDLE, "STATUS after scan shift and both resets");
+    check_defaults("after scan shift and both resets");
+    if (irq !== 1'b0)
+      fail("irq high after scan shift and both resets");
+    program_case();
+    reg_write(IRQ_EN, 32'h3);
+    run_clean_job("job after scan shift and both resets");
   endtask
 
   function automatic void split_tests(input string list);
@@ -1957,6 +2505,7 @@
     u_register_port.skew = skew;
     u_memory.rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
     u_register_port.rng = 32'h7F4A_7C15 ^ (seed * 32'h0011_0011);
+    scenario_rng = 32'h2545_F491 ^ (seed * 32'h0100_0101);
     u_memory.read_latency = read_latency;
     u_memory.stall_percent = stall_percent;
     u_register_port.stall_percent = stall_percent;
