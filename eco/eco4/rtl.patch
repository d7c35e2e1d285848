--- a/rtl/fse_ahb_bridge.sv
+++ b/rtl/fse_ahb_bridge.sv
@@ -23,7 +23,7 @@
 
   // core domain
   input  logic        core_rst_n,
-  output logic        request,
+  output logic        core_request,
   output logic [13:0] request_addr,
   output logic        request_write,
   output logic [31:0] request_wdata,
@@ -49,6 +49,9 @@
   logic        core_up;
   logic        core_down;
   logic        core_live;
+  logic        request;
+  logic        request_next;
+  logic        core_request_reset_n;
   logic        answer_seen;
   logic        ready_seen;
   logic        start;
@@ -67,10 +70,10 @@
   assign reset_n = hresetn || test_mode;
 
   // The core's reset is asserted here at once through the synchronizer, and
-  // a single flop samples it. The request toggle and the end of a transfer
-  // act on that flop's copy, so that a reset close to an edge never reaches
-  // their flops at different times. The copy still blocks the answer before
-  // the core's cleared toggle arrives, which needs two edges through
+  // a single flop samples it. The bridge's request toggle and the end of a
+  // transfer act on that flop's copy, so that a reset close to an edge never
+  // reaches their flops at different times. The copy still blocks the answer
+  // before the core's cleared toggle arrives, which needs two edges through
   // u_answer. The state machine acts only on the two-flop copy below.
   fse_reset_sync u_core_reset (
     .clk        (hclk),
@@ -188,13 +191,36 @@
 
   // The toggle is cleared while the core is in reset, which the core side
   // also does, so both sides agree when the core comes back
+  always_comb begin
+    if (!core_up) begin
+      request_next = 1'b0;
+    end else if (launch) begin
+      request_next = !request;
+    end else begin
+      request_next = request;
+    end
+  end
+
   always_ff @(posedge hclk or negedge reset_n) begin
     if (!reset_n) begin
       request <= 1'b0;
-    end else if (!core_up) begin
-      request <= 1'b0;
-    end else if (launch) begin
-      request <= !request;
+    end else begin
+      request <= request_next;
+    end
+  end
+
+  // The core takes its own copy of the toggle, which a core reset clears at
+  // once, without an hclk edge. A toggle cleared at an edge could still be
+  // set when a core that left a reset of a few nanoseconds samples it, and
+  // the core would carry out the held transfer again. The copy leaves reset
+  // on an hclk edge while core_up is still low, so it restarts clear.
+  assign core_request_reset_n = reset_n && core_reset_n;
+
+  always_ff @(posedge hclk or negedge core_request_reset_n) begin
+    if (!core_request_reset_n) begin
+      core_request <= 1'b0;
+    end else begin
+      core_request <= request_next;
     end
   end
 
--- a/rtl/fse_jtag_tap.sv
+++ b/rtl/fse_jtag_tap.sv
@@ -46,6 +46,7 @@
 
   logic        reset_n;
   logic        core_reset_n;
+  logic        request_reset_n;
   logic [3:0]  instruction;
   logic [3:0]  ir_shift;
   logic [31:0] dr_shift;
@@ -159,8 +160,9 @@
   // ---------------------------------------------------------------------------
 
   // The core's reset reaches this side at once through the synchronizer's
-  // asynchronous assertion. It clears the request toggle at the next edge, so
-  // a request sent before a core reset is never taken again afterwards.
+  // asynchronous assertion. It clears the request toggle at once, also while
+  // tck is stopped, so a core that leaves a short reset never finds a request
+  // from before it. The toggle leaves reset on a tck edge.
   fse_reset_sync u_core_reset (
     .clk        (tck),
     .rst_n      (core_rst_n),
@@ -180,21 +182,23 @@
 
   assign start_request = (state == UPDATE_DR) && select_mbist && dr_shift[0];
 
+  assign request_reset_n = reset_n && core_reset_n;
+
+  always_ff @(posedge tck or negedge request_reset_n) begin
+    if (!request_reset_n) begin
+      bist_request <= 1'b0;
+    end else if (start_request) begin
+      bist_request <= !bist_request;
+    end
+  end
+
   always_ff @(posedge tck or negedge reset_n) begin
     if (!reset_n) begin
-      bist_request <= 1'b0;
       refused_here <= 1'b0;
-    end else begin
-      if (!core_reset_n) begin
-        bist_request <= 1'b0;
-      end else if (start_request) begin
-        bist_request <= !bist_request;
-      end
-      if (state == TEST_LOGIC_RESET) begin
-        refused_here <= 1'b0;
-      end else if (start_request) begin
-        refused_here <= !core_reset_n;
-      end
+    end else if (state == TEST_LOGIC_RESET) begin
+      refused_here <= 1'b0;
+    end else if (start_request) begin
+      refused_here <= !core_reset_n;
     end
   end
 
--- a/rtl/fse_top.sv
+++ b/rtl/fse_top.sv
@@ -423,7 +423,7 @@
     .ahb_hrdata    (ahb_hrdata),
     .ahb_hresp     (ahb_hresp),
     .core_rst_n    (core_rst_n),
-    .request       (request),
+    .core_request  (request),
     .request_addr  (request_addr),
     .request_write (request_write),
     .request_wdata (request_wdata),
