// =============================================================================
// fse_jtag_tap.sv
// IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST
// =============================================================================

module fse_jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // core domain
  input  logic        core_rst_n,
  output logic        bist_request,
  input  logic [16:0] bist_status
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1F5E_0001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_MBIST     = 4'b1000;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        reset_n;
  logic        core_reset_n;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        select_idcode;
  logic        select_mbist;
  logic [16:0] status;
  logic [16:0] status_seen;
  logic        refused_here;
  logic        start_request;

  assign reset_n = trst_n || test_mode;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_mbist  = (instruction == IR_MBIST);

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // One shift register serves IDCODE (32 bits), MBIST (17 bits) and BYPASS
  // (bit 0), each shifting in tdi at its own length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_mbist) begin
        dr_shift[16:0] <= status;
      end else begin
        dr_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_mbist) begin
        dr_shift[16:0] <= {tdi, dr_shift[16:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST request and status
  // ---------------------------------------------------------------------------

  // The core's reset reaches this side at once through the synchronizer's
  // asynchronous assertion. It clears the request toggle at the next edge, so
  // a request sent before a core reset is never taken again afterwards.
  fse_reset_sync u_core_reset (
    .clk        (tck),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  fse_sync #(
    .WIDTH (17)
  ) u_status (
    .clk   (tck),
    .rst_n (reset_n),
    .d     (bist_status),
    .q     (status_seen)
  );

  assign start_request = (state == UPDATE_DR) && select_mbist && dr_shift[0];

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      bist_request <= 1'b0;
      refused_here <= 1'b0;
    end else begin
      if (!core_reset_n) begin
        bist_request <= 1'b0;
      end else if (start_request) begin
        bist_request <= !bist_request;
      end
      if (state == TEST_LOGIC_RESET) begin
        refused_here <= 1'b0;
      end else if (start_request) begin
        refused_here <= !core_reset_n;
      end
    end
  end

  // A request that the core could not see because it was in reset shows as
  // refused until the next request or a TAP reset
  assign status = {status_seen[16] || refused_here, status_seen[15:0]};

endmodule
