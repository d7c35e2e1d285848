--- a/rtl/fse_ahb_bridge.sv
+++ b/rtl/fse_ahb_bridge.sv
@@ -29,7 +29,8 @@
   output logic [31:0] request_wdata,
   input  logic        answer,
   input  logic [31:0] answer_rdata,
-  input  logic        answer_error
+  input  logic        answer_error,
+  input  logic        core_ready
 );
 
   typedef enum logic [2:0] {
@@ -48,6 +49,7 @@
   logic        core_down;
   logic        core_live;
   logic        answer_seen;
+  logic        ready_seen;
   logic        start;
   logic        legal;
   logic        launch;
@@ -100,6 +102,19 @@
     .q     (answer_seen)
   );
 
+  // The core side clears ready when hresetn is asserted and sets it again
+  // once its answer toggle is clear and no access from before the reset
+  // runs. The copy restarts clear with each hresetn, so the first request
+  // after a fabric reset waits for the core side's own clear answer.
+  fse_sync #(
+    .WIDTH (1)
+  ) u_ready (
+    .clk   (hclk),
+    .rst_n (reset_n),
+    .d     (core_ready),
+    .q     (ready_seen)
+  );
+
   // The request is answered when the core's toggle has followed this one
   assign done = (state == WAIT) && (answer_seen == request) && core_reset_n;
 
@@ -109,7 +124,7 @@
 
   assign start  = ahb_hsel && ahb_htrans[1] && ahb_hready;
   assign legal  = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0) && core_live;
-  assign launch = (state == DATA) && core_live;
+  assign launch = (state == DATA) && core_live && ready_seen;
 
   always_comb begin
     state_next = state;
@@ -123,7 +138,11 @@
         end
       end
       DATA: begin
-        state_next = launch ? WAIT : ERROR_FIRST;
+        if (!core_live) begin
+          state_next = ERROR_FIRST;
+        end else if (launch) begin
+          state_next = WAIT;
+        end
       end
       WAIT: begin
         if (!core_live) begin
--- a/rtl/fse_ahb_regs.sv
+++ b/rtl/fse_ahb_regs.sv
@@ -18,6 +18,7 @@
   output logic        answer,
   output logic [31:0] answer_rdata,
   output logic        answer_error,
+  output logic        ready,
 
   // lane register bus
   output logic        cfg_wr,
@@ -74,6 +75,7 @@
   logic        fabric_reset_n;
   logic        request_seen;
   logic        pending;
+  logic        take;
   logic        start;
   logic        capture_clock;
   logic [13:0] addr;
@@ -107,8 +109,8 @@
   // ---------------------------------------------------------------------------
 
   // The fabric reset reaches this side at once through the synchronizer's
-  // asynchronous assertion, so the bridge's cleared toggle is never taken for
-  // a new request. It clears the answer toggle at the next edge.
+  // asynchronous assertion and clears ready, so the bridge's cleared toggle
+  // is never taken for a new request.
   fse_reset_sync u_fabric_reset (
     .clk        (clk),
     .rst_n      (hresetn),
@@ -125,15 +127,30 @@
     .q     (request_seen)
   );
 
+  // Ready is set once the fabric reset has ended and no access runs. An
+  // access that was under way when the fabric reset came finishes with ready
+  // low and is not answered, and the bridge launches its next request only
+  // after it has seen ready, so a late answer never meets a new request.
+  always_ff @(posedge clk or negedge fabric_reset_n) begin
+    if (!fabric_reset_n) begin
+      ready <= 1'b0;
+    end else if (state == IDLE) begin
+      ready <= 1'b1;
+    end
+  end
+
   assign pending = (request_seen != answer);
-  assign start   = (state == IDLE) && pending && fabric_reset_n;
+  assign take    = (state == IDLE) && pending;
+  assign start   = take && ready;
   assign idle    = (state == IDLE);
 
   // Address and data are taken from the bridge's held registers once the
-  // toggle is seen
+  // toggle is seen. The capture does not wait for ready, so a ready cleared
+  // close to an edge can stop the start but never leave a start with stale
+  // values.
   fse_clock_gate u_capture_gate (
     .clk     (clk),
-    .enable  (start),
+    .enable  (take),
     .test_en (scan_en),
     .gclk    (capture_clock)
   );
@@ -246,13 +263,13 @@
   // Answer
   // ---------------------------------------------------------------------------
 
-  // The answer copies the request toggle, so a request that the fabric reset
-  // withdrew while the access ran is not answered twice
+  // The answer copies the request toggle. It is held clear until ready, so a
+  // request that the fabric reset withdrew is never answered.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       answer       <= 1'b0;
       answer_error <= 1'b0;
-    end else if (!fabric_reset_n) begin
+    end else if (!ready) begin
       answer       <= 1'b0;
       answer_error <= 1'b0;
     end else if (finish) begin
--- a/rtl/fse_top.sv
+++ b/rtl/fse_top.sv
@@ -112,6 +112,7 @@
   logic        answer;
   logic [31:0] answer_rdata;
   logic        answer_error;
+  logic        core_ready;
 
   // profile table register port
   logic        table_req;
@@ -428,7 +429,8 @@
     .request_wdata (request_wdata),
     .answer        (answer),
     .answer_rdata  (answer_rdata),
-    .answer_error  (answer_error)
+    .answer_error  (answer_error),
+    .core_ready    (core_ready)
   );
 
   fse_ahb_regs u_ahb_regs (
@@ -444,6 +446,7 @@
     .answer              (answer),
     .answer_rdata        (answer_rdata),
     .answer_error        (answer_error),
+    .ready               (core_ready),
     .cfg_wr              (cfg_wr),
     .cfg_rd              (cfg_rd),
     .cfg_bcast           (cfg_bcast),
