--- a/tb/fse_tb.sv
+++ b/tb/fse_tb.sv
@@ -2951,6 +2951,173 @@
   endtask
 
   // ===========================================================================
+  // Short fabric reset after a lane-register read
+  // ===========================================================================
+
+  // The core decodes a request on the third clk edge after the hclk edge that
+  // launches its toggle, two synchronizer edges and then the decode. Each
+  // trial asserts hresetn at an offset from that edge and releases it on an
+  // hclk edge plus a delay inside the AHB input budget, so that the pulse is
+  // shorter than an hclk period and spans one rising hclk edge or none. The
+  // read starts after an hclk edge whose next clk edge falls early or late in
+  // the clk period, as the trial asks, which sets where the decode edge falls
+  // in the hclk period.
+  localparam int         SHORT_DECODE_EDGES = 3;
+  localparam real        SHORT_RELEASE_MAX  = 5.6;
+  localparam logic [7:0] SHORT_STALE_VALUE  = 8'hC3;
+
+  real short_offsets [8] = '{0.4, 1.4, 2.4, 3.4, 4.4, 5.4, 6.4, 7.4};
+
+  int short_no_edge;
+  int short_one_edge;
+
+  task automatic short_reset_trial(input int trial, input real offset, input bit late, input bit span,
+                                   input int kind);
+    realtime launch;
+    realtime decode_at;
+    realtime edge_before;
+    realtime release_at;
+    realtime first_at;
+    real         gap;
+    real         phase;
+    real         delay;
+    int          edges;
+    logic [31:0] rdata;
+    bit          error;
+    bit          aborted;
+    logic [15:0] stale_addr;
+    logic [15:0] probe;
+    logic [31:0] expected;
+    string       what;
+    string       access;
+
+    stale_addr = lane_addr(2, 5);
+
+    // Lane-register read, driven by hand so that the master drops it with hresetn
+    forever begin
+      @(posedge hclk);
+      gap = clk_edge_at + clk_period - $realtime;
+      if ((gap >= clk_period / 2.0) == late) begin
+        break;
+      end
+    end
+    #(HCLK_DRIVE);
+    ahb_hsel   = 1'b1;
+    ahb_htrans = HTRANS_NONSEQ;
+    ahb_haddr  = stale_addr;
+    ahb_hwrite = 1'b0;
+    ahb_hsize  = HSIZE_WORD;
+    @(posedge hclk);
+    if (!ahb_hready) begin
+      fail($sformatf("short reset trial %0d: HREADY low at the lane read's address phase", trial));
+    end
+    #(HCLK_DRIVE);
+    ahb_hsel   = 1'b0;
+    ahb_htrans = HTRANS_IDLE;
+    @(posedge hclk);
+    launch = $realtime;
+
+    // Decode edge, then the assertion
+    edges = 0;
+    while (edges < SHORT_DECODE_EDGES) begin
+      @(posedge clk);
+      if ($realtime > launch) begin
+        edges++;
+      end
+    end
+    decode_at = $realtime;
+    #(offset);
+    if ($realtime - hclk_edge_at < 0.2) begin
+      #(0.3);
+    end
+    edge_before = hclk_edge_at;
+    phase = $realtime - edge_before;
+    hresetn = 1'b0;
+    #(0.1);
+    if (!ahb_hreadyout || ahb_hresp) begin
+      fail($sformatf("short reset trial %0d: HREADYOUT %0d HRESP %0d with hresetn asserted, expected 1 and 0", trial,
+                     ahb_hreadyout, ahb_hresp));
+    end
+
+    // Release in the same hclk cycle where the input budget allows it,
+    // otherwise after the next edge and still within one period
+    if (!span && phase + 0.5 < SHORT_RELEASE_MAX) begin
+      delay = phase + 2.0 < SHORT_RELEASE_MAX ? phase + 2.0 : SHORT_RELEASE_MAX - 0.1;
+      release_at = edge_before + delay;
+      short_no_edge++;
+    end else begin
+      delay = phase / 2.0 < SHORT_RELEASE_MAX - 0.6 ? phase / 2.0 : SHORT_RELEASE_MAX - 0.6;
+      release_at = edge_before + 12.5 + delay;
+      short_one_edge++;
+    end
+    #(release_at - $realtime);
+    hresetn = 1'b1;
+    ahb_aligned_at = $realtime;
+    first_at = $realtime;
+    what = $sformatf("short reset trial %0d (hresetn %0.2f ns after the decode edge for %0.2f ns, %0s hclk edge)",
+                     trial, edge_before + phase - decode_at, release_at - edge_before - phase,
+                     release_at - edge_before > 12.5 ? "one" : "no");
+
+    // First transfer in the first hclk cycle after release
+    access = kind == 1 ? "write" : "read";
+    case (kind)
+      0: begin
+        probe    = ADDR_ID;
+        expected = ID_VALUE;
+      end
+      1: begin
+        probe    = lane_addr(1, 40);
+        expected = {24'h0, 8'(8'h17 + 8'h29 * trial)};
+      end
+      default: begin
+        probe    = lane_addr(3, 20);
+        expected = {24'h0, lane_shadow[3][20]};
+      end
+    endcase
+    ahb_transfer(probe, kind == 1, expected, HSIZE_WORD, rdata, error, aborted);
+    if (error || aborted) begin
+      fail($sformatf("%s: first %s of %04h got %s, expected OKAY", what, access, probe,
+                     aborted ? "no response" : "ERROR"));
+    end else if (kind != 1 && rdata !== expected) begin
+      fail($sformatf("%s: first read of %04h returned %08h, expected %08h", what, probe, rdata, expected));
+    end
+    $display("%s: first %s of %04h done %0.1f ns after release", what, access, probe, $realtime - first_at);
+
+    // The write took effect once, and the abandoned read wrote nothing
+    if (kind == 1) begin
+      ahb_check(probe, expected, 32'hFFFF_FFFF, {what, ": read-back of the first write"});
+    end
+    ahb_check(stale_addr, {24'h0, SHORT_STALE_VALUE}, 32'hFFFF_FFFF, {what, ": lane register of the abandoned read"});
+  endtask
+
+  task automatic test_reset_short();
+    int trial;
+    short_no_edge  = 0;
+    short_one_edge = 0;
+    ahb_write(lane_addr(2, 5), {24'h0, SHORT_STALE_VALUE}, "lane register read before each short reset");
+    trial = 0;
+    foreach (short_offsets[index]) begin
+      for (int late = 0; late < 2; late++) begin
+        for (int span = 0; span < 2; span++) begin
+          for (int kind = 0; kind < 3; kind++) begin
+            short_reset_trial(trial, short_offsets[index], late[0], span[0], kind);
+            trial++;
+          end
+        end
+      end
+    end
+    $display("short reset: %0d trials, %0d pulses without an hclk edge, %0d across one", trial, short_no_edge,
+             short_one_edge);
+    if (short_no_edge == 0 || short_one_edge == 0) begin
+      fail($sformatf("short reset: %0d pulses without an hclk edge and %0d across one, expected both kinds",
+                     short_no_edge, short_one_edge));
+    end
+    ahb_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the short resets");
+    expect_status(32'h0, BIST_BITS & ~(32'h1 << ST_PROFILE_OVER), "STATUS after the short resets");
+    check_lane_registers("lane registers after the short resets", 1);
+  endtask
+
+  // ===========================================================================
   // Result stream stall
   // ===========================================================================
 
@@ -3332,8 +3499,12 @@
 
     case (test_name)
       "regs": test_regs();
-      "sustained", "virus", "bist", "reset_core", "reset_ahb", "reset_tap", "backpressure", "profile", "random",
-      "enable":
+      "reset_short": test_reset_short();
+      "reset_ahb": begin
+        test_reset_short();
+        run_case();
+      end
+      "sustained", "virus", "bist", "reset_core", "reset_tap", "backpressure", "profile", "random", "enable":
         run_case();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
