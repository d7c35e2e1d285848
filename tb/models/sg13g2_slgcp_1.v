// =============================================================================
// sg13g2_slgcp_1.v
// Behavioural clock gate cell for simulation
// =============================================================================

// The kit's own model builds its latch from a UDP, which Verilator rejects.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
