// =============================================================================
// fse_lane.sv
// Boundary estimator lane for one camera
// =============================================================================

module fse_lane #(
  parameter int STATE_UNITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,

  // camera samples
  input  logic [15:0] cam_tdata,
  input  logic        cam_tvalid,
  input  logic        cam_tlast,
  input  logic        cam_tuser,
  output logic        cam_tready,

  // road profile
  output logic        prof_req,
  output logic [7:0]  prof_row,
  input  logic        prof_rvalid,
  input  logic [1:0]  prof_rlane,
  input  logic [15:0] prof_rdata,

  // register bus
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic        cfg_bcast,
  input  logic [1:0]  cfg_lane,
  input  logic [6:0]  cfg_addr,
  input  logic [7:0]  cfg_wdata,
  output logic [7:0]  cfg_rdata,
  input  logic        cfg_enable,
  output logic        lane_idle,

  // records
  output logic        rec_valid,
  output logic [20:0] rec_data,
  input  logic        rec_ack,

  // memory test
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic        bist_data,
  input  logic        bist_clr,
  output logic [2:0]  bist_fail,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int REGISTER_COUNT = 74;
  localparam int GEOM_INDEX     = 73;

  logic rst_int_n;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // The units' assertions also wait for rst_n as it enters the lane. Started
  // from random state, the synchronized reset can read high until the first
  // clock edge, while the units still hold values from before the reset.
  fse_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_int_n)
  );

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [1:0] lane_id_q;
  logic       cfg_wr_q;
  logic       cfg_rd_q;
  logic       cfg_bcast_q;
  logic [1:0] cfg_lane_q;
  logic [6:0] cfg_addr_q;
  logic [7:0] cfg_wdata_q;
  logic       enable_q;
  logic       rec_ack_q;
  logic       bist_en_q;
  logic [8:0] bist_addr_q;
  logic       bist_wr_q;
  logic       bist_rd_q;
  logic       bist_data_q;
  logic       bist_clr_q;

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      cfg_wr_q   <= 1'b0;
      cfg_rd_q   <= 1'b0;
      enable_q   <= 1'b0;
      rec_ack_q  <= 1'b0;
      bist_en_q  <= 1'b0;
      bist_wr_q  <= 1'b0;
      bist_rd_q  <= 1'b0;
      bist_clr_q <= 1'b0;
    end else begin
      cfg_wr_q   <= cfg_wr;
      cfg_rd_q   <= cfg_rd;
      enable_q   <= cfg_enable;
      rec_ack_q  <= rec_ack;
      bist_en_q  <= bist_en;
      bist_wr_q  <= bist_wr;
      bist_rd_q  <= bist_rd;
      bist_clr_q <= bist_clr;
    end
  end

  always_ff @(posedge clk) begin
    lane_id_q   <= lane_id;
    cfg_bcast_q <= cfg_bcast;
    cfg_lane_q  <= cfg_lane;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // ---------------------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] register_default(int index);
    int band;
    int step;
    band = (index - 48) / 6;
    step = (index - 48) % 6;
    if (index < 16) begin
      return 8'(16 * index);
    end else if (index < 32) begin
      return 8'd240;
    end else if (index < 48) begin
      return 8'(240 - 16 * (index - 32));
    end else if (index < 72) begin
      return (step == 5) ? 8'(48 + 16 * band) : 8'(4 * step * (band + 1));
    end else if (index == 72) begin
      return 8'd255;
    end
    return 8'h03;
  endfunction

  logic       write_hit;
  logic [7:0] settings [REGISTER_COUNT];

  assign write_hit = cfg_wr_q && (cfg_bcast_q || (cfg_lane_q == lane_id_q));

  // Each register has its own clock gate, since writes are rare and single.
  // The gates also open during reset, so that a simulation whose reset is
  // low from time zero, with no falling edge, still loads the defaults.
  for (genvar i = 0; i < REGISTER_COUNT; i++) begin : g_setting
    localparam int WIDTH = (i == GEOM_INDEX) ? 4 : 8;
    localparam logic [WIDTH-1:0] RESET_VALUE = WIDTH'(register_default(i));

    logic             gated_clk;
    logic [WIDTH-1:0] value;

    fse_clock_gate u_gate (
      .clk     (clk),
      .enable  ((write_hit && (cfg_addr_q == 7'(i))) || !rst_int_n),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_int_n) begin
      if (!rst_int_n) begin
        value <= RESET_VALUE;
      end else begin
        value <= cfg_wdata_q[WIDTH-1:0];
      end
    end

    assign settings[i] = 8'(value);
  end

  logic [127:0] ground_table;
  logic [255:0] obstacle_table;
  logic [191:0] trans_cfg;
  logic [7:0]   rows_m1;
  logic [1:0]   col_shift;
  logic [1:0]   bin_shift;

  for (genvar i = 0; i < 16; i++) begin : g_ground
    assign ground_table[8*i +: 8] = settings[i];
  end

  for (genvar i = 0; i < 32; i++) begin : g_obstacle
    assign obstacle_table[8*i +: 8] = settings[16 + i];
  end

  for (genvar i = 0; i < 24; i++) begin : g_trans
    assign trans_cfg[8*i +: 8] = settings[48 + i];
  end

  assign rows_m1   = settings[72];
  assign col_shift = settings[GEOM_INDEX][1:0];
  assign bin_shift = settings[GEOM_INDEX][3:2];

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  logic       read_pending;
  logic [7:0] read_value;

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= cfg_rd_q && (cfg_lane_q == lane_id_q);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rd_q && (cfg_lane_q == lane_id_q)) begin
      read_value <= (cfg_addr_q < 7'(REGISTER_COUNT)) ? settings[cfg_addr_q] : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      cfg_rdata <= 8'd0;
    end else if (read_pending) begin
      cfg_rdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Column sequencer
  // ---------------------------------------------------------------------------

  logic        take;
  logic [15:0] take_data;
  logic        take_last;
  logic        frame_start;
  logic        row_first;
  logic [15:0] entry;
  logic [7:0]  row_index;
  logic        eval_pending;
  logic        sweep_req;
  logic [8:0]  sweep_row;
  logic        vit_start;
  logic        vit_done;
  logic        tb_start;
  logic        tb_done;

  fse_col_seq #(
    .STATE_UNITS (STATE_UNITS)
  ) u_col_seq (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .rst_in_n     (rst_n),
    .lane_id      (lane_id_q),
    .cam_tdata    (cam_tdata),
    .cam_tvalid   (cam_tvalid),
    .cam_tlast    (cam_tlast),
    .cam_tuser    (cam_tuser),
    .cam_tready   (cam_tready),
    .prof_req     (prof_req),
    .prof_row     (prof_row),
    .prof_rvalid  (prof_rvalid),
    .prof_rlane   (prof_rlane),
    .prof_rdata   (prof_rdata),
    .enable       (enable_q),
    .rows_m1      (rows_m1),
    .bist_en      (bist_en_q),
    .take         (take),
    .take_data    (take_data),
    .take_last    (take_last),
    .frame_start  (frame_start),
    .row_first    (row_first),
    .entry        (entry),
    .row_index    (row_index),
    .eval_pending (eval_pending),
    .sweep_req    (sweep_req),
    .sweep_row    (sweep_row),
    .vit_start    (vit_start),
    .vit_done     (vit_done),
    .tb_start     (tb_start),
    .tb_done      (tb_done),
    .rec_busy     (rec_valid),
    .lane_idle    (lane_idle)
  );

  // ---------------------------------------------------------------------------
  // Sample evaluator
  // ---------------------------------------------------------------------------

  logic         eval_req;
  logic         eval_we;
  logic [9:0]   eval_word;
  logic [1:0]   eval_field;
  logic [15:0]  eval_wdata;
  logic [63:0]  cim_rdata0;
  logic [63:0]  cim_rdata1;
  logic [511:0] row_table;
  logic [63:0]  row_valid;

  fse_sample_eval u_sample_eval (
    .clk            (clk),
    .rst_n          (rst_int_n),
    .rst_in_n       (rst_n),
    .scan_en        (scan_en),
    .take           (take),
    .take_data      (take_data),
    .take_last      (take_last),
    .frame_start    (frame_start),
    .row_first      (row_first),
    .entry          (entry),
    .row_index      (row_index),
    .ground_table   (ground_table),
    .obstacle_table (obstacle_table),
    .col_shift      (col_shift),
    .bin_shift      (bin_shift),
    .cim_req        (eval_req),
    .cim_we         (eval_we),
    .cim_word       (eval_word),
    .cim_field      (eval_field),
    .cim_wdata      (eval_wdata),
    .cim_rdata0     (cim_rdata0),
    .cim_rdata1     (cim_rdata1),
    .pending        (eval_pending),
    .row_table      (row_table),
    .row_valid      (row_valid)
  );

  // ---------------------------------------------------------------------------
  // Cost image
  // ---------------------------------------------------------------------------

  logic [1:0] vit_req;
  logic [1:0] vit_we;
  logic [8:0] vit_row0;
  logic [8:0] vit_row1;
  logic [1:0] cim_fail;

  fse_cost_image u_cost_image (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .rst_in_n   (rst_n),
    .eval_req   (eval_req),
    .eval_we    (eval_we),
    .eval_word  (eval_word),
    .eval_field (eval_field),
    .eval_wdata (eval_wdata),
    .vit_req    (vit_req),
    .vit_we     (vit_we),
    .vit_row0   (vit_row0),
    .vit_row1   (vit_row1),
    .sweep_req  (sweep_req),
    .sweep_row  (sweep_row),
    .rdata0     (cim_rdata0),
    .rdata1     (cim_rdata1),
    .bist_en    (bist_en_q),
    .bist_addr  (bist_addr_q),
    .bist_wr    (bist_wr_q),
    .bist_rd    (bist_rd_q),
    .bist_data  (bist_data_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (cim_fail)
  );

  // ---------------------------------------------------------------------------
  // Forward pass
  // ---------------------------------------------------------------------------

  logic         bp_we;
  logic [7:0]   bp_addr;
  logic [63:0]  bp_wdata;
  logic [383:0] min_bins;

  fse_viterbi #(
    .STATE_UNITS (STATE_UNITS)
  ) u_viterbi (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .rst_in_n   (rst_n),
    .scan_en    (scan_en),
    .start      (vit_start),
    .busy       (),
    .done       (vit_done),
    .trans_cfg  (trans_cfg),
    .cim_req    (vit_req),
    .cim_we     (vit_we),
    .cim_row0   (vit_row0),
    .cim_row1   (vit_row1),
    .cim_rdata0 (cim_rdata0),
    .cim_rdata1 (cim_rdata1),
    .bp_we      (bp_we),
    .bp_addr    (bp_addr),
    .bp_wdata   (bp_wdata),
    .min_bins   (min_bins)
  );

  // ---------------------------------------------------------------------------
  // Traceback
  // ---------------------------------------------------------------------------

  logic        tb_rec_valid;
  logic        tb_rec_ready;
  logic [20:0] tb_rec_data;
  logic        tb_fail;

  fse_traceback u_traceback (
    .clk       (clk),
    .rst_n     (rst_int_n),
    .rst_in_n  (rst_n),
    .scan_en   (scan_en),
    .bp_we     (bp_we),
    .bp_addr   (bp_addr),
    .bp_wdata  (bp_wdata),
    .start     (tb_start),
    .busy      (),
    .done      (tb_done),
    .min_bins  (min_bins),
    .row_table (row_table),
    .row_valid (row_valid),
    .rec_valid (tb_rec_valid),
    .rec_ready (tb_rec_ready),
    .rec_data  (tb_rec_data),
    .bist_en   (bist_en_q),
    .bist_addr (bist_addr_q),
    .bist_wr   (bist_wr_q),
    .bist_rd   (bist_rd_q),
    .bist_data (bist_data_q),
    .bist_clr  (bist_clr_q),
    .bist_fail (tb_fail)
  );

  // ---------------------------------------------------------------------------
  // Record register
  // ---------------------------------------------------------------------------

  // An acknowledge frees the register in the cycle after it, so the next
  // record appears from the second edge after the acknowledge.
  assign tb_rec_ready = !rec_valid || rec_ack_q;

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      rec_valid <= 1'b0;
    end else if (tb_rec_ready) begin
      rec_valid <= tb_rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tb_rec_ready && tb_rec_valid) begin
      rec_data <= tb_rec_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory test flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      bist_fail <= 3'd0;
    end else begin
      bist_fail <= {tb_fail, cim_fail};
    end
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
