--- a/rtl/fse_ahb_bridge.sv
+++ b/rtl/fse_ahb_bridge.sv
@@ -46,6 +46,7 @@
 
   logic        reset_n;
   logic        core_reset_n;
+  logic        core_up;
   logic        core_down;
   logic        core_live;
   logic        answer_seen;
@@ -65,10 +66,12 @@
   // after its release is taken
   assign reset_n = hresetn || test_mode;
 
-  // The core's reset is seen here at once through the synchronizer's
-  // asynchronous assertion, which blocks the answer before the core's cleared
-  // toggle can reach this side. The state machine acts only on the two-flop
-  // copy, so it never samples a reset that changes close to its edge.
+  // The core's reset is asserted here at once through the synchronizer, and
+  // a single flop samples it. The request toggle and the end of a transfer
+  // act on that flop's copy, so that a reset close to an edge never reaches
+  // their flops at different times. The copy still blocks the answer before
+  // the core's cleared toggle arrives, which needs two edges through
+  // u_answer. The state machine acts only on the two-flop copy below.
   fse_reset_sync u_core_reset (
     .clk        (hclk),
     .rst_n      (core_rst_n),
@@ -76,6 +79,14 @@
     .rst_sync_n (core_reset_n)
   );
 
+  always_ff @(posedge hclk or negedge reset_n) begin
+    if (!reset_n) begin
+      core_up <= 1'b0;
+    end else begin
+      core_up <= core_reset_n;
+    end
+  end
+
   // The copy starts from the core being up, so that a transfer in the first
   // cycle after hresetn is served when the core is running
   fse_sync #(
@@ -83,6 +94,7 @@
   ) u_core_down (
     .clk   (hclk),
     .rst_n (reset_n),
+    .clear (1'b0),
     .d     (!core_reset_n),
     .q     (core_down)
   );
@@ -98,6 +110,7 @@
   ) u_answer (
     .clk   (hclk),
     .rst_n (reset_n),
+    .clear (1'b0),
     .d     (answer),
     .q     (answer_seen)
   );
@@ -111,12 +124,13 @@
   ) u_ready (
     .clk   (hclk),
     .rst_n (reset_n),
+    .clear (1'b0),
     .d     (core_ready),
     .q     (ready_seen)
   );
 
   // The request is answered when the core's toggle has followed this one
-  assign done = (state == WAIT) && (answer_seen == request) && core_reset_n;
+  assign done = (state == WAIT) && (answer_seen == request) && core_up;
 
   // ---------------------------------------------------------------------------
   // Transfer control
@@ -177,7 +191,7 @@
   always_ff @(posedge hclk or negedge reset_n) begin
     if (!reset_n) begin
       request <= 1'b0;
-    end else if (!core_reset_n) begin
+    end else if (!core_up) begin
       request <= 1'b0;
     end else if (launch) begin
       request <= !request;
--- a/rtl/fse_ahb_regs.sv
+++ b/rtl/fse_ahb_regs.sv
@@ -123,6 +123,7 @@
   ) u_request (
     .clk   (clk),
     .rst_n (rst_n),
+    .clear (1'b0),
     .d     (request),
     .q     (request_seen)
   );
@@ -267,13 +268,21 @@
   // request that the fabric reset withdrew is never answered.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      answer       <= 1'b0;
-      answer_error <= 1'b0;
+      answer <= 1'b0;
     end else if (!ready) begin
-      answer       <= 1'b0;
+      answer <= 1'b0;
+    end else if (finish) begin
+      answer <= request_seen;
+    end
+  end
+
+  // The error flag is not cleared by the core reset. The bridge can still
+  // end a transfer in the hclk cycle after that reset asserts, and takes the
+  // flag then, so it must not change under the bridge's edge.
+  always_ff @(posedge clk) begin
+    if (!ready) begin
       answer_error <= 1'b0;
     end else if (finish) begin
-      answer       <= request_seen;
       answer_error <= (state == DECODE) && error_now;
     end
   end
--- a/rtl/fse_jtag_tap.sv
+++ b/rtl/fse_jtag_tap.sv
@@ -173,6 +173,7 @@
   ) u_status (
     .clk   (tck),
     .rst_n (reset_n),
+    .clear (1'b0),
     .d     (bist_status),
     .q     (status_seen)
   );
--- a/rtl/fse_mbist.sv
+++ b/rtl/fse_mbist.sv
@@ -53,6 +53,7 @@
   state_t      state;
 
   logic        tap_reset_n;
+  logic        tap_live;
   logic        tap_seen;
   logic        tap_taken;
   logic        tap_start;
@@ -74,9 +75,9 @@
   // TAP request handshake
   // ---------------------------------------------------------------------------
 
-  // The TAP reset reaches this side at once through the synchronizer's
-  // asynchronous assertion, so the TAP's cleared toggle is never taken for a
-  // request, and it clears the taken toggle at the next edge
+  // The TAP reset is asserted here at once through the synchronizer, and a
+  // single flop samples it. The handshake acts only on that flop's copy, so
+  // that a reset close to an edge never reaches its flops at different times.
   fse_reset_sync u_tap_reset (
     .clk        (clk),
     .rst_n      (trst_n),
@@ -84,23 +85,36 @@
     .rst_sync_n (tap_reset_n)
   );
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tap_live <= 1'b0;
+    end else begin
+      tap_live <= tap_reset_n;
+    end
+  end
+
+  // The copy of the TAP's toggle is held clear while the TAP reset lasts. A
+  // TAP reset clears the toggle through a path that no constraint bounds, so
+  // a short trst_n pulse can end before the cleared toggle arrives, and the
+  // copy must then restart from the cleared toggle, not from the served one.
   fse_sync #(
     .WIDTH (1)
   ) u_tap_request (
     .clk   (clk),
     .rst_n (rst_n),
+    .clear (!tap_live),
     .d     (tap_request),
     .q     (tap_seen)
   );
 
   // A TAP request is judged between register accesses, so that it never
   // meets an ENABLE write or a table access half done
-  assign tap_start = (tap_seen != tap_taken) && tap_reset_n && regs_idle;
+  assign tap_start = (tap_seen != tap_taken) && tap_live && regs_idle;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tap_taken <= 1'b0;
-    end else if (!tap_reset_n) begin
+    end else if (!tap_live) begin
       tap_taken <= 1'b0;
     end else if (tap_start) begin
       tap_taken <= tap_seen;
--- a/rtl/fse_sync.sv
+++ b/rtl/fse_sync.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             clear,
   input  logic [WIDTH-1:0] d,
   output logic [WIDTH-1:0] q
 );
@@ -18,6 +19,9 @@
     if (!rst_n) begin
       meta <= '0;
       q    <= '0;
+    end else if (clear) begin
+      meta <= '0;
+      q    <= '0;
     end else begin
       meta <= d;
       q    <= meta;
