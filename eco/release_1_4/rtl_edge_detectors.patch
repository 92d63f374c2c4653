--- a/rtl/ofe_seq.sv
+++ b/rtl/ofe_seq.sv
@@ -87,20 +87,15 @@
   logic clear_done_edge;
   logic clear_err_edge;
 
-  // Start the edge detectors high, so that a pulse that is already high when the reset ends is lost, as a
-  // START written during a core reset must be.
+  // The edge detectors follow their pulses through the core reset. A pulse first sampled at the first edge after
+  // the reset is then an edge and taken, and one first sampled in the reset is already seen there and lost, as a
+  // START written during a core reset must be. The pulses are known from the third cfg_clk edge of cfg_rst, so
+  // the detectors are known one edge later, before the core leaves a reset in the documented order.
   always_ff @(posedge clk) begin
-    if (rst) begin
-      start_seen      <= 1'b1;
-      stop_seen       <= 1'b1;
-      clear_done_seen <= 1'b1;
-      clear_err_seen  <= 1'b1;
-    end else begin
-      start_seen      <= cfg_start;
-      stop_seen       <= cfg_stop;
-      clear_done_seen <= cfg_clear_done;
-      clear_err_seen  <= cfg_clear_err;
-    end
+    start_seen      <= cfg_start;
+    stop_seen       <= cfg_stop;
+    clear_done_seen <= cfg_clear_done;
+    clear_err_seen  <= cfg_clear_err;
   end
 
   assign start_edge = cfg_start && !start_seen;
