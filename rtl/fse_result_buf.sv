// =============================================================================
// fse_result_buf.sv
// Result buffer, set queue and result stream output
// =============================================================================

module fse_result_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lane records
  input  logic [3:0]  rec_valid,
  input  logic [83:0] rec_data,
  output logic [3:0]  rec_ack,

  // east pins
  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  // status
  output logic [31:0] sets,
  output logic        empty,

  // memory test
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic        bist_data,
  input  logic        bist_clr,
  output logic        bist_fail
);

  localparam int FIFO_DEPTH = 4;
  localparam int CREDITS    = FIFO_DEPTH + 1;

  // write side
  logic [3:0]  ack_prev;
  logic [3:0]  held;
  logic [1:0]  last_writer;
  logic [3:0]  eligible;
  logic [2:0]  rotated;
  logic [1:0]  offset;
  logic        write_grant;
  logic [1:0]  writer;
  logic [5:0]  written [4];
  logic [8:0]  frame [4];
  logic        complete;

  // completed sets, oldest first
  logic [1:0]  queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [1:0]  reader;
  logic [5:0]  read_column;
  logic        read_issue;
  logic        read_last;
  logic [2:0]  credit;
  logic        credit_free;

  // buffer access
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  logic [31:0] buffer_rdata;
  logic [1:0]  read_stage;

  // output stage
  logic [31:0] fifo_word [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_clock;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_empty;
  logic        arrive;
  logic        load;
  logic        bypass;
  logic        pop;
  logic [31:0] next_word;
  logic        next_valid;
  logic        next_last;

  // transfers seen one cycle late
  logic        ready_seen;
  logic        valid_seen;
  logic        last_seen;
  logic [1:0]  camera_seen;
  logic        transfer_seen;
  logic [7:0]  sent [4];

  // ---------------------------------------------------------------------------
  // Record arbitration
  // ---------------------------------------------------------------------------

  // A lane's record is still on its port in the cycle of its acknowledge and
  // in the next one, so it is not considered again until then. A camera whose
  // previous set has not been read out gets no acknowledge.
  assign eligible = rec_valid & ~rec_ack & ~ack_prev & ~held;
  assign rotated  = 3'({eligible, eligible} >> (last_writer + 2'd1));

  always_comb begin
    offset = 2'd0;
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign write_grant = (eligible != 4'd0);
  assign writer      = last_writer + 2'd1 + offset;
  assign complete    = write_grant && (written[writer] == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ack     <= 4'd0;
      ack_prev    <= 4'd0;
      last_writer <= 2'd3;
    end else begin
      rec_ack  <= write_grant ? (4'd1 << writer) : 4'd0;
      ack_prev <= rec_ack;
      if (write_grant) begin
        last_writer <= writer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Set accounting
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_camera
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written[k] <= 6'd0;
        frame[k]   <= 9'd0;
        held[k]    <= 1'b0;
      end else begin
        if (write_grant && (writer == k)) begin
          written[k] <= written[k] + 6'd1;
        end
        if (complete && (writer == k)) begin
          frame[k] <= frame[k] + 9'd1;
          held[k]  <= 1'b1;
        end else if (read_last && (reader == k)) begin
          held[k] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Set queue and reader
  // ---------------------------------------------------------------------------

  // One write a cycle means at most one set completes in a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
      read_column <= 6'd0;
    end else begin
      if (complete) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (read_last) begin
        queue_head <= queue_head + 2'd1;
      end
      if (complete && !read_last) begin
        queue_count <= queue_count + 3'd1;
      end else if (read_last && !complete) begin
        queue_count <= queue_count - 3'd1;
      end
      if (read_issue) begin
        read_column <= read_column + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      queue[queue_tail] <= writer;
    end
  end

  // Reads fill the output stage only as far as it has room, counting a
  // record until its transfer has been seen
  assign reader      = queue[queue_head];
  assign credit_free = (credit != CREDITS[2:0]) || transfer_seen;
  assign read_issue  = (queue_count != 3'd0) && !write_grant && credit_free;
  assign read_last   = read_issue && (read_column == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 3'd0;
    end else if (read_issue && !transfer_seen) begin
      credit <= credit + 3'd1;
    end else if (transfer_seen && !read_issue) begin
      credit <= credit - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  // Writes take the buffer ahead of reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= write_grant || read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      access_write <= 1'b1;
      access_addr  <= {writer, rec_data[21*writer+15 +: 6]};
      access_data  <= {writer, rec_data[21*writer +: 21], frame[writer]};
    end else if (read_issue) begin
      access_write <= 1'b0;
      access_addr  <= {reader, read_column};
    end
  end

  fse_sram_256x32 u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_in_n  (rst_n),
    .req       (access),
    .we        (access_write),
    .addr      (access_addr),
    .wdata     (access_data),
    .wmask     ({32{1'b1}}),
    .rdata     (buffer_rdata),
    .bist_en   (bist_en),
    .bist_addr (bist_addr),
    .bist_wr   (bist_wr),
    .bist_rd   (bist_rd),
    .bist_data (bist_data),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail)
  );

  // Read data is valid in the second cycle after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 2'd0;
    end else begin
      read_stage <= {read_stage[0], access && !access_write};
    end
  end

  assign arrive = read_stage[1];

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------

  // Every arriving record is written at the write pointer, which advances only
  // when the record does not go straight to the output register. This keeps
  // res_tready out of the FIFO's write enables.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    fse_clock_gate u_gate (
      .clk     (clk),
      .enable  (arrive && (fifo_write == i)),
      .test_en (scan_en),
      .gclk    (fifo_clock[i])
    );

    logic [31:0] word;

    always_ff @(posedge fifo_clock[i]) begin
      word <= buffer_rdata;
    end

    assign fifo_word[i] = word;
  end

  assign fifo_empty = (fifo_count == 3'd0);
  assign next_valid = !fifo_empty || arrive;
  assign next_word  = fifo_empty ? buffer_rdata : fifo_word[fifo_read];
  assign next_last  = (next_word[29:24] == 6'd63);

  assign load   = !res_tvalid || res_tready;
  assign bypass = load && fifo_empty;
  assign pop    = load && !fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (arrive && !bypass) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (arrive && !bypass && !pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (pop && !(arrive && !bypass)) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // res_tready steers only this register, because a record must be replaced
  // in the cycle after it is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast  <= 1'b0;
    end else if (load) begin
      res_tvalid <= next_valid;
      res_tlast  <= next_valid && next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_tdata <= next_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Sent sets and empty flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
    end else begin
      ready_seen <= res_tready;
      valid_seen <= res_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    last_seen   <= res_tlast;
    camera_seen <= res_tdata[31:30];
  end

  assign transfer_seen = ready_seen && valid_seen;

  for (genvar k = 0; k < 4; k++) begin : g_sent
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sent[k] <= 8'd0;
      end else if (transfer_seen && last_seen && (camera_seen == k)) begin
        sent[k] <= sent[k] + 8'd1;
      end
    end

    assign sets[8*k +: 8] = sent[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= (credit == 3'd0)
            && (held == 4'd0)
            && (written[0] == 6'd0)
            && (written[1] == 6'd0)
            && (written[2] == 6'd0)
            && (written[3] == 6'd0);
    end
  end

endmodule
