// =============================================================================
// fse_mbist.sv
// March C- memory BIST controller for all SRAMs
// =============================================================================

module fse_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        test_mode,

  // requests
  input  logic        ahb_start,
  input  logic        tap_request,
  input  logic        regs_idle,
  input  logic [3:0]  enable,
  input  logic [3:0]  lane_idle,
  input  logic        result_empty,

  // status
  input  logic        clear_done,
  input  logic        clear_refused,
  input  logic        clear_overwritten,
  output logic        busy,
  output logic        busy_q,
  output logic        done,
  output logic        refused,
  output logic        profile_overwritten,

  // shared memory test bus
  output logic        bist_en,
  output logic [8:0]  bist_addr,
  output logic        bist_wr,
  output logic        bist_rd,
  output logic        bist_data,
  output logic        bist_clr
);

  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] SETUP_END    = 9'd1;
  localparam logic [8:0] DRAIN_END    = 9'd3;
  localparam logic [8:0] EXIT_END     = 9'd2;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MARCH,
    DRAIN,
    EXIT
  } state_t;

  state_t      state;

  logic        tap_reset_n;
  logic        tap_seen;
  logic        tap_taken;
  logic        tap_start;
  logic        requested;
  logic        enable_clear_q;
  logic        accept;
  logic        refuse;

  logic [2:0]  element;
  logic        second_op;
  logic [8:0]  count;
  logic        count_end;
  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        op_value;

  // ---------------------------------------------------------------------------
  // TAP request handshake
  // ---------------------------------------------------------------------------

  // The TAP reset reaches this side at once through the synchronizer's
  // asynchronous assertion, so the TAP's cleared toggle is never taken for a
  // request, and it clears the taken toggle at the next edge
  fse_reset_sync u_tap_reset (
    .clk        (clk),
    .rst_n      (trst_n),
    .test_mode  (test_mode),
    .rst_sync_n (tap_reset_n)
  );

  fse_sync #(
    .WIDTH (1)
  ) u_tap_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_request),
    .q     (tap_seen)
  );

  // A TAP request is judged between register accesses, so that it never
  // meets an ENABLE write or a table access half done
  assign tap_start = (tap_seen != tap_taken) && tap_reset_n && regs_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_taken <= 1'b0;
    end else if (!tap_reset_n) begin
      tap_taken <= 1'b0;
    end else if (tap_start) begin
      tap_taken <= tap_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  // A lane reads ENABLE through its port register, so in the cycle after
  // ENABLE clears it can still take a frame start while its idle flag reads
  // idle. A run is therefore accepted only once ENABLE has been clear for two
  // cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_clear_q <= 1'b0;
    end else begin
      enable_clear_q <= (enable == 4'd0);
    end
  end

  assign requested = ahb_start || tap_start;
  assign accept    = requested
                  && (state == IDLE)
                  && (enable == 4'd0)
                  && enable_clear_q
                  && (lane_idle == 4'hF)
                  && result_empty;
  assign refuse    = requested && !accept;

  // The profile table holds nothing trusted after power-up, or after a core
  // reset that may have cut a BIST run short, so the flag starts set and only
  // software clears it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done                <= 1'b0;
      refused             <= 1'b0;
      profile_overwritten <= 1'b1;
    end else begin
      if (accept || clear_done) begin
        done <= 1'b0;
      end else if ((state == EXIT) && count_end) begin
        done <= 1'b1;
      end
      if (refuse) begin
        refused <= 1'b1;
      end else if (clear_refused) begin
        refused <= 1'b0;
      end
      if (accept) begin
        profile_overwritten <= 1'b1;
      end else if (clear_overwritten) begin
        profile_overwritten <= 1'b0;
      end
    end
  end

  assign busy = (state != IDLE);

  // The TAP synchronizes the status, so it takes busy from a flop of its own
  // rather than from the state decode, which can glitch between states.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  assign two_ops    = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);

  always_comb begin
    case (state)
      SETUP:   count_end = (count == SETUP_END);
      MARCH:   count_end = (count == LAST_ADDRESS) && (second_op || !two_ops) && (element == LAST_ELEMENT);
      DRAIN:   count_end = (count == DRAIN_END);
      default: count_end = (count == EXIT_END);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      element   <= 3'd0;
      second_op <= 1'b0;
      count     <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          count     <= 9'd0;
          element   <= 3'd0;
          second_op <= 1'b0;
          if (accept) begin
            state <= SETUP;
          end
        end
        MARCH: begin
          if (count_end) begin
            state <= DRAIN;
            count <= 9'd0;
          end else if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count     <= count + 9'd1;
            if (count == LAST_ADDRESS) begin
              element <= element + 3'd1;
            end
          end
        end
        default: begin
          if (count_end) begin
            count <= 9'd0;
            case (state)
              SETUP:   state <= MARCH;
              DRAIN:   state <= EXIT;
              default: state <= IDLE;
            endcase
          end else begin
            count <= count + 9'd1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Bus registers
  // ---------------------------------------------------------------------------

  // In a two-operation element the read comes first and expects the value
  // that the previous element wrote
  assign op_read  = (element == LAST_ELEMENT) || (two_ops && !second_op);
  assign op_value = ((element == 3'd1) || (element == 3'd3)) ? second_op
                  : ((element == 3'd2) || (element == 3'd4)) ? !second_op
                  : 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en   <= 1'b0;
      bist_wr   <= 1'b0;
      bist_rd   <= 1'b0;
      bist_clr  <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
    end else begin
      bist_en   <= (state == SETUP) || (state == MARCH) || (state == DRAIN);
      bist_wr   <= (state == MARCH) && !op_read;
      bist_rd   <= (state == MARCH) && op_read;
      bist_clr  <= accept;
      bist_addr <= descending ? (LAST_ADDRESS - count) : count;
      bist_data <= op_value;
    end
  end

endmodule
