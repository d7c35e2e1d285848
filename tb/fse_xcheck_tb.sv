// =============================================================================
// fse_xcheck_tb.sv
// Control outputs known after reset, four-state
// =============================================================================

`timescale 1ns/1ps

module fse_xcheck_tb;

  localparam real CLK_PERIOD  = 8.333;
  localparam real HCLK_PERIOD = 12.5;
  localparam real TCK_PERIOD  = 50.0;

  // Inputs change this long after the edge that launches them
  localparam real CLK_DRIVE  = 1.0;
  localparam real HCLK_DRIVE = 1.5;
  localparam real TCK_DRIVE  = 2.0;

  // Outputs are judged once every reset has been low this long
  localparam real RESET_SETTLE = 100.0;
  localparam real RESET_HOLD   = 300.0;

  // The lanes sweep their banks for 512 cycles after reset
  localparam int IDLE_CYCLES    = 1500;
  localparam int TAIL_CYCLES    = 600;
  localparam int AHB_TIMEOUT    = 400;
  localparam int CAMERA_TIMEOUT = 200;
  localparam int SAMPLES        = 8;

  localparam logic [31:0] ID_VALUE     = 32'h4653_4501;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F5E_0001;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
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
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [18:0] scan_out;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (19'h0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    #(5.9);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    hclk = 1'b0;
    #(8.1);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    tck = 1'b0;
    #(12.3);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // ===========================================================================
  // Unknown outputs
  // ===========================================================================

  bit    checking;
  string phase;
  int    failures;

  int      samples [string];
  int      unknown [string];
  realtime first   [string];
  string   first_phase [string];

  function automatic void observe(input string name, input logic [18:0] value);
    samples[name] = samples.exists(name) ? samples[name] + 1 : 1;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        first[name]       = $realtime;
        first_phase[name] = phase;
      end
      unknown[name]++;
    end
  endfunction

  // Each output is sampled in the middle of its own clock's cycle
  always @(negedge clk) begin
    if (checking) begin
      for (int camera = 0; camera < 4; camera++) begin
        observe($sformatf("cam%0d_tready", camera), 19'(cam_tready[camera]));
      end
      observe("res_tvalid", 19'(res_tvalid));
      observe("res_tlast", 19'(res_tlast));
      observe("scan_out", scan_out);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      observe("ahb_hreadyout", 19'(ahb_hreadyout));
      observe("ahb_hresp", 19'(ahb_hresp));
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      observe("tdo", 19'(tdo));
    end
  end

  function automatic void fail(input string reason);
    failures++;
    $display("FAIL %s (%s, %0.1f ns)", reason, phase, $realtime);
  endfunction

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  task automatic ahb_transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic error);
    int waited;
    rdata = 'x;
    error = 'x;
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT);
    #(HCLK_DRIVE);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT);
    if (waited >= AHB_TIMEOUT) begin
      fail($sformatf("AHB %s %04h: no response in %0d hclk cycles", write ? "write" : "read", addr, AHB_TIMEOUT));
      return;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(addr, 1'b1, data, 3'd2, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("AHB write %04h: response %b, expected OKAY", addr, error));
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb_transfer(addr, 1'b0, 32'h0, 3'd2, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("AHB read %04h: response %b, expected OKAY", addr, error));
    end
  endtask

  task automatic ahb_refused(input logic [15:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(addr, 1'b0, 32'h0, size, rdata, error);
    if (error !== 1'b1) begin
      fail($sformatf("AHB read %04h size %0d: response %b, expected ERROR", addr, size, error));
    end
  endtask

  // ===========================================================================
  // TAP
  // ===========================================================================

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #(TCK_DRIVE);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Test-Logic-Reset, then the IDCODE register through Shift-DR
  task automatic tap_idcode(output logic [31:0] value);
    logic ignored;
    repeat (5) begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, 1'b0, value[index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // ===========================================================================
  // Cameras
  // ===========================================================================

  // Samples without tuser outside a frame are accepted and discarded
  task automatic camera_samples(input int camera);
    int waited;
    for (int index = 0; index < SAMPLES; index++) begin
      @(posedge clk);
      #(CLK_DRIVE);
      cam_tdata[camera]  = 16'(16'h0105 * (index + 1));
      cam_tlast[camera]  = index == SAMPLES - 1;
      cam_tuser[camera]  = 1'b0;
      cam_tvalid[camera] = 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (cam_tready[camera] !== 1'b1 && waited < CAMERA_TIMEOUT);
      #(CLK_DRIVE);
      cam_tvalid[camera] = 1'b0;
      if (waited >= CAMERA_TIMEOUT) begin
        fail($sformatf("camera %0d: sample %0d not accepted in %0d cycles", camera, index, CAMERA_TIMEOUT));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [31:0] data;
    failures   = 0;
    checking   = 1'b0;
    phase      = "reset";
    rst_n      = 1'b1;
    hresetn    = 1'b1;
    trst_n     = 1'b1;
    tms        = 1'b1;
    tdi        = 1'b0;
    res_tready = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hsize  = 3'd2;
    ahb_hwdata = 32'h0;
    for (int camera = 0; camera < 4; camera++) begin
      cam_tdata[camera]  = 16'h0;
      cam_tvalid[camera] = 1'b0;
      cam_tlast[camera]  = 1'b0;
      cam_tuser[camera]  = 1'b0;
    end

    // Resets
    #(1.0);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    #(RESET_SETTLE);
    checking = 1'b1;
    #(RESET_HOLD - RESET_SETTLE);
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD / 3.0);
    rst_n = 1'b1;
    @(negedge tck);
    #(TCK_DRIVE);
    trst_n = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    // AHB traffic
    phase = "AHB traffic";
    res_tready = 1'b1;
    ahb_read(16'h0000, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h", data));
    end
    ahb_read(16'h0008, data);
    ahb_write(16'h1000 + 16'(4 * 5), 32'h55);
    ahb_read(16'h1000 + 16'(4 * 5), data);
    ahb_write(16'h1800 + 16'(4 * 72), 32'h0F);
    ahb_write(16'h2000, 32'h1234_5678);
    ahb_read(16'h2000, data);
    ahb_read(16'h0010, data);
    ahb_read(16'h0014, data);
    ahb_refused(16'h0018, 3'd2);
    ahb_refused(16'h0000, 3'd0);
    ahb_write(16'h0008, 32'h0000_0100);

    // TAP traffic
    phase = "TAP traffic";
    tap_idcode(data);
    if (data !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE shifted out %08h", data));
    end

    // Camera traffic
    phase = "camera traffic";
    ahb_write(16'h0004, 32'hF);
    for (int camera = 0; camera < 4; camera++) begin
      camera_samples(camera);
    end
    ahb_write(16'h0004, 32'h0);

    phase = "idle after traffic";
    repeat (TAIL_CYCLES) @(posedge clk);
    checking = 1'b0;

    foreach (samples[name]) begin
      if (unknown[name] == 0) begin
        $display("PASS %s: 0 or 1 in all %0d samples", name, samples[name]);
      end else begin
        failures++;
        $display("FAIL %s: X or Z in %0d of %0d samples, first at %0.1f ns (%s)", name, unknown[name],
                 samples[name], first[name], first_phase[name]);
      end
    end
    if (samples.size() != 10) begin
      fail($sformatf("%0d outputs sampled, 10 expected", samples.size()));
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $error("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $error("XCHECK FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
