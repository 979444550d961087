--- a/tb/xcheck/xcheck_tb.sv
+++ b/tb/xcheck/xcheck_tb.sv
@@ -9,7 +9,7 @@
   // for the register port.
   localparam real CORE_RESET_MIN_NS = 45.0;
   localparam real CFG_RESET_MIN_NS = 41.0;
-  localparam logic [31:0] ID_VALUE = 32'h5343_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5343_0003;
 
   logic core_clk = 1'b0;
   logic cfg_clk = 1'b0;
