--- a/rtl/ofe_cfg.sv
+++ b/rtl/ofe_cfg.sv
@@ -61,8 +61,8 @@
   localparam logic [9:0] REG_CLAMP_COUNT = 10'h006;
   localparam logic [9:0] REG_ID          = 10'h007;
 
-  // block code 0x00FE, hardware release 1.3
-  localparam logic [31:0] ID_VALUE = {16'h00FE, 8'd1, 8'd3};
+  // block code 0x00FE, hardware release 1.4
+  localparam logic [31:0] ID_VALUE = {16'h00FE, 8'd1, 8'd4};
 
   // register the port
   logic        aw_in_ready;
