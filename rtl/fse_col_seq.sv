// =============================================================================
// fse_col_seq.sv
// Lane phases, frame accounting and camera flow control
// =============================================================================

module fse_col_seq #(
  parameter int STATE_UNITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_in_n,
  input  logic [1:0]  lane_id,

  // camera port
  input  logic [15:0] cam_tdata,
  input  logic        cam_tvalid,
  input  logic        cam_tlast,
  input  logic        cam_tuser,
  output logic        cam_tready,

  // road-profile port
  output logic        prof_req,
  output logic [7:0]  prof_row,
  input  logic        prof_rvalid,
  input  logic [1:0]  prof_rlane,
  input  logic [15:0] prof_rdata,

  // settings
  input  logic        enable,
  input  logic [7:0]  rows_m1,
  input  logic        bist_en,

  // sample evaluator
  output logic        take,
  output logic [15:0] take_data,
  output logic        take_last,
  output logic        frame_start,
  output logic        row_first,
  output logic [15:0] entry,
  output logic [7:0]  row_index,
  input  logic        eval_pending,

  // cost-image sweep
  output logic        sweep_req,
  output logic [8:0]  sweep_row,

  // forward pass and traceback
  output logic        vit_start,
  input  logic        vit_done,
  output logic        tb_start,
  input  logic        tb_done,
  input  logic        rec_busy,

  output logic        lane_idle
);

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    ACCUMULATE,
    DRAIN,
    DROP,
    FORWARD,
    TRACEBACK,
    MEMORY_TEST
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;

  logic        odd_cycle;
  logic        even_cycle;

  logic        sample_valid;
  logic [15:0] sample_data;
  logic        sample_last;
  logic        sample_user;
  logic        held;
  logic        hold_next;
  logic        ready_prev;
  logic        ready_next;
  logic        fresh;
  logic        present;
  logic        known;
  logic        consume;

  logic [7:0]  row_count;
  logic        row_started;
  logic [15:0] current_entry;
  logic [15:0] next_entry;
  logic [7:0]  next_row;
  logic        next_valid;
  logic        row_ready;
  logic        first_ready;
  logic        frame_last;

  logic        request;
  logic [7:0]  request_row;
  logic        reply_valid;
  logic [1:0]  reply_lane;
  logic [15:0] reply_data;
  logic        reply;
  logic        want_first;
  logic        need_valid;
  logic [7:0]  need_row;
  logic        issue;

  logic        sweep_active;
  logic        sweep_start;
  logic        sweep_last;
  logic [1:0]  test_exit_count;
  logic        test_exit;
  logic        trace_done;

  // ---------------------------------------------------------------------------
  // Cycle parity
  // ---------------------------------------------------------------------------

  // Samples are accepted on odd cycles and enter the evaluator on even ones,
  // which keeps its reads on even cycles and its writes on odd ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= !odd_cycle;
    end
  end

  assign even_cycle = !odd_cycle;

  // ---------------------------------------------------------------------------
  // Camera port register
  // ---------------------------------------------------------------------------

  // The register freezes while it holds an accepted sample that cannot go on
  // yet, and otherwise follows the port, which lets a waiting sample be seen
  // before it is accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      held         <= 1'b0;
      ready_prev   <= 1'b0;
      cam_tready   <= 1'b0;
    end else begin
      if (!hold_next) begin
        sample_valid <= cam_tvalid;
      end
      held       <= hold_next;
      ready_prev <= cam_tready;
      cam_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_next) begin
      sample_data <= cam_tdata;
      sample_last <= cam_tlast;
      sample_user <= cam_tuser;
    end
  end

  assign fresh   = sample_valid && ready_prev && !held;
  assign present = fresh || held;

  // A sample shown while tready was low stays on the port until accepted
  assign known = sample_valid && !ready_prev && !held;

  // ---------------------------------------------------------------------------
  // Sample decision
  // ---------------------------------------------------------------------------

  assign row_ready   = row_started || (next_valid && (next_row == row_count));
  assign first_ready = next_valid && (next_row == 8'd0);

  always_comb begin
    consume = 1'b0;
    take    = 1'b0;
    if (even_cycle && present) begin
      case (phase)
        ACCUMULATE: begin
          if (!enable) begin
            consume = 1'b1;
          end else if (!sample_user && row_ready) begin
            consume = 1'b1;
            take    = 1'b1;
          end
        end
        IDLE: begin
          if (!(sample_user && enable)) begin
            consume = 1'b1;
          end else if (first_ready) begin
            consume = 1'b1;
            take    = 1'b1;
          end
        end
        default: begin
          consume = !(sample_user && enable);
        end
      endcase
    end
  end

  // A take outside the accumulate phase can only open a frame. The row and
  // entry selects follow from the phase alone, which keeps the sample
  // decision off the evaluator's first stage.
  assign hold_next   = present && !consume;
  assign frame_start = (phase != ACCUMULATE);
  assign row_first   = frame_start || !row_started;
  assign row_index   = frame_start ? 8'd0 : row_count;
  assign entry       = row_first ? next_entry : current_entry;
  assign take_data   = sample_data;
  assign take_last   = sample_last;
  assign frame_last  = take && sample_last && (row_index == rows_m1);

  // ---------------------------------------------------------------------------
  // Row accounting
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count   <= 8'd0;
      row_started <= 1'b0;
    end else if (take) begin
      if (sample_last) begin
        row_count   <= row_index + 8'd1;
        row_started <= 1'b0;
      end else begin
        row_count   <= row_index;
        row_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && row_first) begin
      current_entry <= next_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------

  assign sweep_last = sweep_active && (sweep_row == 9'd511);
  assign test_exit  = !bist_en && (test_exit_count == 2'd2);

  always_comb begin
    phase_next = phase;
    case (phase)
      SWEEP: begin
        if (bist_en) begin
          phase_next = MEMORY_TEST;
        end else if (sweep_last) begin
          phase_next = IDLE;
        end
      end
      IDLE: begin
        if (bist_en) begin
          phase_next = MEMORY_TEST;
        end else if (frame_last) begin
          phase_next = DRAIN;
        end else if (take) begin
          phase_next = ACCUMULATE;
        end
      end
      ACCUMULATE: begin
        if (!enable || (even_cycle && present && sample_user)) begin
          phase_next = DROP;
        end else if (frame_last) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!eval_pending) begin
          phase_next = FORWARD;
        end
      end
      DROP: begin
        if (!eval_pending) begin
          phase_next = SWEEP;
        end
      end
      FORWARD: begin
        if (vit_done) begin
          phase_next = TRACEBACK;
        end
      end
      TRACEBACK: begin
        if (trace_done && !sweep_active && !rec_busy) begin
          phase_next = IDLE;
        end
      end
      MEMORY_TEST: begin
        if (test_exit) begin
          phase_next = SWEEP;
        end
      end
      default: begin
        phase_next = SWEEP;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= SWEEP;
      lane_idle <= 1'b0;
    end else begin
      phase     <= phase_next;
      lane_idle <= (phase_next == IDLE);
    end
  end

  assign vit_start = (phase == DRAIN) && !eval_pending;
  assign tb_start  = (phase == FORWARD) && vit_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_done <= 1'b0;
    end else if (tb_start) begin
      trace_done <= 1'b0;
    end else if (tb_done) begin
      trace_done <= 1'b1;
    end
  end

  // The datasheet's idle cycles around A_BIST_EN end two cycles after the
  // test enable falls, so the sweep starts after them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_exit_count <= 2'd0;
    end else if (phase != MEMORY_TEST || bist_en) begin
      test_exit_count <= 2'd0;
    end else if (!test_exit) begin
      test_exit_count <= test_exit_count + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Camera ready
  // ---------------------------------------------------------------------------

  // Within a frame every odd cycle is offered. Outside one only a sample
  // already seen on the port is accepted, so that a start of frame is never
  // taken before the lane can open the frame.
  logic accept_open;
  logic accept_seen;

  assign accept_open = (phase_next == ACCUMULATE);
  assign accept_seen = known
                    && (phase_next != SWEEP)
                    && !sweep_active
                    && (!sample_user || !enable || ((phase_next == IDLE) && first_ready));
  assign ready_next  = even_cycle && !hold_next && (accept_open || accept_seen);

  // ---------------------------------------------------------------------------
  // Road-profile requests
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= prof_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    reply_lane <= prof_rlane;
    reply_data <= prof_rdata;
  end

  assign reply      = reply_valid && (reply_lane == lane_id) && request;
  assign want_first = enable
                   && sample_user
                   && (held || sample_valid)
                   && (phase != ACCUMULATE)
                   && (phase != MEMORY_TEST);

  // Row y+1 is fetched while row y streams, row 0 once a start of frame waits
  always_comb begin
    if (phase == ACCUMULATE) begin
      need_valid = !row_started || (row_count != rows_m1);
      need_row   = row_started ? row_count + 8'd1 : row_count;
    end else begin
      need_valid = want_first;
      need_row   = 8'd0;
    end
  end

  assign issue = !request && need_valid && !(next_valid && (next_row == need_row));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      request_row <= 8'd0;
    end else if (issue) begin
      request     <= 1'b1;
      request_row <= need_row;
    end else if (reply) begin
      request     <= 1'b0;
    end
  end

  assign prof_req = request;
  assign prof_row = request_row;

  // An entry left over from a dropped frame or a withdrawn start is discarded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (reply) begin
      next_valid <= 1'b1;
    end else if (take && row_first) begin
      next_valid <= 1'b0;
    end else if ((phase != ACCUMULATE) && !want_first) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reply) begin
      next_entry <= reply_data;
      next_row   <= request_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  assign sweep_start = ((phase == DROP) && !eval_pending)
                    || ((phase == MEMORY_TEST) && test_exit)
                    || ((STATE_UNITS > 4) && tb_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row    <= 9'd0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_row    <= 9'd0;
    end else if (bist_en || sweep_last) begin
      sweep_active <= 1'b0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 9'd1;
    end
  end

  assign sweep_req = sweep_active;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_take_even: assert property (
    @(posedge clk) disable iff (!rst_n || !rst_in_n)
    take |-> even_cycle
  );

endmodule
