--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -41,7 +41,7 @@
   localparam logic [9:0] ADDR_ACTIVE_LAMBDA = 10'd6;
   localparam logic [9:0] ADDR_ID            = 10'd7;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B4D_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B4D_0111;
 
   // Sizes are kept in units of 8 samples
   localparam logic [7:0]  DEFAULT_WIDTH  = 8'd240;
