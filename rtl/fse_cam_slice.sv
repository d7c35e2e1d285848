// =============================================================================
// fse_cam_slice.sv
// Camera port registers and skid buffer toward the lane
// =============================================================================

module fse_cam_slice (
  input  logic        clk,
  input  logic        rst_n,

  // west pins
  input  logic [15:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  input  logic        s_tuser,
  output logic        s_tready,

  // lane port
  output logic [15:0] m_tdata,
  output logic        m_tvalid,
  output logic        m_tlast,
  output logic        m_tuser,
  input  logic        m_tready
);

  localparam int SAMPLE_BITS = 18;

  logic [SAMPLE_BITS-1:0] pin_sample;
  logic                   pin_valid;
  logic                   pin_taken;
  logic                   delivered;
  logic                   ready_prev;
  logic                   last_seen;

  logic [SAMPLE_BITS-1:0] skid_first;
  logic [SAMPLE_BITS-1:0] skid_second;
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;

  logic                   pulled;
  logic                   waiting;
  logic                   fresh;
  logic                   skid_empty;
  logic                   take;
  logic                   take_skid;
  logic                   take_pin;
  logic                   push;
  logic                   delivered_next;
  logic                   owe;
  logic                   seen_next;
  logic                   row_end;
  logic                   blind_in_flight;
  logic                   pullable;
  logic                   demand;
  logic                   room;
  logic                   ready_next;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // The pins are captured every cycle, and pin_taken records whether the
  // sample was transferred at that edge. A sample that was not transferred is
  // still on the pins in the next cycle, as AXI4-Stream requires.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_taken <= 1'b0;
    end else begin
      pin_valid <= s_tvalid;
      pin_taken <= s_tready;
    end
  end

  always_ff @(posedge clk) begin
    pin_sample <= {s_tuser, s_tlast, s_tdata};
  end

  // ---------------------------------------------------------------------------
  // Offer to the lane
  // ---------------------------------------------------------------------------

  assign pulled     = pin_valid && pin_taken;
  assign waiting    = pin_valid && !pin_taken;
  assign fresh      = pin_valid && !delivered;
  assign skid_empty = (skid_count == 2'd0);

  // A sample still waiting on the pins is shown to the lane before it is
  // transferred, so that the lane can see a start of frame that it holds.
  assign m_tvalid = !skid_empty || fresh;
  assign {m_tuser, m_tlast, m_tdata} = skid_empty ? pin_sample : skid_first;

  assign take      = m_tvalid && m_tready;
  assign take_skid = take && !skid_empty;
  assign take_pin  = take && skid_empty;

  // A transferred sample that the lane does not take now is kept
  assign push = pulled && !delivered && !take_pin;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  always_comb begin
    skid_count_next = skid_count;
    if (push && !take_skid) begin
      skid_count_next = skid_count + 2'd1;
    end else if (take_skid && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_skid) begin
      skid_first <= (push && (skid_count == 2'd1)) ? pin_sample : skid_second;
    end else if (push && skid_empty) begin
      skid_first <= pin_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (skid_count_next == 2'd2)) begin
      skid_second <= pin_sample;
    end
  end

  // ---------------------------------------------------------------------------
  // Delivery bookkeeping
  // ---------------------------------------------------------------------------

  // A sample that the lane took while it was still on the pins stays marked
  // until its transfer, so that it is never offered twice.
  assign delivered_next = waiting && (delivered || take_pin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered  <= 1'b0;
      ready_prev <= 1'b0;
      last_seen  <= 1'b0;
    end else begin
      delivered  <= delivered_next;
      ready_prev <= m_tready;
      if (pin_valid) begin
        last_seen <= pin_sample[16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pin ready
  // ---------------------------------------------------------------------------

  // Whether the sample on the pins in the next cycle has been seen here
  assign seen_next = waiting && !s_tready;
  assign owe       = seen_next && delivered_next;

  // The sample after a row's last one is seen before it is transferred, and a
  // start of frame only once the lane has taken it. The port then never takes
  // a frame's first sample ahead of the lane, even after a frame that ended
  // with the source still valid. A second blind transfer in a row is made only
  // for a sink that is ready in consecutive cycles.
  assign row_end         = pin_valid ? pin_sample[16] : last_seen;
  assign blind_in_flight = s_tready && !waiting;
  assign pullable        = seen_next ? !pin_sample[17]
                                     : (!row_end && (!blind_in_flight || (m_tready && ready_prev)));

  // Transfers follow the lane's own demand, so the port stays idle through a
  // sweep and while the lane holds a start of frame.
  assign demand = m_tready || ready_prev;
  assign room   = (skid_count_next + {1'b0, s_tready}) <= 2'd1;

  assign ready_next = owe || (demand && pullable && room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= ready_next;
    end
  end

endmodule
