--- a/rtl/ofe_cfg.sv
+++ b/rtl/ofe_cfg.sv
@@ -59,6 +59,10 @@
   localparam logic [9:0] REG_ADDR_HI     = 10'h004;
   localparam logic [9:0] REG_SEAM_BASE   = 10'h005;
   localparam logic [9:0] REG_CLAMP_COUNT = 10'h006;
+  localparam logic [9:0] REG_ID          = 10'h007;
+
+  // block code 0x00FE, hardware release 1.3
+  localparam logic [31:0] ID_VALUE = {16'h00FE, 8'd1, 8'd3};
 
   // register the port
   logic        aw_in_ready;
@@ -163,7 +167,7 @@
   endfunction
 
   function automatic logic is_listed(input logic [9:0] word);
-    is_listed = (word <= REG_CLAMP_COUNT) || is_level_reg(word[9:2]);
+    is_listed = (word <= REG_ID) || is_level_reg(word[9:2]);
   endfunction
 
   // read a register
@@ -179,6 +183,7 @@
       REG_ADDR_HI:     read_value[7:0] = cfg_addr_hi;
       REG_SEAM_BASE:   read_value = {cfg_seam_base, 4'd0};
       REG_CLAMP_COUNT: read_value[15:0] = st_clamp_count;
+      REG_ID:          read_value = ID_VALUE;
       default: begin
         if (is_level_reg(word[9:2])) begin
           case (word[1:0])
