--- a/rtl/ofe_axi_rd.sv
+++ b/rtl/ofe_axi_rd.sv
@@ -39,9 +39,13 @@
   localparam int MAX_OUTSTANDING = 64;
 
   // register the address channel
+  // From the abort on, a request that waits behind the one on the port is dropped and counted out.
   logic ar_in_ready;
   logic ar_valid;
   logic r_ready;
+  logic stopping;
+  logic ar_queued;
+  logic ar_drop;
 
   ofe_skid_buffer #(.WIDTH(48), .CLEAR_DATA(1'b1)) u_ar_skid (
     .clk      (clk),
@@ -52,9 +56,13 @@
     .in_data  ({lvl_axi_id, rc_addr[39:4], rc_len}),
     .out_valid(ar_valid),
     .out_ready(m_axi_arready),
-    .out_data ({m_axi_arid, m_axi_araddr[39:4], m_axi_arlen})
+    .out_data ({m_axi_arid, m_axi_araddr[39:4], m_axi_arlen}),
+    .drop_queued (stopping),
+    .clear_queued(1'b0),
+    .queued      (ar_queued)
   );
 
+  assign ar_drop = stopping && ar_queued;
   assign m_axi_araddr[3:0] = 4'd0;
 
   // Gate the port handshakes with the synchronizer, so that the port offers and accepts nothing from the moment the
@@ -79,17 +87,26 @@
     .in_data  ({m_axi_rid, m_axi_rresp[1], m_axi_rlast, m_axi_rdata}),
     .out_valid(beat_valid),
     .out_ready(beat_ready),
-    .out_data ({beat_id, beat_fault, beat_last, beat_data})
+    .out_data ({beat_id, beat_fault, beat_last, beat_data}),
+    .drop_queued (1'b0),
+    .clear_queued(1'b0),
+    .queued      ()
   );
 
   // drain after an error or abort
+  // Each response is judged as the port takes it, so that an error beat behind held good beats still starts the drain
+  // at once. Issue ends from the abort itself, since draining rises an edge later.
   logic draining;
+  logic response_bad;
   logic beat_bad;
   logic beat_take;
   logic [6:0] outstanding;
+  logic [6:0] count_down;
   logic request_take;
   logic burst_done;
 
+  assign stopping = draining || job_abort;
+  assign response_bad = m_axi_rvalid && m_axi_rready && (m_axi_rresp[1] || m_axi_rid != lvl_axi_id);
   assign beat_bad = beat_valid && (beat_fault || beat_id != lvl_axi_id);
   assign rd_valid = beat_valid && !draining && !beat_bad;
   assign rd_data = beat_data;
@@ -98,8 +115,9 @@
   assign beat_take = beat_valid && beat_ready;
   assign burst_done = beat_take && beat_last;
 
-  assign rc_ready = ar_in_ready && !draining && (outstanding < 7'(MAX_OUTSTANDING));
+  assign rc_ready = ar_in_ready && !stopping && (outstanding < 7'(MAX_OUTSTANDING));
   assign request_take = rc_valid && rc_ready;
+  assign count_down = 7'(ar_drop) + 7'(burst_done && outstanding != 7'd0);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -109,16 +127,16 @@
     end else begin
       if (level_start)
         draining <= 1'b0;
-      if (job_abort || beat_bad)
+      if (job_abort || response_bad)
         draining <= 1'b1;
       if (job_abort)
         rd_error <= 1'b0;
-      else if (beat_bad && !draining)
+      else if (response_bad && !draining)
         rd_error <= 1'b1;
       if (request_take && !burst_done)
         outstanding <= outstanding + 7'd1;
-      else if (!request_take && burst_done && outstanding != 7'd0)
-        outstanding <= outstanding - 7'd1;
+      else if (!request_take)
+        outstanding <= outstanding - count_down;
     end
   end
 
--- a/rtl/ofe_axi_wr.sv
+++ b/rtl/ofe_axi_wr.sv
@@ -71,6 +71,7 @@
   logic         b_valid;
   logic [3:0]   b_id;
   logic         b_fault;
+  logic         stopping;
 
   ofe_skid_buffer #(.WIDTH(48), .CLEAR_DATA(1'b1)) u_aw_skid (
     .clk      (clk),
@@ -81,7 +82,10 @@
     .in_data  ({lvl_axi_id, aw_beat, aw_len}),
     .out_valid(aw_valid),
     .out_ready(m_axi_awready),
-    .out_data ({m_axi_awid, m_axi_awaddr[39:4], m_axi_awlen})
+    .out_data ({m_axi_awid, m_axi_awaddr[39:4], m_axi_awlen}),
+    .drop_queued (1'b0),
+    .clear_queued(1'b0),
+    .queued      ()
   );
 
   assign m_axi_awaddr[3:0] = 4'd0;
@@ -92,7 +96,8 @@
   assign m_axi_wvalid = w_valid && active;
   assign m_axi_bready = b_ready && active;
 
-  ofe_skid_buffer #(.WIDTH(145), .CLEAR_DATA(1'b1)) u_w_skid (
+  // A beat that waits behind the one on the port loses its strobes from the abort on.
+  ofe_skid_buffer #(.WIDTH(145), .CLEAR_DATA(1'b1), .QUEUED_MASK({1'b0, 16'hffff, 128'd0})) u_w_skid (
     .clk      (clk),
     .rst      (rst),
     .scan_en  (scan_en),
@@ -101,7 +106,10 @@
     .in_data  ({w_last, w_strb, w_data}),
     .out_valid(w_valid),
     .out_ready(m_axi_wready),
-    .out_data ({m_axi_wlast, m_axi_wstrb, m_axi_wdata})
+    .out_data ({m_axi_wlast, m_axi_wstrb, m_axi_wdata}),
+    .drop_queued (1'b0),
+    .clear_queued(stopping),
+    .queued      ()
   );
 
   ofe_skid_buffer #(.WIDTH(5)) u_b_skid (
@@ -113,7 +121,10 @@
     .in_data  ({m_axi_bid, m_axi_bresp[1]}),
     .out_valid(b_valid),
     .out_ready(1'b1),
-    .out_data ({b_id, b_fault})
+    .out_data ({b_id, b_fault}),
+    .drop_queued (1'b0),
+    .clear_queued(1'b0),
+    .queued      ()
   );
 
   // hold the command
@@ -139,7 +150,9 @@
   logic [3:0]  cmd_end_beat;
   logic [3:0]  cmd_beat_count;
 
-  assign wc_ready = (state == WR_IDLE) && !draining;
+  // Issue ends from the abort itself, since draining rises an edge later.
+  assign stopping = draining || job_abort;
+  assign wc_ready = (state == WR_IDLE) && !stopping;
   assign cmd_take = wc_valid && wc_ready;
   assign cmd_end_beat = 4'((wc_addr[7:0] + {wc_npix, 2'd0} - 8'd1) >> 4);
   assign cmd_beat_count = cmd_end_beat - wc_addr[7:4] + 4'd1;
@@ -154,7 +167,7 @@
   assign burst_is_seam_end = cmd_seam && (burst_beats == {5'd0, beats_left});
   assign aw_beat = beat_addr;
   assign aw_len = 8'(burst_beats - 9'd1);
-  assign aw_push = (state == WR_ADDRESS) && !draining && (burst_left == 9'd0) && aw_in_ready && (outstanding < 5'(MAX_BURSTS));
+  assign aw_push = (state == WR_ADDRESS) && !stopping && (burst_left == 9'd0) && aw_in_ready && (outstanding < 5'(MAX_BURSTS));
 
   // read the queue
   logic chunk_strb_partial;
@@ -189,10 +202,10 @@
     end
     if (state == WR_PUSH)
       w_push = w_in_ready && address_sent;
-    if (draining) begin
+    if (draining)
       w_push = (state == WR_LOW || state == WR_HIGH || state == WR_CAPTURE || state == WR_PUSH) && w_in_ready && address_sent;
+    if (stopping)
       w_strb = 16'd0;
-    end
   end
 
   // step through beats
--- a/rtl/ofe_cfg.sv
+++ b/rtl/ofe_cfg.sv
@@ -95,7 +95,10 @@
     .in_data  (s_axil_awaddr),
     .out_valid(aw_valid),
     .out_ready(aw_ready),
-    .out_data (aw_addr)
+    .out_data (aw_addr),
+    .drop_queued (1'b0),
+    .clear_queued(1'b0),
+    .queued      ()
   );
 
   ofe_skid_buffer #(.WIDTH(36)) u_w_skid (
@@ -107,7 +110,10 @@
     .in_data  ({s_axil_wstrb, s_axil_wdata}),
     .out_valid(w_valid),
     .out_ready(w_ready),
-    .out_data (w_payload)
+    .out_data (w_payload),
+    .drop_queued (1'b0),
+    .clear_queued(1'b0),
+    .queued      ()
   );
 
   ofe_skid_buffer #(.WIDTH(2), .CLEAR_DATA(1'b1)) u_b_skid (
@@ -119,7 +125,10 @@
     .in_data  (b_resp),
     .out_valid(b_out_valid),
     .out_ready(s_axil_bready),
-    .out_data (s_axil_bresp)
+    .out_data (s_axil_bresp),
+    .drop_queued (1'b0),
+    .clear_queued(1'b0),
+    .queued      ()
   );
 
   ofe_skid_buffer #(.WIDTH(10)) u_ar_skid (
@@ -131,7 +140,10 @@
     .in_data  (s_axil_araddr),
     .out_valid(ar_valid),
     .out_ready(ar_ready),
-    .out_data (ar_addr)
+    .out_data (ar_addr),
+    .drop_queued (1'b0),
+    .clear_queued(1'b0),
+    .queued      ()
   );
 
   ofe_skid_buffer #(.WIDTH(34), .CLEAR_DATA(1'b1)) u_r_skid (
@@ -143,7 +155,10 @@
     .in_data  (r_payload),
     .out_valid(r_out_valid),
     .out_ready(s_axil_rready),
-    .out_data ({s_axil_rresp, s_axil_rdata})
+    .out_data ({s_axil_rresp, s_axil_rdata}),
+    .drop_queued (1'b0),
+    .clear_queued(1'b0),
+    .queued      ()
   );
 
   // Gate the port handshakes with the synchronizer, so that the port offers and accepts nothing from the moment the
--- a/rtl/ofe_seq.sv
+++ b/rtl/ofe_seq.sv
@@ -106,7 +106,6 @@
   // decode job events
   logic [1:0] level;
   logic [1:0] level_above;
-  logic       error_seen;
   logic job_begin;
   logic job_fault;
   logic job_end;
@@ -249,40 +248,47 @@
   end
 
   // keep the status
+  // The channel that failed is held from the fault and shown with ERROR once the drain has ended.
+  logic rd_error_seen;
+  logic wr_error_seen;
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      st_busy    <= 1'b0;
-      st_done    <= 1'b0;
-      st_err     <= 1'b0;
-      st_rd_err  <= 1'b0;
-      st_wr_err  <= 1'b0;
-      st_idle    <= 1'b1;
-      error_seen <= 1'b0;
+      st_busy       <= 1'b0;
+      st_done       <= 1'b0;
+      st_err        <= 1'b0;
+      st_rd_err     <= 1'b0;
+      st_wr_err     <= 1'b0;
+      st_idle       <= 1'b1;
+      rd_error_seen <= 1'b0;
+      wr_error_seen <= 1'b0;
     end else begin
       if (clear_done_edge)
         st_done <= 1'b0;
       if (clear_err_edge)
         st_err <= 1'b0;
       if (job_begin) begin
-        st_busy    <= 1'b1;
-        st_done    <= 1'b0;
-        st_err     <= 1'b0;
-        st_rd_err  <= 1'b0;
-        st_wr_err  <= 1'b0;
-        error_seen <= 1'b0;
+        st_busy       <= 1'b1;
+        st_done       <= 1'b0;
+        st_err        <= 1'b0;
+        st_rd_err     <= 1'b0;
+        st_wr_err     <= 1'b0;
+        rd_error_seen <= 1'b0;
+        wr_error_seen <= 1'b0;
       end
       if (job_fault) begin
-        st_rd_err  <= rd_error;
-        st_wr_err  <= wr_error;
-        error_seen <= rd_error || wr_error;
+        rd_error_seen <= rd_error;
+        wr_error_seen <= wr_error;
       end
       if (job_end) begin
         st_busy <= 1'b0;
         st_done <= 1'b1;
       end
       if (drain_end) begin
-        st_busy <= 1'b0;
-        st_err  <= error_seen;
+        st_busy   <= 1'b0;
+        st_err    <= rd_error_seen || wr_error_seen;
+        st_rd_err <= rd_error_seen;
+        st_wr_err <= wr_error_seen;
       end
       st_idle <= ((state == SEQ_IDLE && !job_begin) || job_end || drain_end) && rd_idle && wr_idle;
     end
--- a/rtl/ofe_skid_buffer.sv
+++ b/rtl/ofe_skid_buffer.sv
@@ -1,8 +1,9 @@
 // Two-entry skid buffer
 
 module ofe_skid_buffer #(
-  parameter int WIDTH      = 8,
-  parameter bit CLEAR_DATA = 1'b0
+  parameter int               WIDTH       = 8,
+  parameter bit               CLEAR_DATA  = 1'b0,
+  parameter logic [WIDTH-1:0] QUEUED_MASK = '0
 ) (
   input  logic             clk,
   input  logic             rst,
@@ -12,18 +13,26 @@
   input  logic [WIDTH-1:0] in_data,
   output logic             out_valid,
   input  logic             out_ready,
-  output logic [WIDTH-1:0] out_data
+  output logic [WIDTH-1:0] out_data,
+  input  logic             drop_queued,
+  input  logic             clear_queued,
+  output logic             queued
 );
 
   logic             skid_valid;
   logic [WIDTH-1:0] skid_data;
   logic             out_free;
   logic             skid_valid_next;
+  logic             skid_kept;
 
   assign out_free = out_ready || !out_valid;
+  assign queued = skid_valid;
+
+  // A dropped skid word is neither kept nor moved to the output, while a word accepted at the same edge is kept.
+  assign skid_kept = skid_valid && !drop_queued;
 
   always_comb begin
-    skid_valid_next = skid_valid;
+    skid_valid_next = skid_kept;
     if (out_free)
       skid_valid_next = 1'b0;
     else if (in_valid && in_ready)
@@ -38,7 +47,7 @@
       in_ready   <= 1'b0;
     end else begin
       if (out_free)
-        out_valid <= skid_valid || (in_valid && in_ready);
+        out_valid <= skid_kept || (in_valid && in_ready);
       skid_valid <= skid_valid_next;
       in_ready   <= !skid_valid_next;
     end
@@ -70,11 +79,16 @@
     .gclk   (skid_clk)
   );
 
+  // clear the masked bits of a skid word that moves out while clear_queued is high
+  logic [WIDTH-1:0] skid_out;
+
+  assign skid_out = clear_queued ? (skid_data & ~QUEUED_MASK) : skid_data;
+
   always_ff @(posedge out_clk) begin
     if (CLEAR_DATA && rst)
       out_data <= '0;
     else
-      out_data <= skid_valid ? skid_data : in_data;
+      out_data <= skid_kept ? skid_out : in_data;
   end
 
   always_ff @(posedge skid_clk) begin
