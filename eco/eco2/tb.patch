--- a/tb/fse_tb.sv
+++ b/tb/fse_tb.sv
@@ -52,7 +52,7 @@
   localparam logic [15:0] ADDR_PROFILE   = 16'h2000;
   localparam logic [15:0] ADDR_END_LIST  = 16'hFFFF;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4653_4501;
+  localparam logic [31:0] ID_VALUE     = 32'h4653_4502;
   localparam logic [31:0] IDCODE_VALUE = 32'h1F5E_0001;
 
   localparam int LANE_REGS = 74;
@@ -3462,7 +3462,9 @@
 
     // Options
     test_name = "sustained";
-    case_root = "tests/cases";
+    // ECO 2's cases stand in a copy of their own, since the released cases
+    // hold release 1.3's records; a plusarg would rename every run.
+    case_root = "build/eco2/cases";
     seed = 1;
     clk_period = 8.333;
     void'($value$plusargs("test=%s", test_name));
--- a/tb/fse_xcheck_tb.sv
+++ b/tb/fse_xcheck_tb.sv
@@ -27,7 +27,7 @@
   localparam int CAMERA_TIMEOUT = 200;
   localparam int SAMPLES        = 8;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4653_4501;
+  localparam logic [31:0] ID_VALUE     = 32'h4653_4502;
   localparam logic [31:0] IDCODE_VALUE = 32'h1F5E_0001;
 
   // ===========================================================================
--- a/tb/unit/fse_ahb_reset_tb.sv
+++ b/tb/unit/fse_ahb_reset_tb.sv
@@ -7,7 +7,7 @@
 
 module fse_ahb_reset_tb;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4653_4501;
+  localparam logic [31:0] ID_VALUE   = 32'h4653_4502;
   localparam logic [31:0] SETS_VALUE = 32'h1234_5678;
   localparam int          ENABLE_KEY = 5000;
   localparam int          TABLE_KEY  = 1000;
--- /dev/null
+++ b/tb/unit/fse_sample_eval_run.sh
@@ -0,0 +1,46 @@
+#!/bin/sh
+# ==============================================================================
+# fse_sample_eval_run.sh
+# Sample evaluator unit runs in the simulator
+# ==============================================================================
+
+# Arguments: the folder of the RTL under test, then the rules to check it
+# against (1.3, 1.4), 1.4 if none is given. UNIT_BUILD names the work folder.
+set -e
+root=$(cd "$(dirname "$0")/../.." && pwd)
+rtl=$(cd "${1:-$root/rtl}" && pwd)
+shift $(($# > 0 ? 1 : 0))
+rules=${*:-1.4}
+work=${UNIT_BUILD:-$root/build/unit/fse_sample_eval}
+sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
+
+rm -rf "$work"
+mkdir -p "$work"
+verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
+  --x-initial unique --x-assign unique \
+  --top-module fse_sample_eval_tb -Mdir "$work/obj" \
+  "$root/tb/unit/fse_sample_eval_tb.sv" \
+  "$rtl/fse_sample_eval.sv" "$rtl/fse_cost_image.sv" "$rtl/fse_sram_512x64.sv" "$rtl/fse_clock_gate.sv" \
+  "$root/tb/models/sg13g2_slgcp_1.v" \
+  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
+  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 2; }
+
+# A rule passes only on its own RESULT PASS line
+failed=0
+for rule in $rules; do
+  "$work/obj/Vfse_sample_eval_tb" +rule="$rule" +verilator+rand+reset+2 +verilator+seed+7 > "$work/rule_$rule.log" 2>&1 || true
+  if grep -q '^RESULT PASS$' "$work/rule_$rule.log"; then
+    verdict=PASS
+  else
+    verdict=FAIL
+    failed=$((failed + 1))
+  fi
+  printf '%-4s rule of release %s on %s: %s\n' "$verdict" "$rule" "$rtl" \
+    "$(grep -m 1 '^samples:\|FAIL' "$work/rule_$rule.log")"
+done
+
+if [ "$failed" -gt 0 ]; then
+  echo "fse_sample_eval: $failed failing rules, logs in $work"
+  exit 1
+fi
+echo "fse_sample_eval: every rule passes"
--- /dev/null
+++ b/tb/unit/fse_sample_eval_tb.sv
@@ -0,0 +1,453 @@
+// =============================================================================
+// fse_sample_eval_tb.sv
+// Sample evaluator's cost-image accesses against the scoring rule
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module fse_sample_eval_tb;
+
+  localparam int      SWEEP_WORDS  = 512;
+  localparam int      MAX_FAILURES = 8;
+  localparam realtime CLK_PERIOD   = 8.333;
+
+  // Least confidence of a sample that adds cost: 1 up to release 1.3, 2 from 1.4
+  int    least_confidence;
+  string rule;
+  int    samples;
+  int    failures = 0;
+
+  // ---------------------------------------------------------------------------
+  // Clock and reset
+  // ---------------------------------------------------------------------------
+
+  logic clk   = 1'b0;
+  logic rst_n = 1'b0;
+  int   cycle = 0;
+
+  always #(CLK_PERIOD / 2) clk = !clk;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Evaluator and cost image
+  // ---------------------------------------------------------------------------
+
+  logic         take        = 1'b0;
+  logic [15:0]  take_data   = 16'd0;
+  logic         take_last   = 1'b0;
+  logic         frame_start = 1'b0;
+  logic         row_first   = 1'b0;
+  logic [15:0]  entry       = 16'd0;
+  logic [7:0]   row_index   = 8'd0;
+  logic [127:0] ground_table;
+  logic [255:0] obstacle_table;
+  logic [1:0]   col_shift   = 2'd0;
+  logic [1:0]   bin_shift   = 2'd0;
+  logic         sweep_req   = 1'b0;
+  logic [8:0]   sweep_row   = 9'd0;
+
+  logic         cim_req;
+  logic         cim_we;
+  logic [9:0]   cim_word;
+  logic [1:0]   cim_field;
+  logic [15:0]  cim_wdata;
+  logic [63:0]  cim_rdata0;
+  logic [63:0]  cim_rdata1;
+  logic         pending;
+  logic [511:0] row_table;
+  logic [63:0]  row_valid;
+  logic [1:0]   bist_fail;
+
+  fse_sample_eval u_eval (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .rst_in_n       (rst_n),
+    .scan_en        (1'b0),
+    .take           (take),
+    .take_data      (take_data),
+    .take_last      (take_last),
+    .frame_start    (frame_start),
+    .row_first      (row_first),
+    .entry          (entry),
+    .row_index      (row_index),
+    .ground_table   (ground_table),
+    .obstacle_table (obstacle_table),
+    .col_shift      (col_shift),
+    .bin_shift      (bin_shift),
+    .cim_req        (cim_req),
+    .cim_we         (cim_we),
+    .cim_word       (cim_word),
+    .cim_field      (cim_field),
+    .cim_wdata      (cim_wdata),
+    .cim_rdata0     (cim_rdata0),
+    .cim_rdata1     (cim_rdata1),
+    .pending        (pending),
+    .row_table      (row_table),
+    .row_valid      (row_valid)
+  );
+
+  fse_cost_image u_cost_image (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .rst_in_n   (rst_n),
+    .eval_req   (cim_req),
+    .eval_we    (cim_we),
+    .eval_word  (cim_word),
+    .eval_field (cim_field),
+    .eval_wdata (cim_wdata),
+    .vit_req    (2'b00),
+    .vit_we     (2'b00),
+    .vit_row0   (9'd0),
+    .vit_row1   (9'd0),
+    .sweep_req  (sweep_req),
+    .sweep_row  (sweep_row),
+    .rdata0     (cim_rdata0),
+    .rdata1     (cim_rdata1),
+    .bist_en    (1'b0),
+    .bist_addr  (9'd0),
+    .bist_wr    (1'b0),
+    .bist_rd    (1'b0),
+    .bist_data  (1'b0),
+    .bist_clr   (1'b0),
+    .bist_fail  (bist_fail)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Reference scoring
+  // ---------------------------------------------------------------------------
+
+  logic [15:0] shadow [1024][4];
+
+  typedef struct packed {
+    logic [9:0]  word;
+    logic [1:0]  field;
+    logic [15:0] data;
+  } access_t;
+
+  access_t reads [$];
+  access_t writes [$];
+
+  int index_in_row;
+
+  function automatic void fail(input string reason);
+    failures++;
+    $display("%0.2f FAIL %s", $realtime, reason);
+    if (failures >= MAX_FAILURES) begin
+      $display("RESULT FAIL");
+      $fatal(1, "stopping after %0d failures", failures);
+    end
+  endfunction
+
+  function automatic logic [7:0] weighted(input logic [7:0] likelihood, input logic [3:0] confidence);
+    return 8'((12'(likelihood) * (12'(confidence) + 12'd1)) >> 4);
+  endfunction
+
+  function automatic logic [7:0] saturated(input logic [7:0] sum, input logic [7:0] cost);
+    return (9'(sum) + 9'(cost) > 9'd255) ? 8'hFF : sum + cost;
+  endfunction
+
+  // The sample's column and validity follow the frame rules, its sums those of the
+  // shadow image, and a valid sample is queued as one read and one write.
+  function automatic bit score(input logic [15:0] data, input bit first, input bit last);
+    int          position;
+    int          column;
+    int          disparity;
+    int          confidence;
+    int          ground;
+    int          tolerance;
+    int          residual;
+    int          magnitude;
+    int          table_index;
+    int          bin;
+    logic [7:0]  ground_likelihood;
+    logic [7:0]  obstacle_likelihood;
+    logic [15:0] stored;
+    access_t     access;
+    bit          valid;
+
+    position   = first ? 0 : index_in_row;
+    column     = position >> col_shift;
+    disparity  = int'(data[15:4]);
+    confidence = int'(data[3:0]);
+    ground     = int'(entry[15:6]);
+    tolerance  = int'(entry[2:0]);
+    valid      = position < 512 && column < 64 && confidence >= least_confidence;
+    index_in_row = last ? 0 : (position < 512 ? position + 1 : position);
+    if (!valid) begin
+      return 1'b0;
+    end
+
+    residual    = (disparity >> 2) - ground;
+    magnitude   = (residual < 0 ? -residual : residual) >> tolerance;
+    table_index = magnitude > 15 ? 15 : magnitude;
+    ground_likelihood   = ground_table[8 * table_index +: 8];
+    obstacle_likelihood = obstacle_table[8 * (table_index + (residual > 0 ? 16 : 0)) +: 8];
+    bin = 63 - ((disparity >> (4 + bin_shift)) > 63 ? 63 : (disparity >> (4 + bin_shift)));
+
+    access.word  = 10'((column << 4) | (bin >> 2));
+    access.field = 2'(bin & 3);
+    stored = shadow[access.word][access.field];
+    access.data  = {saturated(stored[15:8], weighted(obstacle_likelihood, 4'(confidence))),
+                    saturated(stored[7:0], weighted(ground_likelihood, 4'(confidence)))};
+    shadow[access.word][access.field] = access.data;
+    reads.push_back(access);
+    writes.push_back(access);
+    return 1'b1;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Access checks
+  // ---------------------------------------------------------------------------
+
+  int reads_seen  = 0;
+  int writes_seen = 0;
+
+  always @(posedge clk) begin
+    access_t expected;
+    if (rst_n && cim_req && !sweep_req) begin
+      if (cim_we) begin
+        writes_seen++;
+        if (writes.size() == 0) begin
+          fail($sformatf("write of %04h to word %0d field %0d, no valid sample is waiting for one",
+                         cim_wdata, cim_word, cim_field));
+        end else begin
+          expected = writes.pop_front();
+          if (cim_word !== expected.word || cim_field !== expected.field || cim_wdata !== expected.data) begin
+            fail($sformatf("write of %04h to word %0d field %0d, expected %04h to word %0d field %0d",
+                           cim_wdata, cim_word, cim_field, expected.data, expected.word, expected.field));
+          end
+        end
+      end else begin
+        reads_seen++;
+        if (reads.size() == 0) begin
+          fail($sformatf("read of word %0d, no valid sample is waiting for one", cim_word));
+        end else begin
+          expected = reads.pop_front();
+          if (cim_word !== expected.word) begin
+            fail($sformatf("read of word %0d, expected word %0d", cim_word, expected.word));
+          end
+        end
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Stimulus
+  // ---------------------------------------------------------------------------
+
+  // scenarios met by consecutive samples on one entry, and by confidence 1 at row and frame edges
+  int valid_then_low   = 0;
+  int low_then_valid   = 0;
+  int valid_low_valid  = 0;
+  int low_at_tlast     = 0;
+  int low_at_tuser     = 0;
+  int low_samples      = 0;
+  int valid_samples    = 0;
+
+  int  bins_in_use [4];
+  int  previous_entry;
+  int  previous_confidence;
+  int  before_previous_confidence;
+  bit  before_previous_adjacent;
+  int  take_cycle = -100;
+
+  function automatic int pick_confidence();
+    int pick;
+    pick = $urandom_range(0, 99);
+    if (pick < 35) return 1;
+    if (pick < 45) return 0;
+    if (pick < 65) return 2;
+    if (pick < 75) return 15;
+    return $urandom_range(0, 15);
+  endfunction
+
+  function automatic logic [11:0] disparity_for(input int bin);
+    int scaled;
+    scaled = 63 - bin;
+    return 12'(((scaled << 4) | $urandom_range(0, 15)) << bin_shift);
+  endfunction
+
+  task automatic sweep();
+    while (pending || reads.size() != 0 || writes.size() != 0) begin
+      @(posedge clk);
+    end
+    @(negedge clk);
+    for (int row = 0; row < SWEEP_WORDS; row++) begin
+      sweep_req = 1'b1;
+      sweep_row = 9'(row);
+      @(negedge clk);
+    end
+    sweep_req = 1'b0;
+    for (int word = 0; word < 1024; word++) begin
+      for (int field = 0; field < 4; field++) begin
+        shadow[word][field] = 16'd0;
+      end
+    end
+    repeat (4) @(negedge clk);
+  endtask
+
+  task automatic new_settings();
+    for (int i = 0; i < 16; i++) begin
+      ground_table[8 * i +: 8] = ($urandom_range(0, 3) == 0) ? 8'hFF : 8'($urandom_range(0, 255));
+    end
+    for (int i = 0; i < 32; i++) begin
+      obstacle_table[8 * i +: 8] = ($urandom_range(0, 3) == 0) ? 8'hFF : 8'($urandom_range(0, 255));
+    end
+    col_shift = 2'($urandom_range(0, 3));
+    bin_shift = ($urandom_range(0, 2) == 0) ? 2'($urandom_range(1, 3)) : 2'd0;
+    // a few bins, so that consecutive samples often meet on one entry
+    for (int i = 0; i < 4; i++) begin
+      bins_in_use[i] = $urandom_range(0, 63);
+    end
+  endtask
+
+  // One sample at the next even cycle, after the gap asked for in even cycles
+  task automatic send(input int bin, input int confidence, input bit first_of_frame, input bit first_of_row,
+                      input bit last, input int gap);
+    logic [15:0] data;
+    bit          valid;
+    int          position;
+    int          entry_key;
+    repeat (2 * gap) @(negedge clk);
+    while (cycle % 2 != 0) begin
+      @(negedge clk);
+    end
+    data = {disparity_for(bin), 4'(confidence)};
+    take        = 1'b1;
+    take_data   = data;
+    take_last   = last;
+    frame_start = first_of_frame;
+    row_first   = first_of_row;
+
+    // column and bin that the sample meets, or -1 beyond column 63
+    position  = first_of_frame ? 0 : index_in_row;
+    entry_key = (position < 512 && (position >> col_shift) < 64)
+              ? ((position >> col_shift) << 6) | (63 - ((data[15:4] >> (4 + bin_shift)) > 63 ? 63
+                                                        : int'(data[15:4] >> (4 + bin_shift))))
+              : -1;
+    valid = score(data, first_of_frame, last);
+
+    // adjacency: this sample is taken two cycles after the one before it
+    if (entry_key >= 0 && entry_key == previous_entry && cycle - take_cycle == 2) begin
+      if (previous_confidence >= 2 && confidence == 1) valid_then_low++;
+      if (previous_confidence == 1 && confidence >= 2) low_then_valid++;
+      if (before_previous_adjacent && before_previous_confidence >= 2 && previous_confidence == 1
+          && confidence >= 2) valid_low_valid++;
+      before_previous_adjacent = 1'b1;
+    end else begin
+      before_previous_adjacent = 1'b0;
+    end
+    before_previous_confidence = previous_confidence;
+    previous_confidence = confidence;
+    previous_entry      = entry_key;
+    take_cycle          = cycle;
+    if (confidence == 1) begin
+      low_samples++;
+      low_at_tlast += last;
+      low_at_tuser += first_of_frame;
+    end
+    valid_samples += valid;
+
+    @(negedge clk);
+    take        = 1'b0;
+    frame_start = 1'b0;
+    row_first   = 1'b0;
+    take_last   = 1'b0;
+  endtask
+
+  task automatic send_frame();
+    int rows;
+    int length;
+    int bin;
+    int gap;
+    int run_left;
+    int run_bin;
+    // settings change between frames, once the last sample has been written
+    while (pending) begin
+      @(negedge clk);
+    end
+    new_settings();
+    rows = $urandom_range(1, 6);
+    run_left = 0;
+    run_bin  = 0;
+    for (int y = 0; y < rows; y++) begin
+      entry     = 16'($urandom);
+      row_index = 8'(y);
+      case ($urandom_range(0, 9))
+        0:       length = $urandom_range(1, 8);
+        1:       length = $urandom_range(500, 540);
+        default: length = $urandom_range(16, 120);
+      endcase
+      for (int x = 0; x < length; x++) begin
+        // runs of a few samples on one bin, most of them back to back
+        if (run_left == 0) begin
+          run_left = $urandom_range(1, 5);
+          run_bin  = bins_in_use[$urandom_range(0, 3)];
+        end
+        bin = run_bin;
+        run_left--;
+        gap = ($urandom_range(0, 9) == 0) ? $urandom_range(1, 3) : 0;
+        send(bin, pick_confidence(), x == 0 && y == 0, x == 0, x == length - 1, gap);
+      end
+    end
+  endtask
+
+  initial begin
+    if (!$value$plusargs("rule=%s", rule)) begin
+      rule = "1.4";
+    end
+    if (!$value$plusargs("samples=%d", samples)) begin
+      samples = 40000;
+    end
+    case (rule)
+      "1.3": least_confidence = 1;
+      "1.4": least_confidence = 2;
+      default: begin
+        $display("FAIL unknown rule %s, 1.3 or 1.4", rule);
+        $display("RESULT FAIL");
+        $finish;
+      end
+    endcase
+    $display("rule of release %s: confidence %0d and above adds cost", rule, least_confidence);
+
+    ground_table   = '0;
+    obstacle_table = '0;
+    repeat (5) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (5) @(negedge clk);
+    sweep();
+
+    while (valid_samples + low_samples < samples) begin
+      send_frame();
+      if ($urandom_range(0, 3) == 0) begin
+        sweep();
+      end
+    end
+
+    repeat (20) @(negedge clk);
+    if (reads.size() != 0 || writes.size() != 0) begin
+      fail($sformatf("%0d reads and %0d writes of valid samples never came", reads.size(), writes.size()));
+    end
+    if (pending) begin
+      fail("pending still set after the last sample");
+    end
+    $display("samples: %0d valid, %0d of confidence 1 (%0d at tlast, %0d at a frame start); %0d reads, %0d writes",
+             valid_samples, low_samples, low_at_tlast, low_at_tuser, reads_seen, writes_seen);
+    $display("back to back on one entry: %0d valid then confidence 1, %0d confidence 1 then valid, %0d valid, 1, valid",
+             valid_then_low, low_then_valid, valid_low_valid);
+    if (valid_then_low == 0 || low_then_valid == 0 || valid_low_valid == 0 || low_at_tlast == 0
+        || low_at_tuser == 0) begin
+      fail("the stimulus missed a confidence 1 scenario");
+    end
+    if (failures == 0) begin
+      $display("RESULT PASS");
+    end else begin
+      $display("RESULT FAIL");
+    end
+    $finish;
+  end
+
+endmodule
