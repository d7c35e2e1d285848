// =============================================================================
// fse_viterbi_tb.sv
// Unit testbench of the forward pass and traceback
// =============================================================================

`timescale 1ns / 1ps

module fse_viterbi_tb;

  parameter int STATE_UNITS = 4;

  localparam int MAX_CASES = 32;

  // ---------------------------------------------------------------------------
  // Clock, reset and stimulus
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         forward_start = 1'b0;
  logic         walk_start = 1'b0;
  logic         rec_ready;
  logic [191:0] trans_cfg = '0;
  logic [511:0] row_table = '0;
  logic [63:0]  row_valid = '0;

  always #4.1665 clk = ~clk;

  logic [7:0]   case_count [1];
  logic [63:0]  cost_words [MAX_CASES*1024];
  logic [191:0] trans_words [MAX_CASES];
  logic [8:0]   row_words [MAX_CASES*64];
  logic [63:0]  bp_expect [MAX_CASES*256];
  logic [383:0] minbin_expect [MAX_CASES];
  logic [20:0]  record_expect [MAX_CASES*64];

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         forward_busy;
  logic         forward_done;
  logic [1:0]   cim_req;
  logic [1:0]   cim_we;
  logic [8:0]   cim_row [2];
  logic [63:0]  cim_rdata [2];
  logic         bp_we;
  logic [7:0]   bp_addr;
  logic [63:0]  bp_wdata;
  logic [383:0] min_bins;
  logic         walk_busy;
  logic         walk_done;
  logic         rec_valid;
  logic [20:0]  rec_data;
  logic         bist_fail;

  fse_viterbi #(
    .STATE_UNITS (STATE_UNITS)
  ) u_viterbi (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_in_n   (rst_n),
    .scan_en    (1'b0),
    .start      (forward_start),
    .busy       (forward_busy),
    .done       (forward_done),
    .trans_cfg  (trans_cfg),
    .cim_req    (cim_req),
    .cim_we     (cim_we),
    .cim_row0   (cim_row[0]),
    .cim_row1   (cim_row[1]),
    .cim_rdata0 (cim_rdata[0]),
    .cim_rdata1 (cim_rdata[1]),
    .bp_we      (bp_we),
    .bp_addr    (bp_addr),
    .bp_wdata   (bp_wdata),
    .min_bins   (min_bins)
  );

  fse_traceback u_traceback (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_in_n  (rst_n),
    .scan_en   (1'b0),
    .bp_we     (bp_we),
    .bp_addr   (bp_addr),
    .bp_wdata  (bp_wdata),
    .start     (walk_start),
    .busy      (walk_busy),
    .done      (walk_done),
    .min_bins  (min_bins),
    .row_table (row_table),
    .row_valid (row_valid),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .bist_en   (1'b0),
    .bist_addr (9'd0),
    .bist_wr   (1'b0),
    .bist_rd   (1'b0),
    .bist_data (1'b0),
    .bist_clr  (1'b0),
    .bist_fail (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Cost image banks
  // ---------------------------------------------------------------------------

  // Read data is valid only in the second cycle after the request. In every
  // other cycle the banks drive noise, so a late or early capture fails.
  logic [63:0] bank [2][512];
  logic [63:0] macro_out [2];
  logic        macro_read [2];
  int          clears;
  int          bank_writes;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      macro_read[k] <= cim_req[k] && !cim_we[k];
      macro_out[k]  <= {$urandom, $urandom};
      if (cim_req[k] && cim_we[k]) begin
        bank[k][cim_row[k]] <= 64'd0;
        clears <= clears + 1;
        bank_writes <= bank_writes + 1;
      end else if (cim_req[k]) begin
        macro_out[k] <= bank[k][cim_row[k]];
      end
      cim_rdata[k] <= macro_read[k] ? macro_out[k] : {$urandom, $urandom};
    end
  end

  // ---------------------------------------------------------------------------
  // Backpointer writes
  // ---------------------------------------------------------------------------

  logic [63:0] bp_seen [256];
  int          bp_writes [256];

  always_ff @(posedge clk) begin
    if (bp_we) begin
      bp_seen[bp_addr]   <= bp_wdata;
      bp_writes[bp_addr] <= bp_writes[bp_addr] + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  // The consumer is ready with the case's chance in percent.
  int records;
  int record_case;
  int ready_chance;

  always_ff @(posedge clk) begin
    rec_ready <= $urandom_range(0, 99) < ready_chance;
    if (rec_valid && rec_ready) begin
      if (records < 64) begin
        expect_equal("record", record_case, 384'(rec_data), 384'(record_expect[record_case*64 + records]));
      end
      records <= records + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Column timing
  // ---------------------------------------------------------------------------

  // The first window read of a column is its group 0 issue; its minimum is
  // usable from the cycle after the last group's column-minimum update.
  longint cycle;
  longint column_issue [64];
  longint column_ready [64];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_viterbi.issue_valid && (u_viterbi.issue_step == '0)) begin
      column_issue[u_viterbi.issue_column] <= cycle;
    end
    if (u_viterbi.stage_valid[6] && u_viterbi.final_last) begin
      column_ready[u_viterbi.back_column] <= cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  int failures;
  int failed_cases;
  int period_min;
  int period_max;
  int span_max;

  task automatic expect_equal(string what, int number, logic [383:0] seen, logic [383:0] wanted);
    if (seen !== wanted) begin
      failures++;
      if (failures < 20) begin
        $display("MISMATCH case %0d %s: seen %h wanted %h", number, what, seen, wanted);
      end
    end
  endtask

  task automatic run_case(int number);
    int     failures_before;
    longint start_cycle;
    longint forward_cycles;
    longint walk_cycles;
    int     wait_cycles;
    logic [63:0] image [1024];

    failures_before = failures;

    // load
    for (int w = 0; w < 1024; w++) begin
      image[w] = cost_words[number*1024 + w];
      bank[w % 2][w / 2] = image[w];
    end
    trans_cfg = trans_words[number];
    for (int b = 0; b < 64; b++) begin
      row_table[8*b +: 8] = row_words[number*64 + b][7:0];
      row_valid[b]        = row_words[number*64 + b][8];
    end
    for (int a = 0; a < 256; a++) begin
      bp_writes[a] = 0;
    end
    clears      = 0;
    bank_writes = 0;
    repeat ($urandom_range(1, 7)) @(posedge clk);

    // forward pass
    start_cycle = cycle;
    forward_start <= 1'b1;
    @(posedge clk);
    forward_start <= 1'b0;
    wait_cycles = 0;
    while (!forward_done && wait_cycles < 5000) begin
      @(posedge clk);
      wait_cycles++;
    end
    forward_cycles = cycle - start_cycle;
    if (!forward_done) begin
      failures++;
      failed_cases++;
      $display("FAIL case %0d: forward pass never done", number);
      return;
    end
    if (forward_busy) begin
      failures++;
      $display("FAIL case %0d: busy with done", number);
    end
    @(posedge clk);

    for (int a = 0; a < 256; a++) begin
      expect_equal("backpointer word", number, 384'(bp_seen[a]), 384'(bp_expect[number*256 + a]));
      if (bp_writes[a] != 1) begin
        failures++;
        $display("FAIL case %0d: backpointer word %0d written %0d times", number, a, bp_writes[a]);
      end
    end
    expect_equal("min_bins", number, min_bins, minbin_expect[number]);

    // the image is cleared behind the reads up to four units, untouched above
    for (int w = 0; w < 1024; w++) begin
      if (STATE_UNITS <= 4) begin
        expect_equal("cleared word", number, 384'(bank[w % 2][w / 2]), 384'(0));
      end else begin
        expect_equal("kept word", number, 384'(bank[w % 2][w / 2]), 384'(image[w]));
      end
    end
    if ((STATE_UNITS <= 4) && (clears != 1024)) begin
      failures++;
      $display("FAIL case %0d: %0d clears", number, clears);
    end
    if ((STATE_UNITS > 4) && (bank_writes != 0)) begin
      failures++;
      $display("FAIL case %0d: %0d writes to the image", number, bank_writes);
    end

    // column period and span
    for (int c = 0; c < 64; c++) begin
      int span;
      span = int'(column_ready[c] - column_issue[c]);
      if (span > span_max) begin
        span_max = span;
      end
      if (c > 0) begin
        int period;
        period = int'(column_issue[c] - column_issue[c-1]);
        if (period < period_min) begin
          period_min = period;
        end
        if (period > period_max) begin
          period_max = period;
        end
      end
    end

    // traceback
    repeat ($urandom_range(0, 5)) @(posedge clk);
    record_case  = number;
    ready_chance = (number % 3 == 0) ? 100 : ((number % 3 == 1) ? 65 : 15);
    records      = 0;
    start_cycle  = cycle;
    walk_start <= 1'b1;
    @(posedge clk);
    walk_start <= 1'b0;
    wait_cycles = 0;
    while (!walk_done && wait_cycles < 5000) begin
      @(posedge clk);
      wait_cycles++;
    end
    walk_cycles = cycle - start_cycle;
    if (!walk_done || (records != 64)) begin
      failures++;
      $display("FAIL case %0d: traceback done %0d after %0d records", number, walk_done, records);
    end

    if (failures != failures_before) begin
      failed_cases++;
    end
    $display("case %0d: forward %0d cycles, traceback %0d cycles, consumer ready %0d%%, %s", number,
             forward_cycles, walk_cycles, ready_chance, (failures == failures_before) ? "pass" : "FAIL");
  endtask

  initial begin
    string folder;
    int    count;

    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases=FOLDER");
    end
    $readmemh({folder, "/count.hex"}, case_count);
    count = int'(case_count[0]);
    if ((count < 1) || (count > MAX_CASES)) begin
      $fatal(1, "bad case count %0d", count);
    end
    $readmemh({folder, "/cost.hex"}, cost_words, 0, count*1024 - 1);
    $readmemh({folder, "/trans.hex"}, trans_words, 0, count - 1);
    $readmemh({folder, "/rows.hex"}, row_words, 0, count*64 - 1);
    $readmemh({folder, "/bp.hex"}, bp_expect, 0, count*256 - 1);
    $readmemh({folder, "/minbins.hex"}, minbin_expect, 0, count - 1);
    $readmemh({folder, "/records.hex"}, record_expect, 0, count*64 - 1);

    failures     = 0;
    failed_cases = 0;
    period_min   = 1 << 30;
    period_max   = 0;
    span_max     = 0;
    cycle        = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int n = 0; n < count; n++) begin
      run_case(n);
    end

    $display("STATE_UNITS %0d: column period %0d to %0d cycles, first read to new minimum at most %0d cycles",
             STATE_UNITS, period_min, period_max, span_max);
    $display("%0d passed, %0d failed", count - failed_cases, failed_cases);
    if (failures != 0) begin
      $fatal(1, "%0d mismatches", failures);
    end
    $finish;
  end

endmodule
