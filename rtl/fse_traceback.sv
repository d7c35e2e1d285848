// =============================================================================
// fse_traceback.sv
// Backpointer store and traceback walk to lane records
// =============================================================================

module fse_traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_in_n,
  input  logic         scan_en,

  // backpointer writes from the forward pass
  input  logic         bp_we,
  input  logic [7:0]   bp_addr,
  input  logic [63:0]  bp_wdata,

  input  logic         start,
  output logic         busy,
  output logic         done,

  input  logic [383:0] min_bins,
  input  logic [511:0] row_table,
  input  logic [63:0]  row_valid,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [20:0]  rec_data,

  // memory test
  input  logic         bist_en,
  input  logic [8:0]   bist_addr,
  input  logic         bist_wr,
  input  logic         bist_rd,
  input  logic         bist_data,
  input  logic         bist_clr,
  output logic         bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    NEXT,
    LAST,
    DRAIN
  } walk_state_t;

  walk_state_t state;
  logic [5:0]  walk_column;
  logic [5:0]  previous_column;
  logic [5:0]  walk_bin;
  logic        emit_owed;
  logic        record_free;
  logic        record_load;
  logic        advance;
  logic        record_clk;
  logic [63:0] bp_rdata;
  logic [3:0]  code;
  logic [5:0]  jump_bin;
  logic [5:0]  next_bin;
  logic        record_row_valid;
  logic [7:0]  record_row;

  // ---------------------------------------------------------------------------
  // Backpointer SRAM
  // ---------------------------------------------------------------------------

  // The forward pass and the walk never overlap, so its writes simply win.
  fse_sram_256x64 u_backpointers (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_in_n  (rst_in_n),
    .req       (bp_we || (state == READ)),
    .we        (bp_we),
    .addr      (bp_we ? bp_addr : {walk_column, walk_bin[5:4]}),
    .wdata     (bp_wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (bp_rdata),
    .bist_en   (bist_en),
    .bist_addr (bist_addr),
    .bist_wr   (bist_wr),
    .bist_rd   (bist_rd),
    .bist_data (bist_data),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------

  assign code     = bp_rdata[4*walk_bin[3:0] +: 4];
  assign previous_column = walk_column - 6'd1;
  assign jump_bin        = min_bins[6*previous_column +: 6];
  assign next_bin = (code == 4'd9) ? jump_bin : walk_bin + 6'(code) - 6'd4;

  assign record_free = !rec_valid || rec_ready;
  assign record_load = emit_owed && record_free
                       && ((state == READ) || (state == WAIT) || (state == NEXT) || (state == LAST));

  // A column moves on only once its own record has left, otherwise the
  // word is read again, since the read data is not held.
  assign advance = (state == NEXT) && (!emit_owed || record_free);
  assign busy    = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      walk_column <= 6'd0;
      walk_bin    <= 6'd0;
      emit_owed   <= 1'b0;
      done        <= 1'b0;
    end else begin
      done <= (state == DRAIN) && rec_valid && rec_ready;

      if (record_load) begin
        emit_owed <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state       <= READ;
            walk_column <= 6'd63;
            walk_bin    <= min_bins[383:378];
            emit_owed   <= 1'b1;
          end
        end

        READ: begin
          state <= WAIT;
        end

        WAIT: begin
          state <= NEXT;
        end

        NEXT: begin
          if (advance) begin
            state       <= (walk_column == 6'd1) ? LAST : READ;
            walk_column <= walk_column - 6'd1;
            walk_bin    <= next_bin;
            emit_owed   <= 1'b1;
          end else begin
            state <= READ;
          end
        end

        LAST: begin
          if (record_load) begin
            state <= DRAIN;
          end
        end

        default: begin
          if (rec_valid && rec_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------

  assign record_row_valid = row_valid[walk_bin];
  assign record_row       = record_row_valid ? row_table[8*walk_bin +: 8] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (record_load) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  fse_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (record_load),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= {walk_column, walk_bin, record_row, record_row_valid};
  end

endmodule
