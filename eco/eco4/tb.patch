--- a/tb/fse_tb.sv
+++ b/tb/fse_tb.sv
@@ -235,6 +235,10 @@
   // much later, which moves the TAP's edges against clk and hclk for good
   real tck_delay;
 
+  // Set by a test to stop tck low at the end of its current period
+  bit tck_hold;
+  bit tck_held;
+
   initial begin
     tck = 1'b0;
     tck_delay = 0.0;
@@ -248,6 +252,11 @@
         #(tck_delay);
         tck_delay = 0.0;
       end
+      if (tck_hold) begin
+        tck_held = 1'b1;
+        wait (!tck_hold);
+        tck_held = 1'b0;
+      end
     end
   end
 
@@ -3118,6 +3127,335 @@
     check_lane_registers("lane registers after the short resets", 1);
   endtask
 
+  // ===========================================================================
+  // Short core resets
+  // ===========================================================================
+
+  // rst_n pulses of 3 to 10 ns at random points of lane-register writes, with
+  // tck held low and every camera disabled. Reset edges fall on a 0.1 ns grid
+  // set 0.05 ns off the hclk edges, so that none meets an hclk edge.
+  localparam int PULSE_TRIALS      = 480;
+  localparam int PULSE_STEPS_MIN   = 30;
+  localparam int PULSE_STEPS_MAX   = 100;
+  localparam int PULSE_LEAD_EDGES  = 8;
+  localparam int PULSE_CALIBRATION = 8;
+
+  localparam int PLACE_BEFORE   = 0;
+  localparam int PLACE_WAIT     = 1;
+  localparam int PLACE_RESPONSE = 2;
+  localparam int PLACE_AFTER    = 3;
+
+  logic [31:0] pulse_state;
+  int          pulse_okay;
+  int          pulse_served;
+  int          pulse_error;
+  int          pulse_mismatches;
+  int          pulse_places [4];
+  realtime     pulse_write_length;
+  realtime     pulse_okay_latest;
+  realtime     pulse_served_earliest;
+  realtime     pulse_error_latest;
+
+  realtime ready_rose_at;
+  realtime resp_rose_at;
+
+  always @(posedge ahb_hreadyout) begin
+    ready_rose_at = $realtime;
+  end
+
+  always @(posedge ahb_hresp) begin
+    resp_rose_at = $realtime;
+  end
+
+  // Last eight clk edges
+  realtime  clk_recent [8];
+  bit [2:0] clk_recent_next;
+
+  always @(posedge clk) begin
+    clk_recent[clk_recent_next] = $realtime;
+    clk_recent_next = clk_recent_next + 3'd1;
+  end
+
+  // The core domain leaves reset at the second clk edge after rst_n rises. An
+  // edge in the same step as the rise counts, so that the end is never placed
+  // later than it can be.
+  function automatic realtime second_clk_edge(input realtime after);
+    realtime first;
+    realtime second;
+    first  = 1.0e12;
+    second = 1.0e12;
+    foreach (clk_recent[slot]) begin
+      if (clk_recent[slot] >= after - 0.0005) begin
+        if (clk_recent[slot] < first) begin
+          second = first;
+          first  = clk_recent[slot];
+        end else if (clk_recent[slot] < second) begin
+          second = clk_recent[slot];
+        end
+      end
+    end
+    return second;
+  endfunction
+
+  // xorshift from +seed, so that every simulator places the same pulses
+  function automatic int pulse_random(input int range);
+    pulse_state = pulse_state ^ (pulse_state << 13);
+    pulse_state = pulse_state ^ (pulse_state >> 17);
+    pulse_state = pulse_state ^ (pulse_state << 5);
+    return int'(pulse_state % 32'(range));
+  endfunction
+
+  // The address edge is the hclk edge that samples the address phase, the
+  // response the edge where HREADYOUT (OKAY) or HRESP (ERROR) rose, and the
+  // last edge the one where the master sees HREADYOUT high
+  function automatic int pulse_place(input realtime assert_at, input realtime address_at,
+                                     input realtime response_at, input realtime end_at);
+    if (assert_at < address_at) begin
+      return PLACE_BEFORE;
+    end
+    if (assert_at < response_at) begin
+      return PLACE_WAIT;
+    end
+    if (assert_at < end_at) begin
+      return PLACE_RESPONSE;
+    end
+    return PLACE_AFTER;
+  endfunction
+
+  function automatic string pulse_place_text(input realtime assert_at, input realtime address_at,
+                                             input realtime response_at, input realtime end_at);
+    case (pulse_place(assert_at, address_at, response_at, end_at))
+      PLACE_BEFORE:
+        return $sformatf("%0.2f ns before the address edge", address_at - assert_at);
+      PLACE_WAIT:
+        return $sformatf("%0.2f ns after the address edge, %0.2f ns before the response", assert_at - address_at,
+                         response_at - assert_at);
+      PLACE_RESPONSE:
+        return $sformatf("%0.2f ns after the response, %0.2f ns before the last edge", assert_at - response_at,
+                         end_at - assert_at);
+      default:
+        return $sformatf("%0.2f ns after the last edge", assert_at - end_at);
+    endcase
+  endfunction
+
+  // Longest data phase of a lane-register write with no reset
+  task automatic pulse_calibrate();
+    int      index;
+    realtime address_at;
+    realtime end_at;
+    pulse_write_length = 0.0;
+    for (int write = 0; write < PULSE_CALIBRATION; write++) begin
+      index = pulse_random(LANE_REGS);
+      fork
+        ahb_write(lane_addr(write % 4, index), {24'h0, lane_shadow[write % 4][index]},
+                  "lane write before the pulses");
+        begin
+          wait (ahb_in_data_phase);
+          address_at = $realtime;
+          wait (!ahb_in_data_phase);
+          end_at = $realtime;
+        end
+      join
+      if (end_at - address_at > pulse_write_length) begin
+        pulse_write_length = end_at - address_at;
+      end
+      repeat (write % 3) @(posedge clk);
+    end
+  endtask
+
+  task automatic short_core_reset_trial(input int trial);
+    int          lane;
+    int          index;
+    int          place;
+    int          lead;
+    logic [15:0] addr;
+    logic [7:0]  value;
+    logic [7:0]  expected;
+    real         width;
+    real         offset;
+    realtime     address_at;
+    realtime     assert_at;
+    realtime     release_at;
+    realtime     core_up_at;
+    realtime     response_at;
+    realtime     end_at;
+    logic [31:0] rdata;
+    bit          error;
+    bit          aborted;
+    string       response;
+    string       what;
+
+    // Register, value and pulse
+    lane  = pulse_random(4);
+    index = pulse_random(LANE_REGS);
+    addr  = lane_addr(lane, index);
+    value = 8'(pulse_random(256));
+    while ((value & lane_mask(index)) == lane_default(index)) begin
+      value = 8'(pulse_random(256));
+    end
+    width = 0.1 * real'(PULSE_STEPS_MIN + pulse_random(PULSE_STEPS_MAX - PULSE_STEPS_MIN + 1));
+    place = pulse_random(4);
+    case (place)
+      PLACE_BEFORE:   offset = -0.05 - 0.1 * real'(pulse_random(PULSE_LEAD_EDGES * 125));
+      PLACE_WAIT:     offset = 0.05 + 0.1 * real'(pulse_random(int'(pulse_write_length * 10.0)));
+      PLACE_RESPONSE: offset = pulse_write_length - 25.0 + 0.05 + 0.1 * real'(pulse_random(300));
+      default:        offset = 0.05 + 0.1 * real'(pulse_random(250));
+    endcase
+
+    // A pulse before the address edge leads it by up to eight hclk periods,
+    // which reaches the time when transfers are served again, so its write is
+    // driven that much later. A pulse after the write waits for its last edge.
+    lead = place == PLACE_BEFORE ? PULSE_LEAD_EDGES : 0;
+    @(posedge hclk);
+    #(HCLK_DRIVE);
+    address_at = hclk_edge_at + 12.5 * real'(lead + 1);
+    assert_at  = address_at + offset;
+    end_at     = 0.0;
+    fork
+      begin
+        #(12.5 * real'(lead));
+        ahb_aligned_at = $realtime;
+        ahb_transfer(addr, 1'b1, {24'h0, value}, HSIZE_WORD, rdata, error, aborted);
+      end
+      begin
+        wait (ahb_in_data_phase);
+        if ($realtime - address_at > 0.001 || address_at - $realtime > 0.001) begin
+          fail($sformatf("short core reset trial %0d: address taken at %0.2f ns, planned for %0.2f ns", trial,
+                         $realtime, address_at));
+        end
+        wait (!ahb_in_data_phase);
+        end_at = $realtime;
+      end
+      begin
+        if (place == PLACE_AFTER) begin
+          wait (ahb_in_data_phase);
+          wait (!ahb_in_data_phase);
+          assert_at = $realtime + offset;
+        end
+        #(assert_at - $realtime);
+        assert_core_reset();
+        #(width);
+        rst_n = 1'b1;
+        release_at = $realtime;
+        repeat (3) @(posedge clk);
+        core_up_at = second_clk_edge(release_at);
+      end
+    join
+    response_at = error ? resp_rose_at : ready_rose_at;
+    response    = "OKAY";
+    if (aborted) begin
+      response = "no response";
+    end else if (error) begin
+      response = "ERROR";
+    end
+    what = $sformatf("short core reset trial %0d: write %04h <= %02h, %s; rst_n low for %0.1f ns from %s", trial,
+                     addr, value, response, width, pulse_place_text(assert_at, address_at, response_at, end_at));
+
+    // Response against the reset
+    expected = lane_default(index);
+    if (aborted) begin
+      $error("%s", what);
+      pulse_mismatches++;
+    end else if (response_at < address_at) begin
+      $error("%s: no wait state before the response", what);
+      pulse_mismatches++;
+    end else if (address_at < assert_at) begin
+      // Taken before the fall: lost with every other register
+      if (!error && response_at - assert_at > pulse_okay_latest) begin
+        pulse_okay_latest = response_at - assert_at;
+      end
+      if (!error && response_at > assert_at + 12.5) begin
+        $error("%s: OKAY rose %0.2f ns after rst_n fell, more than one hclk period", what, response_at - assert_at);
+        pulse_mismatches++;
+      end
+      if (error && response_at < assert_at) begin
+        $error("%s: ERROR %0.2f ns before rst_n fell", what, assert_at - response_at);
+        pulse_mismatches++;
+      end
+    end else if (!error) begin
+      // Taken after the fall: served only once the core domain is out of reset
+      expected = value & lane_mask(index);
+      pulse_served++;
+      if (address_at - core_up_at < pulse_served_earliest) begin
+        pulse_served_earliest = address_at - core_up_at;
+      end
+      if (address_at < core_up_at) begin
+        $error("%s: OKAY, yet the address edge came %0.2f ns before the core left reset", what,
+               core_up_at - address_at);
+        pulse_mismatches++;
+      end
+    end else if (address_at - release_at > pulse_error_latest) begin
+      pulse_error_latest = address_at - release_at;
+    end
+    if (error) begin
+      pulse_error++;
+    end else begin
+      pulse_okay++;
+    end
+    pulse_places[pulse_place(assert_at, address_at, response_at, end_at)]++;
+
+    // Read-back once the core answers again
+    wait_core_ready(what);
+    ahb_read(addr, rdata, what);
+    if (rdata !== {24'h0, expected}) begin
+      $error("%s: read %08h, expected %08h", what, rdata, {24'h0, expected});
+      pulse_mismatches++;
+    end
+    lane_shadow[lane][index] = expected;
+  endtask
+
+  task automatic test_reset_core_short();
+    string summary;
+    pulse_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
+    if (pulse_state == 32'h0) begin
+      pulse_state = 32'h1;
+    end
+    pulse_okay            = 0;
+    pulse_served          = 0;
+    pulse_error           = 0;
+    pulse_mismatches      = 0;
+    pulse_okay_latest     = -1.0e6;
+    pulse_served_earliest = 1.0e6;
+    pulse_error_latest    = -1.0e6;
+    foreach (pulse_places[place]) begin
+      pulse_places[place] = 0;
+    end
+
+    tck_hold = 1'b1;
+    wait (tck_held);
+    ahb_check(ADDR_CTRL, 32'h0, 32'hF, "ENABLE before the short core resets");
+    pulse_calibrate();
+
+    for (int trial = 0; trial < PULSE_TRIALS; trial++) begin
+      short_core_reset_trial(trial);
+    end
+
+    // Summary
+    summary = $sformatf("short core resets: %0d trials, %0d writes OKAY (%0d taken after the fall), %0d ERROR",
+                        PULSE_TRIALS, pulse_okay, pulse_served, pulse_error);
+    summary = {summary, $sformatf(", %0d mismatches; rst_n fell %0d times before the address edge", pulse_mismatches,
+                                  pulse_places[PLACE_BEFORE])};
+    summary = {summary, $sformatf(", %0d in the wait states, %0d between the response and the last edge",
+                                  pulse_places[PLACE_WAIT], pulse_places[PLACE_RESPONSE])};
+    summary = {summary, $sformatf(", %0d after it; write %0.1f ns long; OKAY in flight rose up to %0.2f ns",
+                                  pulse_places[PLACE_AFTER], pulse_write_length, pulse_okay_latest)};
+    summary = {summary, $sformatf(" after the fall; OKAY taken from %0.2f ns after the core left reset",
+                                  pulse_served_earliest)};
+    summary = {summary, $sformatf("; ERROR taken up to %0.2f ns after the release", pulse_error_latest)};
+    $display("%s", summary);
+    if (pulse_mismatches > 0) begin
+      fail($sformatf("short core resets: %0d mismatches in %0d trials", pulse_mismatches, PULSE_TRIALS));
+    end
+
+    // Registers after the last pulse
+    ahb_check(ADDR_CTRL, 32'h0, 32'hF, "CTRL after the short core resets");
+    check_lane_registers("lane registers after the short core resets", 1);
+
+    // tck runs again for the core reset steps that follow
+    tck_hold = 1'b0;
+    wait (!tck_held);
+  endtask
+
   // ===========================================================================
   // Result stream stall
   // ===========================================================================
@@ -3423,6 +3761,8 @@
     force_seq      = 1'b0;
     clk_hold       = 1'b0;
     clk_held       = 1'b0;
+    tck_hold       = 1'b0;
+    tck_held       = 1'b0;
     ahb_aligned_at = -1.0;
     backpressure   = 0;
     tms            = 1'b1;
@@ -3485,13 +3825,13 @@
     end
     // About twice each run's own length
     case (test_name)
-      "regs":       watchdog_cycles = 80000;
-      "bist":       watchdog_cycles = 120000;
-      "reset_core": watchdog_cycles = 180000;
-      "virus":      watchdog_cycles = 60000;
-      "random":     watchdog_cycles = 60000;
-      "profile":    watchdog_cycles = 75000;
-      default:      watchdog_cycles = 30000;
+      "regs":             watchdog_cycles = 80000;
+      "bist":             watchdog_cycles = 120000;
+      "reset_core":       watchdog_cycles = 250000;
+      "virus":            watchdog_cycles = 60000;
+      "random":           watchdog_cycles = 60000;
+      "profile":          watchdog_cycles = 75000;
+      default:            watchdog_cycles = 30000;
     endcase
     void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
     $display("test %s, cases %s/%s, clk period %0.3f ns", test_name, case_root, case_name, clk_period);
@@ -3503,11 +3843,15 @@
     case (test_name)
       "regs": test_regs();
       "reset_short": test_reset_short();
+      "reset_core": begin
+        test_reset_core_short();
+        run_case();
+      end
       "reset_ahb": begin
         test_reset_short();
         run_case();
       end
-      "sustained", "virus", "bist", "reset_core", "reset_tap", "backpressure", "profile", "random", "enable":
+      "sustained", "virus", "bist", "reset_tap", "backpressure", "profile", "random", "enable":
         run_case();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/unit/fse_ahb_edge_tb.sv
+++ b/tb/unit/fse_ahb_edge_tb.sv
@@ -100,7 +100,7 @@
     .ahb_hrdata    (hrdata),
     .ahb_hresp     (hresp),
     .core_rst_n    (core_rst_n),
-    .request       (request),
+    .core_request  (request),
     .request_addr  (request_addr),
     .request_write (request_write),
     .request_wdata (request_wdata),
--- a/tb/unit/fse_ahb_reset_tb.sv
+++ b/tb/unit/fse_ahb_reset_tb.sv
@@ -122,7 +122,7 @@
     .ahb_hrdata    (hrdata),
     .ahb_hresp     (hresp),
     .core_rst_n    (core_rst_n),
-    .request       (request),
+    .core_request  (request),
     .request_addr  (request_addr),
     .request_write (request_write),
     .request_wdata (request_wdata),
--- /dev/null
+++ b/tb/unit/fse_reset_replay_run.sh
@@ -0,0 +1,75 @@
+#!/bin/sh
+# ==============================================================================
+# fse_reset_replay_run.sh
+# Request toggles across short core reset pulses
+# ==============================================================================
+
+# Argument: the folder of the RTL under test. UNIT_BUILD names the work
+# folder.
+set -e
+root=$(cd "$(dirname "$0")/../.." && pwd)
+rtl=$(cd "${1:?RTL folder}" && pwd)
+work=${UNIT_BUILD:-$root/build/unit/fse_reset_replay}
+
+# The bridge's toggle to the core is core_request from ECO 4, request before
+bridge=$rtl/fse_ahb_bridge.sv
+if grep -q '^ *output logic *core_request,' "$bridge"; then
+  defines=-DCORE_REQUEST
+elif grep -q '^ *output logic *request,' "$bridge"; then
+  defines=
+else
+  echo "FAIL fse_reset_replay: no request port in $bridge"
+  exit 2
+fi
+
+rm -rf "$work"
+mkdir -p "$work"
+verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
+  --x-initial unique --x-assign unique $defines \
+  --top-module fse_reset_replay_tb -Mdir "$work/obj" \
+  "$root/tb/unit/fse_reset_replay_tb.sv" \
+  "$root/tb/unit/fse_sync_model.sv" "$root/tb/unit/fse_reset_sync_model.sv" \
+  "$bridge" "$rtl/fse_ahb_regs.sv" "$rtl/fse_jtag_tap.sv" "$rtl/fse_mbist.sv" \
+  "$rtl/fse_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" \
+  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 2; }
+
+# clk at both grades, hclk at 80, 62.5 and 16 MHz, tck at 20 MHz or stopped
+cat > "$work/runs" <<RUNS
+ahb_120_80     +part=ahb +clk=8.333 +hclk=12.5 +trials=24000 +verilator+seed+1
+ahb_120_62     +part=ahb +clk=8.333 +hclk=16   +trials=20000 +verilator+seed+2
+ahb_120_16     +part=ahb +clk=8.333 +hclk=62.5 +trials=9000  +verilator+seed+3
+ahb_133_80     +part=ahb +clk=7.5   +hclk=12.5 +trials=24000 +verilator+seed+4
+ahb_133_62     +part=ahb +clk=7.5   +hclk=16   +trials=20000 +verilator+seed+5
+ahb_133_16     +part=ahb +clk=7.5   +hclk=62.5 +trials=9000  +verilator+seed+6
+tap_120_20     +part=tap +clk=8.333 +trials=8000 +verilator+seed+7
+tap_120_stop   +part=tap +clk=8.333 +trials=8000 +verilator+seed+8 +tck_stopped=1
+tap_133_20     +part=tap +clk=7.5   +trials=8000 +verilator+seed+9
+tap_133_stop   +part=tap +clk=7.5   +trials=8000 +verilator+seed+10 +tck_stopped=1
+RUNS
+
+# Four runs at a time, each stopped after 60 s. The log ends with the run's
+# wall time.
+xargs -P 4 -L 1 sh -c 'name=$1; shift; begin=$(date +%s%N);
+  timeout 60 "$0/obj/Vfse_reset_replay_tb" "$@" +verilator+rand+reset+2 > "$0/$name.log" 2>&1 || true;
+  echo "wall time $(( ($(date +%s%N) - begin) / 1000000 )) ms" >> "$0/$name.log"' "$work" \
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
+  counts=$(grep -h '^replayed writes\|^replayed BIST requests' "$work/$name.log" | cut -d, -f1-3)
+  time=$(grep -h '^wall time' "$work/$name.log" | cut -d' ' -f3)
+  printf '%-4s %-14s %6s ms  %s\n' "$verdict" "$name" "$time" "${counts:-no summary line}"
+done < "$work/runs"
+
+if [ "$failed" -gt 0 ]; then
+  echo "fse_reset_replay: $failed failing runs on $rtl, logs in $work"
+  exit 1
+fi
+echo "fse_reset_replay: all runs pass on $rtl"
--- /dev/null
+++ b/tb/unit/fse_reset_replay_tb.sv
@@ -0,0 +1,748 @@
+// =============================================================================
+// fse_reset_replay_tb.sv
+// Request toggles across short core reset pulses
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module fse_reset_replay_tb;
+
+  localparam realtime     TCK_PERIOD   = 50.0;
+  localparam int          HANG_LIMIT   = 200;
+  localparam int          REPORT_LIMIT = 10;
+  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
+  localparam logic [3:0]  IR_MBIST     = 4'b1000;
+
+  string   part;
+  string   tck_mode;
+  int      trials;
+  int      tck_stopped;
+  realtime clk_period;
+  realtime hclk_period;
+  realtime delay_bridge_reset;
+  realtime delay_tap_reset;
+  realtime delay_request;
+  realtime delay_bist_request;
+
+  int trial_count    = 0;
+  int during_count   = 0;
+  int after_count    = 0;
+  int okay_count     = 0;
+  int error_count    = 0;
+  int served_count   = 0;
+  int flight_count   = 0;
+  int write_replays  = 0;
+  int enable_kept    = 0;
+  int write_refused  = 0;
+  int read_refused   = 0;
+  int hangs          = 0;
+  int bist_replays   = 0;
+  int replayed_runs  = 0;
+  int unserved       = 0;
+  int setup_wrong    = 0;
+  realtime width_low  = 1.0e9;
+  realtime width_high = 0.0;
+
+  // ---------------------------------------------------------------------------
+  // Clocks
+  // ---------------------------------------------------------------------------
+
+  // Each clock can be held low for one stretch before its next rise, which
+  // gives every trial its own phase between the three clocks
+  bit      started      = 1'b0;
+  bit      tck_run      = 1'b1;
+  realtime clk_stretch  = 0.0;
+  realtime hclk_stretch = 0.0;
+  realtime tck_stretch  = 0.0;
+
+  logic clk  = 1'b0;
+  logic hclk = 1'b0;
+  logic tck  = 1'b0;
+
+  always begin
+    wait (started);
+    #(clk_period / 2 + clk_stretch);
+    clk_stretch = 0.0;
+    clk = 1'b1;
+    #(clk_period / 2);
+    clk = 1'b0;
+  end
+
+  always begin
+    wait (started);
+    #(hclk_period / 2 + hclk_stretch);
+    hclk_stretch = 0.0;
+    hclk = 1'b1;
+    #(hclk_period / 2);
+    hclk = 1'b0;
+  end
+
+  // tck stops low
+  always begin
+    wait (started && tck_run);
+    #(TCK_PERIOD / 2 + tck_stretch);
+    tck_stretch = 0.0;
+    tck = 1'b1;
+    #(TCK_PERIOD / 2);
+    tck = 1'b0;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Resets and path delays
+  // ---------------------------------------------------------------------------
+
+  logic rst_n   = 1'b0;
+  logic hresetn = 1'b0;
+  logic trst_n  = 1'b0;
+  logic core_rst_n;
+
+  fse_reset_sync u_core_reset (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .test_mode  (1'b0),
+    .rst_sync_n (core_rst_n)
+  );
+
+  // Lumped delays from the core reset synchronizer to the bridge's and the
+  // TAP's flops, and from each request toggle to the core's synchronizer.
+  // Every change is carried, however short.
+  logic bridge_core_rst_n = 1'b0;
+  logic tap_core_rst_n    = 1'b0;
+  logic request;
+  logic request_seen      = 1'b0;
+  logic bist_request;
+  logic bist_request_seen = 1'b0;
+
+  always @(core_rst_n) begin
+    if (delay_bridge_reset > 0.0) begin
+      fork
+        begin
+          automatic logic value = core_rst_n;
+          #(delay_bridge_reset);
+          bridge_core_rst_n = value;
+        end
+      join_none
+    end else begin
+      bridge_core_rst_n = core_rst_n;
+    end
+  end
+
+  always @(core_rst_n) begin
+    if (delay_tap_reset > 0.0) begin
+      fork
+        begin
+          automatic logic value = core_rst_n;
+          #(delay_tap_reset);
+          tap_core_rst_n = value;
+        end
+      join_none
+    end else begin
+      tap_core_rst_n = core_rst_n;
+    end
+  end
+
+  always @(request) begin
+    if (delay_request > 0.0) begin
+      fork
+        begin
+          automatic logic value = request;
+          #(delay_request);
+          request_seen = value;
+        end
+      join_none
+    end else begin
+      request_seen = request;
+    end
+  end
+
+  always @(bist_request) begin
+    if (delay_bist_request > 0.0) begin
+      fork
+        begin
+          automatic logic value = bist_request;
+          #(delay_bist_request);
+          bist_request_seen = value;
+        end
+      join_none
+    end else begin
+      bist_request_seen = bist_request;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Bridge and register file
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
+    .core_rst_n    (bridge_core_rst_n),
+`ifdef CORE_REQUEST
+    .core_request  (request),
+`else
+    .request       (request),
+`endif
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
+  logic        regs_idle;
+  logic        bist_start;
+  logic        clear_done;
+  logic        clear_refused;
+  logic        clear_overwritten;
+  logic        bist_busy;
+  logic        bist_busy_q;
+  logic        bist_done;
+  logic        bist_refused;
+  logic        profile_overwritten;
+  logic        bist_clr;
+
+  fse_ahb_regs u_regs (
+    .clk                 (clk),
+    .rst_n               (core_rst_n),
+    .hresetn             (hresetn),
+    .test_mode           (1'b0),
+    .scan_en             (1'b0),
+    .request             (request_seen),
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
+    .lane_idle           (4'hF),
+    .result_empty        (1'b1),
+    .result_sets         (32'd0),
+    .table_req           (),
+    .table_write         (),
+    .table_row           (),
+    .table_half          (),
+    .table_wdata         (),
+    .table_ack           (1'b0),
+    .table_rdata         (32'd0),
+    .bist_busy           (bist_busy),
+    .bist_done           (bist_done),
+    .bist_refused        (bist_refused),
+    .profile_overwritten (profile_overwritten),
+    .bist_fail           (14'd0),
+    .bist_start          (bist_start),
+    .clear_done          (clear_done),
+    .clear_refused       (clear_refused),
+    .clear_overwritten   (clear_overwritten),
+    .idle                (regs_idle)
+  );
+
+  // ---------------------------------------------------------------------------
+  // TAP and BIST controller
+  // ---------------------------------------------------------------------------
+
+  logic tms = 1'b1;
+  logic tdi = 1'b0;
+
+  fse_mbist u_mbist (
+    .clk                 (clk),
+    .rst_n               (core_rst_n),
+    .trst_n              (trst_n),
+    .test_mode           (1'b0),
+    .ahb_start           (bist_start),
+    .tap_request         (bist_request_seen),
+    .regs_idle           (regs_idle),
+    .enable              (cfg_enable),
+    .lane_idle           (4'hF),
+    .result_empty        (1'b1),
+    .clear_done          (clear_done),
+    .clear_refused       (clear_refused),
+    .clear_overwritten   (clear_overwritten),
+    .busy                (bist_busy),
+    .busy_q              (bist_busy_q),
+    .done                (bist_done),
+    .refused             (bist_refused),
+    .profile_overwritten (profile_overwritten),
+    .bist_en             (),
+    .bist_addr           (),
+    .bist_wr             (),
+    .bist_rd             (),
+    .bist_data           (),
+    .bist_clr            (bist_clr)
+  );
+
+  fse_jtag_tap u_tap (
+    .tck          (tck),
+    .trst_n       (trst_n),
+    .test_mode    (1'b0),
+    .tms          (tms),
+    .tdi          (tdi),
+    .tdo          (),
+    .core_rst_n   (tap_core_rst_n),
+    .bist_request (bist_request),
+    .bist_status  ({bist_refused, bist_done, bist_busy_q, 14'd0})
+  );
+
+  // ---------------------------------------------------------------------------
+  // Request monitors
+  // ---------------------------------------------------------------------------
+
+  // A request is owed to the core from an edge where the bridge launches a
+  // transfer, or the TAP passes Update-DR with a start, while both the core
+  // and that side's copy of the core reset are out of reset. The fall of the
+  // core reset withdraws it, and the core's start takes it. From the first
+  // reset's release on, a start with no request owed is a replay.
+  bit      watching     = 1'b0;
+  bit      write_owed   = 1'b0;
+  bit      bist_owed    = 1'b0;
+  realtime fall_time    = -1.0;
+  realtime rise_time    = -1.0;
+  realtime pulse_width  = 0.0;
+  realtime run_time     = -1.0;
+  string   pulse_place  = "";
+
+  always @(negedge core_rst_n) begin
+    write_owed = 1'b0;
+    bist_owed  = 1'b0;
+  end
+
+  always @(posedge core_rst_n) begin
+    rise_time = $realtime;
+  end
+
+  always @(posedge hclk) begin
+    if (u_bridge.launch && u_bridge.core_reset_n && core_rst_n) begin
+      write_owed = 1'b1;
+    end
+  end
+
+  always @(posedge tck) begin
+    if (u_tap.start_request && u_tap.core_reset_n && core_rst_n) begin
+      bist_owed = 1'b1;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (watching && core_rst_n && u_regs.start) begin
+      if (!write_owed) begin
+        write_replays++;
+        if (write_replays <= REPORT_LIMIT) begin
+          $display("%0.3f FAIL trial %0d: access started %0.3f ns after the core reset ended with no transfer launched since (rst_n low %0.3f ns, %s)",
+                   $realtime, trial_count, $realtime - rise_time, pulse_width, pulse_place);
+        end
+      end
+      write_owed = 1'b0;
+    end
+    if (watching && core_rst_n && u_mbist.tap_start) begin
+      if (u_mbist.accept) begin
+        run_time = $realtime;
+      end
+      if (!bist_owed) begin
+        bist_replays++;
+        replayed_runs += int'(u_mbist.accept);
+        if (bist_replays <= REPORT_LIMIT) begin
+          $display("%0.3f FAIL trial %0d: BIST request judged %0.3f ns after the core reset ended with no TAP request since, run started %0d (rst_n low %0.3f ns, %s)",
+                   $realtime, trial_count, $realtime - rise_time, u_mbist.accept, pulse_width, pulse_place);
+        end
+      end
+      bist_owed = 1'b0;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Stimulus helpers
+  // ---------------------------------------------------------------------------
+
+  function automatic realtime fraction();
+    return real'($urandom % 1000000) / 1000000.0;
+  endfunction
+
+  // Half of the pulses last under 4 ns, the rest up to two periods of the
+  // request's own clock
+  function automatic realtime random_width(input realtime span);
+    if ($urandom % 2) begin
+      return 3.0 + fraction();
+    end
+    return 3.0 + 2.0 * span * fraction();
+  endfunction
+
+  function automatic string response_name(input int result);
+    case (result)
+      0:       return "OKAY";
+      1:       return "ERROR";
+      default: return "no response";
+    endcase
+  endfunction
+
+  task automatic pulse(input realtime width);
+    fall_time   = $realtime;
+    pulse_width = width;
+    width_low   = (width < width_low) ? width : width_low;
+    width_high  = (width > width_high) ? width : width_high;
+    rst_n = 1'b0;
+    #(width);
+    rst_n = 1'b1;
+  endtask
+
+  task automatic shuffle_phases();
+    clk_stretch  = clk_period * fraction();
+    hclk_stretch = hclk_period * fraction();
+    tck_stretch  = TCK_PERIOD * fraction();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // AHB master
+  // ---------------------------------------------------------------------------
+
+  realtime address_time;
+  event    address_phase;
+
+  // result: 0 OKAY, 1 ERROR, 2 no response. ended is the edge that took it.
+  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] wdata,
+                          output logic [31:0] rdata, output int result, output realtime ended);
+    int waited;
+
+    @(posedge hclk);
+    #1.0;
+    hsel         = 1'b1;
+    htrans       = 2'b10;
+    haddr        = address;
+    hwrite       = write;
+    address_time = $realtime;
+    -> address_phase;
+
+    // address phase
+    @(posedge hclk);
+    while (!hreadyout) begin
+      @(posedge hclk);
+    end
+    #1.0;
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
+  // ---------------------------------------------------------------------------
+  // AHB trial
+  // ---------------------------------------------------------------------------
+
+  // A write of CTRL, with rst_n pulsed at a random time from its address
+  // phase to several cycles after its response. Once the core and the bridge
+  // are back, CTRL is read. The core reset clears ENABLE, so a write carried
+  // out after the reset shows in that read.
+  task automatic ahb_trial();
+    logic [3:0]  value;
+    logic [31:0] data;
+    int          result;
+    realtime     ended;
+    realtime     offset;
+    realtime     width;
+    realtime     read_ended;
+    int          read_result;
+
+    trial_count++;
+    shuffle_phases();
+    repeat (2) @(posedge hclk);
+    value  = 4'(1 + (trial_count % 15));
+    offset = 10.0 * hclk_period * fraction();
+    width  = random_width(hclk_period);
+
+    fork
+      transfer(CTRL_ADDRESS, 1'b1, {28'd0, value}, data, result, ended);
+      begin
+        @(address_phase);
+        #(offset);
+        pulse_place = $sformatf("falling %0.3f ns after the address phase of the write of %0h to CTRL", offset, value);
+        pulse(width);
+      end
+    join
+
+    if (result == 2) begin
+      hangs++;
+      $display("%0.3f FAIL trial %0d: write of CTRL got no response", $realtime, trial_count);
+    end else if (result == 1) begin
+      error_count++;
+    end else begin
+      okay_count++;
+    end
+    pulse_place = $sformatf("%s, which ended %s %0.3f ns after its address phase",
+                            pulse_place, response_name(result), ended - address_time);
+    if (fall_time < ended) begin
+      during_count++;
+    end else begin
+      after_count++;
+      if (result != 0) begin
+        write_refused++;
+        $display("%0.3f FAIL trial %0d: write of CTRL ended with response %0d before the pulse", $realtime, trial_count, result);
+      end
+    end
+
+    // the bridge serves transfers again about four hclk cycles after the core
+    // leaves reset
+    wait (core_rst_n);
+    repeat (10) @(posedge clk);
+    repeat (8) @(posedge hclk);
+
+    transfer(CTRL_ADDRESS, 1'b0, 32'd0, data, read_result, read_ended);
+    if (read_result == 2) begin
+      hangs++;
+      $display("%0.3f FAIL trial %0d: read of CTRL got no response", $realtime, trial_count);
+    end else if (read_result != 0) begin
+      read_refused++;
+      if (read_refused <= REPORT_LIMIT) begin
+        $display("%0.3f FAIL trial %0d: read of CTRL after the core reset ended with response %0d (rst_n low %0.3f ns, %s)",
+                 $realtime, trial_count, read_result, width, pulse_place);
+      end
+    end else if (data != 32'd0) begin
+      enable_kept++;
+      if (enable_kept <= REPORT_LIMIT) begin
+        $display("%0.3f FAIL trial %0d: CTRL reads %08h after the core reset (rst_n low %0.3f ns, %s)",
+                 $realtime, trial_count, data, width, pulse_place);
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // TAP driver
+  // ---------------------------------------------------------------------------
+
+  task automatic tap_step(input logic mode, input logic data);
+    @(negedge tck);
+    tms = mode;
+    tdi = data;
+    @(posedge tck);
+  endtask
+
+  // from Run-Test/Idle to Run-Test/Idle
+  task automatic tap_instruction(input logic [3:0] code);
+    tap_step(1'b1, 1'b0);
+    tap_step(1'b1, 1'b0);
+    tap_step(1'b0, 1'b0);
+    tap_step(1'b0, 1'b0);
+    for (int bit_index = 0; bit_index < 4; bit_index++) begin
+      tap_step(bit_index == 3, code[bit_index]);
+    end
+    tap_step(1'b1, 1'b0);
+    tap_step(1'b0, 1'b0);
+  endtask
+
+  // MBIST register shifted full of ones. The toggle moves at the last edge,
+  // from Update-DR to Run-Test/Idle.
+  task automatic tap_bist_request();
+    tap_step(1'b1, 1'b0);
+    tap_step(1'b0, 1'b0);
+    tap_step(1'b0, 1'b0);
+    for (int bit_index = 0; bit_index < 17; bit_index++) begin
+      tap_step(bit_index == 16, 1'b1);
+    end
+    tap_step(1'b1, 1'b0);
+    tap_step(1'b0, 1'b0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // TAP trial
+  // ---------------------------------------------------------------------------
+
+  // A BIST request from the TAP, with rst_n pulsed at a random time from the
+  // toggle's edge to twelve clk cycles after it, so that the core has judged
+  // the request in most trials and has it in flight in the rest. With tck
+  // stopped, the clock stops low right after that edge and stays stopped
+  // through the pulse. No request may be judged after the reset.
+  task automatic tap_trial();
+    realtime toggle_time;
+    realtime offset;
+    realtime width;
+    realtime serve_limit;
+    bit      served;
+
+    trial_count++;
+    tck_run = 1'b1;
+    shuffle_phases();
+    repeat (2) @(posedge tck);
+    offset      = 12.0 * clk_period * fraction();
+    width       = random_width(TCK_PERIOD);
+    serve_limit = delay_bist_request + 4.0 * clk_period;
+
+    tap_bist_request();
+    toggle_time = $realtime;
+    fork
+      if (tck_stopped != 0) begin
+        #1.0;
+        tck_run = 1'b0;
+      end
+      begin
+        #(offset);
+        served      = (run_time > toggle_time);
+        pulse_place = $sformatf("falling %0.3f ns after Update-DR, %s", offset,
+                                served ? string'("after the run started") : string'("before a run started"));
+        pulse(width);
+      end
+    join
+
+    if (served) begin
+      served_count++;
+    end else begin
+      flight_count++;
+      if (offset > serve_limit) begin
+        unserved++;
+        if (unserved <= REPORT_LIMIT) begin
+          $display("%0.3f FAIL trial %0d: TAP request started no run in %0.3f ns before the pulse", $realtime, trial_count, offset);
+        end
+      end
+    end
+
+    wait (core_rst_n);
+    repeat (12) @(posedge clk);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sequence
+  // ---------------------------------------------------------------------------
+
+  initial begin
+    if (!$value$plusargs("part=%s", part)) begin
+      part = "ahb";
+    end
+    if (!$value$plusargs("trials=%d", trials)) begin
+      trials = 1000;
+    end
+    if (!$value$plusargs("tck_stopped=%d", tck_stopped)) begin
+      tck_stopped = 0;
+    end
+    if (!$value$plusargs("clk=%f", clk_period)) begin
+      clk_period = 8.333;
+    end
+    if (!$value$plusargs("hclk=%f", hclk_period)) begin
+      hclk_period = 12.5;
+    end
+    // The slow corner's delays with the 5% derate in the released layouts,
+    // rounded up. The TAP's reset path takes the bridge's figure, which is
+    // the longer.
+    if (!$value$plusargs("delay_bridge_reset=%f", delay_bridge_reset)) begin
+      delay_bridge_reset = 4.3;
+    end
+    if (!$value$plusargs("delay_tap_reset=%f", delay_tap_reset)) begin
+      delay_tap_reset = 4.3;
+    end
+    if (!$value$plusargs("delay_request=%f", delay_request)) begin
+      delay_request = 0.9;
+    end
+    if (!$value$plusargs("delay_bist_request=%f", delay_bist_request)) begin
+      delay_bist_request = 0.95;
+    end
+    tck_mode = (tck_stopped != 0) ? "stopped after each request" : $sformatf("%0.3f ns", TCK_PERIOD);
+    $display("part %s, clk %0.3f ns, hclk %0.3f ns, tck %s, delays: core reset to bridge %0.2f ns, to TAP %0.2f ns, request %0.2f ns, BIST request %0.2f ns",
+             part, clk_period, hclk_period, tck_mode, delay_bridge_reset, delay_tap_reset, delay_request, delay_bist_request);
+    started = 1'b1;
+
+    // all three domains reset together
+    #400.0;
+    hresetn = 1'b1;
+    trst_n  = 1'b1;
+    #20.0;
+    watching = 1'b1;
+    rst_n    = 1'b1;
+    wait (core_rst_n);
+    repeat (10) @(posedge clk);
+    repeat (8) @(posedge hclk);
+
+    if (part == "ahb") begin
+      tck_run = 1'b0;
+      repeat (trials) begin
+        ahb_trial();
+      end
+      if ((during_count == 0) || (after_count == 0)) begin
+        setup_wrong++;
+        $display("FAIL no pulse during a write, or none after one");
+      end
+      $display("ahb trials %0d, rst_n low %0.3f to %0.3f ns: pulses during a write %0d, after it %0d, writes OKAY %0d, ERROR %0d",
+               trial_count, width_low, width_high, during_count, after_count, okay_count, error_count);
+      $display("replayed writes %0d, CTRL written after the reset %0d, writes refused before the pulse %0d, reads refused after the reset %0d, hangs %0d, set-up faults %0d",
+               write_replays, enable_kept, write_refused, read_refused, hangs, setup_wrong);
+    end else if (part == "tap") begin
+      tap_step(1'b0, 1'b0);
+      tap_instruction(IR_MBIST);
+      repeat (trials) begin
+        tap_trial();
+      end
+      if ((served_count == 0) || (flight_count == 0)) begin
+        setup_wrong++;
+        $display("FAIL no pulse after a run started, or none before one");
+      end
+      $display("tap trials %0d, rst_n low %0.3f to %0.3f ns: pulses after the run started %0d, with the request in flight %0d",
+               trial_count, width_low, width_high, served_count, flight_count);
+      $display("replayed BIST requests %0d, runs started by them %0d, TAP requests not served %0d, set-up faults %0d",
+               bist_replays, replayed_runs, unserved, setup_wrong);
+    end else begin
+      setup_wrong++;
+      $display("FAIL unknown part %s", part);
+    end
+
+    // a replay on the side that is not under test fails the run too
+    if ((write_replays + enable_kept + bist_replays + write_refused + read_refused + unserved + hangs + setup_wrong) == 0) begin
+      $display("RESULT PASS");
+    end else begin
+      $display("RESULT FAIL");
+    end
+    $finish;
+  end
+
+endmodule
