// =============================================================================
// fse_scan_tb.sv
// Scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module fse_scan_tb #(
  parameter bit TOP = 1'b1
);

  localparam int  CHAINS = TOP ? 19 : 4;
  localparam real PERIOD = 40.0;
  // scan_out is sampled, then scan_in driven, this long after each rising edge
  localparam real DRIVE  = 10.0;

  logic              shift_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ===========================================================================
  // Design under test, shift mode
  // ===========================================================================

  generate
    if (TOP) begin : g_top
      fse_top dut (
        .clk           (shift_clk),
        .rst_n         (1'b1),
        .cam0_tdata    (16'h0),
        .cam0_tvalid   (1'b0),
        .cam0_tlast    (1'b0),
        .cam0_tuser    (1'b0),
        .cam0_tready   (),
        .cam1_tdata    (16'h0),
        .cam1_tvalid   (1'b0),
        .cam1_tlast    (1'b0),
        .cam1_tuser    (1'b0),
        .cam1_tready   (),
        .cam2_tdata    (16'h0),
        .cam2_tvalid   (1'b0),
        .cam2_tlast    (1'b0),
        .cam2_tuser    (1'b0),
        .cam2_tready   (),
        .cam3_tdata    (16'h0),
        .cam3_tvalid   (1'b0),
        .cam3_tlast    (1'b0),
        .cam3_tuser    (1'b0),
        .cam3_tready   (),
        .res_tdata     (),
        .res_tvalid    (),
        .res_tlast     (),
        .res_tready    (1'b0),
        .hclk          (shift_clk),
        .hresetn       (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_hwrite    (1'b0),
        .ahb_hready    (1'b1),
        .ahb_haddr     (16'h0),
        .ahb_htrans    (2'b00),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'h0),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_hrdata    (),
        .tck           (shift_clk),
        .tms           (1'b1),
        .tdi           (1'b0),
        .trst_n        (1'b1),
        .tdo           (),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
      );
    end else begin : g_lane
      fse_lane dut (
        .clk         (shift_clk),
        .rst_n       (1'b1),
        .lane_id     (2'd0),
        .cam_tdata   (16'h0),
        .cam_tvalid  (1'b0),
        .cam_tlast   (1'b0),
        .cam_tuser   (1'b0),
        .cam_tready  (),
        .prof_req    (),
        .prof_row    (),
        .prof_rvalid (1'b0),
        .prof_rlane  (2'd0),
        .prof_rdata  (16'h0),
        .cfg_wr      (1'b0),
        .cfg_rd      (1'b0),
        .cfg_bcast   (1'b0),
        .cfg_lane    (2'd0),
        .cfg_addr    (7'd0),
        .cfg_wdata   (8'h0),
        .cfg_rdata   (),
        .cfg_enable  (1'b0),
        .lane_idle   (),
        .rec_valid   (),
        .rec_data    (),
        .rec_ack     (1'b0),
        .bist_en     (1'b0),
        .bist_addr   (9'd0),
        .bist_wr     (1'b0),
        .bist_rd     (1'b0),
        .bist_data   (1'b0),
        .bist_clr    (1'b0),
        .bist_fail   (),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
      );
    end
  endgenerate

  // ===========================================================================
  // Shift clock
  // ===========================================================================

  initial begin
    shift_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      shift_clk = 1'b1;
      #(PERIOD / 2.0);
      shift_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Patterns
  // ===========================================================================

  // Each chain gets its own pattern, so that crossed chains show: zeros that
  // flush the start state, a walking 1 at a chain-dependent cycle, zeros, an
  // alternating stretch, then pseudo-random bits, each stretch longer than
  // the longest chain.
  int flush;

  function automatic logic pattern(input int chain, input longint t);
    logic [31:0] mixed;
    if (t < 0 || t < flush + chain) begin
      return 1'b0;
    end
    if (t == flush + chain) begin
      return 1'b1;
    end
    if (t < 2 * flush) begin
      return 1'b0;
    end
    if (t < 4 * flush) begin
      return 1'((t + chain) % 2);
    end
    if (t < 5 * flush) begin
      mixed = 32'(t) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2C1B_3C6D;
      return mixed[17];
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  bit found      [CHAINS];
  int latency    [CHAINS];
  int mismatches [CHAINS];
  int first      [CHAINS];
  int unknown    [CHAINS];

  initial begin
    int chains;
    chains = CHAINS;
    flush  = 0;
    void'($value$plusargs("chains=%d", chains));
    void'($value$plusargs("flush=%d", flush));
    if (chains != CHAINS || flush <= 0) begin
      $display("SHIFT bad arguments: %0d chains for a design with %0d, flush %0d", chains, CHAINS, flush);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      found[chain]      = 1'b0;
      latency[chain]    = 0;
      mismatches[chain] = 0;
      first[chain]      = -1;
      unknown[chain]    = 0;
    end
    scan_in = '0;

    #(PERIOD / 2.0 + DRIVE);
    for (longint t = 0; t < 6 * flush; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          if (t >= flush) begin
            unknown[chain]++;
          end
        end else if (!found[chain]) begin
          if (t >= flush && scan_out[chain]) begin
            found[chain]   = 1'b1;
            latency[chain] = int'(t) - flush - chain;
          end
        end else if (scan_out[chain] !== pattern(chain, t - latency[chain])) begin
          if (first[chain] < 0) begin
            first[chain] = int'(t);
          end
          mismatches[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, t);
      end
      #(PERIOD);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d latency %s mismatches %0d first %0d unknown %0d", chain,
               found[chain] ? $sformatf("%0d", latency[chain]) : "none", mismatches[chain], first[chain],
               unknown[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
