--- /dev/null
+++ b/tb/unit/fse_ahb_reset_tb.sv
@@ -0,0 +1,878 @@
+// =============================================================================
+// fse_ahb_reset_tb.sv
+// AHB bridge and register file across hresetn pulses
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module fse_ahb_reset_tb;
+
+  localparam logic [31:0] ID_VALUE   = 32'h4653_4501;
+  localparam logic [31:0] SETS_VALUE = 32'h1234_5678;
+  localparam int          ENABLE_KEY = 5000;
+  localparam int          TABLE_KEY  = 1000;
+  localparam int          HANG_LIMIT = 400;
+  localparam realtime     HCLK_PERIOD = 12.5;
+
+  int  seed;
+  int  transfers;
+  int  core_resets;
+  real min_pulse;
+  real max_pulse;
+
+  int hangs         = 0;
+  int stale         = 0;
+  int spurious      = 0;
+  int withdrawn     = 0;
+  int in_reset      = 0;
+  int moved         = 0;
+  int okay_count    = 0;
+  int error_count   = 0;
+  int abandon_count = 0;
+  int pulse_count   = 0;
+  int runt_count    = 0;
+  int lane_wait_hit = 0;
+  int longest_wait  = 0;
+
+  // ---------------------------------------------------------------------------
+  // Clocks and resets
+  // ---------------------------------------------------------------------------
+
+  // clk wanders by up to 0.1 ns a half period, so its edges meet every phase of hclk
+  logic clk  = 1'b0;
+  logic hclk = 1'b0;
+
+  always #(HCLK_PERIOD / 2) hclk = !hclk;
+
+  always begin
+    #(4.1665 + ($urandom % 1000) * 0.0002 - 0.1);
+    clk = !clk;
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
+  // Bridge and register file
+  // ---------------------------------------------------------------------------
+
+  logic        hsel   = 1'b0;
+  logic        hwrite = 1'b0;
+  logic [15:0] haddr  = 16'd0;
+  logic [1:0]  htrans = 2'd0;
+  logic [2:0]  hsize  = 3'd2;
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
+  logic        cfg_wr;
+  logic        cfg_rd;
+  logic        cfg_bcast;
+  logic [1:0]  cfg_lane;
+  logic [6:0]  cfg_addr;
+  logic [7:0]  cfg_wdata;
+  logic [3:0]  cfg_enable;
+  logic [31:0] cfg_rdata;
+  logic        table_req;
+  logic        table_write;
+  logic [7:0]  table_row;
+  logic        table_half;
+  logic [31:0] table_wdata;
+  logic        table_ack;
+  logic [31:0] table_rdata;
+  logic        bist_start;
+  logic        clear_done;
+  logic        clear_refused;
+  logic        clear_overwritten;
+  logic        idle;
+
+  // The released RTL has no ready handshake, and the run script leaves
+  // CORE_READY undefined for it
+  fse_ahb_bridge u_bridge (
+    .hclk          (hclk),
+    .hresetn       (hresetn),
+    .test_mode     (1'b0),
+    .scan_en       (1'b0),
+    .ahb_hsel      (hsel),
+    .ahb_haddr     (haddr),
+    .ahb_htrans    (htrans),
+    .ahb_hwrite    (hwrite),
+    .ahb_hsize     (hsize),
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
+`ifdef CORE_READY
+    .core_ready    (core_ready),
+`endif
+    .answer_error  (answer_error)
+  );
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
+`ifdef CORE_READY
+    .ready               (core_ready),
+`endif
+    .cfg_wr              (cfg_wr),
+    .cfg_rd              (cfg_rd),
+    .cfg_bcast           (cfg_bcast),
+    .cfg_lane            (cfg_lane),
+    .cfg_addr            (cfg_addr),
+    .cfg_wdata           (cfg_wdata),
+    .cfg_enable          (cfg_enable),
+    .cfg_rdata           (cfg_rdata),
+    .lane_idle           (4'hF),
+    .result_empty        (1'b1),
+    .result_sets         (SETS_VALUE),
+    .table_req           (table_req),
+    .table_write         (table_write),
+    .table_row           (table_row),
+    .table_half          (table_half),
+    .table_wdata         (table_wdata),
+    .table_ack           (table_ack),
+    .table_rdata         (table_rdata),
+    .bist_busy           (1'b0),
+    .bist_done           (1'b0),
+    .bist_refused        (1'b0),
+    .profile_overwritten (1'b0),
+    .bist_fail           (14'd0),
+    .bist_start          (bist_start),
+    .clear_done          (clear_done),
+    .clear_refused       (clear_refused),
+    .clear_overwritten   (clear_overwritten),
+    .idle                (idle)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Lane registers
+  // ---------------------------------------------------------------------------
+
+  function automatic logic [7:0] lane_default(input int lane, input int index);
+    return 8'((lane * 74 + index) * 37 + 11);
+  endfunction
+
+  logic [7:0] lane_reg [4][128];
+  logic       lane_wr;
+  logic       lane_rd;
+  logic       lane_bcast;
+  logic [1:0] lane_select;
+  logic [6:0] lane_index;
+  logic [7:0] lane_wdata;
+  logic       read_pending;
+  logic [1:0] read_lane;
+  logic [7:0] read_value;
+
+  // cfg_rdata follows cfg_rd by three edges, as in the lane
+  always @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int index = 0; index < 128; index++) begin
+          lane_reg[lane][index] = lane_default(lane, index);
+        end
+      end
+      lane_wr      <= 1'b0;
+      lane_rd      <= 1'b0;
+      read_pending <= 1'b0;
+      cfg_rdata    <= 32'd0;
+    end else begin
+      lane_wr     <= cfg_wr;
+      lane_rd     <= cfg_rd;
+      lane_bcast  <= cfg_bcast;
+      lane_select <= cfg_lane;
+      lane_index  <= cfg_addr;
+      lane_wdata  <= cfg_wdata;
+      if (lane_wr) begin
+        for (int lane = 0; lane < 4; lane++) begin
+          if (lane_bcast || (lane_select == lane)) begin
+            lane_reg[lane][lane_index] <= lane_wdata;
+          end
+        end
+      end
+      read_pending <= lane_rd;
+      if (lane_rd) begin
+        read_value <= lane_reg[lane_select][lane_index];
+        read_lane  <= lane_select;
+      end
+      if (read_pending) begin
+        cfg_rdata[8*read_lane +: 8] <= read_value;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Road-profile table
+  // ---------------------------------------------------------------------------
+
+  logic [31:0] table_mem [512];
+  logic        table_taken;
+  logic        table_done;
+  logic        table_pending_write;
+  logic [8:0]  table_index;
+  logic [31:0] table_pending_data;
+
+  assign table_ack = table_done;
+
+  always @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      table_taken <= 1'b0;
+      table_done  <= 1'b0;
+    end else begin
+      table_taken <= table_req;
+      table_done  <= table_taken;
+      if (table_req) begin
+        table_index         <= {table_row, table_half};
+        table_pending_write <= table_write;
+        table_pending_data  <= table_wdata;
+      end
+      if (table_taken) begin
+        if (table_pending_write) begin
+          table_mem[table_index] <= table_pending_data;
+        end else begin
+          table_rdata <= table_mem[table_index];
+        end
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Scoreboard
+  // ---------------------------------------------------------------------------
+
+  // Each register keeps every value that it may hold, since a write that a
+  // reset cuts short may or may not have landed
+  typedef logic [31:0] value_list [$];
+
+  value_list candidates [int];
+  int        core_reset_count = 0;
+  int        hreset_count     = 0;
+
+  function automatic int key_of(input logic [15:0] address);
+    if (address == 16'h0004) begin
+      return ENABLE_KEY;
+    end
+    if ((address[15:12] == 4'h1) && (address[11:9] != 3'b100)) begin
+      return 128 * address[10:9] + address[8:2];
+    end
+    // a broadcast read returns lane 0
+    if (address[15:12] == 4'h1) begin
+      return address[8:2];
+    end
+    if (address[15:12] == 4'h2) begin
+      return TABLE_KEY + address[11:2];
+    end
+    return -1;
+  endfunction
+
+  function automatic logic [31:0] default_of(input int key);
+    if (key == ENABLE_KEY) begin
+      return 32'd0;
+    end
+    return {24'd0, lane_default(key / 128, key % 128)};
+  endfunction
+
+  function automatic void add_candidate(input int key, input logic [31:0] value);
+    for (int j = 0; j < candidates[key].size(); j++) begin
+      if (candidates[key][j] === value) begin
+        return;
+      end
+    end
+    candidates[key].push_back(value);
+  endfunction
+
+  function automatic void set_candidate(input int key, input logic [31:0] value);
+    candidates[key] = {};
+    candidates[key].push_back(value);
+  endfunction
+
+  // The lane registers and the enable return to their defaults with the core
+  function automatic void core_reset_model();
+    foreach (candidates[key]) begin
+      if ((key < TABLE_KEY) || (key == ENABLE_KEY)) begin
+        set_candidate(key, default_of(key));
+      end
+    end
+  endfunction
+
+  initial begin
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int index = 0; index < 74; index++) begin
+        set_candidate(128 * lane + index, {24'd0, lane_default(lane, index)});
+      end
+    end
+    for (int row = 0; row < 512; row++) begin
+      table_mem[row] = $urandom;
+      set_candidate(TABLE_KEY + row, table_mem[row]);
+    end
+    set_candidate(ENABLE_KEY, 32'd0);
+  end
+
+  // The bridge decides a transfer's response at the hclk edge before the
+  // one at which the master takes it, so a read that completes within one
+  // hclk period of a core reset may still return the value from before it.
+  // The core cannot take a write in that time, since its reset lasts longer.
+  always @(negedge core_rst_n) begin
+    if ($realtime > 1) begin
+      core_reset_count++;
+      foreach (candidates[key]) begin
+        if ((key < TABLE_KEY) || (key == ENABLE_KEY)) begin
+          add_candidate(key, default_of(key));
+        end
+      end
+      #(HCLK_PERIOD + 0.1);
+      core_reset_model();
+    end
+  end
+
+  // A request that the bridge raises after the core's reset has ended can
+  // still be carried out, even if its transfer is then cut off
+  realtime core_release_time = 0.0;
+
+  always @(posedge core_rst_n) begin
+    core_release_time = $realtime;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Handshake monitor
+  // ---------------------------------------------------------------------------
+
+  // A launch is the edge at which the bridge toggles request for a transfer.
+  // Every core start must belong to the latest launch. The held address,
+  // direction and data must not move from the launch to the capture edge of
+  // that start, unless a reset withdraws the request first.
+  logic [13:0] launch_addr;
+  logic        launch_write;
+  logic [31:0] launch_wdata;
+  int          launch_hreset;
+  realtime     launch_time;
+  bit          launch_open = 1'b0;
+  bit          held_open   = 1'b0;
+  bit          launching   = 1'b0;
+
+  always @(posedge hclk) begin
+    launching = hresetn && u_bridge.launch && u_bridge.core_reset_n;
+    #0.01;
+    if (launching && hresetn) begin
+      launch_addr   = request_addr;
+      launch_write  = request_write;
+      launch_wdata  = request_wdata;
+      launch_hreset = hreset_count;
+      launch_time   = $realtime;
+      launch_open   = 1'b1;
+      held_open     = 1'b1;
+    end
+  end
+
+  // a reset on either side withdraws the request
+  always @(negedge hresetn) begin
+    hreset_count++;
+    held_open = 1'b0;
+  end
+
+  always @(negedge core_rst_n) begin
+    held_open = 1'b0;
+  end
+
+  // held values
+  always @(request_addr or request_write or request_wdata) begin
+    if (held_open && ($realtime > launch_time)) begin
+      moved++;
+      if (moved < 6) begin
+        $display("%0.2f FAIL held request moved before the core took it: addr %04h write %0d data %08h, launched %04h %0d %08h at %0.2f",
+                 $realtime, request_addr << 2, request_write, request_wdata,
+                 launch_addr << 2, launch_write, launch_wdata, launch_time);
+      end
+    end
+  end
+
+  always @(posedge clk) begin
+    if ((u_regs.state == u_regs.IDLE) && u_regs.start) begin
+      if (!launch_open) begin
+        spurious++;
+        if (spurious < 6) begin
+          $display("%0.2f FAIL core access without a launch: addr %04h write %0d (last launch %04h at %0.2f)",
+                   $realtime, request_addr << 2, request_write, launch_addr << 2, launch_time);
+        end
+      end else if (launch_hreset != hreset_count) begin
+        withdrawn++;
+        if (withdrawn < 6) begin
+          $display("%0.2f NOTE core starts a request launched before an hresetn (addr %04h)",
+                   $realtime, launch_addr << 2);
+        end
+      end
+      if (!u_regs.fabric_reset_n) begin
+        in_reset++;
+        $display("%0.2f FAIL core access starts while its copy of hresetn is asserted", $realtime);
+      end
+      launch_open = 1'b0;
+      held_open   = 1'b0;
+    end
+    if ((u_regs.state == u_regs.LANE_WAIT) && !hresetn) begin
+      lane_wait_hit++;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Master
+  // ---------------------------------------------------------------------------
+
+  // The master's outputs return to idle as hresetn is asserted, as in a
+  // master that the same reset clears, so a pulse that ends before the next
+  // edge leaves no address phase behind
+  int epoch = 0;
+
+  always @(negedge hresetn) begin
+    epoch++;
+    hsel   = 1'b0;
+    htrans = 2'd0;
+  end
+
+  // result: 0 OKAY, 1 ERROR, 2 cut off by hresetn
+  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] wdata,
+                          output logic [31:0] rdata, output int result, input bit now = 1'b0);
+    int own_epoch;
+    int waited;
+
+    if (!hresetn) begin
+      wait (hresetn);
+    end else if (!now) begin
+      @(posedge hclk);
+      #1.5;
+    end
+    own_epoch = epoch;
+    hsel      = 1'b1;
+    htrans    = 2'b10;
+    haddr     = address;
+    hwrite    = write;
+    hsize     = 3'd2;
+
+    // address phase
+    @(posedge hclk);
+    while (!hreadyout && (epoch == own_epoch)) begin
+      @(posedge hclk);
+    end
+    if ((epoch != own_epoch) || !hresetn) begin
+      result = 2;
+      hsel   = 1'b0;
+      htrans = 2'd0;
+      return;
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
+      if ((epoch != own_epoch) || !hresetn) begin
+        result = 2;
+        break;
+      end
+      if (hreadyout) begin
+        result = int'(hresp);
+        rdata  = hrdata;
+        break;
+      end
+      waited++;
+      if (waited > HANG_LIMIT) begin
+        $display("%0.2f FAIL transfer %04h hangs", $realtime, address);
+        hangs++;
+        result = 2;
+        break;
+      end
+    end
+    if (waited > longest_wait) begin
+      longest_wait = waited;
+    end
+  endtask
+
+  task automatic expect_write(input logic [15:0] address, input logic [31:0] wdata, input bit landed,
+                              input bit core_reset_between);
+    int          key;
+    logic [31:0] value;
+
+    key = key_of(address);
+    if (address[15:11] == 5'b00011) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (landed && !core_reset_between) begin
+          set_candidate(128 * lane + address[8:2], {24'd0, wdata[7:0]});
+        end else begin
+          add_candidate(128 * lane + address[8:2], {24'd0, wdata[7:0]});
+        end
+      end
+      return;
+    end
+    if (key == ENABLE_KEY) begin
+      value = {28'd0, wdata[3:0]};
+    end else if (key < TABLE_KEY) begin
+      value = {24'd0, wdata[7:0]};
+    end else begin
+      value = wdata;
+    end
+    if (landed && !core_reset_between) begin
+      set_candidate(key, value);
+    end else begin
+      add_candidate(key, value);
+    end
+  endtask
+
+  task automatic check_read(input logic [15:0] address, input logic [31:0] rdata);
+    int key;
+    bit found;
+
+    key   = key_of(address);
+    found = 1'b0;
+    if (key < 0) begin
+      found = (rdata === ((address == 16'h0000) ? ID_VALUE : SETS_VALUE));
+    end else begin
+      for (int j = 0; j < candidates[key].size(); j++) begin
+        if (candidates[key][j] === rdata) begin
+          found = 1'b1;
+        end
+      end
+    end
+    if (!found) begin
+      stale++;
+      if (stale < 8) begin
+        $write("%0.2f FAIL read %04h returned %08h with OKAY, expected one of", $realtime, address, rdata);
+        if (key >= 0) begin
+          for (int j = 0; j < candidates[key].size(); j++) begin
+            $write(" %08h", candidates[key][j]);
+          end
+        end
+        $display("");
+      end
+    end else if (key >= 0) begin
+      set_candidate(key, rdata);
+    end
+  endtask
+
+  // lane reads and writes, broadcast writes, table, enable and constant reads
+  task automatic random_transfer();
+    logic [15:0] address;
+    bit          write;
+    logic [31:0] wdata;
+    logic [31:0] rdata;
+    int          result;
+    int          resets_before;
+    realtime     start_time;
+    int          pick;
+
+    pick  = $urandom % 100;
+    write = 1'b0;
+    wdata = $urandom;
+    if (pick < 55) begin
+      address = 16'h1000 + 16'h200 * ($urandom % 4) + 4 * ($urandom % 74);
+      write   = (pick >= 40);
+    end else if (pick < 58) begin
+      address = 16'h1800 + 4 * ($urandom % 74);
+      write   = 1'b1;
+    end else if (pick < 80) begin
+      address = 16'h2000 + 4 * ($urandom % 512);
+      write   = (pick >= 70);
+    end else if (pick < 90) begin
+      address = 16'h0004;
+      write   = (pick >= 85);
+      wdata   = $urandom % 16;
+    end else begin
+      address = ($urandom % 2) ? 16'h0000 : 16'h0014;
+    end
+
+    resets_before = core_reset_count;
+    start_time    = $realtime;
+    transfer(address, write, wdata, rdata, result);
+    if (result == 0) begin
+      okay_count++;
+      if (write) begin
+        expect_write(address, wdata, 1'b1, core_reset_count != resets_before);
+      end else begin
+        check_read(address, rdata);
+      end
+    end else begin
+      if (result == 1) begin
+        error_count++;
+      end else begin
+        abandon_count++;
+      end
+      // a write cut off by a reset may still have landed
+      if (write && (key_of(address) >= 0)) begin
+        if ((core_reset_count == resets_before) || ((key_of(address) >= TABLE_KEY) && (key_of(address) != ENABLE_KEY))) begin
+          expect_write(address, wdata, 1'b0, 1'b0);
+        end else if (launch_open && (launch_time > start_time) && (launch_time > core_release_time)) begin
+          expect_write(address, wdata, 1'b0, 1'b0);
+        end
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Directed sweeps
+  // ---------------------------------------------------------------------------
+
+  // A lane read, hresetn pulsed 'offset' after its address phase is driven,
+  // then an ID read in the first hclk cycle after release
+  task automatic offset_sweep(input real width);
+    logic [31:0] rdata;
+    int          result;
+    int          bad;
+    real         offset;
+
+    bad = 0;
+    for (int step = 0; step < 400; step++) begin
+      offset = step * 0.25;
+      @(posedge hclk);
+      #1.5;
+      fork
+        transfer(16'h1000 + 16'h200 + 4 * 7, 1'b0, 32'd0, rdata, result);
+        begin
+          #(offset);
+          hresetn = 1'b0;
+          #(width);
+          hresetn = 1'b1;
+        end
+      join
+      transfer(16'h0000, 1'b0, 32'd0, rdata, result);
+      if ((result == 0) && (rdata !== ID_VALUE)) begin
+        bad++;
+        $display("offset %6.2f ns width %4.2f: ID read ended OKAY with %08h", offset, width, rdata);
+      end
+      repeat (20) @(posedge hclk);
+    end
+    $display("offset sweep width %4.2f: %0d failing offsets of 400", width, bad);
+    stale += bad;
+  endtask
+
+  // A lane read whose address phase is sampled at edge E0. hresetn asserts
+  // a phase after edge Ek and is released 5.5 ns after Ek (spanning no edge)
+  // or 1.5 ns after E(k+m), and an ID read is driven at the release, so that
+  // it is sampled at the first hclk edge after it.
+  int edge_failures [10];
+
+  task automatic edge_sweep();
+    logic [31:0] rdata;
+    logic [31:0] id_rdata;
+    int          result;
+    int          id_result;
+    int          bad;
+    int          runs;
+    real         phases [6] = '{0.1, 0.5, 1.0, 2.0, 3.0, 4.5};
+
+    bad  = 0;
+    runs = 0;
+    for (int m = 0; m < 4; m++) begin
+      for (int k = 0; k < 10; k++) begin
+        for (int p = 0; p < 6; p++) begin
+          for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
+            runs++;
+            @(posedge hclk);
+            #1.5;
+            fork
+              transfer(16'h1000 + 16'h200 + 4 * 7, 1'b0, 32'd0, rdata, result);
+              begin
+                @(posedge hclk);
+                repeat (k) @(posedge hclk);
+                #(phases[p]);
+                hresetn = 1'b0;
+                if (m == 0) begin
+                  #(5.5 - phases[p]);
+                end else begin
+                  repeat (m) @(posedge hclk);
+                  #1.5;
+                end
+                hresetn = 1'b1;
+                transfer(16'h0000, 1'b0, 32'd0, id_rdata, id_result, 1'b1);
+              end
+            join
+            if ((result == 2) && (id_result == 0) && (id_rdata !== ID_VALUE)) begin
+              bad++;
+              edge_failures[k]++;
+              if (bad < 6) begin
+                $display("m %0d k %0d phase %3.1f: ID read in the first cycle after release ended OKAY with %08h",
+                         m, k, phases[p], id_rdata);
+              end
+            end
+            repeat (20) @(posedge hclk);
+          end
+        end
+      end
+    end
+    $display("edge sweep: %0d failing of %0d runs", bad, runs);
+    for (int k = 0; k < 10; k++) begin
+      if (edge_failures[k] > 0) begin
+        $display("  pulse asserted after E%0d: %0d failures", k, edge_failures[k]);
+      end
+    end
+    stale += bad;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Reset pulses
+  // ---------------------------------------------------------------------------
+
+  // asserted at any time, released 1.5 ns after an hclk edge
+  task automatic hresetn_pulse();
+    real width;
+
+    width = min_pulse + ($urandom % 10000) / 10000.0 * (max_pulse - min_pulse);
+    #(($urandom % 12500) / 1000.0);
+    hresetn = 1'b0;
+    pulse_count++;
+    #(width);
+    @(posedge hclk);
+    #1.5;
+    hresetn = 1'b1;
+  endtask
+
+  // asserted and released inside one hclk cycle
+  task automatic hresetn_runt();
+    @(posedge hclk);
+    #(0.2 + ($urandom % 9000) / 1000.0);
+    hresetn = 1'b0;
+    pulse_count++;
+    runt_count++;
+    #(0.3 + ($urandom % 2000) / 1000.0);
+    hresetn = 1'b1;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sequence
+  // ---------------------------------------------------------------------------
+
+  task automatic finish_run();
+    $display("pulses %0d (runts %0d), transfers OKAY %0d ERROR %0d cut off %0d, hresetn in LANE_WAIT cycles %0d, longest wait %0d hclk",
+             pulse_count, runt_count, okay_count, error_count, abandon_count, lane_wait_hit, longest_wait);
+    $display("stale OKAY reads %0d, moved held requests %0d, core accesses without a launch %0d, core starts in fabric reset %0d, withdrawn requests started %0d, hangs %0d",
+             stale, moved, spurious, in_reset, withdrawn, hangs);
+    if ((stale + moved + spurious + in_reset + hangs) == 0) begin
+      $display("RESULT PASS");
+    end else begin
+      $display("RESULT FAIL");
+    end
+    $finish;
+  endtask
+
+  initial begin
+    string sweep;
+
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    if (!$value$plusargs("transfers=%d", transfers)) begin
+      transfers = 20000;
+    end
+    if (!$value$plusargs("core_resets=%d", core_resets)) begin
+      core_resets = 0;
+    end
+    if (!$value$plusargs("min_pulse=%f", min_pulse)) begin
+      min_pulse = 0.5;
+    end
+    if (!$value$plusargs("max_pulse=%f", max_pulse)) begin
+      max_pulse = 60.0;
+    end
+    if (!$value$plusargs("sweep=%s", sweep)) begin
+      sweep = "";
+    end
+    void'($urandom(seed));
+
+    #20;
+    @(posedge hclk);
+    #1.5;
+    hresetn = 1'b1;
+    #50;
+    rst_n = 1'b1;
+    #100;
+
+    if (sweep == "edge") begin
+      edge_sweep();
+    end else if (sweep == "offset") begin
+      offset_sweep(0.8);
+      offset_sweep(2.0);
+      offset_sweep(4.0);
+      offset_sweep(9.0);
+      offset_sweep(20.0);
+    end else if (sweep != "") begin
+      $display("FAIL unknown sweep %s", sweep);
+      hangs++;
+    end else begin
+      random_traffic();
+    end
+    finish_run();
+  end
+
+  // Traffic, hresetn pulses and, with +core_resets=1, rst_n pulses too.
+  // Half of the rst_n pulses start up to 30 ns after an hresetn assertion.
+  task automatic random_traffic();
+    fork
+      begin
+        for (int n = 0; n < transfers; n++) begin
+          random_transfer();
+        end
+      end
+      begin
+        forever begin
+          #(40 + $urandom % 400);
+          if ($urandom % 3 == 0) begin
+            hresetn_runt();
+          end else begin
+            hresetn_pulse();
+          end
+        end
+      end
+      begin
+        if (core_resets == 0) begin
+          wait (0);
+        end
+        forever begin
+          #(2000 + $urandom % 3000);
+          if ($urandom % 2) begin
+            @(negedge hresetn);
+          end
+          #(($urandom % 30000) / 1000.0);
+          rst_n = 1'b0;
+          #(100 + $urandom % 200);
+          rst_n = 1'b1;
+        end
+      end
+    join_any
+    disable fork;
+  endtask
+
+endmodule
--- /dev/null
+++ b/tb/unit/fse_sync_model.sv
@@ -0,0 +1,52 @@
+// =============================================================================
+// fse_sync_model.sv
+// Two-flop synchronizer with a random first-stage outcome
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+// Stands in for the RTL's fse_sync in unit benches. A bit that changed less
+// than APERTURE before the edge settles at its old or its new value at random.
+module fse_sync #(
+  parameter int      WIDTH    = 1,
+  parameter realtime APERTURE = 0.4
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] meta;
+  logic [WIDTH-1:0] d_before;
+  logic [WIDTH-1:0] d_now;
+  logic [WIDTH-1:0] keep_old;
+  realtime          changed;
+
+  initial begin
+    changed  = -100.0;
+    d_before = '0;
+    d_now    = '0;
+  end
+
+  always @(d) begin
+    d_before = d_now;
+    d_now    = d;
+    changed  = $realtime;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      meta <= '0;
+      q    <= '0;
+    end else begin
+      keep_old = '0;
+      if (($realtime - changed) < APERTURE) begin
+        keep_old = WIDTH'($urandom);
+      end
+      meta <= (d & ~keep_old) | (d_before & keep_old);
+      q    <= meta;
+    end
+  end
+
+endmodule
--- /dev/null
+++ b/tb/unit/fse_reset_sync_model.sv
@@ -0,0 +1,47 @@
+// =============================================================================
+// fse_reset_sync_model.sv
+// Reset synchronizer with a random first-stage release
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+// Stands in for the RTL's fse_reset_sync in unit benches. A release less than
+// APERTURE before the edge is taken by the first stage or not, at random.
+module fse_reset_sync #(
+  parameter realtime APERTURE = 0.4
+) (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic test_mode,
+  output logic rst_sync_n
+);
+
+  logic    meta;
+  logic    settled;
+  realtime released;
+
+  initial begin
+    released = -100.0;
+  end
+
+  always @(posedge rst_n) begin
+    released = $realtime;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      meta    <= 1'b0;
+      settled <= 1'b0;
+    end else begin
+      if (($realtime - released) < APERTURE) begin
+        meta <= 1'($urandom);
+      end else begin
+        meta <= 1'b1;
+      end
+      settled <= meta;
+    end
+  end
+
+  assign rst_sync_n = settled || test_mode;
+
+endmodule
--- /dev/null
+++ b/tb/unit/fse_ahb_reset_run.sh
@@ -0,0 +1,65 @@
+#!/bin/sh
+# ==============================================================================
+# fse_ahb_reset_run.sh
+# AHB bridge and register file unit runs in the simulator
+# ==============================================================================
+
+# Argument: the folder of the RTL under test, rtl/ beside this bench if none
+# is given. UNIT_BUILD names the work folder.
+set -e
+root=$(cd "$(dirname "$0")/../.." && pwd)
+rtl=$(cd "${1:-$root/rtl}" && pwd)
+work=${UNIT_BUILD:-$root/build/unit/fse_ahb_reset}
+
+# The released bridge has no core_ready port
+defines=
+if grep -q 'core_ready' "$rtl/fse_ahb_bridge.sv"; then
+  defines=-DCORE_READY
+fi
+
+rm -rf "$work"
+mkdir -p "$work"
+verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style $defines \
+  --top-module fse_ahb_reset_tb -Mdir "$work/obj" \
+  "$root/tb/unit/fse_ahb_reset_tb.sv" \
+  "$root/tb/unit/fse_sync_model.sv" "$root/tb/unit/fse_reset_sync_model.sv" \
+  "$rtl/fse_ahb_bridge.sv" "$rtl/fse_ahb_regs.sv" "$rtl/fse_clock_gate.sv" \
+  "$root/tb/models/sg13g2_slgcp_1.v" \
+  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
+
+# runs, four at a time
+cat > "$work/runs" <<RUNS
+traffic_1        +seed=1 +transfers=30000
+traffic_2        +seed=2 +transfers=30000
+traffic_3        +seed=3 +transfers=30000
+traffic_4        +seed=4 +transfers=30000
+traffic_5        +seed=5 +transfers=30000
+traffic_6        +seed=6 +transfers=30000
+core_resets_1    +seed=1 +transfers=30000 +core_resets=1
+core_resets_2    +seed=2 +transfers=30000 +core_resets=1
+core_resets_3    +seed=3 +transfers=30000 +core_resets=1
+edge_sweep       +seed=1 +sweep=edge
+offset_sweep     +seed=1 +sweep=offset
+RUNS
+
+xargs -P 4 -L 1 sh -c 'name=$1; shift; seed=${1#+seed=}; "$0/obj/Vfse_ahb_reset_tb" "$@" +verilator+seed+"$seed" > "$0/$name.log" 2>&1 || true' "$work" \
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
+  counts=$(grep -h '^stale OKAY reads\|^edge sweep:\|^offset sweep' "$work/$name.log" | tr '\n' ' ')
+  printf '%-4s %-14s %s\n' "$verdict" "$name" "${counts:-no summary line}"
+done < "$work/runs"
+
+if [ "$failed" -gt 0 ]; then
+  echo "fse_ahb_reset: $failed failing runs, logs in $work"
+  exit 1
+fi
+echo "fse_ahb_reset: all runs pass"
