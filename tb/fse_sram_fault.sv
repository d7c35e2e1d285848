// =============================================================================
// fse_sram_fault.sv
// Stuck-at-0 cell in every SRAM model, for the BIST run over faulty SRAMs
// =============================================================================

// Bound into the kit's SRAM model: while fse_tb.sram_fault is set, the cell
// at word 3, bit 0 of every SRAM reads 0 whatever was written, a stuck-at-0
// fault that the BIST's march finds. The model writes on the rising edge, so
// the cell is cleared at each falling edge. The main bench never reaches into
// the design, so this file is compiled only into the extra bench that runs
// +test=bist +sram_fault_run.
module fse_tb_sram_fault (
  input logic clk
);
  always @(negedge clk) begin
    if (fse_tb.sram_fault) begin
      SRAM_1P_behavioral_bm_bist.memory[3][0] = 1'b0;
    end
  end
endmodule

bind SRAM_1P_behavioral_bm_bist fse_tb_sram_fault u_sram_fault (.clk(CLK_MUX));
