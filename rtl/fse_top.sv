// =============================================================================
// fse_top.sv
// Four-camera free-space boundary estimator, top level
// =============================================================================

module fse_top (
  input  logic        clk,
  input  logic        rst_n,

  // cameras
  input  logic [15:0] cam0_tdata,
  input  logic        cam0_tvalid,
  output logic        cam0_tready,
  input  logic        cam0_tlast,
  input  logic        cam0_tuser,
  input  logic [15:0] cam1_tdata,
  input  logic        cam1_tvalid,
  output logic        cam1_tready,
  input  logic        cam1_tlast,
  input  logic        cam1_tuser,
  input  logic [15:0] cam2_tdata,
  input  logic        cam2_tvalid,
  output logic        cam2_tready,
  input  logic        cam2_tlast,
  input  logic        cam2_tuser,
  input  logic [15:0] cam3_tdata,
  input  logic        cam3_tvalid,
  output logic        cam3_tready,
  input  logic        cam3_tlast,
  input  logic        cam3_tuser,

  // result stream
  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // JTAG
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  logic        core_rst_n;

  // camera paths
  logic [63:0] pin_tdata;
  logic [3:0]  pin_tvalid;
  logic [3:0]  pin_tlast;
  logic [3:0]  pin_tuser;
  logic [3:0]  pin_tready;
  logic [63:0] lane_tdata;
  logic [3:0]  lane_tvalid;
  logic [3:0]  lane_tlast;
  logic [3:0]  lane_tuser;
  logic [3:0]  lane_tready;

  // profile requests and reply
  logic [3:0]  prof_req;
  logic [31:0] prof_row;
  logic        prof_rvalid;
  logic [1:0]  prof_rlane;
  logic [15:0] prof_rdata;

  // lane register bus
  logic        cfg_wr;
  logic        cfg_rd;
  logic        cfg_bcast;
  logic [1:0]  cfg_lane;
  logic [6:0]  cfg_addr;
  logic [7:0]  cfg_wdata;
  logic [3:0]  cfg_enable;
  logic [31:0] cfg_rdata;
  logic [3:0]  lane_idle;

  // records
  logic [3:0]  rec_valid;
  logic [83:0] rec_data;
  logic [3:0]  rec_ack;
  logic [31:0] result_sets;
  logic        result_empty;

  // AHB crossing
  logic        request;
  logic [13:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        answer;
  logic [31:0] answer_rdata;
  logic        answer_error;

  // profile table register port
  logic        table_req;
  logic        table_write;
  logic [7:0]  table_row;
  logic        table_half;
  logic [31:0] table_wdata;
  logic        table_ack;
  logic [31:0] table_rdata;

  // memory BIST
  logic        bist_en;
  logic [8:0]  bist_addr;
  logic        bist_wr;
  logic        bist_rd;
  logic        bist_data;
  logic        bist_clr;
  logic [13:0] bist_fail;
  logic        bist_busy;
  logic        bist_busy_q;
  logic        bist_done;
  logic        bist_refused;
  logic        bist_start;
  logic        profile_overwritten;
  logic        clear_done;
  logic        clear_refused;
  logic        clear_overwritten;
  logic        regs_idle;
  logic        tap_request;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  fse_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Camera slices
  // ---------------------------------------------------------------------------

  assign pin_tdata  = {cam3_tdata, cam2_tdata, cam1_tdata, cam0_tdata};
  assign pin_tvalid = {cam3_tvalid, cam2_tvalid, cam1_tvalid, cam0_tvalid};
  assign pin_tlast  = {cam3_tlast, cam2_tlast, cam1_tlast, cam0_tlast};
  assign pin_tuser  = {cam3_tuser, cam2_tuser, cam1_tuser, cam0_tuser};

  assign cam0_tready = pin_tready[0];
  assign cam1_tready = pin_tready[1];
  assign cam2_tready = pin_tready[2];
  assign cam3_tready = pin_tready[3];

  for (genvar k = 0; k < 4; k++) begin : g_cam
    fse_cam_slice u_slice (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .s_tdata  (pin_tdata[16*k +: 16]),
      .s_tvalid (pin_tvalid[k]),
      .s_tlast  (pin_tlast[k]),
      .s_tuser  (pin_tuser[k]),
      .s_tready (pin_tready[k]),
      .m_tdata  (lane_tdata[16*k +: 16]),
      .m_tvalid (lane_tvalid[k]),
      .m_tlast  (lane_tlast[k]),
      .m_tuser  (lane_tuser[k]),
      .m_tready (lane_tready[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  fse_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_id     (2'd0),
    .cam_tdata   (lane_tdata[15:0]),
    .cam_tvalid  (lane_tvalid[0]),
    .cam_tlast   (lane_tlast[0]),
    .cam_tuser   (lane_tuser[0]),
    .cam_tready  (lane_tready[0]),
    .prof_req    (prof_req[0]),
    .prof_row    (prof_row[7:0]),
    .prof_rvalid (prof_rvalid),
    .prof_rlane  (prof_rlane),
    .prof_rdata  (prof_rdata),
    .cfg_wr      (cfg_wr),
    .cfg_rd      (cfg_rd),
    .cfg_bcast   (cfg_bcast),
    .cfg_lane    (cfg_lane),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[7:0]),
    .cfg_enable  (cfg_enable[0]),
    .lane_idle   (lane_idle[0]),
    .rec_valid   (rec_valid[0]),
    .rec_data    (rec_data[20:0]),
    .rec_ack     (rec_ack[0]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_data   (bist_data),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[2:0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  fse_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_id     (2'd1),
    .cam_tdata   (lane_tdata[31:16]),
    .cam_tvalid  (lane_tvalid[1]),
    .cam_tlast   (lane_tlast[1]),
    .cam_tuser   (lane_tuser[1]),
    .cam_tready  (lane_tready[1]),
    .prof_req    (prof_req[1]),
    .prof_row    (prof_row[15:8]),
    .prof_rvalid (prof_rvalid),
    .prof_rlane  (prof_rlane),
    .prof_rdata  (prof_rdata),
    .cfg_wr      (cfg_wr),
    .cfg_rd      (cfg_rd),
    .cfg_bcast   (cfg_bcast),
    .cfg_lane    (cfg_lane),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[15:8]),
    .cfg_enable  (cfg_enable[1]),
    .lane_idle   (lane_idle[1]),
    .rec_valid   (rec_valid[1]),
    .rec_data    (rec_data[41:21]),
    .rec_ack     (rec_ack[1]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_data   (bist_data),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[5:3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  fse_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_id     (2'd2),
    .cam_tdata   (lane_tdata[47:32]),
    .cam_tvalid  (lane_tvalid[2]),
    .cam_tlast   (lane_tlast[2]),
    .cam_tuser   (lane_tuser[2]),
    .cam_tready  (lane_tready[2]),
    .prof_req    (prof_req[2]),
    .prof_row    (prof_row[23:16]),
    .prof_rvalid (prof_rvalid),
    .prof_rlane  (prof_rlane),
    .prof_rdata  (prof_rdata),
    .cfg_wr      (cfg_wr),
    .cfg_rd      (cfg_rd),
    .cfg_bcast   (cfg_bcast),
    .cfg_lane    (cfg_lane),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[23:16]),
    .cfg_enable  (cfg_enable[2]),
    .lane_idle   (lane_idle[2]),
    .rec_valid   (rec_valid[2]),
    .rec_data    (rec_data[62:42]),
    .rec_ack     (rec_ack[2]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_data   (bist_data),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[8:6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  fse_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_id     (2'd3),
    .cam_tdata   (lane_tdata[63:48]),
    .cam_tvalid  (lane_tvalid[3]),
    .cam_tlast   (lane_tlast[3]),
    .cam_tuser   (lane_tuser[3]),
    .cam_tready  (lane_tready[3]),
    .prof_req    (prof_req[3]),
    .prof_row    (prof_row[31:24]),
    .prof_rvalid (prof_rvalid),
    .prof_rlane  (prof_rlane),
    .prof_rdata  (prof_rdata),
    .cfg_wr      (cfg_wr),
    .cfg_rd      (cfg_rd),
    .cfg_bcast   (cfg_bcast),
    .cfg_lane    (cfg_lane),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[31:24]),
    .cfg_enable  (cfg_enable[3]),
    .lane_idle   (lane_idle[3]),
    .rec_valid   (rec_valid[3]),
    .rec_data    (rec_data[83:63]),
    .rec_ack     (rec_ack[3]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_data   (bist_data),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[11:9]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Chains of the top's own flops are stitched in the layout
  assign scan_out[18:16] = 3'd0;

  // ---------------------------------------------------------------------------
  // Road-profile table
  // ---------------------------------------------------------------------------

  fse_road_profile u_road_profile (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .prof_req    (prof_req),
    .prof_row    (prof_row),
    .prof_rvalid (prof_rvalid),
    .prof_rlane  (prof_rlane),
    .prof_rdata  (prof_rdata),
    .reg_req     (table_req),
    .reg_write   (table_write),
    .reg_row     (table_row),
    .reg_half    (table_half),
    .reg_wdata   (table_wdata),
    .reg_ack     (table_ack),
    .reg_rdata   (table_rdata),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_data   (bist_data),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail[12])
  );

  // ---------------------------------------------------------------------------
  // Result buffer
  // ---------------------------------------------------------------------------

  fse_result_buf u_result_buf (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ack    (rec_ack),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .sets       (result_sets),
    .empty      (result_empty),
    .bist_en    (bist_en),
    .bist_addr  (bist_addr),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_data  (bist_data),
    .bist_clr   (bist_clr),
    .bist_fail  (bist_fail[13])
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite slave and register file
  // ---------------------------------------------------------------------------

  // ahb_hburst and ahb_hprot carry nothing that this slave uses
  fse_ahb_bridge u_ahb_bridge (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_rst_n    (core_rst_n),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .answer        (answer),
    .answer_rdata  (answer_rdata),
    .answer_error  (answer_error)
  );

  fse_ahb_regs u_ahb_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .hresetn             (hresetn),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .request             (request),
    .request_addr        (request_addr),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .answer              (answer),
    .answer_rdata        (answer_rdata),
    .answer_error        (answer_error),
    .cfg_wr              (cfg_wr),
    .cfg_rd              (cfg_rd),
    .cfg_bcast           (cfg_bcast),
    .cfg_lane            (cfg_lane),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_enable          (cfg_enable),
    .cfg_rdata           (cfg_rdata),
    .lane_idle           (lane_idle),
    .result_empty        (result_empty),
    .result_sets         (result_sets),
    .table_req           (table_req),
    .table_write         (table_write),
    .table_row           (table_row),
    .table_half          (table_half),
    .table_wdata         (table_wdata),
    .table_ack           (table_ack),
    .table_rdata         (table_rdata),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_refused        (bist_refused),
    .profile_overwritten (profile_overwritten),
    .bist_fail           (bist_fail),
    .bist_start          (bist_start),
    .clear_done          (clear_done),
    .clear_refused       (clear_refused),
    .clear_overwritten   (clear_overwritten),
    .idle                (regs_idle)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST and TAP
  // ---------------------------------------------------------------------------

  fse_mbist u_mbist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .trst_n              (trst_n),
    .test_mode           (test_mode),
    .ahb_start           (bist_start),
    .tap_request         (tap_request),
    .regs_idle           (regs_idle),
    .enable              (cfg_enable),
    .lane_idle           (lane_idle),
    .result_empty        (result_empty),
    .clear_done          (clear_done),
    .clear_refused       (clear_refused),
    .clear_overwritten   (clear_overwritten),
    .busy                (bist_busy),
    .busy_q              (bist_busy_q),
    .done                (bist_done),
    .refused             (bist_refused),
    .profile_overwritten (profile_overwritten),
    .bist_en             (bist_en),
    .bist_addr           (bist_addr),
    .bist_wr             (bist_wr),
    .bist_rd             (bist_rd),
    .bist_data           (bist_data),
    .bist_clr            (bist_clr)
  );

  fse_jtag_tap u_jtag_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .core_rst_n   (core_rst_n),
    .bist_request (tap_request),
    .bist_status  ({bist_refused, bist_done, bist_busy_q, bist_fail})
  );

endmodule
