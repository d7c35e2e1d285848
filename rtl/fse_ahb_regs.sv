// =============================================================================
// fse_ahb_regs.sv
// Core-side register file behind the AHB bridge
// =============================================================================

module fse_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,

  // bridge, address and data held in the hclk domain
  input  logic        request,
  input  logic [13:0] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        answer,
  output logic [31:0] answer_rdata,
  output logic        answer_error,

  // lane register bus
  output logic        cfg_wr,
  output logic        cfg_rd,
  output logic        cfg_bcast,
  output logic [1:0]  cfg_lane,
  output logic [6:0]  cfg_addr,
  output logic [7:0]  cfg_wdata,
  output logic [3:0]  cfg_enable,
  input  logic [31:0] cfg_rdata,
  input  logic [3:0]  lane_idle,

  // result buffer
  input  logic        result_empty,
  input  logic [31:0] result_sets,

  // road-profile table
  output logic        table_req,
  output logic        table_write,
  output logic [7:0]  table_row,
  output logic        table_half,
  output logic [31:0] table_wdata,
  input  logic        table_ack,
  input  logic [31:0] table_rdata,

  // memory BIST
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic        profile_overwritten,
  input  logic [13:0] bist_fail,
  output logic        bist_start,
  output logic        clear_done,
  output logic        clear_refused,
  output logic        clear_overwritten,
  output logic        idle
);

  localparam logic [31:0] ID_VALUE      = 32'h4653_4501;
  localparam logic [6:0]  LANE_LAST     = 7'd73;
  // cfg_rdata is taken at the fifth edge after the cfg_rd cycle, two edges
  // after the lane drives it, which leaves a cycle of margin on its pipeline
  localparam logic [2:0]  LANE_READ_END = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    LANE_WAIT,
    TABLE_WAIT
  } state_t;

  state_t      state;

  logic        fabric_reset_n;
  logic        request_seen;
  logic        pending;
  logic        start;
  logic        capture_clock;
  logic [13:0] addr;
  logic        write;
  logic [31:0] wdata;

  logic        control_page;
  logic        lane_page;
  logic        lane_index_ok;
  logic        lane_target;
  logic        table_target;
  logic [2:0]  control_index;
  logic        control_target;
  logic        control_write;
  logic        enable_refused;
  logic        table_refused;
  logic        error_now;
  logic [31:0] control_value;
  logic [31:0] status_value;
  logic [7:0]  lane_value;

  logic [2:0]  wait_count;
  logic        lane_done;
  logic        finish;
  logic        finish_read;
  logic        rdata_clock;
  logic [31:0] rdata_next;

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------

  // The fabric reset reaches this side at once through the synchronizer's
  // asynchronous assertion, so the bridge's cleared toggle is never taken for
  // a new request. It clears the answer toggle at the next edge.
  fse_reset_sync u_fabric_reset (
    .clk        (clk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_reset_n)
  );

  fse_sync #(
    .WIDTH (1)
  ) u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign pending = (request_seen != answer);
  assign start   = (state == IDLE) && pending && fabric_reset_n;
  assign idle    = (state == IDLE);

  // Address and data are taken from the bridge's held registers once the
  // toggle is seen
  fse_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (start),
    .test_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    addr  <= request_addr;
    write <= request_write;
    wdata <= request_wdata;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // addr is the byte address without its two low bits
  assign control_page   = (addr[13:3] == 11'd0);
  assign control_index  = addr[2:0];
  assign control_target = control_page && (control_index <= 3'd5);
  assign lane_page      = (addr[13:10] == 4'b0001);
  assign lane_index_ok  = (addr[6:0] <= LANE_LAST);
  assign lane_target    = lane_page && lane_index_ok && (!addr[9] || (addr[8:7] == 2'd0));
  assign table_target   = (addr[13:9] == 5'b00100);

  assign enable_refused = control_target && (control_index == 3'd1) && write
                       && (wdata[3:0] != 4'd0) && bist_busy;
  assign table_refused  = table_target && bist_busy;
  assign error_now      = !(control_target || lane_target || table_target)
                       || enable_refused
                       || table_refused;

  // ---------------------------------------------------------------------------
  // Read values
  // ---------------------------------------------------------------------------

  assign status_value = {22'd0,
                         (bist_fail != 14'd0),
                         profile_overwritten,
                         bist_refused,
                         bist_done,
                         bist_busy,
                         result_empty,
                         lane_idle};

  always_comb begin
    case (control_index)
      3'd0:    control_value = ID_VALUE;
      3'd1:    control_value = {28'd0, cfg_enable};
      3'd2:    control_value = status_value;
      3'd4:    control_value = {18'd0, bist_fail};
      3'd5:    control_value = result_sets;
      default: control_value = 32'd0;
    endcase
  end

  assign lane_value = cfg_rdata[8*cfg_lane +: 8];

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  assign lane_done = (state == LANE_WAIT) && (wait_count == LANE_READ_END);

  always_comb begin
    finish = 1'b0;
    case (state)
      DECODE:     finish = error_now || control_target || (lane_target && write);
      LANE_WAIT:  finish = lane_done;
      TABLE_WAIT: finish = table_ack;
      default:    finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          wait_count <= 3'd0;
          if (finish) begin
            state <= IDLE;
          end else if (lane_target) begin
            state <= LANE_WAIT;
          end else begin
            state <= TABLE_WAIT;
          end
        end
        LANE_WAIT: begin
          wait_count <= wait_count + 3'd1;
          if (lane_done) begin
            state <= IDLE;
          end
        end
        default: begin
          if (table_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------

  // The answer copies the request toggle, so a request that the fabric reset
  // withdrew while the access ran is not answered twice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer       <= 1'b0;
      answer_error <= 1'b0;
    end else if (!fabric_reset_n) begin
      answer       <= 1'b0;
      answer_error <= 1'b0;
    end else if (finish) begin
      answer       <= request_seen;
      answer_error <= (state == DECODE) && error_now;
    end
  end

  assign finish_read = finish && !write && !((state == DECODE) && error_now);

  always_comb begin
    case (state)
      LANE_WAIT:  rdata_next = {24'd0, lane_value};
      TABLE_WAIT: rdata_next = table_rdata;
      default:    rdata_next = control_value;
    endcase
  end

  fse_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (finish_read),
    .test_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    answer_rdata <= rdata_next;
  end

  // ---------------------------------------------------------------------------
  // Control register and strobes
  // ---------------------------------------------------------------------------

  assign control_write = (state == DECODE) && control_target && write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 4'd0;
    end else if (control_write && (control_index == 3'd1) && !enable_refused) begin
      cfg_enable <= wdata[3:0];
    end
  end

  assign bist_start        = control_write && (control_index == 3'd3) && wdata[0];
  assign clear_done        = control_write && (control_index == 3'd2) && wdata[6];
  assign clear_refused     = control_write && (control_index == 3'd2) && wdata[7];
  assign clear_overwritten = control_write && (control_index == 3'd2) && wdata[8];

  // ---------------------------------------------------------------------------
  // Lane and table requests
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr    <= 1'b0;
      cfg_rd    <= 1'b0;
      table_req <= 1'b0;
    end else begin
      cfg_wr    <= (state == DECODE) && lane_target && write;
      cfg_rd    <= (state == DECODE) && lane_target && !write;
      table_req <= (state == DECODE) && table_target && !bist_busy;
    end
  end

  // The lane bus and the table take their address and data from the
  // captured registers, which hold until the next access
  assign cfg_bcast   = addr[9];
  assign cfg_lane    = addr[8:7];
  assign cfg_addr    = addr[6:0];
  assign cfg_wdata   = wdata[7:0];
  assign table_write = write;
  assign table_row   = addr[8:1];
  assign table_half  = addr[0];
  assign table_wdata = wdata;

endmodule
