// =============================================================================
// fse_sample_eval.sv
// Sample scoring and cost-image accumulation
// =============================================================================

module fse_sample_eval (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_in_n,
  input  logic         scan_en,

  // sample taken into the frame, on even cycles only
  input  logic         take,
  input  logic [15:0]  take_data,
  input  logic         take_last,
  input  logic         frame_start,
  input  logic         row_first,
  input  logic [15:0]  entry,
  input  logic [7:0]   row_index,

  // settings
  input  logic [127:0] ground_table,
  input  logic [255:0] obstacle_table,
  input  logic [1:0]   col_shift,
  input  logic [1:0]   bin_shift,

  // cost image
  output logic         cim_req,
  output logic         cim_we,
  output logic [9:0]   cim_word,
  output logic [1:0]   cim_field,
  output logic [15:0]  cim_wdata,
  input  logic [63:0]  cim_rdata0,
  input  logic [63:0]  cim_rdata1,

  output logic         pending,

  // bin-to-row table
  output logic [511:0] row_table,
  output logic [63:0]  row_valid
);

  // ---------------------------------------------------------------------------
  // Column counter
  // ---------------------------------------------------------------------------

  logic [9:0] sample_index;
  logic [9:0] index_used;
  logic [8:0] column_wide;
  logic       column_ok;

  // Bit 9 marks a sample past position 511, which is beyond column 63 at
  // every COL_SHIFT, so the count saturates there.
  assign index_used  = frame_start ? 10'd0 : sample_index;
  assign column_wide = index_used[8:0] >> col_shift;
  assign column_ok   = !index_used[9] && (column_wide[8:6] == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 10'd0;
    end else if (take) begin
      if (take_last) begin
        sample_index <= 10'd0;
      end else if (!index_used[9]) begin
        sample_index <= index_used + 10'd1;
      end else begin
        sample_index <= index_used;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Residual and bin
  // ---------------------------------------------------------------------------

  logic [11:0] disparity;
  logic [3:0]  confidence;
  logic [9:0]  ground;
  logic [7:0]  disparity_scaled;
  logic [5:0]  bin_far;
  logic [5:0]  bin;

  assign disparity        = take_data[15:4];
  assign confidence       = take_data[3:0];
  assign ground           = entry[15:6];
  assign disparity_scaled = disparity[11:4] >> bin_shift;
  assign bin_far          = (disparity_scaled[7:6] != 2'd0) ? 6'd63 : disparity_scaled[5:0];
  assign bin              = ~bin_far;

  logic               s1_valid;
  logic signed [10:0] s1_residual;
  logic [2:0]         s1_tolerance;
  logic [3:0]         s1_confidence;
  logic [9:0]         s1_word;
  logic [1:0]         s1_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take && column_ok && (confidence != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    s1_residual   <= $signed({1'b0, disparity[11:2]}) - $signed({1'b0, ground});
    s1_tolerance  <= entry[2:0];
    s1_confidence <= confidence;
    s1_word       <= {column_wide[5:0], bin[5:2]};
    s1_field      <= bin[1:0];
  end

  // ---------------------------------------------------------------------------
  // Likelihood index
  // ---------------------------------------------------------------------------

  logic [9:0] magnitude;
  logic [9:0] magnitude_shifted;
  logic [3:0] table_index;
  logic       nearer;

  assign magnitude         = s1_residual[10] ? 10'(-s1_residual) : s1_residual[9:0];
  assign magnitude_shifted = magnitude >> s1_tolerance;
  assign table_index       = (magnitude_shifted[9:4] != 6'd0) ? 4'd15 : magnitude_shifted[3:0];
  assign nearer            = !s1_residual[10] && (s1_residual != 11'sd0);

  logic       s2_valid;
  logic [3:0] s2_index;
  logic       s2_nearer;
  logic [3:0] s2_confidence;
  logic [9:0] s2_word;
  logic [1:0] s2_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_index      <= table_index;
    s2_nearer     <= nearer;
    s2_confidence <= s1_confidence;
    s2_word       <= s1_word;
    s2_field      <= s1_field;
  end

  // ---------------------------------------------------------------------------
  // Table lookup
  // ---------------------------------------------------------------------------

  logic [7:0] ground_likelihood;
  logic [7:0] obstacle_likelihood;

  assign ground_likelihood   = ground_table[{s2_index, 3'd0} +: 8];
  assign obstacle_likelihood = obstacle_table[{s2_nearer, s2_index, 3'd0} +: 8];

  logic       s3_valid;
  logic [7:0] s3_ground_likelihood;
  logic [7:0] s3_obstacle_likelihood;
  logic [3:0] s3_confidence;
  logic [9:0] s3_word;
  logic [1:0] s3_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_ground_likelihood   <= ground_likelihood;
    s3_obstacle_likelihood <= obstacle_likelihood;
    s3_confidence          <= s2_confidence;
    s3_word                <= s2_word;
    s3_field               <= s2_field;
  end

  // ---------------------------------------------------------------------------
  // Confidence weighting and forwarding
  // ---------------------------------------------------------------------------

  logic [4:0]  weight;
  logic [11:0] ground_product;
  logic [11:0] obstacle_product;

  assign weight           = {1'b0, s3_confidence} + 5'd1;
  assign ground_product   = s3_ground_likelihood * weight;
  assign obstacle_product = s3_obstacle_likelihood * weight;

  logic        write_pending;
  logic [9:0]  write_word;
  logic [1:0]  write_field;
  logic [15:0] write_entry;

  logic       s4_valid;
  logic       s4_forward;
  logic [7:0] s4_ground_cost;
  logic [7:0] s4_obstacle_cost;
  logic [9:0] s4_word;
  logic [1:0] s4_field;

  // The previous sample writes in this cycle, after this sample's read, so a
  // hit on the same entry takes the pending sum instead of the stale word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid   <= 1'b0;
      s4_forward <= 1'b0;
    end else begin
      s4_valid   <= s3_valid;
      s4_forward <= s3_valid && write_pending && (s3_word == write_word) && (s3_field == write_field);
    end
  end

  always_ff @(posedge clk) begin
    s4_ground_cost   <= ground_product[11:4];
    s4_obstacle_cost <= obstacle_product[11:4];
    s4_word          <= s3_word;
    s4_field         <= s3_field;
  end

  // ---------------------------------------------------------------------------
  // Saturating sums
  // ---------------------------------------------------------------------------

  logic [63:0] bank_word;
  logic [15:0] stored_entry;
  logic [15:0] base_entry;
  logic [8:0]  ground_sum;
  logic [8:0]  obstacle_sum;
  logic [7:0]  ground_new;
  logic [7:0]  obstacle_new;

  assign bank_word    = s4_word[0] ? cim_rdata1 : cim_rdata0;
  assign stored_entry = bank_word[{s4_field, 4'd0} +: 16];
  assign base_entry   = s4_forward ? write_entry : stored_entry;
  assign ground_sum   = {1'b0, base_entry[7:0]} + {1'b0, s4_ground_cost};
  assign obstacle_sum = {1'b0, base_entry[15:8]} + {1'b0, s4_obstacle_cost};
  assign ground_new   = ground_sum[8] ? 8'hFF : ground_sum[7:0];
  assign obstacle_new = obstacle_sum[8] ? 8'hFF : obstacle_sum[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= s4_valid;
    end
  end

  // Held after the write so that the next sample can still forward from it
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      write_entry <= {obstacle_new, ground_new};
      write_word  <= s4_word;
      write_field <= s4_field;
    end
  end

  // ---------------------------------------------------------------------------
  // Cost-image port
  // ---------------------------------------------------------------------------

  // A sample reads from stage 2 on an even cycle and writes three cycles
  // later on an odd one, so the two never meet.
  assign cim_req   = s2_valid || write_pending;
  assign cim_we    = write_pending;
  assign cim_word  = write_pending ? write_word : s2_word;
  assign cim_field = write_field;
  assign cim_wdata = write_entry;

  assign pending = s1_valid || s2_valid || s3_valid || s4_valid || write_pending;

  // ---------------------------------------------------------------------------
  // Bin-to-row table
  // ---------------------------------------------------------------------------

  logic [7:0] ground_scaled;
  logic [5:0] row_bin_far;

  assign ground_scaled = entry[15:8] >> bin_shift;
  assign row_bin_far   = (ground_scaled[7:6] != 2'd0) ? 6'd63 : ground_scaled[5:0];

  logic       table_write;
  logic       table_clear;
  logic [5:0] table_bin;
  logic [7:0] table_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_clear <= 1'b0;
    end else begin
      table_write <= take && row_first;
      table_clear <= take && frame_start;
    end
  end

  always_ff @(posedge clk) begin
    table_bin <= ~row_bin_far;
    table_row <= row_index;
  end

  // Row entries, one gate each
  for (genvar b = 0; b < 64; b++) begin : g_row
    logic       gated_clk;
    logic [7:0] row;

    fse_clock_gate u_gate (
      .clk     (clk),
      .enable  (table_write && (table_bin == 6'(b))),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= table_row;
    end

    assign row_table[8*b +: 8] = row;
  end

  // Valid bits
  logic        valid_clk;
  logic [63:0] valid_set;

  assign valid_set = table_write ? (64'd1 << table_bin) : 64'd0;

  // The gate also opens during reset, so that the bits clear even in a
  // simulation whose reset is low from time zero, with no falling edge.
  fse_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (table_write || table_clear || !rst_n),
    .test_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 64'd0;
    end else if (table_clear) begin
      row_valid <= valid_set;
    end else begin
      row_valid <= row_valid | valid_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_read_write_apart: assert property (
    @(posedge clk) disable iff (!rst_n || !rst_in_n)
    !(s2_valid && write_pending)
  );

endmodule
