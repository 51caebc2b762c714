--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] ID_ADDR            = 12'h01C;
 
   // RESET VALUES
-  localparam logic [31:0] ID_VALUE        = 32'h4B4D_0100;
+  localparam logic [31:0] ID_VALUE        = 32'h4B4D_0111;
   localparam logic [31:0] DEFAULT_SIZE    = {5'd0, 11'd1080, 5'd0, 11'd1920};
   localparam logic [31:0] DEFAULT_LAMBDA  = 32'd64;
 
