// =============================================================================
// fse_lane_tb.sv
// Lane testbench with model-generated frames
// =============================================================================

`timescale 1ns / 1ps

module fse_lane_tb #(
  parameter int STATE_UNITS = 4
);

  localparam int LANE        = 2;
  localparam int SWEEP_WORDS = 512;
  localparam int TIMEOUT     = 200000;

  logic        clk;
  logic        rst_n;
  logic [15:0] cam_tdata;
  logic        cam_tvalid;
  logic        cam_tlast;
  logic        cam_tuser;
  logic        cam_tready;
  logic        prof_req;
  logic [7:0]  prof_row;
  logic        prof_rvalid;
  logic [1:0]  prof_rlane;
  logic [15:0] prof_rdata;
  logic        cfg_wr;
  logic        cfg_rd;
  logic        cfg_bcast;
  logic [1:0]  cfg_lane;
  logic [6:0]  cfg_addr;
  logic [7:0]  cfg_wdata;
  logic [7:0]  cfg_rdata;
  logic        cfg_enable;
  logic        lane_idle;
  logic        rec_valid;
  logic [20:0] rec_data;
  logic        rec_ack;
  logic        bist_en;
  logic [8:0]  bist_addr;
  logic        bist_wr;
  logic        bist_rd;
  logic        bist_data;
  logic        bist_clr;
  logic [2:0]  bist_fail;
  logic [3:0]  scan_out;

  // ---------------------------------------------------------------------------
  // Lane under test
  // ---------------------------------------------------------------------------

  fse_lane #(
    .STATE_UNITS (STATE_UNITS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_id     (2'(LANE)),
    .cam_tdata   (cam_tdata),
    .cam_tvalid  (cam_tvalid),
    .cam_tlast   (cam_tlast),
    .cam_tuser   (cam_tuser),
    .cam_tready  (cam_tready),
    .prof_req    (prof_req),
    .prof_row    (prof_row),
    .prof_rvalid (prof_rvalid),
    .prof_rlane  (prof_rlane),
    .prof_rdata  (prof_rdata),
    .cfg_wr      (cfg_wr),
    .cfg_rd      (cfg_rd),
    .cfg_bcast   (cfg_bcast),
    .cfg_lane    (cfg_lane),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_enable  (cfg_enable),
    .lane_idle   (lane_idle),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ack     (rec_ack),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_data   (bist_data),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [19:0] setup_list [64];
  logic [7:0]  registers [74];
  logic [15:0] profile [256];
  logic [21:0] stream [8192];
  logic [20:0] expected [1024];
  logic [63:0] image [8192];
  logic [47:0] measured [16];
  logic [31:0] counts [4];
  string       case_dir;

  int setup_count;
  int stream_count;
  int expected_count;
  int measured_count;
  int ack_delay;
  int errors = 0;
  int cycle  = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = ".";
    end
    if (!$value$plusargs("ackdelay=%d", ack_delay)) begin
      ack_delay = 0;
    end
    $readmemh({case_dir, "/setup.hex"}, setup_list);
    $readmemh({case_dir, "/registers.hex"}, registers);
    $readmemh({case_dir, "/profile.hex"}, profile);
    $readmemh({case_dir, "/stream.hex"}, stream);
    $readmemh({case_dir, "/expect.hex"}, expected);
    $readmemh({case_dir, "/image.hex"}, image);
    $readmemh({case_dir, "/frames.hex"}, measured);
    $readmemh({case_dir, "/counts.hex"}, counts);
    setup_count    = int'(counts[0]);
    stream_count   = int'(counts[1]);
    expected_count = int'(counts[2]);
    measured_count = int'(counts[3]);
  end

  // ---------------------------------------------------------------------------
  // Clock and cycle count
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #4.166 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Camera source
  // ---------------------------------------------------------------------------

  bit source_on;
  bit offering;
  int source_index;
  int idle_left;
  int accept_cycle [8192];

  initial begin
    source_on    = 1'b0;
    offering     = 1'b0;
    source_index = 0;
    idle_left    = -1;
  end

  always @(posedge clk) begin
    if (offering && cam_tready) begin
      accept_cycle[source_index] = cycle;
      source_index = source_index + 1;
      offering     = 1'b0;
      idle_left    = -1;
    end
    if (source_on && !offering && (source_index < stream_count)) begin
      if (idle_left < 0) begin
        idle_left = int'(stream[source_index][21:18]);
      end
      if (idle_left == 0) begin
        offering = 1'b1;
      end else begin
        idle_left = idle_left - 1;
      end
    end
    cam_tvalid <= offering;
    cam_tdata  <= stream[source_index][15:0];
    cam_tlast  <= stream[source_index][16];
    cam_tuser  <= stream[source_index][17];
  end

  // ---------------------------------------------------------------------------
  // Road-profile responder
  // ---------------------------------------------------------------------------

  // Replies to other lanes pass by now and then and must be ignored
  bit served;
  int reply_wait;

  initial begin
    served     = 1'b0;
    reply_wait = 0;
  end

  always @(posedge clk) begin
    prof_rvalid <= 1'b0;
    if (!prof_req) begin
      served = 1'b0;
    end
    if (prof_req && !served) begin
      if (reply_wait == 0) begin
        reply_wait = 6;
      end else begin
        reply_wait = reply_wait - 1;
        if (reply_wait == 0) begin
          prof_rvalid <= 1'b1;
          prof_rlane  <= 2'(LANE);
          prof_rdata  <= profile[prof_row];
          served      = 1'b1;
        end
      end
    end else if ((cycle % 29) == 0) begin
      prof_rvalid <= 1'b1;
      prof_rlane  <= 2'(LANE + 1);
      prof_rdata  <= 16'hFFFF;
    end
  end

  // ---------------------------------------------------------------------------
  // Record sink
  // ---------------------------------------------------------------------------

  int record_index;
  int ack_wait;
  int ack_block;
  int record_cycle [1024];

  initial begin
    record_index = 0;
    ack_wait     = -1;
    ack_block    = 0;
    rec_ack      = 1'b0;
  end

  // The record stays valid in the acknowledge cycle and the one after it
  always @(posedge clk) begin
    rec_ack <= 1'b0;
    if (ack_block > 0) begin
      ack_block = ack_block - 1;
    end else if (rec_valid) begin
      if (ack_wait < 0) begin
        ack_wait = $urandom_range(0, ack_delay);
      end
      if (ack_wait == 0) begin
        if (record_index >= expected_count) begin
          $error("record %0d beyond the %0d expected: %06h", record_index, expected_count, rec_data);
          errors = errors + 1;
        end else if (rec_data !== expected[record_index]) begin
          $error("record %0d: got %06h, expected %06h", record_index, rec_data, expected[record_index]);
          errors = errors + 1;
        end
        record_cycle[record_index] = cycle;
        record_index = record_index + 1;
        rec_ack   <= 1'b1;
        ack_block = 2;
        ack_wait  = -1;
      end else begin
        ack_wait = ack_wait - 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  task automatic write_register(input bit broadcast, input int lane, input int index, input int value);
    @(posedge clk);
    cfg_wr    <= 1'b1;
    cfg_bcast <= broadcast;
    cfg_lane  <= 2'(lane);
    cfg_addr  <= 7'(index);
    cfg_wdata <= 8'(value);
    @(posedge clk);
    cfg_wr    <= 1'b0;
    cfg_wdata <= 8'hxx;
  endtask

  task automatic check_register(input int index, input int value);
    @(posedge clk);
    cfg_rd    <= 1'b1;
    cfg_lane  <= 2'(LANE);
    cfg_addr  <= 7'(index);
    @(posedge clk);
    cfg_rd    <= 1'b0;
    cfg_addr  <= 7'h7F;
    repeat (3) @(posedge clk);
    if (cfg_rdata !== 8'(value)) begin
      $error("register %0d reads %02h, expected %02h", index, cfg_rdata, value);
      errors = errors + 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sweep check
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] bank_word(input int bank, input int row);
    if (bank == 0) begin
      return dut.u_cost_image.g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
    end
    return dut.u_cost_image.g_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
  endfunction

  function automatic int dirty_words();
    int count;
    count = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int row = 0; row < SWEEP_WORDS; row++) begin
        if (bank_word(bank, row) != 64'd0) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  // The accumulated image is compared with the model's as the forward pass starts
  int image_set;

  initial begin
    image_set = 0;
  end

  always @(posedge clk) begin
    if (dut.vit_start) begin
      int wrong;
      wrong = 0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int row = 0; row < SWEEP_WORDS; row++) begin
          if (bank_word(bank, row) !== image[1024 * image_set + SWEEP_WORDS * bank + row]) begin
            if (wrong < 4) begin
              $error("set %0d bank %0d row %0d: cost word %016h, expected %016h", image_set, bank, row,
                     bank_word(bank, row), image[1024 * image_set + SWEEP_WORDS * bank + row]);
            end
            wrong = wrong + 1;
          end
        end
      end
      if (wrong > 0) begin
        errors = errors + 1;
      end
      image_set = image_set + 1;
    end
  end

  int ready_first;
  int forwards;

  initial begin
    ready_first = -1;
    forwards    = 0;
  end

  int entry_waits;

  initial begin
    entry_waits = 0;
  end

  always @(posedge clk) begin
    if (dut.u_sample_eval.s4_forward) begin
      forwards = forwards + 1;
    end
    if (dut.u_col_seq.held && !dut.u_col_seq.sample_user) begin
      entry_waits = entry_waits + 1;
    end
  end

  always @(posedge clk) begin
    if (cam_tready && (ready_first < 0)) begin
      ready_first = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Throughput and drain
  // ---------------------------------------------------------------------------

  // Frames sent with no gap must be accepted one sample every two cycles
  task automatic report_frames();
    int worst_rate;
    int worst_drain;

    worst_rate  = 0;
    worst_drain = 0;
    for (int frame = 0; frame < measured_count; frame++) begin
      int first;
      int last;
      int set;
      int rate;
      int drain;

      first = int'(measured[frame][31:16]);
      last  = int'(measured[frame][15:0]);
      set   = int'(measured[frame][47:32]);
      for (int i = first + 1; i <= last; i++) begin
        if (accept_cycle[i] - accept_cycle[i - 1] != 2) begin
          $error("frame %0d sample %0d accepted %0d cycles after the previous one",
                 frame, i - first, accept_cycle[i] - accept_cycle[i - 1]);
          errors = errors + 1;
        end
      end
      rate  = 1000 * (accept_cycle[last] - accept_cycle[first]) / (last - first);
      drain = record_cycle[64 * set + 63] - accept_cycle[last];
      $display("FRAME %0d: %0d cycles per 1000 samples, %0d cycles from last sample to last record",
               set, rate, drain);
      worst_rate  = (rate > worst_rate) ? rate : worst_rate;
      worst_drain = (drain > worst_drain) ? drain : worst_drain;
    end
    $display("FIGURE kilosample_cycles %0d", worst_rate);
    $display("FIGURE lane_drain_cycles %0d", worst_drain);
  endtask

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------

  task automatic bist_op(input bit write, input int address, input bit data);
    @(posedge clk);
    bist_wr   <= write;
    bist_rd   <= !write;
    bist_addr <= 9'(address);
    bist_data <= data;
    @(posedge clk);
    bist_wr   <= 1'b0;
    bist_rd   <= 1'b0;
  endtask

  // A short pass writes ones, reads them back, then reads with a wrong
  // expected bit, which must set both bank flags. The banks must be swept
  // after the test enable falls.
  task automatic memory_test();
    int busy_cycles;

    cfg_enable <= 1'b0;
    @(posedge clk);
    bist_en <= 1'b1;
    repeat (3) @(posedge clk);
    for (int a = 0; a < 8; a++) begin
      bist_op(1'b1, a, 1'b1);
    end
    for (int a = 0; a < 8; a++) begin
      bist_op(1'b0, a, 1'b1);
    end
    repeat (6) @(posedge clk);
    if (bist_fail != 3'd0) begin
      $error("memory test flags %b after a clean pass", bist_fail);
      errors = errors + 1;
    end
    bist_op(1'b0, 3, 1'b0);
    repeat (6) @(posedge clk);
    if (bist_fail != 3'b111) begin
      $error("memory test flags %b after a failing read", bist_fail);
      errors = errors + 1;
    end
    @(posedge clk);
    bist_clr <= 1'b1;
    @(posedge clk);
    bist_clr <= 1'b0;
    repeat (4) @(posedge clk);
    if (bist_fail != 3'd0) begin
      $error("memory test flags %b after the clear", bist_fail);
      errors = errors + 1;
    end
    bist_en <= 1'b0;
    busy_cycles = 0;

    // An access in the very cycle of the change must be held off by the wrapper
    if ($test$plusargs("bist_eager")) begin
      bist_rd   <= 1'b1;
      bist_addr <= 9'd100;
      @(posedge clk);
      bist_rd   <= 1'b0;
      busy_cycles = 1;
    end
    repeat (4) @(posedge clk);
    while (!lane_idle) begin
      @(posedge clk);
      busy_cycles = busy_cycles + 1;
    end
    $display("BIST sweep ended %0d cycles after the test enable fell, %0d dirty words",
             busy_cycles + 4, dirty_words());
    if ((busy_cycles < SWEEP_WORDS) || (dirty_words() != 0)) begin
      $error("no sweep after the memory test");
      errors = errors + 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int reset_cycle;
    int dirty;

    rst_n       = 1'b0;
    cfg_wr      = 1'b0;
    cfg_rd      = 1'b0;
    cfg_bcast   = 1'b0;
    cfg_lane    = 2'd0;
    cfg_addr    = 7'd0;
    cfg_wdata   = 8'd0;
    cfg_enable  = 1'b0;
    prof_rvalid = 1'b0;
    prof_rlane  = 2'd0;
    prof_rdata  = 16'd0;
    cam_tvalid  = 1'b0;
    cam_tdata   = 16'd0;
    cam_tlast   = 1'b0;
    cam_tuser   = 1'b0;
    bist_en     = 1'b0;
    bist_addr   = 9'd0;
    bist_wr     = 1'b0;
    bist_rd     = 1'b0;
    bist_data   = 1'b0;
    bist_clr    = 1'b0;

    repeat (5) @(posedge clk);
    dirty = dirty_words();
    rst_n <= 1'b1;
    reset_cycle = cycle;

    // the lane's own reset synchronizer releases two cycles later
    repeat (3) @(posedge clk);

    // reset values and register writes
    check_register(5, 80);
    check_register(72, 255);
    check_register(73, 3);
    check_register(100, 0);
    for (int i = 0; i < setup_count; i++) begin
      write_register(setup_list[i][17], int'(setup_list[i][16:15]), int'(setup_list[i][14:8]), int'(setup_list[i][7:0]));
    end
    for (int i = 0; i < 74; i++) begin
      check_register(i, int'(registers[i]));
    end

    // sweep after reset
    source_on = 1'b1;
    cfg_enable <= 1'b1;
    wait (lane_idle);
    if (ready_first >= 0 && ready_first - reset_cycle < SWEEP_WORDS) begin
      $error("camera ready %0d cycles after reset, inside the sweep", ready_first - reset_cycle);
      errors = errors + 1;
    end
    $display("SWEEP %0d dirty words before reset, %0d after the sweep", dirty, dirty_words());
    if (dirty_words() != 0) begin
      $error("cost image not cleared by the sweep");
      errors = errors + 1;
    end

    // frames
    fork
      wait ((record_index == expected_count) && (source_index == stream_count));
      begin
        repeat (TIMEOUT) @(posedge clk);
        $error("time-out with %0d of %0d records and %0d of %0d samples",
               record_index, expected_count, source_index, stream_count);
        errors = errors + 1;
      end
    join_any
    disable fork;

    // Above four state units the sweep after the last column outlasts the traceback
    for (int wait_cycles = 0; (wait_cycles < 2 * SWEEP_WORDS) && !lane_idle; wait_cycles++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (record_index != expected_count) begin
      errors = errors + 1;
    end
    if (!lane_idle) begin
      $error("lane not idle at the end");
      errors = errors + 1;
    end
    if (bist_fail != 3'd0) begin
      $error("memory test flags set without a test");
      errors = errors + 1;
    end
    report_frames();
    memory_test();
    $display("FORWARD %0d samples took the pending sum of the previous one", forwards);
    $display("HOLD %0d cycles with a sample held for its row entry", entry_waits);

    if (errors == 0) begin
      $display("PASS fse_lane_tb: %0d records, %0d samples", record_index, source_index);
    end else begin
      $display("FAIL fse_lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
