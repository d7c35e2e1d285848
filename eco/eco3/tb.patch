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
--- a/tb/unit/fse_ahb_edge_run.sh
+++ b/tb/unit/fse_ahb_edge_run.sh
@@ -0,0 +1,63 @@
+#!/bin/sh
+# ==============================================================================
+# fse_ahb_edge_run.sh
+# Bridge netlist runs with skewed core reset paths
+# ==============================================================================
+
+# Arguments: the folder of the RTL under test, the bridge's netlist with delay
+# elements before its flops, and the cells' models. UNIT_BUILD names the
+# work folder.
+set -e
+root=$(cd "$(dirname "$0")/../.." && pwd)
+rtl=$(cd "${1:?RTL folder}" && pwd)
+netlist=${2:?bridge netlist}
+cells=${3:?cell models}
+work=${UNIT_BUILD:-$root/build/unit/fse_ahb_edge}
+
+for group in state ready resp rdata_low rdata_high; do
+  grep -q "GROUP (\"$group\")" "$netlist" || { echo "FAIL fse_ahb_edge: no delay group $group in $netlist"; exit 1; }
+done
+
+rm -rf "$work"
+mkdir -p "$work"
+verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
+  --x-initial unique --x-assign unique \
+  --top-module fse_ahb_edge_tb -Mdir "$work/obj" \
+  "$root/tb/unit/fse_ahb_edge_tb.sv" "$root/tb/unit/fse_pin_delay.sv" "$netlist" "$cells" \
+  "$rtl/fse_ahb_regs.sv" "$rtl/fse_sync.sv" "$rtl/fse_reset_sync.sv" "$rtl/fse_clock_gate.sv" \
+  "$root/tb/models/sg13g2_slgcp_1.v" \
+  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 2; }
+
+# The fall of the core reset reaches the named flop groups 0.4 ns late
+cat > "$work/runs" <<RUNS
+equal
+control_late     +delay_state=0.4 +delay_ready=0.4 +delay_resp=0.4
+data_late        +delay_rdata_low=0.4 +delay_rdata_high=0.4
+state_late       +delay_state=0.4
+response_late    +delay_ready=0.4 +delay_resp=0.4
+state_data_late  +delay_state=0.4 +delay_rdata_low=0.4 +delay_rdata_high=0.4
+response_data    +delay_ready=0.4 +delay_resp=0.4 +delay_rdata_low=0.4 +delay_rdata_high=0.4
+torn             +delay_state=0.4 +delay_ready=0.4 +delay_resp=0.4 +delay_rdata_low=0.4
+RUNS
+
+xargs -P 4 -L 1 sh -c 'name=$1; shift; "$0/obj/Vfse_ahb_edge_tb" "$@" +verilator+rand+reset+2 +verilator+seed+1 > "$0/$name.log" 2>&1 || true' "$work" \
+  < "$work/runs"
+
+# A run passes only on its own RESULT PASS line
+failed=0
+while read -r name arguments; do
+  if grep -q '^RESULT PASS$' "$work/$name.log"; then
+    verdict=PASS
+  else
+    verdict=FAIL
+    failed=$((failed + 1))
+  fi
+  counts=$(grep -h '^stale OKAY reads' "$work/$name.log" | cut -d, -f1-4)
+  printf '%-4s %-16s %s\n' "$verdict" "$name" "${counts:-no summary line}"
+done < "$work/runs"
+
+if [ "$failed" -gt 0 ]; then
+  echo "fse_ahb_edge: $failed failing runs on $rtl, logs in $work"
+  exit 1
+fi
+echo "fse_ahb_edge: all runs pass on $rtl"
--- a/tb/unit/fse_ahb_edge_tb.sv
+++ b/tb/unit/fse_ahb_edge_tb.sv
@@ -0,0 +1,450 @@
+// =============================================================================
+// fse_ahb_edge_tb.sv
+// Bridge netlist against core resets at a read's end
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module fse_ahb_edge_tb;
+
+  localparam realtime HCLK_PERIOD  = 12.5;
+  localparam realtime CLK_PERIOD   = 8.25;
+  localparam realtime TRIAL_SLOT   = 412.5;
+  localparam realtime RESET_LENGTH = 60.0;
+  localparam int      HANG_LIMIT   = 100;
+
+  localparam logic [31:0] ID_VALUE     = 32'h4653_4502;
+  localparam logic [31:0] SETS_VALUE   = ~ID_VALUE;
+  localparam logic [3:0]  ENABLE_VALUE = 4'hA;
+  localparam logic [13:0] FAIL_VALUE   = 14'h2A5A;
+
+  // status inputs, so that STATUS reads 0x345
+  localparam logic [3:0]  LANE_IDLE    = 4'h5;
+  localparam logic [31:0] STATUS_VALUE = 32'h0000_0345;
+
+  int stale         = 0;
+  int torn          = 0;
+  int late          = 0;
+  int idle_response = 0;
+  int short_error   = 0;
+  int follow_wrong  = 0;
+  int recover_wrong = 0;
+  int hangs         = 0;
+  int setup_wrong   = 0;
+  int okay_count    = 0;
+  int error_count   = 0;
+  int trial_count   = 0;
+
+  // ---------------------------------------------------------------------------
+  // Clocks and resets
+  // ---------------------------------------------------------------------------
+
+  // The periods repeat every TRIAL_SLOT, and no clk edge comes within 25 ps
+  // of an hclk edge, so every trial meets the same phases.
+  logic hclk = 1'b0;
+  logic clk  = 1'b0;
+
+  always #(HCLK_PERIOD / 2) hclk = !hclk;
+
+  initial begin
+    #0.1;
+    forever #(CLK_PERIOD / 2) clk = !clk;
+  end
+
+  logic rst_n   = 1'b0;
+  logic hresetn = 1'b0;
+  logic core_rst_n;
+
+  fse_reset_sync u_core_reset (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .test_mode  (1'b0),
+    .rst_sync_n (core_rst_n)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Bridge netlist and register file
+  // ---------------------------------------------------------------------------
+
+  logic        hsel   = 1'b0;
+  logic        hwrite = 1'b0;
+  logic [15:0] haddr  = 16'd0;
+  logic [1:0]  htrans = 2'd0;
+  logic [31:0] hwdata = 32'd0;
+  logic        hreadyout;
+  logic        hresp;
+  logic [31:0] hrdata;
+
+  logic        request;
+  logic [13:0] request_addr;
+  logic        request_write;
+  logic [31:0] request_wdata;
+  logic        answer;
+  logic [31:0] answer_rdata;
+  logic        answer_error;
+  logic        core_ready;
+
+  fse_ahb_bridge u_bridge (
+    .hclk          (hclk),
+    .hresetn       (hresetn),
+    .test_mode     (1'b0),
+    .scan_en       (1'b0),
+    .ahb_hsel      (hsel),
+    .ahb_haddr     (haddr),
+    .ahb_htrans    (htrans),
+    .ahb_hwrite    (hwrite),
+    .ahb_hsize     (3'd2),
+    .ahb_hwdata    (hwdata),
+    .ahb_hready    (hreadyout),
+    .ahb_hreadyout (hreadyout),
+    .ahb_hrdata    (hrdata),
+    .ahb_hresp     (hresp),
+    .core_rst_n    (core_rst_n),
+    .request       (request),
+    .request_addr  (request_addr),
+    .request_write (request_write),
+    .request_wdata (request_wdata),
+    .answer        (answer),
+    .answer_rdata  (answer_rdata),
+    .answer_error  (answer_error),
+    .core_ready    (core_ready)
+  );
+
+  logic [3:0]  cfg_enable;
+  logic        table_req;
+
+  fse_ahb_regs u_regs (
+    .clk                 (clk),
+    .rst_n               (core_rst_n),
+    .hresetn             (hresetn),
+    .test_mode           (1'b0),
+    .scan_en             (1'b0),
+    .request             (request),
+    .request_addr        (request_addr),
+    .request_write       (request_write),
+    .request_wdata       (request_wdata),
+    .answer              (answer),
+    .answer_rdata        (answer_rdata),
+    .answer_error        (answer_error),
+    .ready               (core_ready),
+    .cfg_wr              (),
+    .cfg_rd              (),
+    .cfg_bcast           (),
+    .cfg_lane            (),
+    .cfg_addr            (),
+    .cfg_wdata           (),
+    .cfg_enable          (cfg_enable),
+    .cfg_rdata           (32'd0),
+    .lane_idle           (LANE_IDLE),
+    .result_empty        (1'b0),
+    .result_sets         (SETS_VALUE),
+    .table_req           (table_req),
+    .table_write         (),
+    .table_row           (),
+    .table_half          (),
+    .table_wdata         (),
+    .table_ack           (1'b0),
+    .table_rdata         (32'd0),
+    .bist_busy           (1'b0),
+    .bist_done           (1'b1),
+    .bist_refused        (1'b0),
+    .profile_overwritten (1'b1),
+    .bist_fail           (FAIL_VALUE),
+    .bist_start          (),
+    .clear_done          (),
+    .clear_refused       (),
+    .clear_overwritten   (),
+    .idle                ()
+  );
+
+  // ---------------------------------------------------------------------------
+  // Bus monitor
+  // ---------------------------------------------------------------------------
+
+  // With no transfer in its data phase the bridge must answer OKAY at once,
+  // and an ERROR takes two cycles. A bridge that missed an address phase
+  // stalls or answers with no transfer open.
+  logic    data_phase   = 1'b0;
+  logic    error_first  = 1'b0;
+  realtime trial_offset = 0.0;
+
+  always @(posedge hclk) begin
+    if (!hresetn) begin
+      data_phase  <= 1'b0;
+      error_first <= 1'b0;
+    end else begin
+      if (!data_phase && (!hreadyout || hresp)) begin
+        idle_response++;
+        if (idle_response < 6) begin
+          $display("%0.3f FAIL offset %0.3f ns: bridge drove hreadyout %0d hresp %0d with no transfer in its data phase (missed address phase)",
+                   $realtime, trial_offset, hreadyout, hresp);
+        end
+      end
+      if (data_phase && hreadyout && hresp && !error_first) begin
+        short_error++;
+        if (short_error < 6) begin
+          $display("%0.3f FAIL offset %0.3f ns: ERROR response of one cycle", $realtime, trial_offset);
+        end
+      end
+      error_first <= data_phase && !hreadyout && hresp;
+      if (hreadyout) begin
+        data_phase <= hsel && htrans[1];
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Master
+  // ---------------------------------------------------------------------------
+
+  // result: 0 OKAY, 1 ERROR, 2 hang. ended is the edge that took the response.
+  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] wdata,
+                          output logic [31:0] rdata, output int result, output realtime ended);
+    int waited;
+
+    @(posedge hclk);
+    #1.5;
+    hsel   = 1'b1;
+    htrans = 2'b10;
+    haddr  = address;
+    hwrite = write;
+
+    // address phase
+    @(posedge hclk);
+    while (!hreadyout) begin
+      @(posedge hclk);
+    end
+    #1.5;
+    hsel   = 1'b0;
+    htrans = 2'd0;
+    hwdata = wdata;
+
+    // data phase
+    waited = 0;
+    forever begin
+      @(posedge hclk);
+      if (hreadyout) begin
+        result = int'(hresp);
+        rdata  = hrdata;
+        ended  = $realtime;
+        break;
+      end
+      waited++;
+      if (waited > HANG_LIMIT) begin
+        result = 2;
+        ended  = $realtime;
+        break;
+      end
+    end
+  endtask
+
+  function automatic logic [31:0] value_of(input logic [15:0] address);
+    case (address)
+      16'h0000: return ID_VALUE;
+      16'h0004: return {28'd0, ENABLE_VALUE};
+      16'h0008: return STATUS_VALUE;
+      16'h0010: return {18'd0, FAIL_VALUE};
+      default:  return SETS_VALUE;
+    endcase
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Trial
+  // ---------------------------------------------------------------------------
+
+  // Both domains are reset at the start of a slot, ENABLE is written, and
+  // the pair of registers is read back to back. With a core reset, rst_n is
+  // asserted 'offset' before the edge E1 at which the second read's response
+  // is taken into the bridge's flops in the trial without one, and held for
+  // RESET_LENGTH. A read 3 cycles after the second read, and another once the
+  // core is back, follow.
+  realtime e1_time;
+
+  task automatic trial(input logic [15:0] first, input logic [15:0] second,
+                       input bit core_reset, input realtime offset,
+                       output int result, output logic [31:0] rdata, output realtime ended);
+    realtime     start;
+    realtime     fall;
+    logic [31:0] data;
+    int          status;
+    realtime     taken;
+
+    wait ($realtime >= 1.0);
+    #(TRIAL_SLOT - (($realtime / TRIAL_SLOT) - $floor($realtime / TRIAL_SLOT)) * TRIAL_SLOT);
+    start        = $realtime;
+    trial_offset = offset;
+    trial_count++;
+    hresetn = 1'b0;
+    rst_n   = 1'b0;
+    hsel    = 1'b0;
+    htrans  = 2'd0;
+    #30.0;
+    @(posedge hclk);
+    #1.5;
+    hresetn = 1'b1;
+    #20.0;
+    rst_n = 1'b1;
+    repeat (12) @(posedge hclk);
+
+    transfer(16'h0004, 1'b1, {28'd0, ENABLE_VALUE}, data, status, taken);
+    if (status != 0) begin
+      setup_wrong++;
+      $display("%0.3f FAIL ENABLE write ended with response %0d", $realtime, status);
+    end
+    transfer(first, 1'b0, 32'd0, data, status, taken);
+    if ((status != 0) || (data !== value_of(first))) begin
+      setup_wrong++;
+      $display("%0.3f FAIL read of %04h ended with response %0d and %08h", $realtime, first, status, data);
+    end
+
+    fork
+      transfer(second, 1'b0, 32'd0, rdata, result, ended);
+      if (core_reset) begin
+        fall = start + e1_time - offset;
+        if (fall < $realtime) begin
+          setup_wrong++;
+          $display("FAIL offset %0.3f ns falls before the read starts", offset);
+        end else begin
+          #(fall - $realtime);
+          rst_n = 1'b0;
+          #(RESET_LENGTH);
+          rst_n = 1'b1;
+        end
+      end
+    join
+    ended = ended - start;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sweeps
+  // ---------------------------------------------------------------------------
+
+  // The trial without a core reset finds E1 from the rise of hreadyout
+  task automatic calibrate(input logic [15:0] first, input logic [15:0] second);
+    logic [31:0] rdata;
+    int          result;
+    realtime     ended;
+
+    trial(first, second, 1'b0, 0.0, result, rdata, ended);
+    e1_time = ended - HCLK_PERIOD;
+    if ((result != 0) || (rdata !== value_of(second))) begin
+      setup_wrong++;
+      $display("FAIL read of %04h without a core reset ended with response %0d and %08h", second, result, rdata);
+    end
+    $display("pair %04h > %04h: E1 at %0.3f ns into the slot", first, second, e1_time);
+  endtask
+
+  task automatic judge(input logic [15:0] first, input logic [15:0] second, input realtime offset,
+                       output bit missed);
+    logic [31:0] rdata;
+    logic [31:0] expected;
+    logic [31:0] previous;
+    logic [31:0] data;
+    int          result;
+    int          status;
+    realtime     ended;
+    realtime     taken;
+    int          failures_before;
+
+    failures_before = stale + torn + late + idle_response + short_error + follow_wrong + recover_wrong + hangs;
+    expected        = value_of(second);
+    previous        = value_of(first);
+    trial(first, second, 1'b1, offset, result, rdata, ended);
+
+    if (result == 2) begin
+      hangs++;
+      $display("FAIL offset %0.3f ns: read of %04h hangs", offset, second);
+    end else if (result == 1) begin
+      error_count++;
+    end else begin
+      okay_count++;
+      if (rdata === previous) begin
+        stale++;
+        if (stale < 11) begin
+          $display("FAIL offset %0.3f ns: read of %04h ended OKAY with %08h (previous read's data), expected %08h",
+                   offset, second, rdata, expected);
+        end
+      end else if (rdata !== expected) begin
+        torn++;
+        if (torn < 11) begin
+          $display("FAIL offset %0.3f ns: read of %04h ended OKAY with %08h (torn, bits %08h from the previous read), expected %08h",
+                   offset, second, rdata, ~(rdata ^ previous) & (expected ^ previous), expected);
+        end
+      end
+      if (((ended - e1_time - HCLK_PERIOD) > 0.001) || ((ended - e1_time - HCLK_PERIOD) < -0.001)) begin
+        late++;
+        if (late < 11) begin
+          $display("FAIL offset %0.3f ns: read of %04h ended OKAY %0.0f cycles after E1, expected 1 (an OKAY from IDLE)",
+                   offset, second, (ended - e1_time) / HCLK_PERIOD);
+        end
+      end
+    end
+
+    // a later read while the core is in reset, and one after it is back
+    repeat (2) @(posedge hclk);
+    transfer(16'h0000, 1'b0, 32'd0, data, status, taken);
+    if ((status == 2) || ((status == 0) && (data !== ID_VALUE))) begin
+      follow_wrong++;
+      $display("FAIL offset %0.3f ns: read of 0000 after it ended with response %0d and %08h", offset, status, data);
+    end
+    wait (core_rst_n);
+    repeat (12) @(posedge hclk);
+    transfer(second, 1'b0, 32'd0, data, status, taken);
+    if ((status != 0) || (data !== expected)) begin
+      recover_wrong++;
+      $display("FAIL offset %0.3f ns: read of %04h once the core is back ended with response %0d and %08h",
+               offset, second, status, data);
+    end
+
+    missed = (stale + torn + late + idle_response + short_error + follow_wrong + recover_wrong + hangs) != failures_before;
+  endtask
+
+  // Offsets are the time from rst_n's fall to E1. The fine sweep covers
+  // 150 to 250 ps, the wide one a cycle and a half on each side of E1.
+  task automatic sweep(input logic [15:0] first, input logic [15:0] second);
+    bit    missed;
+    int    fine_failures;
+    int    wide_failures;
+    int    wide_runs;
+    string failing;
+
+    calibrate(first, second);
+    fine_failures = 0;
+    failing  = "";
+    for (int step = 0; step <= 10; step++) begin
+      judge(first, second, 0.150 + 0.010 * step, missed);
+      if (missed) begin
+        fine_failures++;
+      end
+    end
+    wide_failures  = 0;
+    wide_runs = 0;
+    for (int step = 0; step < 378; step++) begin
+      judge(first, second, -18.755 + 0.1 * step, missed);
+      wide_runs++;
+      if (missed) begin
+        wide_failures++;
+        failing = {failing, $sformatf(" %0.3f", -18.755 + 0.1 * step)};
+      end
+    end
+    $display("pair %04h > %04h: %0d of 11 offsets from 0.150 to 0.250 ns fail, %0d of %0d from -18.755 to 18.945 ns fail%s",
+             first, second, fine_failures, wide_failures, wide_runs, (wide_failures > 0) ? {":", failing} : "");
+  endtask
+
+  initial begin
+    sweep(16'h0004, 16'h0008);
+    sweep(16'h0014, 16'h0000);
+    sweep(16'h0000, 16'h0014);
+
+    $display("trials %0d: read OKAY %0d, ERROR %0d", trial_count, okay_count, error_count);
+    $display("stale OKAY reads %0d, torn OKAY reads %0d, late OKAY reads %0d, responses with no transfer %0d, one-cycle errors %0d, wrong later reads %0d, wrong reads after the core is back %0d, hangs %0d, set-up faults %0d",
+             stale, torn, late, idle_response, short_error, follow_wrong, recover_wrong, hangs, setup_wrong);
+    if ((stale + torn + late + idle_response + short_error + follow_wrong + recover_wrong + hangs + setup_wrong) == 0) begin
+      $display("RESULT PASS");
+    end else begin
+      $display("RESULT FAIL");
+    end
+    $finish;
+  end
+
+endmodule
--- a/tb/unit/fse_ahb_reset_tb.sv
+++ b/tb/unit/fse_ahb_reset_tb.sv
@@ -343,10 +343,11 @@
     set_candidate(ENABLE_KEY, 32'd0);
   end
 
-  // The bridge decides a transfer's response at the hclk edge before the
-  // one at which the master takes it, so a read that completes within one
-  // hclk period of a core reset may still return the value from before it.
-  // The core cannot take a write in that time, since its reset lasts longer.
+  // The bridge can still decide a transfer's response at the first hclk edge
+  // after a core reset asserts, and the master takes it at the next edge, so
+  // a read that completes within two hclk periods of a core reset may still
+  // return the value from before it. The core cannot take a write in that
+  // time, since its reset lasts longer.
   always @(negedge core_rst_n) begin
     if ($realtime > 1) begin
       core_reset_count++;
@@ -355,7 +356,7 @@
           add_candidate(key, default_of(key));
         end
       end
-      #(HCLK_PERIOD + 0.1);
+      #(2 * HCLK_PERIOD + 0.1);
       core_reset_model();
     end
   end
--- a/tb/unit/fse_mbist_trst_run.sh
+++ b/tb/unit/fse_mbist_trst_run.sh
@@ -0,0 +1,68 @@
+#!/bin/sh
+# ==============================================================================
+# fse_mbist_trst_run.sh
+# BIST controller runs across trst_n pulses
+# ==============================================================================
+
+# Arguments: the folder of the RTL under test, the controller's netlist with
+# delay elements before its flops, and the cells' models. The replay sweeps
+# run on the RTL, the judgement sweeps on the netlist. UNIT_BUILD names the
+# work folder.
+set -e
+root=$(cd "$(dirname "$0")/../.." && pwd)
+rtl=$(cd "${1:?RTL folder}" && pwd)
+netlist=${2:?controller netlist}
+cells=${3:?cell models}
+work=${UNIT_BUILD:-$root/build/unit/fse_mbist_trst}
+
+for group in state clear flags taken; do
+  grep -q "GROUP (\"$group\")" "$netlist" || { echo "FAIL fse_mbist_trst: no delay group $group in $netlist"; exit 1; }
+done
+
+rm -rf "$work"
+mkdir -p "$work"
+options="--binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --top-module fse_mbist_trst_tb"
+verilator $options -j 2 -Mdir "$work/rtl" \
+  "$root/tb/unit/fse_mbist_trst_tb.sv" "$root/tb/unit/fse_pin_delay.sv" \
+  "$rtl/fse_mbist.sv" "$rtl/fse_sync.sv" "$rtl/fse_reset_sync.sv" \
+  > "$work/build_rtl.log" 2>&1 &
+rtl_build=$!
+verilator $options -j 2 -Mdir "$work/netlist" \
+  "$root/tb/unit/fse_mbist_trst_tb.sv" "$root/tb/unit/fse_pin_delay.sv" "$netlist" "$cells" \
+  > "$work/build_netlist.log" 2>&1 || { tail -20 "$work/build_netlist.log"; exit 2; }
+wait $rtl_build || { tail -20 "$work/build_rtl.log"; exit 2; }
+
+# The TAP's cleared toggle reaches the controller 1.5 ns after trst_n, or
+# the fall of the TAP reset reaches the named flop groups 0.4 ns late
+cat > "$work/runs" <<RUNS
+replay_idle      rtl      +sweep=replay +delay_toggle=1.5
+replay_busy      rtl      +sweep=replay +delay_toggle=1.5 +lanes_busy=1
+replay_at_once   rtl      +sweep=replay
+judge_equal      netlist  +sweep=judge
+judge_state      netlist  +sweep=judge +delay_state=0.4
+judge_clear      netlist  +sweep=judge +delay_clear=0.4
+judge_flags      netlist  +sweep=judge +delay_flags=0.4
+judge_taken      netlist  +sweep=judge +delay_taken=0.4
+RUNS
+
+xargs -P 4 -L 1 sh -c 'name=$1; build=$2; shift 2; "$0/$build/Vfse_mbist_trst_tb" "$@" +verilator+rand+reset+2 +verilator+seed+1 > "$0/$name.log" 2>&1 || true' "$work" \
+  < "$work/runs"
+
+# A run passes only on its own RESULT PASS line
+failed=0
+while read -r name build arguments; do
+  if grep -q '^RESULT PASS$' "$work/$name.log"; then
+    verdict=PASS
+  else
+    verdict=FAIL
+    failed=$((failed + 1))
+  fi
+  summary=$(grep -h '^replay sweep\|^judgement sweep' "$work/$name.log" | cut -c1-110)
+  printf '%-4s %-16s %s\n' "$verdict" "$name" "${summary:-no summary line}"
+done < "$work/runs"
+
+if [ "$failed" -gt 0 ]; then
+  echo "fse_mbist_trst: $failed failing runs on $rtl, logs in $work"
+  exit 1
+fi
+echo "fse_mbist_trst: all runs pass on $rtl"
--- a/tb/unit/fse_mbist_trst_tb.sv
+++ b/tb/unit/fse_mbist_trst_tb.sv
@@ -0,0 +1,408 @@
+// =============================================================================
+// fse_mbist_trst_tb.sv
+// BIST controller's TAP handshake across short trst_n pulses
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module fse_mbist_trst_tb;
+
+  localparam realtime CLK_PERIOD = 8.334;
+  localparam int      RUN_LIMIT  = 6000;
+
+  int  lanes_busy;
+  real toggle_delay;
+
+  int replays       = 0;
+  int refusals      = 0;
+  int overwritten   = 0;
+  int stuck         = 0;
+  int split         = 0;
+  int setup_wrong   = 0;
+  int trial_count   = 0;
+  int run_count     = 0;
+  int no_run_count  = 0;
+
+  // ---------------------------------------------------------------------------
+  // Clock, resets and the TAP's request toggle
+  // ---------------------------------------------------------------------------
+
+  logic clk = 1'b0;
+
+  always #(CLK_PERIOD / 2) clk = !clk;
+
+  logic rst_n      = 1'b0;
+  logic trst_n     = 1'b0;
+  logic tap_toggle = 1'b0;
+  logic tap_request;
+
+  // The TAP clears its toggle as trst_n asserts. The cleared toggle reaches
+  // the core after the path delay that +delay_toggle sets.
+  always @(negedge trst_n) begin
+    tap_toggle = 1'b0;
+  end
+
+  fse_pin_delay #(
+    .GROUP ("toggle")
+  ) u_toggle_path (
+    .in  (tap_toggle),
+    .out (tap_request)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Controller
+  // ---------------------------------------------------------------------------
+
+  logic [3:0] enable    = 4'd0;
+  logic [3:0] lane_idle = 4'hF;
+  logic       clear_done        = 1'b0;
+  logic       clear_refused     = 1'b0;
+  logic       clear_overwritten = 1'b0;
+  logic       busy;
+  logic       done;
+  logic       refused;
+  logic       profile_overwritten;
+  logic       bist_clr;
+
+  fse_mbist u_mbist (
+    .clk                 (clk),
+    .rst_n               (rst_n),
+    .trst_n              (trst_n),
+    .test_mode           (1'b0),
+    .ahb_start           (1'b0),
+    .tap_request         (tap_request),
+    .regs_idle           (1'b1),
+    .enable              (enable),
+    .lane_idle           (lane_idle),
+    .result_empty        (1'b1),
+    .clear_done          (clear_done),
+    .clear_refused       (clear_refused),
+    .clear_overwritten   (clear_overwritten),
+    .busy                (busy),
+    .busy_q              (),
+    .done                (done),
+    .refused             (refused),
+    .profile_overwritten (profile_overwritten),
+    .bist_en             (),
+    .bist_addr           (),
+    .bist_wr             (),
+    .bist_rd             (),
+    .bist_data           (),
+    .bist_clr            (bist_clr)
+  );
+
+  // every accepted run zeroes the profile table once
+  int clears = 0;
+  int starts = 0;
+  logic busy_before = 1'b0;
+
+  always @(posedge clk) begin
+    if (bist_clr) begin
+      clears++;
+    end
+    if (busy && !busy_before) begin
+      starts++;
+    end
+    busy_before <= busy;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Steps
+  // ---------------------------------------------------------------------------
+
+  // Both resets, then the flags cleared. Every trial starts on a clk edge, so
+  // it meets the same phases.
+  task automatic restart();
+    @(posedge clk);
+    #1.0;
+    rst_n      = 1'b0;
+    trst_n     = 1'b0;
+    enable     = 4'd0;
+    lane_idle  = 4'hF;
+    repeat (3) @(posedge clk);
+    #3.0;
+    rst_n  = 1'b1;
+    trst_n = 1'b1;
+    repeat (4) @(posedge clk);
+    clear_flags();
+    clears = 0;
+    starts = 0;
+    trial_count++;
+  endtask
+
+  task automatic clear_flags();
+    #1.0;
+    clear_done        = 1'b1;
+    clear_refused     = 1'b1;
+    clear_overwritten = 1'b1;
+    @(posedge clk);
+    #1.0;
+    clear_done        = 1'b0;
+    clear_refused     = 1'b0;
+    clear_overwritten = 1'b0;
+    @(posedge clk);
+  endtask
+
+  // A TAP Update-DR with bit 0 set toggles the request
+  task automatic tap_start();
+    @(posedge clk);
+    #2.0;
+    tap_toggle = !tap_toggle;
+  endtask
+
+  task automatic wait_idle(output bit ended);
+    int cycles;
+
+    cycles = 0;
+    while (busy && (cycles < RUN_LIMIT)) begin
+      @(posedge clk);
+      cycles++;
+    end
+    ended = !busy;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Replay of a served request
+  // ---------------------------------------------------------------------------
+
+  // A TAP-started run ends, the flags are cleared, and trst_n is low for
+  // 'width' ending 'position' before a clk edge (after it if negative). No
+  // second run and no refusal may follow, and a new TAP request must start
+  // exactly one run.
+  task automatic replay_trial(input realtime width, input realtime position, output bit missed);
+    bit      ended;
+    realtime edge_time;
+    int      clears_before;
+    int      starts_before;
+    int      failures_before;
+
+    failures_before = replays + refusals + overwritten + stuck + setup_wrong;
+    restart();
+    tap_start();
+    repeat (8) @(posedge clk);
+    wait_idle(ended);
+    if (!ended || (clears != 1) || !done) begin
+      setup_wrong++;
+      $display("FAIL width %0.2f position %0.2f: the first TAP request gave %0d table clears, done %0d, run ended %0d",
+               width, position, clears, done, ended);
+    end
+    clear_flags();
+    if (lanes_busy != 0) begin
+      enable    = 4'h1;
+      lane_idle = 4'hE;
+    end
+
+    clears_before = clears;
+    starts_before = starts;
+    @(posedge clk);
+    edge_time = $realtime + 3 * CLK_PERIOD;
+    #(edge_time - position - width - $realtime);
+    trst_n = 1'b0;
+    #(width);
+    trst_n = 1'b1;
+    repeat (40) @(posedge clk);
+
+    if ((starts != starts_before) || (clears != clears_before)) begin
+      replays++;
+      if (replays < 11) begin
+        $display("FAIL width %0.2f position %0.2f: trst_n pulse after a served request started %0d more runs (%0d table clears)",
+                 width, position, starts - starts_before, clears - clears_before);
+      end
+    end
+    if (refused) begin
+      refusals++;
+      if (refusals < 11) begin
+        $display("FAIL width %0.2f position %0.2f: BIST_REFUSED set after one TAP request", width, position);
+      end
+    end
+    if (profile_overwritten) begin
+      overwritten++;
+      if (overwritten < 11) begin
+        $display("FAIL width %0.2f position %0.2f: PROFILE_OVERWRITTEN set again", width, position);
+      end
+    end
+
+    // the handshake still serves a new request
+    wait_idle(ended);
+    enable    = 4'd0;
+    lane_idle = 4'hF;
+    repeat (3) @(posedge clk);
+    clears_before = clears;
+    tap_start();
+    repeat (12) @(posedge clk);
+    if (clears != clears_before + 1) begin
+      stuck++;
+      if (stuck < 11) begin
+        $display("FAIL width %0.2f position %0.2f: a new TAP request after the pulse gave %0d table clears",
+                 width, position, clears - clears_before);
+      end
+    end
+    missed = (replays + refusals + overwritten + stuck + setup_wrong) != failures_before;
+  endtask
+
+  task automatic replay_sweep();
+    bit    missed;
+    int    failures;
+    int    runs;
+    real   widths [8] = '{0.3, 0.5, 0.8, 1.2, 1.6, 2.5, 4.0, 9.0};
+    string failing;
+
+    replay_trial(0.8, 0.4, missed);
+    if (missed) begin
+      $display("trst_n low 0.80 ns ending 0.40 ns before an edge fails");
+    end
+    failures = 0;
+    runs     = 0;
+    for (int w = 0; w < 8; w++) begin
+      failing = "";
+      for (int step = 0; step < 40; step++) begin
+        replay_trial(widths[w], -3.95 + 0.2 * step, missed);
+        runs++;
+        if (missed) begin
+          failures++;
+          failing = {failing, $sformatf(" %0.2f", -3.95 + 0.2 * step)};
+        end
+      end
+      if (failing != "") begin
+        $display("width %0.2f ns fails at positions%s", widths[w], failing);
+      end
+    end
+    $display("replay sweep, toggle delay %0.2f ns, lanes %s: %0d of %0d pulses fail",
+             toggle_delay, (lanes_busy != 0) ? "busy" : "idle", failures, runs);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // trst_n at the judgement of a request
+  // ---------------------------------------------------------------------------
+
+  // A TAP request is judged at edge J, found by a trial without trst_n from
+  // the rise of busy. trst_n then asserts 'offset' before J for 20 ns, and
+  // the TAP's toggle clears with it. The outcome must be whole: no run, no
+  // table clear and no flag, or one run that zeroes the table once, sets
+  // PROFILE_OVERWRITTEN and ends with DONE set.
+  realtime judge_time;
+
+  task automatic judge_trial(input realtime offset, output int outcome);
+    bit      ended;
+    realtime start;
+
+    restart();
+    start = $realtime;
+    fork
+      tap_start();
+      begin
+        #(start + judge_time - offset - $realtime);
+        trst_n = 1'b0;
+        #20.0;
+        trst_n = 1'b1;
+      end
+    join
+    repeat (40) @(posedge clk);
+
+    // 0 no run, 1 one whole run, 2 split
+    if ((starts == 0) && (clears == 0) && !profile_overwritten && !refused && !done) begin
+      outcome = 0;
+      no_run_count++;
+    end else if ((starts == 1) && (clears == 1) && profile_overwritten && !refused && busy) begin
+      wait_idle(ended);
+      outcome = (ended && done) ? 1 : 2;
+      run_count += (outcome == 1);
+    end else begin
+      outcome = 2;
+    end
+    if (outcome == 2) begin
+      split++;
+      if (split < 11) begin
+        $display("FAIL offset %0.3f ns: split judgement, runs %0d, table clears %0d, PROFILE_OVERWRITTEN %0d, BIST_REFUSED %0d, DONE %0d, busy %0d",
+                 offset, starts, clears, profile_overwritten, refused, done, busy);
+      end
+    end
+  endtask
+
+  // the time of busy's rise, from the trial's start
+  realtime busy_rise;
+
+  always @(posedge busy) begin
+    busy_rise = $realtime;
+  end
+
+  task automatic judge_sweep();
+    int      outcome;
+    int      failures;
+    int      runs;
+    bit      ended;
+    realtime start;
+    string   failing;
+
+    restart();
+    start = $realtime;
+    tap_start();
+    repeat (20) @(posedge clk);
+    if (!busy) begin
+      setup_wrong++;
+      $display("FAIL a TAP request without trst_n started no run");
+    end
+    judge_time = busy_rise - start;
+    $display("judgement edge J at %0.3f ns after the trial's start", judge_time);
+    wait_idle(ended);
+
+    // 150 to 250 ps, then -6 to 18 ns
+    failures = 0;
+    runs     = 0;
+    failing  = "";
+    for (int step = 0; step <= 10; step++) begin
+      judge_trial(0.150 + 0.010 * step, outcome);
+      runs++;
+      if (outcome == 2) begin
+        failures++;
+      end
+    end
+    for (int step = 0; step < 240; step++) begin
+      judge_trial(-5.955 + 0.1 * step, outcome);
+      runs++;
+      if (outcome == 2) begin
+        failures++;
+        failing = {failing, $sformatf(" %0.3f", -5.955 + 0.1 * step)};
+      end
+    end
+    $display("judgement sweep: %0d of %0d offsets give a split outcome%s, whole runs %0d, no run %0d",
+             failures, runs, (failing != "") ? {" at", failing} : "", run_count, no_run_count);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sequence
+  // ---------------------------------------------------------------------------
+
+  initial begin
+    string sweep;
+
+    if (!$value$plusargs("lanes_busy=%d", lanes_busy)) begin
+      lanes_busy = 0;
+    end
+    if (!$value$plusargs("delay_toggle=%f", toggle_delay)) begin
+      toggle_delay = 0.0;
+    end
+    if (!$value$plusargs("sweep=%s", sweep)) begin
+      sweep = "replay";
+    end
+
+    if (sweep == "replay") begin
+      replay_sweep();
+    end else if (sweep == "judge") begin
+      judge_sweep();
+    end else begin
+      $display("FAIL unknown sweep %s", sweep);
+      setup_wrong++;
+    end
+
+    $display("trials %0d: replayed runs %0d, refusals %0d, PROFILE_OVERWRITTEN set again %0d, new requests not served %0d, split judgements %0d, set-up faults %0d",
+             trial_count, replays, refusals, overwritten, stuck, split, setup_wrong);
+    if ((replays + refusals + overwritten + stuck + split + setup_wrong) == 0) begin
+      $display("RESULT PASS");
+    end else begin
+      $display("RESULT FAIL");
+    end
+    $finish;
+  end
+
+endmodule
--- a/tb/unit/fse_pin_delay.sv
+++ b/tb/unit/fse_pin_delay.sv
@@ -0,0 +1,40 @@
+// =============================================================================
+// fse_pin_delay.sv
+// Run-time transport delay before a flop pin
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+// The delay in ns comes from +delay_GROUP=VALUE, zero if it is not given.
+// Every change is carried, however short.
+module fse_pin_delay #(
+  parameter string GROUP = ""
+) (
+  input  logic in,
+  output logic out
+);
+
+  realtime delay;
+
+  initial begin
+    if (!$value$plusargs({"delay_", GROUP, "=%f"}, delay)) begin
+      delay = 0.0;
+    end
+    out = in;
+  end
+
+  always @(in) begin
+    if (delay > 0.0) begin
+      fork
+        begin
+          automatic logic value = in;
+          #(delay);
+          out = value;
+        end
+      join_none
+    end else begin
+      out = in;
+    end
+  end
+
+endmodule
--- a/tb/unit/fse_sync_model.sv
+++ b/tb/unit/fse_sync_model.sv
@@ -13,6 +13,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             clear,
   input  logic [WIDTH-1:0] d,
   output logic [WIDTH-1:0] q
 );
@@ -39,6 +40,9 @@
     if (!rst_n) begin
       meta <= '0;
       q    <= '0;
+    end else if (clear) begin
+      meta <= '0;
+      q    <= '0;
     end else begin
       keep_old = '0;
       if (($realtime - changed) < APERTURE) begin
