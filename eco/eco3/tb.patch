--- a/tb/fse_tb.sv
+++ b/tb/fse_tb.sv
@@ -2840,10 +2840,11 @@
 
   // trst_n placed at steps after the tck edge that sends a start, with every
   // lane idle and disabled. The core judges the request one to two clk cycles
-  // after that edge, so the steps fall on both sides of the judgement. A
-  // request that was judged runs on, one that was not is dropped for good.
-  localparam int  TRST_TRIALS = 6;
-  localparam real TRST_FIRST  = 12.0;
+  // after that edge, and a TAP reset blocks a judgement from the clk edge
+  // after it asserts, so the steps start early enough to fall on both sides.
+  // A request that was judged runs on, one that was not is dropped for good.
+  localparam int  TRST_TRIALS = 9;
+  localparam real TRST_FIRST  = 3.0;
   localparam real TRST_STEP   = 3.0;
 
   task automatic trst_across_judgement();
