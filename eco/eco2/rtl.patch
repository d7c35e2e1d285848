--- a/rtl/fse_ahb_regs.sv
+++ b/rtl/fse_ahb_regs.sv
@@ -57,7 +57,7 @@
   output logic        idle
 );
 
-  localparam logic [31:0] ID_VALUE      = 32'h4653_4501;
+  localparam logic [31:0] ID_VALUE      = 32'h4653_4502;
   localparam logic [6:0]  LANE_LAST     = 7'd73;
   // cfg_rdata is taken at the fifth edge after the cfg_rd cycle, two edges
   // after the lane drives it, which leaves a cycle of margin on its pipeline
--- a/rtl/fse_sample_eval.sv
+++ b/rtl/fse_sample_eval.sv
@@ -98,7 +98,9 @@
     if (!rst_n) begin
       s1_valid <= 1'b0;
     end else begin
-      s1_valid <= take && column_ok && (confidence != 4'd0);
+      // The stereo matcher gives confidence 1 to samples that it interpolates
+      // across occlusions, so those add no cost either.
+      s1_valid <= take && column_ok && (confidence > 4'd1);
     end
   end
 
