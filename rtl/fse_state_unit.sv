// =============================================================================
// fse_state_unit.sv
// Viterbi state unit: predecessor minimum, jump, path cost
// =============================================================================

module fse_state_unit (
  input  logic         clk,

  // predecessor path costs at offsets -4..+4, entry o+4 at [15*(o+4) +: 15]
  input  logic [134:0] window,
  // TRANS[band][0..4] of the bin's band
  input  logic [39:0]  trans,

  // with the window minimum
  input  logic [13:0]  data_cost,
  input  logic [7:0]   jump_cost,

  // one cycle later
  input  logic [14:0]  prev_min,

  output logic [14:0]  path_cost,
  output logic [3:0]   code
);

  logic [15:0] candidate [9];
  logic [15:0] third_value [3];
  logic [1:0]  third_index [3];
  logic [15:0] window_min;
  logic [15:0] window_sum;
  logic [3:0]  window_code;
  logic [17:0] window_pick;
  logic [1:0]  pick_index;
  logic [14:0] jump_path;
  logic [7:0]  jump_held;
  logic [15:0] excess;
  logic [14:0] window_path;
  logic        take_jump;

  // Index and value of the lowest of three, ties to the first
  function automatic logic [17:0] lowest_of_three(
    input logic [15:0] first,
    input logic [15:0] second,
    input logic [15:0] third
  );
    logic second_below_first;
    logic third_below_first;
    logic third_below_second;

    second_below_first = second < first;
    third_below_first  = third < first;
    third_below_second = third < second;

    if (!second_below_first && !third_below_first) begin
      return {2'd0, first};
    end
    if (second_below_first && !third_below_second) begin
      return {2'd1, second};
    end
    return {2'd2, third};
  endfunction

  // ---------------------------------------------------------------------------
  // Window candidates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int o = 0; o < 9; o++) begin
      candidate[o] <= {1'b0, window[15*o +: 15]} + {8'd0, trans[8*((o < 4) ? 4 - o : o - 4) +: 8]};
    end
  end

  // ---------------------------------------------------------------------------
  // Minimum of each third
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      {third_index[t], third_value[t]} <= lowest_of_three(candidate[3*t], candidate[3*t+1], candidate[3*t+2]);
    end
  end

  // ---------------------------------------------------------------------------
  // Window minimum and data cost
  // ---------------------------------------------------------------------------

  // The data cost is added here, so that the previous minimum, which arrives
  // last, meets only two parallel subtractions and an 8-bit compare.
  assign window_pick = lowest_of_three(third_value[0], third_value[1], third_value[2]);
  assign pick_index  = (window_pick[17:16] == 2'd2) ? third_index[2]
                     : (window_pick[17:16] == 2'd1) ? third_index[1]
                     : third_index[0];

  always_ff @(posedge clk) begin
    window_min  <= window_pick[15:0];
    window_sum  <= window_pick[15:0] + {2'd0, data_cost};
    window_code <= 4'd3 * {2'd0, window_pick[17:16]} + {2'd0, pick_index};
    jump_path   <= {1'b0, data_cost} + {7'd0, jump_cost};
    jump_held   <= jump_cost;
  end

  // ---------------------------------------------------------------------------
  // Jump and path cost
  // ---------------------------------------------------------------------------

  // Every predecessor holds at least the previous minimum, so the excess is
  // never negative and a window path that wins stays within 15 bits.
  assign excess      = window_min - {1'b0, prev_min};
  assign window_path = 15'(window_sum - {1'b0, prev_min});
  assign take_jump   = excess > {8'd0, jump_held};

  always_ff @(posedge clk) begin
    path_cost <= take_jump ? jump_path : window_path;
    code      <= take_jump ? 4'd9 : window_code;
  end

endmodule
