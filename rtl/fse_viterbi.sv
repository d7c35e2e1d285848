// =============================================================================
// fse_viterbi.sv
// Viterbi forward pass over the 64 stixel columns
// =============================================================================

module fse_viterbi #(
  parameter int STATE_UNITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_in_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         busy,
  output logic         done,

  // TRANS[band][k] at byte 6*band+k, JUMP[band] at byte 6*band+5
  input  logic [191:0] trans_cfg,

  // cost image, one port per bank, a write clears the word
  output logic [1:0]   cim_req,
  output logic [1:0]   cim_we,
  output logic [8:0]   cim_row0,
  output logic [8:0]   cim_row1,
  input  logic [63:0]  cim_rdata0,
  input  logic [63:0]  cim_rdata1,

  // backpointers, 16 codes a word
  output logic         bp_we,
  output logic [7:0]   bp_addr,
  output logic [63:0]  bp_wdata,

  // MINBIN[c] at [6c+5:6c]
  output logic [383:0] min_bins
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int UNITS       = STATE_UNITS;
  localparam int GROUPS      = (64 + UNITS - 1) / UNITS;
  // A column's first jump compare (stage 4) must see the minimum that the
  // previous column's last group settles in stage 6, two cycles on.
  localparam int PERIOD      = GROUPS + 2;
  localparam int BLOCK       = (UNITS > 4) ? 8 : 4;
  localparam int BLOCKS      = 64 / BLOCK;
  localparam int REACH       = (4 + UNITS - 1) / UNITS;
  localparam int WINDOW      = UNITS + 8;
  localparam int STEP_BITS   = $clog2(PERIOD);
  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam int OFFSET_BITS = $clog2(BLOCK);
  localparam int BLOCK_BITS  = $clog2(BLOCKS + 1);
  localparam int FETCH_BITS  = $clog2(BLOCKS);
  localparam int LOW_TERMS   = (UNITS > 4) ? 4 : UNITS;
  localparam bit CLEARING    = UNITS <= 4;
  localparam bit ALIGNED     = UNITS == BLOCK;
  localparam bit STRADDLING  = (BLOCK % UNITS) != 0;

  // Never reached by a real path cost plus a transition, so a padded
  // predecessor never wins the window.
  localparam logic [14:0] COST_PAD = 15'h7fff;

  // ---------------------------------------------------------------------------
  // Pass control
  // ---------------------------------------------------------------------------

  logic                  datapath_clk;
  logic                  read_active;
  logic [STEP_BITS-1:0]  read_step;
  logic [5:0]            read_column;
  logic                  read_wrap;
  logic                  pass_begin;
  logic                  issue_active;
  logic [STEP_BITS-1:0]  issue_step;
  logic [5:0]            issue_column;
  logic                  issue_wrap;
  logic                  issue_valid;
  logic                  first_column;
  logic [5:0]            back_column;
  logic                  pass_end;

  logic [6:2]            stage_valid;
  logic [GROUP_BITS-1:0] stage_group [2:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= pass_end;
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (pass_end) begin
        busy <= 1'b0;
      end
    end
  end

  // Stage registers run only during a pass
  fse_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (busy),
    .test_en (scan_en),
    .gclk    (datapath_clk)
  );

  // ---------------------------------------------------------------------------
  // Read schedule
  // ---------------------------------------------------------------------------

  // The read timer runs four cycles ahead of the issue timer, so that a
  // block's data sits in its register when the first group using it issues.
  logic                  fetch;
  logic [FETCH_BITS-1:0] fetch_block;
  logic [8:0]            fetch_row;

  assign read_wrap  = read_step == STEP_BITS'(PERIOD - 1);
  assign pass_begin = read_active && (read_step == '0) && (read_column == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step   <= '0;
      read_column <= 6'd0;
    end else if (start && !busy) begin
      read_active <= 1'b1;
      read_step   <= '0;
      read_column <= 6'd0;
    end else if (read_active) begin
      if (read_wrap) begin
        read_step   <= '0;
        read_column <= read_column + 6'd1;
        read_active <= read_column != 6'd63;
      end else begin
        read_step <= read_step + 1'b1;
      end
    end
  end

  if (ALIGNED) begin : g_fetch_aligned
    // one block for every group
    assign fetch       = read_active && (read_step < STEP_BITS'(GROUPS));
    assign fetch_block = FETCH_BITS'(read_step);
  end else begin : g_fetch_counted
    logic [BLOCK_BITS-1:0]  next_block;
    logic [OFFSET_BITS-1:0] group_end;
    logic [OFFSET_BITS:0]   end_sum;

    // A block is fetched when the step's group ends in a block not yet read.
    assign end_sum     = {1'b0, group_end} + (OFFSET_BITS + 1)'(UNITS);
    assign fetch_block = FETCH_BITS'(next_block);
    assign fetch       = read_active
                         && ((read_step == '0)
                             || ((read_step < STEP_BITS'(GROUPS))
                                 && (end_sum >= (OFFSET_BITS + 1)'(BLOCK))
                                 && (next_block < BLOCK_BITS'(BLOCKS))));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_block <= '0;
        group_end  <= '0;
      end else if (start && !busy) begin
        next_block <= '0;
      end else if (read_active) begin
        if (read_wrap) begin
          next_block <= '0;
        end else if (fetch) begin
          next_block <= next_block + 1'b1;
        end
        if (read_step == '0) begin
          group_end <= OFFSET_BITS'(UNITS - 1);
        end else if (read_step < STEP_BITS'(GROUPS)) begin
          group_end <= end_sum[OFFSET_BITS-1:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cost image port
  // ---------------------------------------------------------------------------

  logic                block_arrival;
  logic [16*BLOCK-1:0] block_data;

  if (CLEARING) begin : g_port_clearing
    logic [1:0] fetch_pending;
    logic [1:0] fetch_arrival;
    logic [8:0] row [2];

    assign fetch_row = {read_column, fetch_block[3:1]};
    assign cim_row0  = row[0];
    assign cim_row1  = row[1];

    // A fetched word is cleared in the next cycle on the same bank, while
    // the other bank serves the next fetch.
    for (genvar k = 0; k < 2; k++) begin : g_bank
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          cim_req[k] <= 1'b0;
          cim_we[k]  <= 1'b0;
          row[k]     <= 9'd0;
        end else if (fetch && (fetch_block[0] == 1'(k))) begin
          cim_req[k] <= 1'b1;
          cim_we[k]  <= 1'b0;
          row[k]     <= fetch_row;
        end else begin
          cim_req[k] <= cim_req[k] && !cim_we[k];
          cim_we[k]  <= cim_req[k] && !cim_we[k];
        end
      end

      a_clear_free: assert property (
        @(posedge clk) disable iff (!rst_n || !rst_in_n)
        (fetch && (fetch_block[0] == 1'(k))) |-> !(cim_req[k] && !cim_we[k])
      );
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_pending <= 2'b00;
        fetch_arrival <= 2'b00;
      end else begin
        fetch_pending <= cim_req & ~cim_we;
        fetch_arrival <= fetch_pending;
      end
    end

    assign block_arrival = |fetch_arrival;
    assign block_data    = fetch_arrival[1] ? cim_rdata1 : cim_rdata0;
  end else begin : g_port_paired
    logic fetch_pending;
    logic fetch_arrival;

    // Both banks deliver the two words of a block in the same cycle.
    assign fetch_row = {read_column, fetch_block[2:0]};
    assign cim_we    = 2'b00;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cim_req       <= 2'b00;
        cim_row0      <= 9'd0;
        fetch_pending <= 1'b0;
        fetch_arrival <= 1'b0;
      end else begin
        cim_req       <= {2{fetch}};
        fetch_pending <= cim_req[0];
        fetch_arrival <= fetch_pending;
        if (fetch) begin
          cim_row0 <= fetch_row;
        end
      end
    end

    assign cim_row1      = cim_row0;
    assign block_arrival = fetch_arrival;
    assign block_data    = {cim_rdata1, cim_rdata0};
  end

  // ---------------------------------------------------------------------------
  // Issue schedule
  // ---------------------------------------------------------------------------

  assign issue_wrap   = issue_step == STEP_BITS'(PERIOD - 1);
  assign issue_valid  = issue_active && (issue_step < STEP_BITS'(GROUPS));
  assign first_column = issue_column == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_step   <= '0;
      issue_column <= 6'd0;
    end else if (read_active && (read_column == 6'd0) && (read_step == STEP_BITS'(3))) begin
      issue_active <= 1'b1;
      issue_step   <= '0;
      issue_column <= 6'd0;
    end else if (issue_active) begin
      if (issue_wrap) begin
        issue_step   <= '0;
        issue_column <= issue_column + 6'd1;
        issue_active <= issue_column != 6'd63;
      end else begin
        issue_step <= issue_step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:2], issue_valid};
    end
  end

  always_ff @(posedge datapath_clk) begin
    stage_group[2] <= GROUP_BITS'(issue_step);
    for (int s = 3; s <= 6; s++) begin
      stage_group[s] <= stage_group[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Block alignment
  // ---------------------------------------------------------------------------

  logic                block_clk;
  logic [16*BLOCK-1:0] block_current;
  logic [15:0]         group_entry [UNITS];

  fse_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (block_arrival),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_current <= block_data;
  end

  if (ALIGNED) begin : g_align_whole
    always_comb begin
      for (int u = 0; u < UNITS; u++) begin
        group_entry[u] = block_current[16*u +: 16];
      end
    end
  end else begin : g_align_offset
    logic [OFFSET_BITS-1:0] align_offset;
    logic [16*BLOCK-1:0]    block_previous;
    logic [32*BLOCK-1:0]    block_pair;
    logic                   straddle;
    logic [OFFSET_BITS:0]   entry_start;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        align_offset <= '0;
      end else if (issue_wrap || !issue_active) begin
        align_offset <= '0;
      end else if (issue_valid) begin
        align_offset <= align_offset + OFFSET_BITS'(UNITS);
      end
    end

    // A group that runs past its block takes its first bins from the
    // previous block, except the last group, whose extra bins are unused.
    if (STRADDLING) begin : g_straddle
      logic [OFFSET_BITS:0] align_end;

      always_ff @(posedge block_clk) begin
        block_previous <= block_current;
      end

      assign align_end = {1'b0, align_offset} + (OFFSET_BITS + 1)'(UNITS);
      assign straddle  = (align_end > (OFFSET_BITS + 1)'(BLOCK))
                         && (issue_step != STEP_BITS'(GROUPS - 1));
    end else begin : g_within
      assign block_previous = '0;
      assign straddle       = 1'b0;
    end

    assign block_pair  = {block_current, block_previous};
    assign entry_start = straddle ? {1'b0, align_offset} : {1'b1, align_offset};

    always_comb begin
      for (int u = 0; u < UNITS; u++) begin
        group_entry[u] = block_pair[16*(int'(entry_start) + u) +: 16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data costs
  // ---------------------------------------------------------------------------

  // D[b] = O[b] + sum of G below b. Within a group the first stage sums at
  // most four G terms for each bin, and the second adds the halves, the
  // obstacle cost and the running total of the groups below.
  logic [10:0] partial_next [1:UNITS];
  logic [10:0] partial_sum [1:UNITS];
  logic [7:0]  obstacle_held [UNITS];
  logic [10:0] partial_low;
  logic [13:0] ground_below;
  logic [13:0] ground_base;
  logic [13:0] data_cost [UNITS];

  always_comb begin
    for (int u = 1; u <= UNITS; u++) begin
      int base;
      int terms;
      logic [9:0] sum_low;
      logic [9:0] sum_high;

      base     = (u <= 4) ? 0 : 4;
      terms    = u - base;
      sum_low  = {2'd0, group_entry[base][7:0]};
      sum_high = 10'd0;
      if (terms > 1) begin
        sum_low = sum_low + {2'd0, group_entry[base+1][7:0]};
      end
      if (terms > 2) begin
        sum_high = {2'd0, group_entry[base+2][7:0]};
      end
      if (terms > 3) begin
        sum_high = sum_high + {2'd0, group_entry[base+3][7:0]};
      end
      partial_next[u] = {1'b0, sum_low} + {1'b0, sum_high};
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int u = 1; u <= UNITS; u++) begin
      partial_sum[u] <= partial_next[u];
    end
    for (int u = 0; u < UNITS; u++) begin
      obstacle_held[u] <= group_entry[u][15:8];
    end
  end

  assign partial_low = partial_sum[LOW_TERMS];
  assign ground_base = (stage_group[2] == '0) ? 14'd0 : ground_below;

  always_ff @(posedge datapath_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (u == 0) begin
        data_cost[u] <= ground_base + {6'd0, obstacle_held[u]};
      end else if (u <= 4) begin
        data_cost[u] <= ground_base + {6'd0, obstacle_held[u]} + {3'd0, partial_sum[u]};
      end else begin
        data_cost[u] <= ground_base + {6'd0, obstacle_held[u]} + {3'd0, partial_low} + {3'd0, partial_sum[u]};
      end
    end
    if (UNITS <= 4) begin
      ground_below <= ground_base + {3'd0, partial_low};
    end else begin
      ground_below <= ground_base + {3'd0, partial_low} + {3'd0, partial_sum[UNITS]};
    end
  end

  // ---------------------------------------------------------------------------
  // Predecessor window
  // ---------------------------------------------------------------------------

  logic [14:0] path_cost [64];
  logic [14:0] group_window [WINDOW];
  logic        window_real [WINDOW];
  logic [14:0] unit_window [WINDOW];

  // One-hot select of the group's bins from -4 to U+3 around its first bin
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      group_window[i] = 15'd0;
      window_real[i]  = 1'b0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (issue_step == STEP_BITS'(g)) begin
        for (int i = 0; i < WINDOW; i++) begin
          if ((g*UNITS + i >= 4) && (g*UNITS + i < 68)) begin
            group_window[i] = group_window[i] | path_cost[g*UNITS + i - 4];
            window_real[i]  = 1'b1;
          end else begin
            group_window[i] = group_window[i] | COST_PAD;
          end
        end
      end
    end
  end

  // The first column sees every predecessor at zero
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      unit_window[i] = (first_column && window_real[i]) ? 15'd0 : group_window[i];
    end
  end

  // ---------------------------------------------------------------------------
  // State units
  // ---------------------------------------------------------------------------

  logic [14:0] prev_min;
  logic [14:0] unit_path [UNITS];
  logic [3:0]  unit_code [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [134:0] window;
    logic [1:0]   issue_band;
    logic [1:0]   merge_band;

    for (genvar o = 0; o < 9; o++) begin : g_offset
      assign window[15*o +: 15] = unit_window[u + o];
    end

    // band of the unit's bin at issue and at the window minimum
    assign issue_band = 2'((int'(issue_step) * UNITS + u) >> 4);
    assign merge_band = 2'((int'(stage_group[3]) * UNITS + u) >> 4);

    fse_state_unit u_state (
      .clk       (datapath_clk),
      .window    (window),
      .trans     (trans_cfg[48*issue_band +: 40]),
      .data_cost (data_cost[u]),
      .jump_cost (trans_cfg[48*merge_band + 40 +: 8]),
      .prev_min  (prev_min),
      .path_cost (unit_path[u]),
      .code      (unit_code[u])
    );
  end

  // ---------------------------------------------------------------------------
  // Path costs
  // ---------------------------------------------------------------------------

  logic                  path_write;
  logic [GROUP_BITS-1:0] path_group;

  assign path_write = stage_valid[5];
  assign path_group = stage_group[5];

  // Updated in place, one group's clock at a time. Stage 5 writes a group
  // after the windows of every group that reads it have issued.
  for (genvar g = 0; g < GROUPS; g++) begin : g_path
    logic group_clk;

    fse_clock_gate u_path_gate (
      .clk     (clk),
      .enable  (path_write && (path_group == GROUP_BITS'(g))),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    for (genvar u = 0; u < UNITS; u++) begin : g_bin
      if (g*UNITS + u < 64) begin : g_real
        logic [14:0] stored;

        always_ff @(posedge group_clk) begin
          stored <= unit_path[u];
        end

        assign path_cost[g*UNITS + u] = stored;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Backpointer words
  // ---------------------------------------------------------------------------

  logic [6:0] write_bin [UNITS];
  logic       write_real [UNITS];
  logic [1:0] close_word;
  logic [3:0] code_buffer [16];

  always_comb begin
    bp_we      = 1'b0;
    close_word = 2'd0;
    for (int u = 0; u < UNITS; u++) begin
      write_bin[u]  = 7'(stage_group[5]) * 7'(UNITS) + 7'(u);
      write_real[u] = stage_valid[5] && (write_bin[u] < 7'd64);
      if (write_real[u] && (write_bin[u][3:0] == 4'd15)) begin
        bp_we      = 1'b1;
        close_word = write_bin[u][5:4];
      end
    end
  end

  // The word is written in the cycle its last code arrives, taking the
  // group's own codes directly and the earlier ones from the buffer.
  always_comb begin
    bp_addr = {back_column, close_word};
    for (int i = 0; i < 16; i++) begin
      bp_wdata[4*i +: 4] = code_buffer[i];
      for (int u = 0; u < UNITS; u++) begin
        if (write_real[u] && (write_bin[u][5:4] == close_word) && (write_bin[u][3:0] == 4'(i))) begin
          bp_wdata[4*i +: 4] = unit_code[u];
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (write_real[u]) begin
        code_buffer[write_bin[u][3:0]] <= unit_code[u];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group minimum
  // ---------------------------------------------------------------------------

  logic [14:0] group_min;
  logic [2:0]  group_unit;
  logic [14:0] group_min_next;
  logic [2:0]  group_unit_next;

  // Three levels over eight places, the later place winning only when lower.
  // Places past bin 63 or past the last unit hold the pad.
  always_comb begin
    logic [14:0] level_value [8];
    logic [2:0]  level_unit [8];

    for (int i = 0; i < 8; i++) begin
      level_unit[i] = 3'(i);
      if ((i < UNITS) && (write_bin[i % UNITS] < 7'd64)) begin
        level_value[i] = unit_path[i % UNITS];
      end else begin
        level_value[i] = COST_PAD;
      end
    end
    for (int width = 4; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        if (level_value[2*i+1] < level_value[2*i]) begin
          level_value[i] = level_value[2*i+1];
          level_unit[i]  = level_unit[2*i+1];
        end else begin
          level_value[i] = level_value[2*i];
          level_unit[i]  = level_unit[2*i];
        end
      end
    end
    group_min_next  = level_value[0];
    group_unit_next = level_unit[0];
  end

  always_ff @(posedge datapath_clk) begin
    group_min  <= group_min_next;
    group_unit <= group_unit_next;
  end

  // ---------------------------------------------------------------------------
  // Column minimum
  // ---------------------------------------------------------------------------

  logic        minbin_clk;
  logic        final_first;
  logic        final_last;
  logic [5:0]  final_bin;
  logic        take_group;
  logic [14:0] column_min;
  logic [5:0]  column_bin;
  logic [14:0] next_min;
  logic [5:0]  next_bin;

  assign final_first = stage_group[6] == '0;
  assign final_last  = stage_group[6] == GROUP_BITS'(GROUPS - 1);
  assign final_bin   = 6'(7'(stage_group[6]) * 7'(UNITS) + 7'(group_unit));
  assign take_group  = final_first || (group_min < column_min);
  assign next_min    = take_group ? group_min : column_min;
  assign next_bin    = take_group ? final_bin : column_bin;
  assign pass_end    = stage_valid[6] && final_last && (back_column == 6'd63);

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[6]) begin
      column_min <= next_min;
      column_bin <= next_bin;
    end
    if (pass_begin) begin
      prev_min <= 15'd0;
    end else if (stage_valid[6] && final_last) begin
      prev_min <= next_min;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_column <= 6'd0;
    end else if (start && !busy) begin
      back_column <= 6'd0;
    end else if (stage_valid[6] && final_last) begin
      back_column <= back_column + 6'd1;
    end
  end

  // Column c's bin enters at the top, so after 64 columns it sits at [6c+5:6c]
  fse_clock_gate u_minbin_gate (
    .clk     (clk),
    .enable  (stage_valid[6] && final_last),
    .test_en (scan_en),
    .gclk    (minbin_clk)
  );

  always_ff @(posedge minbin_clk) begin
    min_bins <= {next_bin, min_bins[383:6]};
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [GROUP_BITS:0] last_reader;
  logic                early_read;

  // Last group of the column whose window reads the group being written
  assign last_reader = ((int'(path_group) + REACH) > (GROUPS - 1))
                       ? (GROUP_BITS + 1)'(GROUPS - 1)
                       : (GROUP_BITS + 1)'(int'(path_group) + REACH);

  // A window that reads a group of the previous column still in flight
  always_comb begin
    early_read = 1'b0;
    for (int s = 2; s <= 5; s++) begin
      if (issue_valid && stage_valid[s]
          && (int'(stage_group[s]) > int'(issue_step))
          && (int'(stage_group[s]) <= int'(issue_step) + REACH)) begin
        early_read = 1'b1;
      end
    end
  end

  a_write_after_reads: assert property (
    @(posedge clk) disable iff (!rst_n || !rst_in_n)
    path_write |->
      (!issue_active || (issue_column != back_column) || (int'(issue_step) >= int'(last_reader)))
  );

  a_read_after_write: assert property (
    @(posedge clk) disable iff (!rst_n || !rst_in_n)
    !early_read
  );

  a_minimum_ready: assert property (
    @(posedge clk) disable iff (!rst_n || !rst_in_n)
    (stage_valid[4] && (stage_group[4] == '0)) |-> (!stage_valid[5] && !stage_valid[6])
  );

endmodule
