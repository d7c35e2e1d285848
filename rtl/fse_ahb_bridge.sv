// =============================================================================
// fse_ahb_bridge.sv
// AHB-Lite slave on hclk, request handshake to the core
// =============================================================================

module fse_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,

  // south pins
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core domain
  input  logic        core_rst_n,
  output logic        request,
  output logic [13:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        answer,
  input  logic [31:0] answer_rdata,
  input  logic        answer_error
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        reset_n;
  logic        core_reset_n;
  logic        core_down;
  logic        core_live;
  logic        answer_seen;
  logic        start;
  logic        legal;
  logic        launch;
  logic        done;
  logic        hold_clock;
  logic        data_clock;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // hresetn reaches these flops directly, so a transfer in the first cycle
  // after its release is taken
  assign reset_n = hresetn || test_mode;

  // The core's reset is seen here at once through the synchronizer's
  // asynchronous assertion, which blocks the answer before the core's cleared
  // toggle can reach this side. The state machine acts only on the two-flop
  // copy, so it never samples a reset that changes close to its edge.
  fse_reset_sync u_core_reset (
    .clk        (hclk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  // The copy starts from the core being up, so that a transfer in the first
  // cycle after hresetn is served when the core is running
  fse_sync #(
    .WIDTH (1)
  ) u_core_down (
    .clk   (hclk),
    .rst_n (reset_n),
    .d     (!core_reset_n),
    .q     (core_down)
  );

  assign core_live = !core_down;

  // ---------------------------------------------------------------------------
  // Answer synchronizer
  // ---------------------------------------------------------------------------

  fse_sync #(
    .WIDTH (1)
  ) u_answer (
    .clk   (hclk),
    .rst_n (reset_n),
    .d     (answer),
    .q     (answer_seen)
  );

  // The request is answered when the core's toggle has followed this one
  assign done = (state == WAIT) && (answer_seen == request) && core_reset_n;

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  assign start  = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign legal  = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0) && core_live;
  assign launch = (state == DATA) && core_live;

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_SECOND: begin
        if (start) begin
          state_next = legal ? DATA : ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      DATA: begin
        state_next = launch ? WAIT : ERROR_FIRST;
      end
      WAIT: begin
        if (!core_live) begin
          state_next = ERROR_FIRST;
        end else if (done) begin
          state_next = answer_error ? ERROR_FIRST : IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge reset_n) begin
    if (!reset_n) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= state_next;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      ahb_hresp     <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  // The toggle is cleared while the core is in reset, which the core side
  // also does, so both sides agree when the core comes back
  always_ff @(posedge hclk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (!core_reset_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= !request;
    end
  end

  // ---------------------------------------------------------------------------
  // Held address and data
  // ---------------------------------------------------------------------------

  // Held without reset until the core has answered
  fse_clock_gate u_hold_gate (
    .clk     (hclk),
    .enable  (start && legal && (state_next == DATA)),
    .test_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    request_addr  <= ahb_haddr[15:2];
    request_write <= ahb_hwrite;
  end

  fse_clock_gate u_data_gate (
    .clk     (hclk),
    .enable  (state == DATA),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    request_wdata <= ahb_hwdata;
  end

  // Read data is taken from the core's held register once its toggle is seen
  always_ff @(posedge hclk) begin
    if (done) begin
      ahb_hrdata <= answer_rdata;
    end
  end

endmodule
