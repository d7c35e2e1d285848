// =============================================================================
// fse_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// =============================================================================

module fse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta    <= 1'b0;
      settled <= 1'b0;
    end else begin
      meta    <= 1'b1;
      settled <= meta;
    end
  end

  // Held inactive in test mode so that scan controls every flop
  assign rst_sync_n = settled || test_mode;

endmodule
