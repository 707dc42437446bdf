--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] ADDR_ROWS = 12'h008;
   localparam logic [11:0] ADDR_ROUND_TRIP = 12'h00C;
   localparam logic [11:0] ADDR_ID = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h5741_5502;
+  localparam logic [31:0] ID_VALUE = 32'h5741_5503;
 
   logic        clk = 1'b0;
   logic        pclk = 1'b0;
