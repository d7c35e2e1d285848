// =============================================================================
// fse_cost_image.sv
// Two-bank cost image and its access mux
// =============================================================================

module fse_cost_image (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_in_n,

  // sample evaluator, one access a cycle
  input  logic        eval_req,
  input  logic        eval_we,
  input  logic [9:0]  eval_word,
  input  logic [1:0]  eval_field,
  input  logic [15:0] eval_wdata,

  // forward pass, one port per bank, writes clear the word
  input  logic [1:0]  vit_req,
  input  logic [1:0]  vit_we,
  input  logic [8:0]  vit_row0,
  input  logic [8:0]  vit_row1,

  // sweep, both banks cleared together
  input  logic        sweep_req,
  input  logic [8:0]  sweep_row,

  output logic [63:0] rdata0,
  output logic [63:0] rdata1,

  // memory test
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic        bist_data,
  input  logic        bist_clr,
  output logic [1:0]  bist_fail
);

  logic [63:0] eval_data;
  logic [63:0] eval_mask;
  logic [8:0]  vit_row [2];
  logic [63:0] bank_rdata [2];

  assign eval_data  = {4{eval_wdata}};
  assign eval_mask  = 64'hFFFF << {eval_field, 4'd0};
  assign vit_row[0] = vit_row0;
  assign vit_row[1] = vit_row1;
  assign rdata0     = bank_rdata[0];
  assign rdata1     = bank_rdata[1];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic        clear;
    logic        eval_hit;
    logic        req;
    logic        we;
    logic [8:0]  row;
    logic [63:0] wdata;
    logic [63:0] wmask;

    // Access select. The three sources are never active in the same cycle,
    // so the sweep and the forward pass simply take precedence.
    assign clear    = sweep_req || (vit_req[k] && vit_we[k]);
    assign eval_hit = eval_req && (eval_word[0] == 1'(k));
    assign req      = sweep_req || vit_req[k] || eval_hit;
    assign we       = sweep_req || (vit_req[k] ? vit_we[k] : eval_we);
    assign wdata    = clear ? 64'd0 : eval_data;
    assign wmask    = clear ? {64{1'b1}} : eval_mask;

    always_comb begin
      if (sweep_req) begin
        row = sweep_row;
      end else if (vit_req[k]) begin
        row = vit_row[k];
      end else begin
        row = eval_word[9:1];
      end
    end

    fse_sram_512x64 u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .rst_in_n  (rst_in_n),
      .req       (req),
      .we        (we),
      .addr      (row),
      .wdata     (wdata),
      .wmask     (wmask),
      .rdata     (bank_rdata[k]),
      .bist_en   (bist_en),
      .bist_addr (bist_addr),
      .bist_wr   (bist_wr),
      .bist_rd   (bist_rd),
      .bist_data (bist_data),
      .bist_clr  (bist_clr),
      .bist_fail (bist_fail[k])
    );
  end

endmodule
