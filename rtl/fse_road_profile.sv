// =============================================================================
// fse_road_profile.sv
// Road-profile table with lane and register ports
// =============================================================================

module fse_road_profile (
  input  logic        clk,
  input  logic        rst_n,

  // lane requests
  input  logic [3:0]  prof_req,
  input  logic [31:0] prof_row,
  output logic        prof_rvalid,
  output logic [1:0]  prof_rlane,
  output logic [15:0] prof_rdata,

  // register access, address and data held until the acknowledge
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_row,
  input  logic        reg_half,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // memory test
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic        bist_data,
  input  logic        bist_clr,
  output logic        bist_fail
);

  logic [3:0]  served;
  logic [1:0]  last_lane;
  logic [3:0]  eligible;
  logic [2:0]  rotated;
  logic [1:0]  offset;
  logic        lane_grant;
  logic [1:0]  grant_lane;
  logic [3:0]  grant_onehot;

  logic        access;
  logic        access_write;
  logic [7:0]  access_row;
  logic        access_half;
  logic [1:0]  access_lane;
  logic        access_reg;

  logic [1:0]  lane_stage;
  logic [1:0]  reg_stage;
  logic [1:0]  lane_id_first;
  logic [1:0]  lane_id_second;
  logic        half_first;
  logic        half_second;

  logic [63:0] word;
  logic [63:0] mask;
  logic [63:0] word_read;

  // ---------------------------------------------------------------------------
  // Lane arbitration
  // ---------------------------------------------------------------------------

  // A lane is served once per request and again only after its request has
  // been seen low
  assign eligible = prof_req & ~served;
  assign rotated  = 3'({eligible, eligible} >> (last_lane + 2'd1));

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

  // Register accesses take the table ahead of the lanes
  assign lane_grant   = (eligible != 4'd0) && !reg_req;
  assign grant_lane   = last_lane + 2'd1 + offset;
  assign grant_onehot = lane_grant ? (4'd1 << grant_lane) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served    <= 4'd0;
      last_lane <= 2'd3;
    end else begin
      served <= grant_onehot | (served & prof_req);
      if (lane_grant) begin
        last_lane <= grant_lane;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access     <= 1'b0;
      access_reg <= 1'b0;
    end else begin
      access     <= reg_req || lane_grant;
      access_reg <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      access_write <= reg_write;
      access_row   <= reg_row;
      access_half  <= reg_half;
    end else if (lane_grant) begin
      access_write <= 1'b0;
      access_row   <= prof_row[8*grant_lane +: 8];
    end
    if (lane_grant) begin
      access_lane <= grant_lane;
    end
  end

  // Register writes fill one 32-bit half under the bit mask
  assign word = {reg_wdata, reg_wdata};
  assign mask = {{32{access_half}}, {32{!access_half}}};

  fse_sram_256x64 u_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_in_n  (rst_n),
    .req       (access),
    .we        (access_write),
    .addr      (access_row),
    .wdata     (word),
    .wmask     (mask),
    .rdata     (word_read),
    .bist_en   (bist_en),
    .bist_addr (bist_addr),
    .bist_wr   (bist_wr),
    .bist_rd   (bist_rd),
    .bist_data (bist_data),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  // Read data is valid in the second cycle after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_stage <= 2'd0;
      reg_stage  <= 2'd0;
    end else begin
      lane_stage <= {lane_stage[0], access && !access_reg};
      reg_stage  <= {reg_stage[0], access_reg};
    end
  end

  always_ff @(posedge clk) begin
    lane_id_first  <= access_lane;
    lane_id_second <= lane_id_first;
    half_first     <= access_half;
    half_second    <= half_first;
  end

  assign reg_ack   = reg_stage[1];
  assign reg_rdata = half_second ? word_read[63:32] : word_read[31:0];

  // ---------------------------------------------------------------------------
  // Shared reply bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_rvalid <= 1'b0;
    end else begin
      prof_rvalid <= lane_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_stage[1]) begin
      prof_rlane <= lane_id_second;
      prof_rdata <= word_read[16*lane_id_second +: 16];
    end
  end

endmodule
