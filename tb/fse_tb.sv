// =============================================================================
// fse_tb.sv
// Self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module fse_tb;

  // ===========================================================================
  // Limits, register map, TAP codes
  // ===========================================================================

  localparam int CAM_DEPTH   = 16384;
  localparam int EXP_DEPTH   = 8192;
  localparam int SETUP_DEPTH = 2048;
  localparam int MARK_DEPTH  = 256;
  localparam int MAX_FRAMES  = 64;

  localparam int STALL_LIMIT    = 8000;
  localparam int RECORD_TIMEOUT = 20000;
  // Forward pass of 64 columns at 22 cycles a column (STATE_UNITS = 4)
  localparam int FORWARD_PASS_CYCLES = 64 * 22;
  localparam int IDLE_TIMEOUT   = 20000;
  localparam int BIST_TIMEOUT   = 14000;
  localparam int AHB_TIMEOUT    = 400;
  localparam int MAX_FAILURES   = 6;

  localparam int KILOSAMPLE_LIMIT = 2000;
  localparam int DRAIN_LIMIT      = 1700;
  localparam int SWEEP_CYCLES     = 512;
  localparam int STALL_CYCLES     = 2500;
  // A core reset in the column loop falls this many cycles, plus its step,
  // after the last sample, well inside the 1,160-cycle forward pass and after
  // the 256 records of the frame ahead have left
  localparam int RESET_STEP_LEAD  = 300;
  localparam int RESET_STEP_HOLD  = 16;
  localparam int RESET_STEPS      = 18;
  // Records of the first packet that leave before the core reset that cuts it
  localparam int RESET_PACKET_RECORDS = 32;
  // Samples that every camera sends before the enable in mid-frame
  localparam int LATE_ENABLE_SAMPLE = 320;

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CTRL      = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h000C;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0010;
  localparam logic [15:0] ADDR_SETS      = 16'h0014;
  localparam logic [15:0] ADDR_LANE      = 16'h1000;
  localparam logic [15:0] ADDR_BCAST     = 16'h1800;
  localparam logic [15:0] ADDR_PROFILE   = 16'h2000;
  localparam logic [15:0] ADDR_END_LIST  = 16'hFFFF;

  localparam logic [31:0] ID_VALUE     = 32'h4653_4501;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F5E_0001;

  localparam int LANE_REGS = 74;

  // STATUS fields
  localparam int ST_RESULT_EMPTY = 4;
  localparam int ST_BIST_BUSY    = 5;
  localparam int ST_BIST_DONE    = 6;
  localparam int ST_BIST_REFUSED = 7;
  localparam int ST_PROFILE_OVER = 8;
  localparam int ST_BIST_FAILED  = 9;

  localparam logic [3:0] IR_IDCODE  = 4'b0001;
  localparam logic [3:0] IR_MBIST   = 4'b1000;
  localparam logic [3:0] IR_BYPASS  = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  // Inputs change this long after the edge that launches them
  localparam real CLK_DRIVE  = 1.0;
  localparam real HCLK_DRIVE = 1.5;
  localparam real TCK_DRIVE  = 2.0;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  logic        tdo;

  logic [15:0] cam_tdata  [4];
  logic        cam_tvalid [4];
  logic        cam_tlast  [4];
  logic        cam_tuser  [4];
  logic        cam_tready [4];

  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready;

  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic        ahb_hready;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        test_mode;
  logic        scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  fse_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cam0_tdata    (cam_tdata[0]),
    .cam0_tvalid   (cam_tvalid[0]),
    .cam0_tlast    (cam_tlast[0]),
    .cam0_tuser    (cam_tuser[0]),
    .cam0_tready   (cam_tready[0]),
    .cam1_tdata    (cam_tdata[1]),
    .cam1_tvalid   (cam_tvalid[1]),
    .cam1_tlast    (cam_tlast[1]),
    .cam1_tuser    (cam_tuser[1]),
    .cam1_tready   (cam_tready[1]),
    .cam2_tdata    (cam_tdata[2]),
    .cam2_tvalid   (cam_tvalid[2]),
    .cam2_tlast    (cam_tlast[2]),
    .cam2_tuser    (cam_tuser[2]),
    .cam2_tready   (cam_tready[2]),
    .cam3_tdata    (cam_tdata[3]),
    .cam3_tvalid   (cam_tvalid[3]),
    .cam3_tlast    (cam_tlast[3]),
    .cam3_tuser    (cam_tuser[3]),
    .cam3_tready   (cam_tready[3]),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run options
  // ===========================================================================

  string  test_name;
  string  case_root;
  string  case_name;
  int     seed;
  real    clk_period;
  longint watchdog_cycles;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Set by a test to stop clk low at the end of its current period
  bit clk_hold;
  // Set: every SRAM holds a cell stuck at 0. Only the bench with the fault
  // module bound into the SRAM model (tb/fse_sram_fault.sv) has the fault;
  // +sram_fault_run asks for the BIST run over faulty SRAMs.
  bit sram_fault;
  bit sram_fault_run;
  bit clk_held;

  // Unrelated start offsets, all after the resets first assert at 1 ns, so
  // that no edge meets a design that has not been reset
  initial begin
    clk = 1'b0;
    #(5.9);
    forever begin
      if (clk_hold) begin
        clk_held = 1'b1;
        wait (!clk_hold);
        clk_held = 1'b0;
      end
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    hclk = 1'b0;
    #(8.1);
    forever begin
      hclk = 1'b1;
      #(6.25);
      hclk = 1'b0;
      #(6.25);
    end
  end

  // Set by a test during a low phase: the next rising edge of tck comes this
  // much later, which moves the TAP's edges against clk and hclk for good
  real tck_delay;

  initial begin
    tck = 1'b0;
    tck_delay = 0.0;
    #(12.3);
    forever begin
      tck = 1'b1;
      #(25.0);
      tck = 1'b0;
      #(25.0);
      if (tck_delay > 0.0) begin
        #(tck_delay);
        tck_delay = 0.0;
      end
    end
  end

  realtime clk_edge_at;

  longint  clk_edge_count;

  realtime clk_period_seen;

  always @(posedge clk) begin
    if (clk_edge_count > 0) begin
      clk_period_seen = $realtime - clk_edge_at;
    end
    clk_edge_at = $realtime;
    clk_edge_count++;
  end

  realtime hclk_edge_at;

  always @(posedge hclk) begin
    hclk_edge_at = $realtime;
  end

  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Failure reporting
  // ===========================================================================

  int failures;

  function automatic void fail(input string reason);
    failures = failures + 1;
    $display("BENCH FAIL %s [test %s, %0.1f ns, clk cycle %0d]", reason, test_name, $realtime, cycle);
    if (failures >= MAX_FAILURES) begin
      $fatal(1, "stopping after %0d failures", failures);
    end
  endfunction

  function automatic string record_text(input logic [31:0] record);
    return $sformatf("%08h (camera %0d column %0d bin %0d row %0d row_valid %0d frame %0d)",
                     record, record[31:30], record[29:24], record[23:18], record[17:10], record[9], record[8:0]);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d check(s) failed in test %s", failures, test_name);
      $fatal(1, "bench failed");
    end
  endtask

  initial begin
    #1;
    forever begin
      #(1000.0);
      if (cycle >= watchdog_cycles) begin
        $display("BENCH FAIL watchdog: test %s still running after %0d clk cycles; %s", test_name, cycle,
                 progress_text());
        $fatal(1, "watchdog");
      end
    end
  end

  // ===========================================================================
  // Case files
  // ===========================================================================

  // Bit above each entry marks a slot that the file did not fill
  logic [24:0] cam_mem   [4 * CAM_DEPTH];
  logic [32:0] exp_mem   [EXP_DEPTH];
  logic [48:0] setup_mem [SETUP_DEPTH];
  logic [32:0] count_mem [8];
  // Writes at the mark events: event, address, data
  logic [56:0] mark_mem  [MARK_DEPTH];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string phase_dir(input int phase);
    return $sformatf("%s/%s/p%0d", case_root, case_name, phase);
  endfunction

  function automatic bit phase_exists(input int phase);
    return file_exists({phase_dir(phase), "/counts.hex"});
  endfunction

  // ===========================================================================
  // Register shadow
  // ===========================================================================

  logic [7:0]  lane_shadow [4][LANE_REGS];
  logic [3:0]  ctrl_shadow;
  logic [31:0] profile_shadow [512];
  bit          profile_known  [512];

  function automatic logic [7:0] lane_default(input int index);
    int band;
    int step;
    if (index < 16) begin
      return 8'(16 * index);
    end
    if (index < 32) begin
      return 8'd240;
    end
    if (index < 48) begin
      return 8'(240 - 16 * (index - 32));
    end
    if (index < 72) begin
      band = (index - 48) / 6;
      step = (index - 48) % 6;
      if (step == 5) begin
        return 8'(48 + 16 * band);
      end
      return 8'(4 * step * (band + 1));
    end
    if (index == 72) begin
      return 8'd255;
    end
    return 8'h03;
  endfunction

  // GEOM uses bits [3:0] only
  function automatic logic [7:0] lane_mask(input int index);
    return index == 73 ? 8'h0F : 8'hFF;
  endfunction

  function automatic void shadow_defaults();
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < LANE_REGS; index++) begin
        lane_shadow[lane][index] = lane_default(index);
      end
    end
    ctrl_shadow = 4'h0;
  endfunction

  function automatic void shadow_write(input logic [15:0] addr, input logic [31:0] data);
    int index;
    index = int'(addr[8:2]);
    if (addr == ADDR_CTRL) begin
      ctrl_shadow = data[3:0];
    end else if (addr >= ADDR_LANE && addr < ADDR_BCAST && index < LANE_REGS) begin
      lane_shadow[int'(addr[10:9])][index] = data[7:0] & lane_mask(index);
    end else if (addr >= ADDR_BCAST && addr < ADDR_BCAST + 16'h0200 && index < LANE_REGS) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_shadow[lane][index] = data[7:0] & lane_mask(index);
      end
    end else if (addr >= ADDR_PROFILE && addr < ADDR_PROFILE + 16'h0800 && addr[1:0] == 2'b00) begin
      profile_shadow[int'(addr[10:2])] = data;
      profile_known[int'(addr[10:2])]  = 1'b1;
    end
  endfunction

  // A BIST run leaves every profile entry 0
  function automatic void profile_cleared();
    for (int word = 0; word < 512; word++) begin
      profile_shadow[word] = 32'h0;
      profile_known[word]  = 1'b1;
    end
  endfunction

  function automatic logic [15:0] lane_addr(input int lane, input int index);
    return ADDR_LANE + 16'(lane * 16'h0200) + 16'(index * 4);
  endfunction

  function automatic logic [15:0] profile_addr(input int row, input int half);
    return ADDR_PROFILE + 16'(row * 8) + 16'(half * 4);
  endfunction

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  realtime ahb_aligned_at;
  bit      ahb_in_data_phase;
  bit      force_seq;

  // Every transfer is driven by the one process below, and the task hands it
  // over and waits. Inlined at each call, the transfer made the simulator's
  // code for the stimulus too large to compile in reasonable time.
  logic [15:0] ahb_request_addr;
  bit          ahb_request_write;
  logic [31:0] ahb_request_wdata;
  logic [2:0]  ahb_request_size;
  bit          ahb_request_pending;
  logic [31:0] ahb_result_rdata;
  bit          ahb_result_error;
  bit          ahb_result_aborted;

  // A transfer starts at an hclk edge plus HCLK_DRIVE. A caller that has just
  // released hresetn or rst_n there has its address sampled at the next edge.
  task automatic ahb_transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    ahb_request_addr    = addr;
    ahb_request_write   = write;
    ahb_request_wdata   = wdata;
    ahb_request_size    = size;
    ahb_request_pending = 1'b1;
    wait (!ahb_request_pending);
    rdata   = ahb_result_rdata;
    error   = ahb_result_error;
    aborted = ahb_result_aborted;
  endtask

  task automatic ahb_drive();
    int  waited;
    bit  error_first;
    ahb_result_rdata   = 32'h0;
    ahb_result_error   = 1'b0;
    ahb_result_aborted = 1'b0;
    if ($realtime != ahb_aligned_at) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
    end

    // Address phase
    ahb_hsel   = 1'b1;
    ahb_htrans = force_seq ? 2'b11 : HTRANS_NONSEQ;
    ahb_haddr  = ahb_request_addr;
    ahb_hwrite = ahb_request_write;
    ahb_hsize  = ahb_request_size;
    ahb_hburst = 3'b000;
    ahb_hprot  = 4'b0011;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_result_aborted = 1'b1;
        break;
      end
      if (ahb_hready) begin
        break;
      end
      waited++;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB address phase at %04h never taken (HREADY low for %0d hclk cycles)",
                       ahb_request_addr, waited));
        ahb_result_aborted = 1'b1;
        break;
      end
    end

    // Data phase
    if (!ahb_result_aborted) begin
      ahb_in_data_phase = 1'b1;
      #(HCLK_DRIVE);
      ahb_hsel   = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwdata = ahb_request_write ? ahb_request_wdata : 32'h0;
      error_first = 1'b0;
      waited = 0;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          ahb_result_aborted = 1'b1;
          break;
        end
        if (ahb_hreadyout) begin
          if (ahb_hresp && !error_first) begin
            fail($sformatf("AHB %s %04h: ERROR response in one cycle (HREADYOUT high in its first cycle)",
                           ahb_request_write ? "write" : "read", ahb_request_addr));
          end
          if (!ahb_hresp && error_first) begin
            fail($sformatf("AHB %s %04h: HRESP fell in the second cycle of an ERROR response",
                           ahb_request_write ? "write" : "read", ahb_request_addr));
          end
          ahb_result_error = ahb_hresp;
          ahb_result_rdata = ahb_hrdata;
          break;
        end
        if (error_first) begin
          fail($sformatf("AHB %s %04h: HREADYOUT still low in the second cycle of an ERROR response",
                         ahb_request_write ? "write" : "read", ahb_request_addr));
        end
        if (ahb_hresp) begin
          error_first = 1'b1;
        end
        waited++;
        if (waited > AHB_TIMEOUT) begin
          fail($sformatf("AHB %s %04h: HREADYOUT low for %0d hclk cycles", ahb_request_write ? "write" : "read",
                         ahb_request_addr, waited));
          ahb_result_aborted = 1'b1;
          break;
        end
      end
      ahb_in_data_phase = 1'b0;
    end

    #(HCLK_DRIVE);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_aligned_at = $realtime;
    if (ahb_request_write && !ahb_result_error && !ahb_result_aborted && ahb_request_size == HSIZE_WORD) begin
      shadow_write(ahb_request_addr, ahb_request_wdata);
    end
  endtask

  initial begin : ahb_driver
    forever begin
      wait (ahb_request_pending);
      ahb_drive();
      ahb_request_pending = 1'b0;
    end
  end

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    ahb_transfer(addr, 1'b1, data, HSIZE_WORD, rdata, error, aborted);
    if (error || aborted) begin
      fail($sformatf("%s: AHB write %04h <= %08h expected OKAY, got %s", what, addr, data, aborted ? "no response" : "ERROR"));
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, input string what);
    bit error;
    bit aborted;
    ahb_transfer(addr, 1'b0, 32'h0, HSIZE_WORD, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("%s: AHB read %04h expected OKAY, got %s", what, addr, aborted ? "no response" : "ERROR"));
    end
  endtask

  task automatic ahb_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    ahb_read(addr, data, what);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: AHB read %04h expected %08h (mask %08h), seen %08h", what, addr, expected, mask, data));
    end
  endtask

  task automatic ahb_expect_error(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                                  input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    ahb_transfer(addr, write, wdata, size, rdata, error, aborted);
    if (!error || aborted) begin
      fail($sformatf("%s: AHB %s %04h (HSIZE %0d) expected ERROR, got %s", what, write ? "write" : "read",
                     addr, size, aborted ? "no response" : "OKAY"));
    end
  endtask

  // IDLE and BUSY transfers get a zero-wait OKAY and do nothing
  task automatic ahb_idle_transfer(input logic [1:0] trans, input logic [15:0] addr);
    if ($realtime != ahb_aligned_at) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = trans;
    ahb_haddr  = addr;
    ahb_hwrite = 1'b1;
    ahb_hsize  = HSIZE_WORD;
    @(posedge hclk);
    if (!ahb_hready) begin
      fail("AHB HREADY low before an IDLE or BUSY transfer");
    end
    #(HCLK_DRIVE);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'hFFFF_FFFF;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail($sformatf("AHB HTRANS %0d to %04h: expected a zero-wait OKAY, seen HREADYOUT %0d HRESP %0d",
                     trans, addr, ahb_hreadyout, ahb_hresp));
    end
    #(HCLK_DRIVE);
    ahb_aligned_at = $realtime;
  endtask

  task automatic ahb_seq_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    force_seq = 1'b1;
    ahb_transfer(addr, 1'b0, 32'h0, HSIZE_WORD, data, error, aborted);
    force_seq = 1'b0;
    if (error || aborted) begin
      fail($sformatf("SEQ read %04h expected OKAY", addr));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status, "STATUS");
  endtask

  // Waits until the core answers OKAY, after a reset of either side
  task automatic wait_core_ready(input string what);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          tries;
    tries = 0;
    forever begin
      ahb_transfer(ADDR_ID, 1'b0, 32'h0, HSIZE_WORD, data, error, aborted);
      if (!error && !aborted) begin
        break;
      end
      tries++;
      if (tries > 100) begin
        fail($sformatf("%s: AHB still answers ERROR after %0d tries", what, tries));
        return;
      end
      repeat (4) @(posedge hclk);
    end
    if (data !== ID_VALUE) begin
      fail($sformatf("%s: ID reads %08h, expected %08h", what, data, ID_VALUE));
    end
  endtask

  task automatic wait_lanes_idle(input string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[3:0] == 4'hF && status[ST_RESULT_EMPTY]) begin
        break;
      end
      if (cycle - start > IDLE_TIMEOUT) begin
        fail($sformatf("%s: lanes not idle after %0d cycles (STATUS %08h)", what, IDLE_TIMEOUT, status));
        break;
      end
      repeat (20) @(posedge clk);
    end
  endtask

  // ===========================================================================
  // JTAG driver
  // ===========================================================================

  bit tdo_check;

  // The TAP is driven by one process, as the AHB is, and for the same reason
  localparam int TAP_STEP = 0;
  localparam int TAP_IR   = 1;
  localparam int TAP_DR   = 2;

  int          tap_request_kind;
  logic        tap_request_tms;
  logic        tap_request_tdi;
  logic [63:0] tap_request_data;
  int          tap_request_length;
  bit          tap_request_pending;
  logic [63:0] tap_result;

  task automatic tap_request(input int kind, input logic tms_value, input logic tdi_value,
                             input logic [63:0] data, input int length, output logic [63:0] result);
    tap_request_kind    = kind;
    tap_request_tms     = tms_value;
    tap_request_tdi     = tdi_value;
    tap_request_data    = data;
    tap_request_length  = length;
    tap_request_pending = 1'b1;
    wait (!tap_request_pending);
    result = tap_result;
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    logic [63:0] result;
    tap_request(TAP_STEP, tms_value, tdi_value, 64'h0, 0, result);
    tdo_value = result[0];
  endtask

  task automatic tap_reset();
    logic ignored;
    repeat (5) begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] result;
    tap_request(TAP_IR, 1'b0, 1'b0, {60'h0, instruction}, 4, result);
    captured = result[3:0];
  endtask

  task automatic tap_dr(input logic [63:0] shift_in, input int length, output logic [63:0] shift_out);
    tap_request(TAP_DR, 1'b0, 1'b0, shift_in, length, shift_out);
  endtask

  task automatic tap_drive_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #(TCK_DRIVE);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_drive_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic ignored;
    tap_drive_step(1'b1, 1'b0, ignored);
    tap_drive_step(1'b1, 1'b0, ignored);
    tap_drive_step(1'b0, 1'b0, ignored);
    tap_drive_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_drive_step(bit_index == 3, instruction[bit_index], captured[bit_index]);
    end
    tap_drive_step(1'b1, 1'b0, ignored);
    tap_drive_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_drive_dr(input logic [63:0] shift_in, input int length, output logic [63:0] shift_out);
    logic ignored;
    shift_out = 64'h0;
    tap_drive_step(1'b1, 1'b0, ignored);
    tap_drive_step(1'b0, 1'b0, ignored);
    tap_drive_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_drive_step(bit_index == length - 1, shift_in[bit_index], shift_out[bit_index]);
    end
    tap_drive_step(1'b1, 1'b0, ignored);
    tap_drive_step(1'b0, 1'b0, ignored);
  endtask

  initial begin : tap_driver
    logic [3:0] captured;
    forever begin
      wait (tap_request_pending);
      tap_result = 64'h0;
      case (tap_request_kind)
        TAP_STEP: tap_drive_step(tap_request_tms, tap_request_tdi, tap_result[0]);
        TAP_IR: begin
          tap_drive_ir(tap_request_data[3:0], captured);
          tap_result[3:0] = captured;
        end
        default: tap_drive_dr(tap_request_data, tap_request_length, tap_result);
      endcase
      tap_request_pending = 1'b0;
    end
  end

  task automatic tap_select(input logic [3:0] instruction, input string what);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("%s: IR capture shifted out %b, expected %b", what, captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] value;
    tap_dr(64'h0, 32, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE shifted out %08h, expected %08h", what, value[31:0], IDCODE_VALUE));
    end
  endtask

  // MBIST register: {REFUSED, DONE, BUSY, FAIL[13:0]}, bit 0 first
  task automatic tap_mbist(input bit start, output logic [16:0] captured);
    logic [63:0] value;
    tap_dr({63'h0, start}, 17, value);
    captured = value[16:0];
  endtask

  // IR and DR scans that pass through the pause states, and scans that leave
  // their capture without a shift
  task automatic tap_pause_check();
    logic [3:0]  captured;
    logic [31:0] value;
    logic [63:0] shifted;
    logic        ignored;

    // IDCODE loaded by an IR scan paused after two bits, then paused again before Update-IR
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 1 || bit_index == 3, IR_IDCODE[bit_index], captured[bit_index]);
      if (bit_index == 1) begin
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
      end
    end
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("IR scan through Pause-IR shifted out %b, expected %b", captured, IR_CAPTURE));
    end

    // IDCODE read in two halves around Pause-DR, ending through Pause-DR and Exit2-DR
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 15 || bit_index == 31, 1'b0, value[bit_index]);
      if (bit_index == 15) begin
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
      end
    end
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read through Pause-DR shifted out %08h, expected %08h", value, IDCODE_VALUE));
    end

    // A DR scan without a shift leaves IDCODE in place
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_check_idcode("IDCODE after a DR scan without a shift");

    // An IR scan without a shift loads the captured 0101, an unused code that acts as BYPASS
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_dr(64'h1, 8, shifted);
    if (shifted[7:0] !== 8'h02) begin
      fail($sformatf("IR scan without a shift: shifted out %02h for 01, expected BYPASS", shifted[7:0]));
    end
    tap_select(IR_IDCODE, "IDCODE select");
  endtask

  task automatic tap_bypass_check(input string what);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = 64'h0000_00A5_C3F0_96E1;
    tap_select(IR_BYPASS, what);
    tap_dr(pattern, 40, value);
    if (value[0] !== 1'b0 || value[39:1] !== pattern[38:0]) begin
      fail($sformatf("%s: BYPASS shifted out %010h for %010h, expected one-bit delay after a captured 0",
                     what, value[39:0], pattern[39:0]));
    end
    tap_select(IR_IDCODE, what);
  endtask

  // IEEE 1149.1 changes TDO on the falling edge only
  always @(tdo) begin
    if (tdo_check && trst_n && tck) begin
      fail("tdo changed while tck was high");
    end
  end

  // ===========================================================================
  // Camera drivers
  // ===========================================================================

  bit     cam_active    [4];
  bit     cam_done      [4];
  bit     cam_at_mark   [4];
  bit     cam_release   [4];
  int     cam_marks     [4];
  int     cam_marks_met [4];
  longint cam_accepted  [4];

  longint frame_first   [4][MAX_FRAMES];
  longint frame_last    [4][MAX_FRAMES];
  int     frame_samples [4][MAX_FRAMES];
  int     frame_gaps    [4][MAX_FRAMES];
  int     frame_count   [4];
  int     frame_open    [4];
  longint last_accept   [4];
  int     close_accepts [4];

  function automatic void note_accept(input int camera, input logic [24:0] entry, input int idle);
    int frame;
    if (entry[17]) begin
      if (frame_count[camera] < MAX_FRAMES) begin
        frame = frame_count[camera];
        frame_first[camera][frame]   = cycle;
        frame_last[camera][frame]    = cycle;
        frame_samples[camera][frame] = 1;
        frame_gaps[camera][frame]    = 0;
      end
      frame_count[camera]++;
      frame_open[camera] = 1;
    end else if (frame_count[camera] > 0) begin
      frame_open[camera]++;
      if (frame_count[camera] <= MAX_FRAMES) begin
        frame_gaps[camera][frame_count[camera] - 1] += idle;
      end
    end
    if (entry[16] && frame_count[camera] > 0 && frame_count[camera] <= MAX_FRAMES) begin
      frame_last[camera][frame_count[camera] - 1]    = cycle;
      frame_samples[camera][frame_count[camera] - 1] = frame_open[camera];
    end
    if (cam_accepted[camera] > 0 && cycle - last_accept[camera] < 2) begin
      close_accepts[camera]++;
    end
    last_accept[camera] = cycle;
    cam_accepted[camera]++;
  endfunction

  task automatic drive_camera(input int camera);
    logic [24:0] entry;
    int          index;
    int          idle;
    int          stalled;
    index = 0;
    @(posedge clk);
    #(CLK_DRIVE);
    forever begin
      entry = cam_mem[camera * CAM_DEPTH + index];
      if (entry[24]) begin
        fail($sformatf("camera %0d stream has no end entry after %0d entries", camera, index));
        break;
      end
      idle = int'(entry[23:20]);
      repeat (idle) begin
        @(posedge clk);
        #(CLK_DRIVE);
      end
      if (entry[19:18] == 2'b11) begin
        break;
      end
      if (entry[19:18] == 2'b10) begin
        cam_at_mark[camera] = 1'b1;
        wait (cam_release[camera]);
        cam_release[camera] = 1'b0;
        cam_at_mark[camera] = 1'b0;
        cam_marks_met[camera]++;
        @(posedge clk);
        #(CLK_DRIVE);
      end else if (entry[19:18] == 2'b00) begin
        cam_tdata[camera]  = entry[15:0];
        cam_tlast[camera]  = entry[16];
        cam_tuser[camera]  = entry[17];
        cam_tvalid[camera] = 1'b1;
        stalled = 0;
        forever begin
          @(posedge clk);
          if (cam_tready[camera]) begin
            break;
          end
          stalled++;
          if (stalled == STALL_LIMIT) begin
            break;
          end
        end
        if (stalled == STALL_LIMIT) begin
          fail($sformatf("camera %0d: entry %0d (tdata %04h tuser %0d tlast %0d) not accepted for %0d cycles",
                         camera, index, entry[15:0], entry[17], entry[16], STALL_LIMIT));
          break;
        end
        note_accept(camera, entry, idle);
        #(CLK_DRIVE);
        cam_tvalid[camera] = 1'b0;
      end else begin
        fail($sformatf("camera %0d entry %0d has the unknown kind 01", camera, index));
        break;
      end
      index++;
    end
    cam_tvalid[camera] = 1'b0;
    cam_done[camera] = 1'b1;
  endtask

  // ===========================================================================
  // Result stream monitor
  // ===========================================================================

  int     exp_count [4];
  int     exp_base  [4];
  int     exp_seen  [4];
  int     sets_sent [4];
  longint packet_first [4][MAX_FRAMES];
  bit     monitor_on;
  bit     in_packet;
  int     packet_camera;
  bit     stalled_valid;
  logic [31:0] stalled_data;
  logic        stalled_last;
  bit     reset_seen;
  // Set from a STATUS read that shows BIST_BUSY until one that shows it clear
  bit     bist_running;
  longint records_taken;
  // Camera 0 leaves its marks only when a trial lets it go
  bit     race_hold;

  // Backpressure, as a fraction of 256 cycles with res_tready low
  int          backpressure;
  logic [31:0] lfsr;

  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (backpressure == 0) begin
      res_tready <= 1'b1;
    end else begin
      res_tready <= int'(lfsr[7:0]) >= backpressure;
    end
  end

  function automatic void check_record(input logic [31:0] record, input logic last);
    int          camera;
    int          index;
    logic [32:0] expected;
    camera = int'(record[31:30]);
    if (in_packet && camera != packet_camera) begin
      fail($sformatf("record %s interrupts the packet of camera %0d", record_text(record), packet_camera));
    end
    if (!in_packet) begin
      in_packet = 1'b1;
      packet_camera = camera;
    end
    if (last) begin
      in_packet = 1'b0;
      sets_sent[camera]++;
    end
    index = exp_seen[camera];
    exp_seen[camera]++;
    if (index >= exp_count[camera]) begin
      fail($sformatf("unexpected record %s: all %0d records of camera %0d already seen",
                     record_text(record), exp_count[camera], camera));
      return;
    end
    expected = exp_mem[exp_base[camera] + index];
    if (expected[31:0] !== record) begin
      fail($sformatf("camera %0d record %0d (set %0d, position %0d): expected %s, seen %s", camera, index,
                     index / 64, index % 64, record_text(expected[31:0]), record_text(record)));
    end
    if (last !== (index % 64 == 63)) begin
      fail($sformatf("camera %0d record %0d: res_tlast %0d, expected %0d", camera, index, last, index % 64 == 63));
    end
    if (index % 64 == 0 && index / 64 < MAX_FRAMES) begin
      packet_first[camera][index / 64] = cycle;
    end
  endfunction

  always @(posedge clk) begin
    if (monitor_on) begin
      if (!rst_n) begin
        reset_seen = 1'b1;
        stalled_valid = 1'b0;
        in_packet = 1'b0;
        if (res_tvalid) begin
          fail("res_tvalid high while the core is in reset");
        end
        for (int camera = 0; camera < 4; camera++) begin
          if (cam_tready[camera]) begin
            fail($sformatf("cam%0d_tready high while the core is in reset", camera));
          end
        end
      end else if (reset_seen) begin
        if (stalled_valid && !res_tvalid) begin
          fail("res_tvalid fell before the record was taken");
        end
        if (stalled_valid && res_tvalid && (res_tdata !== stalled_data || res_tlast !== stalled_last)) begin
          fail($sformatf("res_tdata/res_tlast changed from %08h/%0d to %08h/%0d while res_tready was low",
                         stalled_data, stalled_last, res_tdata, res_tlast));
        end
        stalled_valid = res_tvalid && !res_tready;
        stalled_data  = res_tdata;
        stalled_last  = res_tlast;
        if (res_tvalid && res_tready) begin
          records_taken++;
          if (bist_running) begin
            fail($sformatf("record %s sent while BIST_BUSY reads 1", record_text(res_tdata)));
          end
          check_record(res_tdata, res_tlast);
        end
      end
    end
  end

  function automatic string progress_text();
    string text;
    text = "";
    for (int camera = 0; camera < 4; camera++) begin
      text = {text, $sformatf("camera %0d: %0d samples accepted%s%s, %0d of %0d records; ", camera,
                              cam_accepted[camera], cam_done[camera] ? ", stream ended" : "",
                              cam_at_mark[camera] ? ", at a mark" : "", exp_seen[camera], exp_count[camera])};
    end
    return {text, $sformatf("AHB data phase %0d", ahb_in_data_phase)};
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic assert_core_reset();
    rst_n = 1'b0;
    shadow_defaults();
    for (int camera = 0; camera < 4; camera++) begin
      sets_sent[camera] = 0;
    end
  endtask

  // Asserted and released away from the clk edge, since rst_n is asynchronous
  task automatic pulse_core_reset(input int hold);
    @(posedge clk);
    #(3.1);
    assert_core_reset();
    repeat (hold) @(posedge clk);
    #(2.7);
    rst_n = 1'b1;
  endtask

  // Every reset is pulsed twice. A reset synchronizer that starts at 0 gives
  // its flops no falling edge on the first pulse, and a flop whose clock is
  // gated off would then keep its start value in simulation.
  task automatic power_on_reset();
    rst_n   = 1'b1;
    hresetn = 1'b1;
    trst_n  = 1'b1;
    for (int pulse = 0; pulse < 2; pulse++) begin
      #(1.0);
      rst_n   = 1'b0;
      hresetn = 1'b0;
      trst_n  = 1'b0;
      shadow_defaults();
      monitor_on = pulse == 1;
      repeat (8) @(posedge hclk);
      #(HCLK_DRIVE);
      hresetn = 1'b1;
      ahb_aligned_at = $realtime;
      repeat (3) @(posedge clk);
      #(2.7);
      rst_n = 1'b1;
      @(negedge tck);
      #(TCK_DRIVE);
      trst_n = 1'b1;
      if (pulse == 0) begin
        repeat (4) @(posedge tck);
      end
    end
    tap_reset();
    tdo_check = 1'b1;
  endtask

  // ===========================================================================
  // Phases
  // ===========================================================================

  bit setup_wrote_ctrl;
  bit setup_cleared_profile;

  task automatic load_phase(input int phase);
    string dir;
    int    total;
    dir = phase_dir(phase);
    for (int index = 0; index < 4 * CAM_DEPTH; index++) begin
      cam_mem[index] = 25'h1_000000;
    end
    for (int index = 0; index < EXP_DEPTH; index++) begin
      exp_mem[index] = 33'h1_0000_0000;
    end
    for (int index = 0; index < SETUP_DEPTH; index++) begin
      setup_mem[index] = 49'h1_0000_0000_0000;
    end
    for (int index = 0; index < 8; index++) begin
      count_mem[index] = 33'h1_0000_0000;
    end
    for (int index = 0; index < MARK_DEPTH; index++) begin
      mark_mem[index] = 57'h100_0000_0000_0000;
    end
    foreach (exp_count[camera]) begin
      if (!file_exists($sformatf("%s/cam%0d.hex", dir, camera))) begin
        fail($sformatf("missing case file %s/cam%0d.hex", dir, camera));
      end
    end
    if (!file_exists({dir, "/setup.hex"}) || !file_exists({dir, "/expect.hex"})) begin
      fail($sformatf("missing setup.hex or expect.hex in %s", dir));
    end
    $readmemh({dir, "/counts.hex"}, count_mem, 0);
    $readmemh({dir, "/setup.hex"}, setup_mem, 0);
    $readmemh({dir, "/expect.hex"}, exp_mem, 0);
    for (int camera = 0; camera < 4; camera++) begin
      $readmemh($sformatf("%s/cam%0d.hex", dir, camera), cam_mem, camera * CAM_DEPTH);
    end
    if (file_exists({dir, "/marks.hex"})) begin
      $readmemh({dir, "/marks.hex"}, mark_mem, 0);
      if (!mark_mem[MARK_DEPTH - 1][56]) begin
        fail($sformatf("%s/marks.hex is longer than the bench's %0d entries", dir, MARK_DEPTH - 1));
      end
    end

    // Counts and expected records
    total = 0;
    for (int camera = 0; camera < 4; camera++) begin
      if (count_mem[camera][32]) begin
        fail($sformatf("%s/counts.hex has fewer than 4 entries", dir));
      end
      exp_base[camera]  = total;
      exp_count[camera] = int'(count_mem[camera][31:0]);
      exp_seen[camera]  = 0;
      total += exp_count[camera];
    end
    if (!count_mem[4][32]) begin
      fail($sformatf("%s/counts.hex has more than 4 entries", dir));
    end
    if (total >= EXP_DEPTH) begin
      fail($sformatf("%s expects %0d records, the bench holds %0d", dir, total, EXP_DEPTH - 1));
    end else if ((total > 0 && exp_mem[total - 1][32]) || !exp_mem[total][32]) begin
      fail($sformatf("%s/expect.hex does not hold exactly the %0d records of counts.hex", dir, total));
    end

    // Marks and ends
    for (int camera = 0; camera < 4; camera++) begin
      int index;
      cam_marks[camera] = 0;
      index = 0;
      while (index < CAM_DEPTH && !cam_mem[camera * CAM_DEPTH + index][24]
             && cam_mem[camera * CAM_DEPTH + index][19:18] != 2'b11) begin
        if (cam_mem[camera * CAM_DEPTH + index][19:18] == 2'b10) begin
          cam_marks[camera]++;
        end
        index++;
      end
      if (index >= CAM_DEPTH - 1) begin
        fail($sformatf("%s/cam%0d.hex is longer than the bench's %0d entries", dir, camera, CAM_DEPTH - 1));
      end
    end
  endtask

  task automatic run_setup(input int phase);
    logic [48:0] entry;
    int          index;
    setup_wrote_ctrl      = 1'b0;
    setup_cleared_profile = 1'b0;
    index = 0;
    forever begin
      entry = setup_mem[index];
      if (entry[48] || index >= SETUP_DEPTH - 1) begin
        fail($sformatf("%s/setup.hex has no end entry", phase_dir(phase)));
        break;
      end
      if (entry[47:32] == ADDR_END_LIST) begin
        break;
      end
      ahb_write(entry[47:32], entry[31:0], $sformatf("p%0d setup entry %0d", phase, index));
      if (entry[47:32] == ADDR_CTRL) begin
        setup_wrote_ctrl = 1'b1;
      end
      if (entry[47:32] == ADDR_STATUS && entry[ST_PROFILE_OVER]) begin
        setup_cleared_profile = 1'b1;
      end
      index++;
    end
    if (!setup_wrote_ctrl) begin
      ahb_write(ADDR_CTRL, 32'hF, $sformatf("p%0d camera enable", phase));
    end
  endtask

  function automatic bit all_cameras_done();
    for (int camera = 0; camera < 4; camera++) begin
      if (!cam_done[camera]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Every camera with a mark still ahead waits at it
  function automatic bit marks_reached();
    bit any;
    any = 1'b0;
    for (int camera = 0; camera < 4; camera++) begin
      if (cam_at_mark[camera]) begin
        any = 1'b1;
      end else if (!cam_done[camera] && cam_marks_met[camera] < cam_marks[camera]) begin
        return 1'b0;
      end
    end
    return any;
  endfunction

  function automatic bit records_complete();
    for (int camera = 0; camera < 4; camera++) begin
      if (exp_seen[camera] < exp_count[camera]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_records(input string what);
    longint start;
    start = cycle;
    while (!records_complete()) begin
      @(posedge clk);
      if (cycle - start > RECORD_TIMEOUT) begin
        fail($sformatf("%s: records missing after %0d cycles: seen %0d/%0d/%0d/%0d of %0d/%0d/%0d/%0d", what,
                       RECORD_TIMEOUT, exp_seen[0], exp_seen[1], exp_seen[2], exp_seen[3],
                       exp_count[0], exp_count[1], exp_count[2], exp_count[3]));
        break;
      end
    end
  endtask

  task automatic start_cameras();
    for (int camera = 0; camera < 4; camera++) begin
      cam_done[camera]      = 1'b0;
      cam_at_mark[camera]   = 1'b0;
      cam_release[camera]   = 1'b0;
      cam_marks_met[camera] = 0;
      cam_accepted[camera]  = 0;
      frame_count[camera]   = 0;
      frame_open[camera]    = 0;
      close_accepts[camera] = 0;
    end
    fork
      drive_camera(0);
      drive_camera(1);
      drive_camera(2);
      drive_camera(3);
    join_none
  endtask

  task automatic release_marks();
    for (int camera = 0; camera < 4; camera++) begin
      if (cam_at_mark[camera] && !(race_hold && camera == 0)) begin
        cam_release[camera] = 1'b1;
      end
    end
    for (int camera = 0; camera < 4; camera++) begin
      while (cam_release[camera]) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic run_phase(input int phase);
    int mark_event;
    load_phase(phase);
    $display("phase p%0d: %0d/%0d/%0d/%0d records expected, %0d/%0d/%0d/%0d marks [%0.1f ns]", phase,
             exp_count[0], exp_count[1], exp_count[2], exp_count[3],
             cam_marks[0], cam_marks[1], cam_marks[2], cam_marks[3], $realtime);
    run_setup(phase);
    after_setup(phase);
    $display("phase p%0d: setup done, streams start [%0.1f ns, clk cycle %0d]", phase, $realtime, cycle);
    start_cameras();
    during_phase(phase);
    mark_event = 0;
    forever begin
      while (!all_cameras_done() && !marks_reached()) begin
        @(posedge clk);
      end
      if (!marks_reached()) begin
        break;
      end
      $display("phase p%0d: mark %0d reached [%0.1f ns, clk cycle %0d]", phase, mark_event, $realtime, cycle);
      at_mark(phase, mark_event);
      mark_event++;
      release_marks();
    end
    $display("phase p%0d: streams ended [%0.1f ns, clk cycle %0d]", phase, $realtime, cycle);
    for (int camera = 0; camera < 4; camera++) begin
      if (close_accepts[camera] > 0) begin
        $display("note: camera %0d took %0d samples in the cycle after the previous one", camera, close_accepts[camera]);
      end
    end
    wait_records($sformatf("phase p%0d", phase));
    $display("phase p%0d: records complete [%0.1f ns, clk cycle %0d]", phase, $realtime, cycle);
    check_sets($sformatf("SETS after phase p%0d", phase));
    after_phase(phase);
  endtask

  task automatic check_sets(input string what);
    logic [31:0] expected;
    for (int camera = 0; camera < 4; camera++) begin
      expected[8 * camera +: 8] = 8'(sets_sent[camera]);
    end
    ahb_check(ADDR_SETS, expected, 32'hFFFF_FFFF, what);
  endtask

  // Nothing may follow the expected records
  task automatic check_quiet();
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[3:0] == 4'hF && status[ST_RESULT_EMPTY]) begin
        break;
      end
      if (cycle - start > 2500) begin
        if (!status[ST_RESULT_EMPTY]) begin
          fail($sformatf("result buffer not empty after the last expected record (STATUS %08h)", status));
        end
        break;
      end
      repeat (100) @(posedge clk);
    end
    repeat (20) @(posedge clk);
    check_sets("SETS at the end");
  endtask

  task automatic run_case();
    int phase;
    phase = 0;
    if (!phase_exists(0)) begin
      fail($sformatf("no case folder %s", phase_dir(0)));
      return;
    end
    while (phase_exists(phase)) begin
      run_phase(phase);
      phase++;
    end
    check_quiet();
  endtask

  // ===========================================================================
  // Bench figures
  // ===========================================================================

  task automatic print_figures();
    longint worst_rate;
    longint worst_drain;
    longint rate;
    longint drain;
    int     sets;
    worst_rate  = 0;
    worst_drain = 0;
    for (int camera = 0; camera < 4; camera++) begin
      sets = exp_count[camera] / 64;
      if (frame_count[camera] != sets || sets == 0 || sets > MAX_FRAMES) begin
        fail($sformatf("figures: camera %0d sent %0d frames for %0d result sets", camera, frame_count[camera], sets));
        continue;
      end
      for (int frame = 0; frame < sets; frame++) begin
        if (frame_gaps[camera][frame] != 0) begin
          fail($sformatf("figures: camera %0d frame %0d has source gaps of %0d cycles", camera, frame,
                         frame_gaps[camera][frame]));
        end
        if (frame_samples[camera][frame] > 1) begin
          rate = 1000 * (frame_last[camera][frame] - frame_first[camera][frame]) / (frame_samples[camera][frame] - 1);
          if (rate > worst_rate) begin
            worst_rate = rate;
          end
        end
        drain = packet_first[camera][frame] - frame_last[camera][frame];
        if (drain > worst_drain) begin
          worst_drain = drain;
        end
      end
    end
    $display("FIGURE kilosample_cycles %0d", worst_rate);
    $display("FIGURE drain_cycles %0d", worst_drain);
    if (worst_rate > KILOSAMPLE_LIMIT) begin
      fail($sformatf("%0d cycles per 1,000 samples with the source always valid, at most %0d allowed",
                     worst_rate, KILOSAMPLE_LIMIT));
    end
    if (worst_drain > DRAIN_LIMIT) begin
      fail($sformatf("%0d cycles from a frame's last sample to its packet, at most %0d allowed", worst_drain,
                     DRAIN_LIMIT));
    end
  endtask

  // ===========================================================================
  // Test hooks around the phases
  // ===========================================================================

  task automatic after_setup(input int phase);
    logic [31:0] status;
    if (test_name == "bist" && phase >= 1) begin
      if (!setup_cleared_profile) begin
        ahb_write(ADDR_STATUS, 32'h1 << ST_PROFILE_OVER, "clear PROFILE_OVERWRITTEN");
      end
      read_status(status);
      if (status[ST_PROFILE_OVER]) begin
        fail($sformatf("PROFILE_OVERWRITTEN still set after its W1C (STATUS %08h)", status));
      end
    end
  endtask

  task automatic during_phase(input int phase);
    if (test_name == "reset_ahb" && phase == 0) begin
      ahb_reset_in_traffic();
    end
    if (test_name == "reset_tap" && phase == 0) begin
      tap_reset_in_traffic();
    end
    if (test_name == "backpressure" && phase == 0) begin
      result_stall();
      sets_read_race();
    end
    if (test_name == "enable" && phase == 2) begin
      enable_in_stream();
    end
  endtask

  // Writes that the case lists for a mark event, made while every camera waits
  task automatic mark_writes(input int phase, input int mark_event, output bit any);
    any = 1'b0;
    for (int index = 0; index < MARK_DEPTH && !mark_mem[index][56]; index++) begin
      if (int'(mark_mem[index][55:48]) == mark_event) begin
        ahb_write(mark_mem[index][47:32], mark_mem[index][31:0],
                  $sformatf("p%0d mark %0d write %0d", phase, mark_event, index));
        any = 1'b1;
      end
    end
  endtask

  task automatic at_mark(input int phase, input int mark_event);
    bit listed;
    mark_writes(phase, mark_event, listed);
    if (listed) begin
      return;
    end
    if (test_name == "bist" && phase == 0) begin
      bist_refused_in_frame();
    end else if (test_name == "bist" && phase == 3) begin
      enable_race_trial(mark_event);
    end else if (test_name == "reset_core" && phase == 0) begin
      core_reset_in_frame();
    end else if (test_name == "reset_core" && phase == 1) begin
      core_reset_clock_stopped();
    end else if (test_name == "reset_core" && phase == 2) begin
      core_reset_in_pass();
    end else if (test_name == "reset_core" && phase >= 4 && phase < 4 + RESET_STEPS) begin
      core_reset_in_column(phase - 4);
    end else if (test_name == "reset_core" && phase == 5 + RESET_STEPS) begin
      core_reset_in_packet();
    end else if (test_name == "enable" && phase == 0 && mark_event == 0) begin
      disable_in_pass();
    end else if (test_name == "enable" && phase == 0 && mark_event == 1) begin
      disable_in_frame();
    end else begin
      $display("note: mark %0d of phase p%0d has no action in test %s", mark_event, phase, test_name);
    end
  endtask

  task automatic after_phase(input int phase);
    if (test_name == "bist" && phase == 0) begin
      bist_by_ahb();
    end
    if (test_name == "bist" && phase == 1) begin
      if (sram_fault_run) begin
        bist_with_faults();
        fail_flags_at_tap_start();
      end
      bist_by_tap();
    end
    if (test_name == "bist" && phase == 3) begin
      bist_collisions();
    end
    if (test_name == "reset_tap" && phase == 0) begin
      tap_request_then_core_reset();
      tap_request_in_core_reset();
      trst_across_judgement();
    end
    if ((test_name == "sustained" || test_name == "virus") && phase == 0) begin
      print_figures();
    end
  endtask

  // ===========================================================================
  // Memory BIST scenarios
  // ===========================================================================

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    ahb_check(ADDR_STATUS, expected, mask, what);
  endtask

  localparam logic [31:0] BIST_BITS = (32'h1 << ST_BIST_BUSY) | (32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_REFUSED)
                                    | (32'h1 << ST_PROFILE_OVER) | (32'h1 << ST_BIST_FAILED);

  task automatic bist_refused_in_frame();
    logic [16:0] captured;

    // Start by AHB while the frame streams
    ahb_write(ADDR_BIST_CTRL, 32'h1, "BIST start in mid-frame");
    repeat (10) @(posedge clk);
    expect_status(32'h1 << ST_BIST_REFUSED, BIST_BITS, "BIST by AHB in mid-frame is refused");
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED, "clear BIST_REFUSED");
    expect_status(32'h0, BIST_BITS, "BIST_REFUSED cleared by W1C");

    // Start by the TAP while the frame streams
    tap_select(IR_MBIST, "MBIST select");
    tap_mbist(1'b1, captured);
    repeat (30) @(posedge clk);
    expect_status(32'h1 << ST_BIST_REFUSED, BIST_BITS, "BIST by TAP in mid-frame is refused");
    repeat (10) @(posedge tck);
    tap_mbist(1'b0, captured);
    if (captured[16:14] !== 3'b100 || captured[13:0] !== 14'h0) begin
      fail($sformatf("MBIST capture after a refused start: %05h, expected REFUSED only", captured));
    end
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED, "clear BIST_REFUSED");
    tap_select(IR_IDCODE, "IDCODE select");
  endtask

  // Polls until BIST_BUSY falls, then checks a clean pass
  task automatic wait_bist_done(input string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      read_status(status);
      if (!status[ST_BIST_BUSY]) begin
        break;
      end
      if (cycle - start > BIST_TIMEOUT) begin
        fail($sformatf("%s: BIST_BUSY still set after %0d cycles", what, BIST_TIMEOUT));
        return;
      end
      repeat (200) @(posedge clk);
    end
    if (!status[ST_BIST_DONE] || status[ST_BIST_FAILED] || !status[ST_PROFILE_OVER]) begin
      fail($sformatf("%s: STATUS %08h at the end, expected BIST_DONE and PROFILE_OVERWRITTEN without BIST_FAILED",
                     what, status));
    end
    ahb_check(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, {what, ": BIST_FAIL"});
    profile_cleared();
    ahb_check(profile_addr(0, 0), 32'h0, 32'hFFFF_FFFF, {what, ": profile row 0 after BIST"});
    ahb_check(profile_addr(200, 1), 32'h0, 32'hFFFF_FFFF, {what, ": profile row 200 after BIST"});
  endtask

  task automatic bist_by_ahb();
    logic [31:0] status;
    logic [16:0] captured;
    ahb_write(ADDR_CTRL, 32'h0, "disable cameras");
    wait_lanes_idle("before BIST by AHB");
    ahb_write(ADDR_BIST_CTRL, 32'h1, "BIST start while idle");
    read_status(status);
    if (!status[ST_BIST_BUSY] || !status[ST_PROFILE_OVER] || status[ST_BIST_REFUSED]) begin
      fail($sformatf("BIST start while idle: STATUS %08h, expected BIST_BUSY and PROFILE_OVERWRITTEN", status));
    end
    bist_access_rules("BIST by AHB");
    tap_select(IR_MBIST, "MBIST select");
    tap_mbist(1'b0, captured);
    if (captured[16:14] !== 3'b001) begin
      fail($sformatf("MBIST capture while BIST runs: %05h, expected BUSY only", captured));
    end

    // A TAP start during the AHB-started run is refused, and the run goes on
    tap_mbist(1'b1, captured);
    repeat (30) @(posedge clk);
    expect_status((32'h1 << ST_BIST_BUSY) | (32'h1 << ST_BIST_REFUSED) | (32'h1 << ST_PROFILE_OVER), BIST_BITS,
                  "TAP start during an AHB-started run");
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED, "clear BIST_REFUSED");
    tap_select(IR_IDCODE, "IDCODE select");
    wait_bist_done("BIST by AHB");
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_DONE, "clear BIST_DONE");
    expect_status(32'h1 << ST_PROFILE_OVER, BIST_BITS, "PROFILE_OVERWRITTEN survives the W1C of BIST_DONE");

    // Writing the table does not clear the flag, only its W1C does
    ahb_write(profile_addr(255, 1), 32'h1234_5678, "profile write after BIST");
    ahb_check(profile_addr(255, 1), 32'h1234_5678, 32'hFFFF_FFFF, "profile read after BIST");
    expect_status(32'h1 << ST_PROFILE_OVER, BIST_BITS, "PROFILE_OVERWRITTEN survives a profile write");
  endtask

  // Profile and ENABLE are refused while BIST runs
  task automatic bist_access_rules(input string what);
    ahb_expect_error(profile_addr(3, 0), 1'b0, 32'h0, HSIZE_WORD, {what, ": profile read during BIST"});
    ahb_expect_error(profile_addr(3, 1), 1'b1, 32'hDEAD_BEEF, HSIZE_WORD, {what, ": profile write during BIST"});
    ahb_expect_error(ADDR_CTRL, 1'b1, 32'h5, HSIZE_WORD, {what, ": ENABLE during BIST"});
    ahb_check(ADDR_CTRL, 32'h0, 32'hF, {what, ": CTRL unchanged by the refused write"});
    ahb_write(ADDR_CTRL, 32'h0, {what, ": CTRL write of zero during BIST"});
    expect_status(32'h1 << ST_BIST_BUSY, 32'h1 << ST_BIST_BUSY, {what, ": still busy"});
  endtask

  // A run over SRAMs that each hold a cell stuck at 0 must set every
  // BIST_FAIL flag and BIST_FAILED. The next run, by the TAP over good SRAMs,
  // must clear them at its start (Interface Specification, section 5.3).
  task automatic bist_with_faults();
    logic [31:0] status;
    longint      start;
    ahb_write(ADDR_CTRL, 32'h0, "disable cameras");
    wait_lanes_idle("before BIST over faulty SRAMs");
    sram_fault = 1'b1;
    ahb_write(ADDR_BIST_CTRL, 32'h1, "BIST start over faulty SRAMs");
    start = cycle;
    forever begin
      repeat (200) @(posedge clk);
      read_status(status);
      if (!status[ST_BIST_BUSY]) begin
        break;
      end
      if (cycle - start > BIST_TIMEOUT) begin
        fail($sformatf("BIST over faulty SRAMs: BIST_BUSY still set after %0d cycles", BIST_TIMEOUT));
        break;
      end
    end
    sram_fault = 1'b0;
    if (!status[ST_BIST_DONE] || !status[ST_BIST_FAILED]) begin
      fail($sformatf("BIST over faulty SRAMs: STATUS %08h at the end, expected BIST_DONE and BIST_FAILED", status));
    end
    ahb_check(ADDR_BIST_FAIL, 32'h3FFF, 32'hFFFF_FFFF, "BIST over faulty SRAMs: BIST_FAIL");
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_DONE, "clear BIST_DONE");
    expect_status(32'h1 << ST_BIST_FAILED | 32'h1 << ST_PROFILE_OVER, BIST_BITS,
                  "BIST_FAILED stays until the next run");
  endtask

  task automatic bist_by_tap();
    logic [16:0] captured;
    longint      start;
    ahb_write(ADDR_CTRL, 32'h0, "disable cameras");
    wait_lanes_idle("before BIST by TAP");
    tap_select(IR_MBIST, "MBIST select");
    tap_mbist(1'b1, captured);
    if (captured[16:14] !== 3'b000) begin
      fail($sformatf("MBIST capture before a start while idle: %05h, expected clear", captured));
    end
    start = cycle;

    // An AHB start during the TAP-started run is refused, and the run goes on
    repeat (30) @(posedge clk);
    ahb_write(ADDR_BIST_CTRL, 32'h1, "AHB BIST start during a TAP-started run");
    expect_status((32'h1 << ST_BIST_BUSY) | (32'h1 << ST_BIST_REFUSED) | (32'h1 << ST_PROFILE_OVER), BIST_BITS,
                  "AHB start during a TAP-started run");
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED, "clear BIST_REFUSED");

    // trst_n alone during the run, which runs on
    @(negedge tck);
    #(5.0);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2) @(negedge tck);
    #(5.0);
    trst_n = 1'b1;
    tap_reset();
    expect_status((32'h1 << ST_BIST_BUSY) | (32'h1 << ST_PROFILE_OVER), BIST_BITS, "TAP-started run after trst_n");
    tap_check_idcode("IDCODE after trst_n during a TAP-started run");
    tap_select(IR_MBIST, "MBIST select after trst_n");
    forever begin
      repeat (20) @(posedge tck);
      tap_mbist(1'b0, captured);
      if (captured[15] && !captured[14]) begin
        break;
      end
      if (cycle - start > BIST_TIMEOUT) begin
        fail($sformatf("BIST by TAP: no DONE after %0d cycles (MBIST capture %05h)", BIST_TIMEOUT, captured));
        break;
      end
    end
    if (captured[16] || captured[13:0] !== 14'h0) begin
      fail($sformatf("BIST by TAP: MBIST capture %05h at the end, expected DONE without REFUSED or FAIL", captured));
    end
    tap_select(IR_IDCODE, "IDCODE select");
    wait_bist_done("BIST by TAP");
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_DONE, "clear BIST_DONE");
  endtask

  // ===========================================================================
  // ENABLE cleared against a TAP start
  // ===========================================================================

  // Each trial clears ENABLE by AHB while camera 0 offers a one-sample frame
  // and the TAP gives its BIST start. The camera's release and the Update-DR
  // edge are placed against a reference clk edge just after the CTRL write's
  // data is taken. The trials step the camera over two cycles, the TAP edge
  // over three, and the reference over both cycle parities, since a lane
  // opens a frame only on alternate cycles. This moves the frame start
  // across the cycles around the write's decode, and the TAP request from the
  // decode cycle to two cycles after it.
  localparam int RACE_CAMERA_LEAD = 10;
  localparam int RACE_TAP_CYCLES  = 0;

  int      race_frames;
  int      race_refused;
  int      race_accepted;
  longint  race_records_at_start;
  logic [31:0] race_profile_word;

  // The MBIST register with START shifted in, left in Update-DR, so that the
  // next rising edge of tck sends the request
  task automatic tap_mbist_arm();
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      tap_step(bit_index == 16, bit_index == 0, ignored);
    end
    tap_step(1'b1, 1'b0, ignored);
  endtask

  // The bridge takes the write data on the hclk edge after the address edge.
  // That data edge is chosen to fall 1 to 5.1 ns after a clk edge, whichever
  // way the two clocks have drifted (1 ps every 25 ns), and so that its next
  // clk edge, the reference, has the parity of the clk edge count asked for.
  // The Update-DR edge falls in mid-cycle, a whole number of cycles from the
  // reference.
  task automatic race_launch(input int parity, input int camera_lead, input int tap_cycles, input logic [15:0] addr,
                             input logic [31:0] data);
    realtime fall;
    realtime data_edge;
    realtime reference;
    realtime release_at;
    longint  reference_count;
    real     phase;

    @(negedge tck);
    fall = $realtime;
    data_edge = hclk_edge_at;
    forever begin
      data_edge += 12.5;
      if (data_edge < fall + 200.0) begin
        continue;
      end
      reference = clk_edge_at;
      reference_count = clk_edge_count;
      while (reference <= data_edge) begin
        reference += clk_period;
        reference_count++;
      end
      phase = data_edge - (reference - clk_period);
      if (phase >= 1.0 && phase < 5.1 && reference_count % 2 == parity) begin
        break;
      end
    end
    release_at = reference - camera_lead * clk_period;
    #(TCK_DRIVE);
    tms = 1'b0;
    tck_delay = reference + (tap_cycles + 0.5) * clk_period - fall - 25.0;
    race_records_at_start = records_taken;

    fork
      begin
        #(data_edge - 25.0 - $realtime - 0.5);
        ahb_write(addr, data, "AHB write against a TAP start");
      end
      if (camera_lead >= 0) begin
        while (clk_edge_at < release_at - 0.5) begin
          @(posedge clk);
        end
        cam_release[0] = 1'b1;
        wait (!cam_at_mark[0]);
      end
      @(posedge tck);
    join
  endtask

  // An AHB start and a TAP start together, with every lane idle and disabled.
  // The TAP request reaches the core a cycle before the BIST_CTRL write is
  // decoded, while the AHB start is pending. One run starts, and the other
  // request is refused.
  task automatic bist_start_race();
    logic [31:0] status;
    ahb_write(ADDR_CTRL, 32'h0, "disable camera 0");
    wait_lanes_idle("before AHB and TAP starts together");
    tap_mbist_arm();
    race_launch(1, -1, -1, ADDR_BIST_CTRL, 32'h1);
    read_status(status);
    if (!status[ST_BIST_BUSY] || !status[ST_BIST_REFUSED]) begin
      fail($sformatf("AHB and TAP starts together: STATUS %08h, expected BIST_BUSY and BIST_REFUSED", status));
    end
    bist_running = 1'b1;
    wait_bist_done("AHB and TAP starts together");
    bist_running = 1'b0;
    if (records_taken != race_records_at_start) begin
      fail("records sent during the run started by AHB and TAP together");
    end
    expect_status((32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_REFUSED) | (32'h1 << ST_PROFILE_OVER), BIST_BITS,
                  "one run after AHB and TAP starts together");
    ahb_write(ADDR_STATUS, (32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_REFUSED), "clear BIST_DONE and BIST_REFUSED");
  endtask

  // Judges the trial before, then starts the next one
  task automatic enable_race_trial(input int trial);
    logic [31:0] status;
    int          camera_lead;
    int          tap_cycles;
    if (trial == 0) begin
      race_frames   = 0;
      race_refused  = 0;
      race_accepted = 0;
      race_profile_word = profile_shadow[0];
      race_hold     = 1'b1;
      tap_select(IR_MBIST, "MBIST select");
    end else begin
      read_status(status);
      if (status[ST_BIST_BUSY]) begin
        bist_running = 1'b1;
        race_accepted++;
        wait_bist_done($sformatf("trial %0d: BIST started against the CTRL write", trial - 1));
        bist_running = 1'b0;
        if (records_taken != race_records_at_start) begin
          fail($sformatf("trial %0d: %0d records sent between a BIST start that was accepted and its end", trial - 1,
                         records_taken - race_records_at_start));
        end
        ahb_write(profile_addr(0, 0), race_profile_word, "profile row 0 after the BIST run");
        ahb_write(ADDR_STATUS, (32'h1 << ST_BIST_DONE) | (32'h1 << ST_PROFILE_OVER), "clear BIST_DONE");
      end else if (status[ST_BIST_REFUSED]) begin
        race_refused++;
        ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED, "clear BIST_REFUSED");
      end else begin
        fail($sformatf("trial %0d: STATUS %08h after a TAP start, expected BIST_BUSY or BIST_REFUSED", trial - 1, status));
      end
      wait_lanes_idle($sformatf("trial %0d", trial - 1));
      if (exp_seen[0] % 64 != 0) begin
        fail($sformatf("trial %0d: %0d records of camera 0, not whole packets", trial - 1, exp_seen[0]));
      end
      $display("race trial %0d: BIST %0s, %0d packets so far [clk cycle %0d]", trial - 1,
               status[ST_BIST_BUSY] ? "accepted" : "refused", exp_seen[0] / 64, cycle);
    end

    if (trial == cam_marks[0] - 1) begin
      exp_count[0] = exp_seen[0];
      race_frames = exp_seen[0] / 64;
      $display("race: %0d trials, %0d frames sent, %0d starts refused, %0d accepted", trial, race_frames,
               race_refused, race_accepted);
      if (race_frames == 0 || race_accepted == 0) begin
        fail($sformatf("race: the trials sent %0d frames and started %0d runs, so they missed the write",
                       race_frames, race_accepted));
      end
      bist_start_race();
      race_hold = 1'b0;
      cam_release[0] = 1'b1;
      tap_select(IR_IDCODE, "IDCODE select");
      return;
    end

    ahb_write(ADDR_CTRL, 32'h1, "enable camera 0");
    tap_mbist_arm();
    camera_lead = RACE_CAMERA_LEAD + trial % 2;
    tap_cycles  = RACE_TAP_CYCLES + trial / 4;
    race_launch(trial % 4 < 2, camera_lead, tap_cycles, ADDR_CTRL, 32'h0);
  endtask

  // ===========================================================================
  // Requests placed against an access's decode
  // ===========================================================================

  localparam int BIST_RUN_CYCLES = 5129;

  // Set by timed_access: the first clk edge after the data edge. The access is
  // decoded in the clk cycle that starts two periods later, and a BIST start
  // that it makes is taken at the edge that ends that cycle.
  realtime     timed_reference;
  logic [16:0] timed_capture;

  function automatic realtime next_clk_edge(input realtime after);
    return clk_edge_at + $floor((after - clk_edge_at) / clk_period_seen + 1.0) * clk_period_seen;
  endfunction

  // An AHB access whose data edge is the first hclk edge at least 150 ns ahead
  // whose reference falls gap_low to gap_high ns after it. With tck_cycles given,
  // the tck low phase from the next falling edge is stretched so that the
  // following rising edge, with tms at tck_tms, falls that many clk periods
  // after the reference. A tms of 1 there leaves Run-Test/Idle for an MBIST
  // capture, which is then completed.
  task automatic timed_access(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                              input real gap_low, input real gap_high, input bit with_tck, input real tck_cycles,
                              input logic tck_tms, output logic [31:0] rdata, input string what);
    realtime fall;
    realtime data_edge;
    realtime reference;
    bit      found;
    bit      error;
    bit      aborted;

    if (with_tck) begin
      @(negedge tck);
    end
    fall = $realtime;
    data_edge = hclk_edge_at;
    found = 1'b0;
    for (int step = 0; step < 64 && !found; step++) begin
      data_edge += 12.5;
      if (data_edge < fall + 150.0) begin
        continue;
      end
      reference = next_clk_edge(data_edge);
      found = reference - data_edge >= gap_low && reference - data_edge < gap_high;
    end
    if (!found) begin
      fail($sformatf("%s: no hclk edge in 64 gives the clk phase asked for", what));
      return;
    end
    timed_reference = reference;

    fork
      begin
        #(data_edge - 25.0 - $realtime - 0.5);
        ahb_transfer(addr, write, wdata, HSIZE_WORD, rdata, error, aborted);
        if (error || aborted) begin
          fail($sformatf("%s: AHB %s %04h expected OKAY, got %s", what, write ? "write" : "read", addr,
                         aborted ? "no response" : "ERROR"));
        end
      end
      if (with_tck) begin
        #(TCK_DRIVE);
        tms = tck_tms;
        tck_delay = reference + tck_cycles * clk_period_seen - fall - 25.0;
        @(posedge tck);
        if (tck_tms) begin
          tap_mbist_from_select(timed_capture);
        end
      end
    join
  endtask

  // An AHB access whose reference is the clk edge at the given time
  task automatic access_at_reference(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                                     input realtime reference, input string what);
    realtime data_edge;
    logic [31:0] rdata;
    bit      error;
    bit      aborted;

    data_edge = hclk_edge_at + 12.5 * $floor((reference - hclk_edge_at) / 12.5);
    if (reference - data_edge < 0.3 || reference - data_edge > clk_period_seen - 0.3
        || data_edge < $realtime + 30.0) begin
      fail($sformatf("%s: the reference at %0.1f ns follows no hclk edge in time", what, reference));
      return;
    end
    #(data_edge - 25.0 - $realtime - 0.5);
    ahb_transfer(addr, write, wdata, HSIZE_WORD, rdata, error, aborted);
    if (error || aborted) begin
      fail($sformatf("%s: AHB %s %04h expected OKAY, got %s", what, write ? "write" : "read", addr,
                     aborted ? "no response" : "ERROR"));
    end
  endtask

  // The rest of an MBIST capture from Select-DR-Scan back to Run-Test/Idle
  task automatic tap_mbist_from_select(output logic [16:0] captured);
    logic        ignored;
    logic [16:0] value;
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      tap_step(bit_index == 16, 1'b0, value[bit_index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    captured = value;
  endtask

  // A core reset ends a run that a trial has started
  task automatic end_run_by_reset(input string what);
    pulse_core_reset(16);
    wait_core_ready(what);
    for (int word = 0; word < 512; word++) begin
      profile_known[word] = 1'b0;
    end
    wait_lanes_idle(what);
  endtask

  localparam logic [31:0] FLAG_CLEARS = (32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_REFUSED) | (32'h1 << ST_PROFILE_OVER);

  // AHB and TAP starts together, the TAP request reaching the core in the
  // BIST_CTRL write's decode cycle, one cycle later and two. The write's start
  // is judged first, so one run starts and the TAP request is refused.
  task automatic bist_start_after_decode();
    logic [31:0] rdata;
    logic [31:0] status;
    for (int tap_cycles = 0; tap_cycles < 3; tap_cycles += 2) begin
      ahb_write(ADDR_STATUS, FLAG_CLEARS, "clear the BIST flags");
      tap_mbist_arm();
      timed_access(ADDR_BIST_CTRL, 1'b1, 32'h1, 1.0, 7.0, 1'b1, tap_cycles + 0.5, 1'b0, rdata,
                   $sformatf("AHB start with the TAP start %0d cycles after its decode", tap_cycles));
      read_status(status);
      if (!status[ST_BIST_BUSY] || !status[ST_BIST_REFUSED]) begin
        fail($sformatf("AHB start with the TAP start %0d cycles after its decode: STATUS %08h, expected BIST_BUSY and BIST_REFUSED",
                       tap_cycles, status));
      end
      end_run_by_reset("after AHB and TAP starts together");
    end
  endtask

  // STATUS read while the TAP starts a run, the TAP request placed from a
  // cycle before the read's decode to the decode cycle. The read shows the
  // status wholly before the start (BIST_BUSY and PROFILE_OVERWRITTEN clear) or
  // wholly after it (both set).
  task automatic status_read_against_tap_start();
    logic [31:0] status;
    logic [31:0] later;
    for (int tap_cycles = -1; tap_cycles < 1; tap_cycles++) begin
      ahb_write(ADDR_STATUS, FLAG_CLEARS, "clear the BIST flags");
      tap_mbist_arm();
      timed_access(ADDR_STATUS, 1'b0, 32'h0, 1.0, 7.0, 1'b1, tap_cycles + 0.5, 1'b0, status,
                   $sformatf("STATUS read with a TAP start %0d cycles from its decode", tap_cycles));
      if ((status & BIST_BITS) != 32'h0 && (status & BIST_BITS) != ((32'h1 << ST_BIST_BUSY) | (32'h1 << ST_PROFILE_OVER))) begin
        fail($sformatf("STATUS read with a TAP start %0d cycles from its decode shows %08h, neither wholly before nor wholly after the start",
                       tap_cycles, status));
      end
      read_status(later);
      if (!later[ST_BIST_BUSY]) begin
        fail($sformatf("TAP start %0d cycles from a STATUS read's decode: no run (STATUS %08h)", tap_cycles, later));
      end
      $display("STATUS read with a TAP start %0d cycles from its decode: %08h, %0s the start", tap_cycles, status,
               status[ST_BIST_BUSY] ? "after" : "before");
      end_run_by_reset("after a TAP start against a STATUS read");
    end
  endtask

  // A TAP start whose request is taken at a clk edge chosen so that the run's
  // last edge is preceded by an hclk edge less than a clk period before the
  // reference that an access decoded in the run's last cycle needs. The tck
  // edge that leaves Update-DR falls half a clk period after the edge three
  // periods ahead of the start, so the request is seen two edges later and
  // taken at the next one. Returns the run's last edge.
  task automatic tap_start_placed(output realtime end_edge);
    realtime fall;
    realtime start_edge;
    realtime reference;
    realtime hclk_before;
    bit      found;

    tap_mbist_arm();
    @(negedge tck);
    fall = $realtime;
    start_edge = next_clk_edge(fall + 150.0);
    found = 1'b0;
    for (int step = 0; step < 3 && !found; step++) begin
      reference = start_edge + (BIST_RUN_CYCLES - 3) * clk_period_seen;
      hclk_before = hclk_edge_at + 12.5 * $floor((reference - 0.3 - hclk_edge_at) / 12.5);
      found = reference - hclk_before >= 0.3 && reference - hclk_before < clk_period_seen - 0.3;
      if (!found) begin
        start_edge += clk_period_seen;
      end
    end
    if (!found) begin
      fail("TAP start placed against the run's end: no start edge in three gives an hclk edge ahead of the end");
    end
    end_edge = start_edge + BIST_RUN_CYCLES * clk_period_seen;
    #(TCK_DRIVE);
    tms = 1'b0;
    tck_delay = start_edge - 2.5 * clk_period_seen - fall - 25.0;
    @(posedge tck);
  endtask

  // TAP captures of the MBIST register against an AHB start and a run's end.
  // Each capture samples the status two tck edges before its Capture-DR, and
  // that edge is placed in the clk cycle between the change of DONE and that
  // of BUSY. At the start DONE and BUSY may read both 0, never both 1, and at
  // the end both 1, never both 0. A last run, started by the TAP, ends in the
  // cycle in which a W1C of BIST_DONE is decoded, and the clear wins.
  task automatic bist_edges_seen_by_tap();
    logic [31:0] rdata;
    logic [31:0] status;
    logic [16:0] captured;
    realtime     end_edge;

    ahb_write(ADDR_STATUS, FLAG_CLEARS, "clear the BIST flags");

    // Run captured at its end
    timed_access(ADDR_BIST_CTRL, 1'b1, 32'h1, 0.3, 8.0, 1'b0, 0.0, 1'b0, rdata, "BIST start by AHB");
    end_edge = timed_reference + (3 + BIST_RUN_CYCLES) * clk_period_seen;
    bist_running = 1'b1;
    @(negedge tck);
    #(TCK_DRIVE);
    tms = 1'b1;
    tck_delay = end_edge + 0.5 * clk_period_seen - $realtime + TCK_DRIVE - 25.0;
    @(posedge tck);
    tap_mbist_from_select(captured);
    $display("MBIST capture at the end of a run: DONE %0d BUSY %0d", captured[15], captured[14]);
    if (captured[15:14] === 2'b00 || captured[16] || captured[13:0] !== 14'h0) begin
      fail($sformatf("MBIST capture at the end of a run: %05h, expected DONE or BUSY without REFUSED or FAIL", captured));
    end
    tap_mbist(1'b0, captured);
    if (captured[16:14] !== 3'b010) begin
      fail($sformatf("MBIST capture after the end of a run: %05h, expected DONE alone", captured));
    end
    bist_running = 1'b0;
    wait_bist_done("BIST started by AHB and captured by the TAP at its end");
    wait_lanes_idle("after a run captured at its end");

    // Run captured at its start, with DONE still set from the one before
    timed_access(ADDR_BIST_CTRL, 1'b1, 32'h1, 0.3, 8.0, 1'b1, 3.5, 1'b1, rdata, "BIST start by AHB with DONE set");
    captured = timed_capture;
    $display("MBIST capture at the start of a run: DONE %0d BUSY %0d", captured[15], captured[14]);
    if (captured[15:14] === 2'b11 || captured[16] || captured[13:0] !== 14'h0) begin
      fail($sformatf("MBIST capture at the start of a run: %05h, expected DONE and BUSY not both set, without REFUSED or FAIL",
                     captured));
    end
    read_status(status);
    if (!status[ST_BIST_BUSY] || status[ST_BIST_DONE]) begin
      fail($sformatf("BIST start by AHB with DONE set: STATUS %08h, expected BIST_BUSY without BIST_DONE", status));
    end
    end_run_by_reset("after a run captured at its start");

    // W1C of BIST_DONE decoded in the cycle that ends at the run's last edge
    ahb_write(ADDR_STATUS, FLAG_CLEARS, "clear the BIST flags");
    tap_start_placed(end_edge);
    bist_running = 1'b1;
    access_at_reference(ADDR_STATUS, 1'b1, 32'h1 << ST_BIST_DONE, end_edge - 3 * clk_period_seen,
                        "W1C of BIST_DONE in the cycle a run ends");
    bist_running = 1'b0;
    read_status(status);
    if (status[ST_BIST_BUSY] || status[ST_BIST_DONE] || !status[ST_PROFILE_OVER]) begin
      fail($sformatf("W1C of BIST_DONE in the cycle a run ends: STATUS %08h, expected BIST_BUSY and BIST_DONE clear",
                     status));
    end
    ahb_check(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after a run whose DONE was cleared as it ended");
    profile_cleared();
    wait_lanes_idle("after a run whose DONE was cleared as it ended");
    tap_select(IR_IDCODE, "IDCODE select");
  endtask

  // After the run over faulty SRAMs, a TAP start over good ones is placed a
  // cycle before a STATUS read's decode. The read shows the new run with the
  // previous run's BIST_FAILED, and a read a few cycles later shows the flags
  // that the lanes have cleared at the start.
  task automatic fail_flags_at_tap_start();
    logic [31:0] status;
    logic [31:0] flags;
    ahb_write(ADDR_STATUS, FLAG_CLEARS, "clear the BIST flags");
    wait_lanes_idle("before a TAP start after the run over faulty SRAMs");
    tap_select(IR_MBIST, "MBIST select");
    tap_mbist_arm();
    timed_access(ADDR_STATUS, 1'b0, 32'h0, 1.0, 7.0, 1'b1, -0.5, 1'b0, status,
                 "STATUS read in the first cycle of a TAP-started run");
    if (!status[ST_BIST_BUSY] || !status[ST_BIST_FAILED]) begin
      fail($sformatf("STATUS read in the first cycle of a TAP-started run: %08h, expected BIST_BUSY with the previous run's BIST_FAILED",
                     status));
    end
    ahb_read(ADDR_BIST_FAIL, flags, "BIST_FAIL early in a TAP-started run");
    read_status(status);
    if (flags !== 32'h0 || !status[ST_BIST_BUSY] || status[ST_BIST_FAILED]) begin
      fail($sformatf("early in a TAP-started run: BIST_FAIL %08h and STATUS %08h, expected the flags cleared while BIST_BUSY",
                     flags, status));
    end
    bist_running = 1'b1;
    wait_bist_done("TAP-started run after the run over faulty SRAMs");
    bist_running = 1'b0;
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_DONE, "clear BIST_DONE");
    tap_select(IR_IDCODE, "IDCODE select");
  endtask

  task automatic bist_collisions();
    ahb_write(ADDR_CTRL, 32'h0, "disable every camera");
    tap_select(IR_MBIST, "MBIST select");
    wait_lanes_idle("before the BIST collisions");
    bist_start_after_decode();
    status_read_against_tap_start();
    bist_edges_seen_by_tap();
  endtask

  // ===========================================================================
  // Reset scenarios
  // ===========================================================================

  task automatic core_reset_in_frame();
    logic [31:0] rdata;
    bit          error;
    bit          aborted;

    // Frame 1 is out before frame 2 is cut by the reset
    wait_records("frame 1 ahead of the core reset");

    // Write in flight when rst_n falls
    fork
      ahb_transfer(lane_addr(1, 73), 1'b1, 32'h0000_000F, HSIZE_WORD, rdata, error, aborted);
      begin
        wait (ahb_in_data_phase);
        #(2.0);
        assert_core_reset();
      end
    join
    if (!error || aborted) begin
      fail($sformatf("AHB write in flight at a core reset: expected ERROR, got %s", aborted ? "no response" : "OKAY"));
    end
    repeat (10) @(posedge clk);
    ahb_expect_error(ADDR_ID, 1'b0, 32'h0, HSIZE_WORD, "AHB read while the core is in reset");
    ahb_expect_error(ADDR_CTRL, 1'b1, 32'hF, HSIZE_WORD, "AHB write while the core is in reset");
    repeat (10) @(posedge clk);

    // Access in the first hclk cycle after release
    @(posedge hclk);
    #(HCLK_DRIVE);
    rst_n = 1'b1;
    ahb_aligned_at = $realtime;
    ahb_expect_error(ADDR_ID, 1'b0, 32'h0, HSIZE_WORD, "AHB read in the first hclk cycle after rst_n release");
    wait_core_ready("after the core reset");

    // Every core register back at its default
    ahb_check(ADDR_CTRL, 32'h0, 32'hF, "CTRL after core reset");
    expect_status(32'h1 << ST_PROFILE_OVER, BIST_BITS, "STATUS after core reset");
    ahb_check(ADDR_SETS, 32'h0, 32'hFFFF_FFFF, "SETS after core reset");
    check_lane_registers("lane registers after core reset", 1);
    check_profile("profile table kept through a core reset");
  endtask

  function automatic void check_ports_quiet(input string what);
    for (int camera = 0; camera < 4; camera++) begin
      if (cam_tready[camera] !== 1'b0) begin
        fail($sformatf("%s: cam%0d_tready is %b, expected 0", what, camera, cam_tready[camera]));
      end
    end
    if (res_tvalid !== 1'b0) begin
      fail($sformatf("%s: res_tvalid is %b, expected 0", what, res_tvalid));
    end
  endfunction

  // Core reset with clk stopped while hclk and tck run. No clk edge falls
  // between the stop and the restart, so the checks in between see the
  // asynchronous assertion alone.
  task automatic core_reset_clock_stopped();
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    logic [3:0]  ready_before;

    // Frames 1 and 2 are out, frame 3 is open in every lane
    wait_records("frames ahead of the core reset with clk stopped");
    ahb_check(ADDR_STATUS, 32'h0, 32'hF, "LANE_IDLE with a frame open in every lane");
    ahb_check(ADDR_CTRL, 32'hF, 32'hF, "CTRL before the core reset with clk stopped");

    // Stop clk after an edge that leaves a camera port ready, so that the
    // reset has a ready to clear
    for (int wait_cycle = 0; wait_cycle < 64; wait_cycle++) begin
      @(posedge clk);
      #(CLK_DRIVE);
      if (cam_tready[0] || cam_tready[1] || cam_tready[2] || cam_tready[3]) begin
        break;
      end
    end
    clk_hold = 1'b1;
    wait (clk_held);
    for (int camera = 0; camera < 4; camera++) begin
      ready_before[camera] = cam_tready[camera];
    end
    $display("clk stopped: camK_tready %b before the core reset [%0.1f ns, clk cycle %0d]", ready_before, $realtime,
             cycle);
    if (ready_before == 4'h0) begin
      $display("note: no camera port was ready when clk stopped");
    end

    // A write that waits for the stopped core when rst_n falls
    fork
      ahb_transfer(lane_addr(2, 10), 1'b1, 32'h0000_005A, HSIZE_WORD, rdata, error, aborted);
      begin
        wait (ahb_in_data_phase);
        repeat (3) @(posedge hclk);
        #(2.0);
        assert_core_reset();
        stalled_valid = 1'b0;
        in_packet     = 1'b0;
      end
    join
    if (!error || aborted) begin
      fail($sformatf("AHB write in flight at a core reset with clk stopped: expected ERROR, got %s",
                     aborted ? "no response" : "OKAY"));
    end
    check_ports_quiet("core reset with clk stopped");
    ahb_expect_error(ADDR_ID, 1'b0, 32'h0, HSIZE_WORD, "AHB read during a core reset with clk stopped");
    ahb_expect_error(ADDR_CTRL, 1'b1, 32'hF, HSIZE_WORD, "AHB write during a core reset with clk stopped");

    // Release with clk still stopped, after at least two tck periods. The core
    // domain stays in reset until its synchronizer sees clk.
    repeat (3) @(posedge tck);
    @(posedge hclk);
    #(HCLK_DRIVE);
    rst_n = 1'b1;
    ahb_aligned_at = $realtime;
    ahb_expect_error(ADDR_ID, 1'b0, 32'h0, HSIZE_WORD,
                     "AHB read in the first hclk cycle after rst_n release, clk stopped");
    repeat (20) @(posedge hclk);
    ahb_expect_error(ADDR_ID, 1'b0, 32'h0, HSIZE_WORD, "AHB read after rst_n release, clk still stopped");
    check_ports_quiet("rst_n released, clk still stopped");

    // Restart
    clk_hold = 1'b0;
    $display("clk restarted [%0.1f ns, clk cycle %0d]", $realtime, cycle);
    wait_core_ready("after the core reset with clk stopped");

    // Every core register back at its default
    ahb_check(ADDR_CTRL, 32'h0, 32'hF, "CTRL after the core reset with clk stopped");
    expect_status(32'h1 << ST_PROFILE_OVER, BIST_BITS, "STATUS after the core reset with clk stopped");
    ahb_check(ADDR_SETS, 32'h0, 32'hFFFF_FFFF, "SETS after the core reset with clk stopped");
    ahb_check(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after the core reset with clk stopped");
    check_lane_registers("lane registers after the core reset with clk stopped", 1);
    check_profile("profile table kept through a core reset with clk stopped");
  endtask

  // Core reset with clk running, from the forward pass of a completed frame
  // until well past the time that the pass and its traceback would take. The
  // frame gives no records (Interface Specification, section 4.1), so no
  // record of it may reach the result stream after the release, and the next
  // phase's frame must come out whole.
  task automatic core_reset_in_pass();
    logic [31:0] status;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;

    // The frame ahead of it is out, and the last one has just closed
    wait_records("frame ahead of the core reset in the forward pass");
    repeat (40) @(posedge clk);
    read_status(status);
    if (status[3:0] != 4'h0) begin
      fail($sformatf("LANE_IDLE %04b after a completed frame, expected every lane busy in its forward pass", status[3:0]));
    end

    // Held with clk running for longer than the forward pass and traceback.
    // It falls on a profile write to a row that no frame uses, which ends with
    // ERROR whether or not the table took it.
    ahb_write(profile_addr(255, 0), 32'h1E2D_3C4B, "profile write ahead of a core reset");
    fork
      ahb_transfer(profile_addr(255, 0), 1'b1, 32'h6978_8796, HSIZE_WORD, rdata, error, aborted);
      begin
        wait (ahb_in_data_phase);
        @(posedge clk);
        #(3.1);
        assert_core_reset();
      end
    join
    if (!error || aborted) begin
      fail($sformatf("profile write in flight at a core reset: expected ERROR, got %s", aborted ? "no response" : "OKAY"));
    end
    repeat (FORWARD_PASS_CYCLES + 600) @(posedge clk);
    #(2.7);
    rst_n = 1'b1;
    check_ports_quiet("core reset in the forward pass, first cycle after release");
    wait_core_ready("after the core reset in the forward pass");

    // Nothing of the cut frame follows, and every core register is back at its default
    repeat (200) @(posedge clk);
    if (res_tvalid !== 1'b0) begin
      fail("res_tvalid high after the core reset in the forward pass, whose frame gives no records");
    end
    ahb_check(ADDR_CTRL, 32'h0, 32'hF, "CTRL after the core reset in the forward pass");
    expect_status(32'h1 << ST_PROFILE_OVER, BIST_BITS, "STATUS after the core reset in the forward pass");
    ahb_check(ADDR_SETS, 32'h0, 32'hFFFF_FFFF, "SETS after the core reset in the forward pass");
    check_lane_registers("lane registers after the core reset in the forward pass", 1);
    ahb_read(profile_addr(255, 0), rdata, "profile row 255 after a core reset cut its write");
    if (rdata !== 32'h1E2D_3C4B && rdata !== 32'h6978_8796) begin
      fail($sformatf("profile row 255 half 0 reads %08h after a core reset cut its write, expected 1e2d3c4b or 69788796",
                     rdata));
    end
    profile_shadow[510] = rdata;
  endtask

  // Core reset at one step of the column period, in the forward pass of the
  // frame that has just closed. The pass's stage registers have no reset, so
  // each step leaves them holding a different group, and the next phase's
  // frame must still come out whole.
  task automatic core_reset_in_column(input int step);
    longint last;
    longint target;
    last = 0;
    for (int camera = 0; camera < 4; camera++) begin
      if (last_accept[camera] > last) begin
        last = last_accept[camera];
      end
    end
    target = last + RESET_STEP_LEAD + step;
    wait_records("frame ahead of the core reset in the column loop");
    if (cycle >= target) begin
      fail($sformatf("core reset at step %0d: the frame ahead was out only at clk cycle %0d, after the reset's cycle %0d",
                     step, cycle, target));
    end
    while (cycle < target) begin
      @(posedge clk);
    end
    $display("core reset at step %0d of the column period, %0d cycles after the last sample [clk cycle %0d]", step,
             target - last, cycle);
    #(3.1);
    assert_core_reset();
    repeat (RESET_STEP_HOLD) @(posedge clk);
    #(2.7);
    rst_n = 1'b1;
    check_ports_quiet($sformatf("core reset at step %0d of the column period, first cycle after release", step));
    wait_core_ready($sformatf("after the core reset at step %0d of the column period", step));
  endtask

  // A core reset while a packet is on the result stream. The packet stops
  // without res_tlast, and nothing of it or of the other sets follows.
  task automatic core_reset_in_packet();
    int seen;
    forever begin
      @(posedge clk);
      seen = 0;
      for (int camera = 0; camera < 4; camera++) begin
        seen += exp_seen[camera];
      end
      if (seen >= RESET_PACKET_RECORDS) begin
        break;
      end
    end
    #(3.1);
    if (!res_tvalid || !in_packet) begin
      fail("core reset in a packet: no packet on the result stream when rst_n falls");
    end
    $display("core reset with %0d records of the first packet sent [clk cycle %0d]", seen, cycle);
    assert_core_reset();
    for (int camera = 0; camera < 4; camera++) begin
      exp_count[camera] = exp_seen[camera];
    end
    repeat (RESET_STEP_HOLD) @(posedge clk);
    #(2.7);
    rst_n = 1'b1;
    check_ports_quiet("core reset in a packet, first cycle after release");
    wait_core_ready("after the core reset in a packet");
    repeat (SWEEP_CYCLES + 200) @(posedge clk);
    if (res_tvalid !== 1'b0) begin
      fail("res_tvalid high after a core reset cut the packet on the result stream");
    end
  endtask

  task automatic check_profile(input string what);
    for (int word = 0; word < 512; word++) begin
      if (profile_known[word]) begin
        ahb_check(ADDR_PROFILE + 16'(word * 4), profile_shadow[word], 32'hFFFF_FFFF,
                  $sformatf("%s: profile row %0d half %0d", what, word / 2, word % 2));
      end
    end
  endtask

  task automatic check_lane_registers(input string what, input int lanes_step);
    for (int lane = 0; lane < 4; lane += lanes_step) begin
      for (int index = 0; index < LANE_REGS; index++) begin
        ahb_check(lane_addr(lane, index), {24'h0, lane_shadow[lane][index]}, 32'hFFFF_FFFF,
                  $sformatf("%s: lane %0d register %0d", what, lane, index));
      end
    end
  endtask

  // Profile row that no frame of the case uses
  function automatic int spare_profile_row();
    int highest;
    highest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (int'(lane_shadow[lane][72]) > highest) begin
        highest = int'(lane_shadow[lane][72]);
      end
    end
    return highest < 255 ? 255 : -1;
  endfunction

  task automatic ahb_reset_in_traffic();
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          row;
    logic [15:0] probe;

    // Reads while the frames stream
    while (cam_accepted[0] < 256 && !all_cameras_done()) begin
      ahb_check(ADDR_CTRL, {28'h0, ctrl_shadow}, 32'hF, "CTRL during traffic");
      ahb_check(lane_addr(2, 5), {24'h0, lane_shadow[2][5]}, 32'hFFFF_FFFF, "lane 2 register 5 during traffic");
    end

    // hresetn alone during a read
    fork
      ahb_transfer(lane_addr(3, 20), 1'b0, 32'h0, HSIZE_WORD, rdata, error, aborted);
      begin
        wait (ahb_in_data_phase);
        #(2.0);
        hresetn = 1'b0;
      end
    join
    if (!aborted) begin
      fail("AHB read ended although hresetn fell in its data phase");
    end
    repeat (5) begin
      @(posedge hclk);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("HREADYOUT %0d HRESP %0d while hresetn is asserted, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      end
    end

    // Write and read back from the first hclk cycle after release
    row = spare_profile_row();
    probe = row >= 0 ? profile_addr(row, 0) : lane_addr(0, 73);
    value = row >= 0 ? 32'h0A5C_3E71 : {24'h0, lane_shadow[0][73]};
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    ahb_aligned_at = $realtime;
    ahb_write(probe, value, "AHB write in the first hclk cycle after hresetn release");
    ahb_check(probe, value, 32'hFFFF_FFFF, "AHB read straight after hresetn release");
    if (row >= 0) begin
      ahb_write(profile_addr(row, 1), 32'h0F1E_2D3C, "profile write ahead of a cut one");
    end

    // hresetn alone during a write to a row that no frame uses, which is
    // carried out or has no effect
    if (row >= 0) begin
      fork
        ahb_transfer(profile_addr(row, 1), 1'b1, 32'h5A3C_0F96, HSIZE_WORD, rdata, error, aborted);
        begin
          wait (ahb_in_data_phase);
          #(2.0);
          hresetn = 1'b0;
        end
      join
      if (!aborted) begin
        fail("AHB write ended although hresetn fell in its data phase");
      end
      repeat (2) @(posedge hclk);
      #(HCLK_DRIVE);
      hresetn = 1'b1;
      ahb_aligned_at = $realtime;
      ahb_read(profile_addr(row, 1), rdata, "AHB read in the first hclk cycle after hresetn cut a write");
      if (profile_known[2 * row + 1] && rdata !== profile_shadow[2 * row + 1] && rdata !== 32'h5A3C_0F96) begin
        fail($sformatf("profile row %0d half 1 reads %08h after hresetn cut its write, expected %08h or 5a3c0f96",
                       row, rdata, profile_shadow[2 * row + 1]));
      end
      profile_shadow[2 * row + 1] = rdata;
    end

    // Core registers untouched by the bus reset
    ahb_check(ADDR_CTRL, {28'h0, ctrl_shadow}, 32'hF, "CTRL after hresetn");
    expect_status(32'h0, BIST_BITS, "STATUS after hresetn");
    check_lane_registers("lane registers after hresetn", 1);
    check_profile("profile table after hresetn");
    while (!all_cameras_done()) begin
      ahb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during traffic");
    end
  endtask

  task automatic tap_reset_in_traffic();
    logic [16:0] captured;
    logic [63:0] value;
    logic        bit_out;

    while (cam_accepted[0] < 64 && !all_cameras_done()) begin
      @(posedge clk);
    end

    // Refused start from the TAP, so that its request toggle has moved
    tap_select(IR_MBIST, "MBIST select");
    tap_mbist(1'b1, captured);
    repeat (30) @(posedge clk);
    expect_status(32'h1 << ST_BIST_REFUSED, BIST_BITS, "BIST by TAP during traffic is refused");
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED, "clear BIST_REFUSED");

    // trst_n alone in the middle of a BYPASS shift
    tap_select(IR_BYPASS, "BYPASS select");
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      tap_step(1'b0, bit_index[0], bit_out);
    end
    @(negedge tck);
    #(5.0);
    trst_n = 1'b0;
    tms = 1'b0;
    repeat (3) @(negedge tck);
    #(5.0);
    trst_n = 1'b1;

    // TMS is 0 at the first rising edge after release, which leaves Test-Logic-Reset
    @(posedge tck);
    tap_check_idcode("IDCODE straight after trst_n release");

    // The earlier request must not come back
    repeat (40) @(posedge clk);
    expect_status(32'h0, BIST_BITS, "no BIST request replayed after trst_n");
    tap_select(IR_MBIST, "MBIST select");
    tap_mbist(1'b0, captured);
    if (captured[16:14] !== 3'b000) begin
      fail($sformatf("MBIST capture after trst_n: %05h, expected clear", captured));
    end
    tap_select(IR_IDCODE, "IDCODE select");
  endtask

  // The bridge sees the core reset two hclk edges after it asserts, so a read
  // whose address is taken at the second edge meets it in its data phase
  task automatic core_reset_under_read();
    @(posedge hclk);
    #(HCLK_DRIVE);
    assert_core_reset();
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_aligned_at = $realtime;
    ahb_expect_error(ADDR_ID, 1'b0, 32'h0, HSIZE_WORD, "AHB read whose data phase meets a core reset");
    repeat (30) @(posedge clk);
    #(2.7);
    rst_n = 1'b1;
  endtask

  task automatic tap_request_then_core_reset();
    logic [16:0] captured;
    logic [31:0] status;
    longint      start;

    // A request that the core sees and refuses, then a core reset alone
    tap_select(IR_MBIST, "MBIST select");
    tap_mbist(1'b1, captured);
    repeat (30) @(posedge clk);
    expect_status(32'h1 << ST_BIST_REFUSED, BIST_BITS, "BIST by TAP while enabled is refused");
    ahb_write(ADDR_CTRL, 32'h0, "disable cameras");
    wait_lanes_idle("before the core reset");
    core_reset_under_read();
    wait_core_ready("after the core reset");

    // With the lanes idle and disabled a replayed request would now start
    start = cycle;
    while (cycle - start < 2500) begin
      read_status(status);
      if (status & BIST_BITS & ~(32'h1 << ST_PROFILE_OVER)) begin
        fail($sformatf("TAP request replayed after a core reset: STATUS %08h", status));
        break;
      end
      repeat (100) @(posedge clk);
    end
    tap_mbist(1'b0, captured);
    if (captured[16:14] !== 3'b000) begin
      fail($sformatf("MBIST capture after the core reset: %05h, expected clear", captured));
    end

    // trst_n 3 ns after the edge that sends a start, with every lane idle and
    // disabled: the request has not been judged, so it is dropped for good
    wait_lanes_idle("before a TAP start cut by trst_n");
    tap_mbist_arm();
    @(negedge tck);
    #(TCK_DRIVE);
    tms = 1'b0;
    @(posedge tck);
    #(3.0);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2) @(negedge tck);
    #(5.0);
    trst_n = 1'b1;
    tap_reset();
    start = cycle;
    while (cycle - start < 2500) begin
      read_status(status);
      if (status & BIST_BITS & ~(32'h1 << ST_PROFILE_OVER)) begin
        fail($sformatf("TAP start cut by trst_n was carried out or replayed: STATUS %08h", status));
        break;
      end
      repeat (100) @(posedge clk);
    end
    tap_select(IR_MBIST, "MBIST select");
    tap_mbist(1'b0, captured);
    if (captured[16:14] !== 3'b000) begin
      fail($sformatf("MBIST capture after trst_n cut a start: %05h, expected clear", captured));
    end
    tap_select(IR_IDCODE, "IDCODE select");
  endtask

  // A TAP start made while the core is in reset is ignored. The MBIST register
  // shows REFUSED until Test-Logic-Reset, STATUS does not, and no run starts
  // once the core is out of reset with every lane idle and disabled.
  task automatic tap_request_in_core_reset();
    logic [16:0] captured;
    logic [31:0] status;
    longint      start;

    wait_lanes_idle("before a TAP start during a core reset");
    tap_select(IR_MBIST, "MBIST select");
    @(posedge clk);
    #(3.1);
    assert_core_reset();
    tap_mbist(1'b1, captured);
    repeat (2) @(posedge tck);
    @(posedge clk);
    #(2.7);
    rst_n = 1'b1;
    wait_core_ready("after a TAP start during a core reset");
    wait_lanes_idle("after a TAP start during a core reset");

    start = cycle;
    while (cycle - start < 600) begin
      read_status(status);
      if (status & BIST_BITS & ~(32'h1 << ST_PROFILE_OVER)) begin
        fail($sformatf("TAP start during a core reset: STATUS %08h after the release, expected no run and no BIST_REFUSED",
                       status));
        break;
      end
      repeat (50) @(posedge clk);
    end
    for (int capture = 0; capture < 2; capture++) begin
      tap_mbist(1'b0, captured);
      if (captured[16:14] !== 3'b100) begin
        fail($sformatf("MBIST capture %0d after a TAP start during a core reset: %05h, expected REFUSED only", capture,
                       captured));
      end
    end
    tap_reset();
    tap_select(IR_MBIST, "MBIST select after Test-Logic-Reset");
    tap_mbist(1'b0, captured);
    if (captured[16:14] !== 3'b000) begin
      fail($sformatf("MBIST capture after Test-Logic-Reset: %05h, expected REFUSED cleared", captured));
    end
    tap_select(IR_IDCODE, "IDCODE select");
  endtask

  // trst_n placed at steps after the tck edge that sends a start, with every
  // lane idle and disabled. The core judges the request one to two clk cycles
  // after that edge, so the steps fall on both sides of the judgement. A
  // request that was judged runs on, one that was not is dropped for good.
  localparam int  TRST_TRIALS = 6;
  localparam real TRST_FIRST  = 12.0;
  localparam real TRST_STEP   = 3.0;

  task automatic trst_across_judgement();
    logic [31:0] status;
    int          accepted;
    int          dropped;
    real         delay;
    longint      start;
    bit          replayed;

    accepted = 0;
    dropped  = 0;
    for (int trial = 0; trial < TRST_TRIALS; trial++) begin
      delay = TRST_FIRST + TRST_STEP * trial;
      wait_lanes_idle($sformatf("before trst_n %0.1f ns after a TAP start", delay));
      ahb_write(ADDR_STATUS, 32'h1 << ST_PROFILE_OVER, "clear PROFILE_OVERWRITTEN");
      tap_select(IR_MBIST, "MBIST select");
      tap_mbist_arm();
      @(negedge tck);
      #(TCK_DRIVE);
      tms = 1'b0;
      @(posedge tck);
      #(delay);
      trst_n = 1'b0;
      tms = 1'b1;
      repeat (2) @(negedge tck);
      #(5.0);
      trst_n = 1'b1;
      tap_reset();

      read_status(status);
      if (status[ST_BIST_REFUSED]) begin
        fail($sformatf("trst_n %0.1f ns after a TAP start: STATUS %08h, expected no BIST_REFUSED", delay, status));
      end
      if (status[ST_BIST_BUSY]) begin
        accepted++;
        repeat (200) @(posedge clk);
        expect_status((32'h1 << ST_BIST_BUSY) | (32'h1 << ST_PROFILE_OVER), BIST_BITS,
                      $sformatf("run judged before trst_n %0.1f ns after its TAP start", delay));
        pulse_core_reset(16);
        wait_core_ready("after a core reset that ends a run");
      end else begin
        dropped++;
        replayed = 1'b0;
        start = cycle;
        while (cycle - start < 200 && !replayed) begin
          read_status(status);
          replayed = (status & BIST_BITS & ~(32'h1 << ST_PROFILE_OVER)) != 0;
          repeat (20) @(posedge clk);
        end
        if (replayed) begin
          fail($sformatf("TAP start dropped by trst_n %0.1f ns after it was carried out later: STATUS %08h", delay,
                         status));
        end
      end
      $display("trst_n %0.1f ns after a TAP start: run %0s [clk cycle %0d]", delay,
               status[ST_BIST_BUSY] ? "runs on" : "dropped", cycle);
    end
    if (accepted == 0 || dropped == 0) begin
      fail($sformatf("trst_n after a TAP start: %0d runs went on and %0d requests were dropped, so the steps missed the judgement",
                     accepted, dropped));
    end
    tap_select(IR_IDCODE, "IDCODE select");
  endtask

  // ===========================================================================
  // SETS against a packet's last transfer
  // ===========================================================================

  // SETS is read back to back while packets leave. Each read must show, for
  // every camera, at least the packets that had ended before its address
  // phase and at most those that had ended by its response.
  task automatic sets_read_race();
    logic [31:0] data;
    int          sent_before [4];
    int          sent_after  [4];
    int          value;
    int          straddled;
    int          reads;

    straddled = 0;
    reads = 0;
    while (!records_complete()) begin
      for (int camera = 0; camera < 4; camera++) begin
        sent_before[camera] = sets_sent[camera];
      end
      ahb_read(ADDR_SETS, data, "SETS while packets leave");
      reads++;
      for (int camera = 0; camera < 4; camera++) begin
        sent_after[camera] = sets_sent[camera];
        value = int'(data[8 * camera +: 8]);
        if (sent_after[camera] != sent_before[camera]) begin
          straddled++;
        end
        if (value < sent_before[camera] % 256 || value > sent_after[camera] % 256) begin
          fail($sformatf("SETS camera %0d reads %0d, expected %0d to %0d from the packets sent around the read", camera,
                         value, sent_before[camera], sent_after[camera]));
        end
      end
    end
    $display("SETS read %0d times while packets left, %0d packet ends during a read", reads, straddled);
    if (straddled == 0) begin
      fail("no packet ended during a SETS read");
    end
  endtask

  // ===========================================================================
  // Result stream stall
  // ===========================================================================

  // res_tready stays low until every stream has ended and the last frames'
  // forward passes are over. Each camera's second set then waits in its lane
  // until the first has been read out, with no record lost.
  task automatic result_stall();
    logic [31:0] status;
    backpressure = 256;
    while (!all_cameras_done()) begin
      @(posedge clk);
    end
    repeat (STALL_CYCLES) @(posedge clk);
    read_status(status);
    if (status[3:0] !== 4'h0 || status[ST_RESULT_EMPTY]) begin
      fail($sformatf("result stream stalled: STATUS %08h, expected every lane held with its records and the buffer in use",
                     status));
    end
    for (int camera = 0; camera < 4; camera++) begin
      if (exp_seen[camera] != 0) begin
        fail($sformatf("camera %0d: %0d records sent while res_tready was low", camera, exp_seen[camera]));
      end
    end
    backpressure = 102;
  endtask

  // ===========================================================================
  // Camera enable scenarios
  // ===========================================================================

  // Mark 0: every camera has sent the last sample of its first frame
  task automatic disable_in_pass();
    logic [31:0] status;
    ahb_write(ADDR_CTRL, 32'h3, "disable cameras 2 and 3 during their forward pass");
    read_status(status);
    if (status[3:2] !== 2'b00) begin
      fail($sformatf("lanes 2 and 3 idle straight after their frame (STATUS %08h), expected the forward pass", status));
    end
  endtask

  // Mark 1: cameras 2 and 3 wait after a discarded half frame, while cameras 0
  // and 1 stream their second frame
  task automatic disable_in_frame();
    logic [31:0] status;
    longint      start;
    for (int camera = 2; camera < 4; camera++) begin
      if (exp_seen[camera] != 64) begin
        fail($sformatf("camera %0d: %0d records of the frame whose pass ran while disabled, expected 64", camera,
                       exp_seen[camera]));
      end
    end
    for (int camera = 0; camera < 2; camera++) begin
      if (frame_count[camera] != 2 || cam_done[camera]) begin
        fail($sformatf("camera %0d is not inside its second frame at the disable (%0d frames started)", camera,
                       frame_count[camera]));
      end
    end
    ahb_write(ADDR_CTRL, 32'h0, "disable cameras 0 and 1 in mid-frame");
    start = cycle;
    read_status(status);
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("lanes 0 and 1 idle straight after a disable in mid-frame (STATUS %08h), expected a sweep", status));
    end
    wait_lanes_idle("after a disable in mid-frame");
    if (cycle - start < SWEEP_CYCLES) begin
      fail($sformatf("lanes idle %0d cycles after a disable in mid-frame, a sweep takes %0d", cycle - start,
                     SWEEP_CYCLES));
    end
    ahb_write(ADDR_CTRL, 32'hF, "enable every camera");
    for (int camera = 0; camera < 2; camera++) begin
      if (frame_count[camera] != 2) begin
        fail($sformatf("camera %0d started its third frame before it was enabled again", camera));
      end
    end
  endtask

  // Every camera is disabled while its first frame starts, and is enabled
  // in mid-frame. The rest of that frame is discarded, and only the next
  // frame, which starts with tuser, gives records.
  task automatic enable_in_stream();
    for (int camera = 0; camera < 4; camera++) begin
      while (cam_accepted[camera] < LATE_ENABLE_SAMPLE && !cam_done[camera]) begin
        @(posedge clk);
      end
    end
    ahb_write(ADDR_CTRL, 32'hF, "enable every camera in mid-frame");
    for (int camera = 0; camera < 4; camera++) begin
      if (frame_count[camera] != 1 || cam_accepted[camera] >= 16 * 64) begin
        fail($sformatf("camera %0d: the enable landed outside its first frame (%0d samples accepted)", camera,
                       cam_accepted[camera]));
      end
    end
  endtask

  // ===========================================================================
  // Register test
  // ===========================================================================

  function automatic logic [7:0] lane_pattern(input int lane, input int index);
    return 8'((lane * 74 + index) * 37 + 11);
  endfunction

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [16:0] captured;
    logic [63:0] shifted;
    bit          error;
    bit          aborted;
    int          rows [5];

    // Lanes sweep for 512 cycles after reset
    read_status(status);
    if (status[3:0] !== 4'h0 || !status[ST_RESULT_EMPTY]) begin
      fail($sformatf("STATUS %08h straight after reset, expected LANE_IDLE 0 during the sweep and RESULT_EMPTY", status));
    end

    // Reset values
    wait_lanes_idle("after reset");
    ahb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    ahb_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    ahb_check(ADDR_STATUS, 32'h0000_011F, 32'h0000_03FF, "STATUS reset value");
    ahb_check(ADDR_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads 0");
    ahb_check(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL reset value");
    ahb_check(ADDR_SETS, 32'h0, 32'hFFFF_FFFF, "SETS reset value");
    check_lane_registers("lane register reset value", 1);

    // PROFILE_OVERWRITTEN starts set and clears only by its W1C
    ahb_write(ADDR_STATUS, 32'h0, "STATUS write of zeros keeps PROFILE_OVERWRITTEN");
    expect_status(32'h1 << ST_PROFILE_OVER, BIST_BITS, "PROFILE_OVERWRITTEN after a write of zeros");
    ahb_write(ADDR_STATUS, 32'h1 << ST_PROFILE_OVER, "clear PROFILE_OVERWRITTEN");
    expect_status(32'h0, BIST_BITS, "PROFILE_OVERWRITTEN cleared by its W1C");

    // Read-only registers ignore writes and answer OKAY
    ahb_write(ADDR_ID, 32'h1234_5678, "write to ID");
    ahb_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF, "write to BIST_FAIL");
    ahb_write(ADDR_SETS, 32'hFFFF_FFFF, "write to SETS");
    ahb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    ahb_check(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after a write");
    ahb_check(ADDR_SETS, 32'h0, 32'hFFFF_FFFF, "SETS after a write");

    // CTRL
    ahb_write(ADDR_CTRL, 32'hA, "CTRL");
    ahb_check(ADDR_CTRL, 32'hA, 32'hF, "CTRL");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFF5, "CTRL");
    ahb_check(ADDR_CTRL, 32'h5, 32'hF, "CTRL");
    ahb_write(ADDR_CTRL, 32'h0, "CTRL");
    ahb_check(ADDR_CTRL, 32'h0, 32'hF, "CTRL");

    // Lane windows, every register of every lane
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < LANE_REGS; index++) begin
        ahb_write(lane_addr(lane, index), {24'hFFFFFF, lane_pattern(lane, index)},
                  $sformatf("lane %0d register %0d", lane, index));
      end
    end
    check_lane_registers("lane register read-back", 1);

    // Broadcast window, read back through every lane and through itself
    for (int index = 0; index < LANE_REGS; index++) begin
      ahb_write(ADDR_BCAST + 16'(4 * index), {24'h0, lane_default(index)}, $sformatf("broadcast register %0d", index));
    end
    check_lane_registers("broadcast read-back", 1);
    ahb_write(lane_addr(0, 40), 32'h0000_005A, "lane 0 register 40");
    ahb_write(lane_addr(1, 40), 32'h0000_00A5, "lane 1 register 40");
    ahb_check(ADDR_BCAST + 16'(4 * 40), 32'h0000_005A, 32'h0000_00FF, "broadcast read returns lane 0");
    ahb_write(ADDR_BCAST + 16'(4 * 40), {24'h0, lane_default(40)}, "broadcast register 40");

    // Indexes above 73 are unmapped
    for (int lane = 0; lane < 4; lane++) begin
      ahb_expect_error(lane_addr(lane, 74 + 17 * lane), 1'b1, 32'hFF, HSIZE_WORD, "lane register above 73");
      ahb_expect_error(lane_addr(lane, 127 - lane), 1'b0, 32'h0, HSIZE_WORD, "lane register above 73");
    end
    ahb_expect_error(ADDR_BCAST + 16'(4 * 74), 1'b1, 32'hFF, HSIZE_WORD, "broadcast register above 73");
    ahb_expect_error(ADDR_BCAST + 16'(4 * 127), 1'b1, 32'hFF, HSIZE_WORD, "broadcast register above 73");
    check_lane_registers("lane registers after writes above index 73", 1);

    // Unaligned word transfers
    ahb_expect_error(ADDR_ID + 16'h2, 1'b0, 32'h0, HSIZE_WORD, "unaligned read");
    ahb_expect_error(ADDR_CTRL + 16'h1, 1'b1, 32'hF, HSIZE_WORD, "unaligned write");
    ahb_expect_error(lane_addr(1, 3) + 16'h2, 1'b1, 32'h77, HSIZE_WORD, "unaligned lane write");

    // Profile table, both halves of a few rows
    rows = '{0, 1, 85, 170, 255};
    foreach (rows[entry]) begin
      ahb_write(profile_addr(rows[entry], 0), 32'h1357_0000 ^ 32'(rows[entry] * 32'h0101_0101), "profile write");
      ahb_write(profile_addr(rows[entry], 1), 32'hFDB9_8642 ^ 32'(rows[entry] * 32'h0001_0001), "profile write");
    end
    foreach (rows[entry]) begin
      ahb_check(profile_addr(rows[entry], 0), 32'h1357_0000 ^ 32'(rows[entry] * 32'h0101_0101), 32'hFFFF_FFFF,
                $sformatf("profile row %0d half 0", rows[entry]));
      ahb_check(profile_addr(rows[entry], 1), 32'hFDB9_8642 ^ 32'(rows[entry] * 32'h0001_0001), 32'hFFFF_FFFF,
                $sformatf("profile row %0d half 1", rows[entry]));
    end

    // Sizes other than a word
    for (int size = 0; size < 4; size++) begin
      if (size != 2) begin
        ahb_expect_error(ADDR_ID, 1'b0, 32'h0, 3'(size), "narrow or wide read");
        ahb_expect_error(ADDR_CTRL, 1'b1, 32'hF, 3'(size), "narrow or wide write");
        ahb_expect_error(lane_addr(2, 9), 1'b1, 32'hEE, 3'(size), "narrow or wide lane write");
        ahb_expect_error(profile_addr(85, 0), 1'b1, 32'h0, 3'(size), "narrow or wide profile write");
      end
    end
    ahb_check(ADDR_CTRL, 32'h0, 32'hF, "CTRL after refused writes");
    ahb_check(lane_addr(2, 9), {24'h0, lane_shadow[2][9]}, 32'hFFFF_FFFF, "lane register after a refused write");
    ahb_check(profile_addr(85, 0), 32'h1357_0000 ^ 32'(85 * 32'h0101_0101), 32'hFFFF_FFFF,
              "profile after a refused write");

    // Unmapped addresses
    foreach (unmapped[entry]) begin
      ahb_expect_error(unmapped[entry], 1'b0, 32'h0, HSIZE_WORD, "unmapped read");
      ahb_expect_error(unmapped[entry], 1'b1, 32'hFFFF_FFFF, HSIZE_WORD, "unmapped write");
    end

    ahb_check(ADDR_CTRL, 32'h0, 32'hF, "CTRL after unaligned writes");
    ahb_check(lane_addr(1, 3), {24'h0, lane_shadow[1][3]}, 32'hFFFF_FFFF, "lane register after an unaligned write");

    // IDLE and BUSY transfers, and a lone SEQ beat
    ahb_idle_transfer(HTRANS_IDLE, ADDR_CTRL);
    ahb_idle_transfer(HTRANS_BUSY, ADDR_CTRL);
    ahb_check(ADDR_CTRL, 32'h0, 32'hF, "CTRL after IDLE and BUSY transfers");
    ahb_seq_read(ADDR_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("SEQ read of ID returned %08h", data));
    end

    // BIST refused while a camera is enabled
    ahb_write(ADDR_CTRL, 32'h2, "CTRL");
    ahb_write(ADDR_BIST_CTRL, 32'h1, "BIST start while enabled");
    repeat (10) @(posedge clk);
    expect_status(32'h1 << ST_BIST_REFUSED, BIST_BITS, "BIST refused while enabled");
    ahb_write(ADDR_STATUS, 32'h0, "STATUS write of zeros");
    expect_status(32'h1 << ST_BIST_REFUSED, BIST_BITS, "W1C of zeros keeps BIST_REFUSED");
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED, "clear BIST_REFUSED");
    expect_status(32'h0, BIST_BITS, "BIST_REFUSED cleared");

    // BIST while idle, with the access rules during the run
    ahb_write(ADDR_CTRL, 32'h0, "CTRL");
    ahb_write(ADDR_BIST_CTRL, 32'h1, "BIST start while idle");
    read_status(status);
    if (!status[ST_BIST_BUSY] || !status[ST_PROFILE_OVER]) begin
      fail($sformatf("BIST start while idle: STATUS %08h, expected BIST_BUSY and PROFILE_OVERWRITTEN", status));
    end
    ahb_check(ADDR_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads 0 during BIST");
    bist_access_rules("BIST in register test");
    ahb_write(ADDR_BIST_CTRL, 32'h1, "BIST start during a run");
    expect_status((32'h1 << ST_BIST_REFUSED) | (32'h1 << ST_BIST_BUSY), (32'h1 << ST_BIST_REFUSED) | (32'h1 << ST_BIST_BUSY),
                  "BIST start during a run is refused");
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED, "clear BIST_REFUSED");
    wait_bist_done("BIST in register test");
    ahb_write(ADDR_STATUS, 32'h0000_003F, "STATUS write to read-only bits");
    expect_status((32'h1 << ST_BIST_DONE) | (32'h1 << ST_PROFILE_OVER), BIST_BITS, "STATUS read-only bits");
    ahb_write(ADDR_STATUS, 32'h1 << ST_BIST_DONE, "clear BIST_DONE");
    expect_status(32'h1 << ST_PROFILE_OVER, BIST_BITS, "PROFILE_OVERWRITTEN after clearing BIST_DONE");
    ahb_write(ADDR_STATUS, 32'h1 << ST_PROFILE_OVER, "clear PROFILE_OVERWRITTEN");
    expect_status(32'h0, BIST_BITS, "PROFILE_OVERWRITTEN cleared");
    wait_lanes_idle("after BIST");
    check_lane_registers("lane registers after BIST", 1);

    // TAP
    tap_check_idcode("IDCODE after TAP reset");
    tap_bypass_check("BYPASS");
    tap_select(IR_MBIST, "MBIST select");
    tap_mbist(1'b0, captured);
    if (captured !== 17'h0) begin
      fail($sformatf("MBIST capture when idle: %05h, expected 0", captured));
    end
    tap_select(4'b0110, "unused instruction select");
    tap_dr(64'h1, 8, shifted);
    if (shifted[7:0] !== 8'h02) begin
      fail($sformatf("unused instruction does not act as BYPASS: shifted out %02h for 01", shifted[7:0]));
    end
    tap_select(IR_IDCODE, "IDCODE select");
    tap_check_idcode("IDCODE after IR write");
    tap_pause_check();
  endtask

  logic [15:0] unmapped [8];

  initial begin
    unmapped = '{16'h0018, 16'h001C, 16'h0100, 16'h0FFC, 16'h2800, 16'h3000, 16'h8000, 16'hFFFC};
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    failures       = 0;
    cycle          = 0;
    monitor_on     = 1'b0;
    reset_seen     = 1'b0;
    in_packet      = 1'b0;
    stalled_valid  = 1'b0;
    tdo_check      = 1'b0;
    ahb_in_data_phase = 1'b0;
    bist_running   = 1'b0;
    race_hold      = 1'b0;
    clk_edge_count = 0;
    records_taken  = 0;
    force_seq      = 1'b0;
    clk_hold       = 1'b0;
    clk_held       = 1'b0;
    ahb_aligned_at = -1.0;
    backpressure   = 0;
    tms            = 1'b1;
    tdi            = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    ahb_hsel       = 1'b0;
    ahb_hwrite     = 1'b0;
    ahb_haddr      = 16'h0;
    ahb_htrans     = HTRANS_IDLE;
    ahb_hsize      = HSIZE_WORD;
    ahb_hburst     = 3'b000;
    ahb_hprot      = 4'b0011;
    ahb_hwdata     = 32'h0;
    for (int camera = 0; camera < 4; camera++) begin
      cam_tdata[camera]     = 16'h0;
      cam_tvalid[camera]    = 1'b0;
      cam_tlast[camera]     = 1'b0;
      cam_tuser[camera]     = 1'b0;
      cam_done[camera]      = 1'b1;
      cam_at_mark[camera]   = 1'b0;
      cam_release[camera]   = 1'b0;
      cam_marks[camera]     = 0;
      cam_marks_met[camera] = 0;
      cam_accepted[camera]  = 0;
      frame_count[camera]   = 0;
      frame_open[camera]    = 0;
      exp_count[camera]     = 0;
      exp_base[camera]      = 0;
      exp_seen[camera]      = 0;
      sets_sent[camera]     = 0;
    end
    shadow_defaults();
    for (int word = 0; word < 512; word++) begin
      profile_known[word] = 1'b0;
    end

    // Options
    test_name = "sustained";
    case_root = "tests/cases";
    seed = 1;
    clk_period = 8.333;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    sram_fault_run = $test$plusargs("sram_fault_run");
    case_name = test_name == "random" ? $sformatf("random%0d", seed) : test_name;
    lfsr = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (lfsr == 32'h0) begin
      lfsr = 32'h1;
    end
    if (test_name == "backpressure") begin
      backpressure = 102;
    end else if (test_name == "random") begin
      backpressure = 32 + 24 * (seed % 3);
    end
    // About twice each run's own length
    case (test_name)
      "regs":       watchdog_cycles = 80000;
      "bist":       watchdog_cycles = 120000;
      "reset_core": watchdog_cycles = 180000;
      "virus":      watchdog_cycles = 60000;
      "random":     watchdog_cycles = 60000;
      "profile":    watchdog_cycles = 75000;
      default:      watchdog_cycles = 30000;
    endcase
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    $display("test %s, cases %s/%s, clk period %0.3f ns", test_name, case_root, case_name, clk_period);

    power_on_reset();
    wait_core_ready("after power-on reset");
    tap_check_idcode("IDCODE after power-on");

    case (test_name)
      "regs": test_regs();
      "sustained", "virus", "bist", "reset_core", "reset_ahb", "reset_tap", "backpressure", "profile", "random",
      "enable":
        run_case();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
