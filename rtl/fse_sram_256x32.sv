// =============================================================================
// fse_sram_256x32.sv
// 256 x 32 single-port SRAM with BIST collar
// =============================================================================

module fse_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_in_n,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic        bist_data,
  input  logic        bist_clr,
  output logic        bist_fail
);

  logic        bist_mode;
  logic        bist_mode_prev;
  logic        quiet;
  logic        macro_men;
  logic        macro_bist_men;
  logic [31:0] macro_dout;
  logic        check_next;
  logic        check_late;
  logic        expect_next;
  logic        expect_late;

  // ---------------------------------------------------------------------------
  // Test-mode select
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode      <= 1'b0;
      bist_mode_prev <= 1'b0;
    end else begin
      bist_mode      <= bist_en;
      bist_mode_prev <= bist_mode;
    end
  end

  // The macro takes no access one cycle before and one cycle after A_BIST_EN
  // changes, so both enables are held low around the change.
  assign quiet          = (bist_en != bist_mode) || (bist_mode != bist_mode_prev);
  assign macro_men      = req && !quiet;
  // Addresses 256 to 511 of the march have no word here and are skipped
  assign macro_bist_men = (bist_wr || bist_rd) && bist_mode && !quiet && !bist_addr[8];

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (we),
    .A_REN       (!we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wr),
    .A_BIST_REN  (bist_rd),
    .A_BIST_ADDR (bist_addr[7:0]),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read data register placed at the macro pins, no logic in front of it
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_next <= 1'b0;
      check_late <= 1'b0;
    end else begin
      check_next <= macro_bist_men && bist_rd && !bist_wr;
      check_late <= check_next;
    end
  end

  always_ff @(posedge clk) begin
    expect_next <= bist_data;
    expect_late <= expect_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clr) begin
      bist_fail <= 1'b0;
    end else if (check_late && (rdata != {32{expect_late}})) begin
      bist_fail <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_bist_en_quiet: assert property (
    @(posedge clk) disable iff (!rst_n || !rst_in_n)
    (bist_mode != bist_mode_prev) |->
      (!macro_men && !macro_bist_men && !$past(macro_men) && !$past(macro_bist_men))
  );

endmodule
