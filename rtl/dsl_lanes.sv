// ============================================================================
// dsl_lanes.sv : weight lanes with shared group and feature pipeline
// ============================================================================

module dsl_lanes #(
  parameter int unsigned LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [LANES-1:0]     issue_valid,
  input  logic [3*LANES-1:0]   issue_bank,
  input  logic [6*LANES-1:0]   issue_addr,
  input  logic [7*LANES-1:0]   issue_bin,
  input  logic                 issue_group,
  input  logic                 issue_mark,
  input  logic [15:0]          issue_mean,
  input  logic [15:0]          issue_inv,
  input  logic [127:0]         issue_features,

  output logic [LANES-1:0]     lane_valid,
  output logic [3*LANES-1:0]   lane_bank,
  output logic [6*LANES-1:0]   lane_addr,
  output logic [9*LANES-1:0]   lane_weight,
  output logic                 lane_group,
  output logic                 lane_mark,
  output logic [127:0]         lane_features
);

  localparam int unsigned WEIGHT_STAGES = 9;
  localparam int unsigned TRANSPORT_STAGES = 2;
  localparam int unsigned STAGES = WEIGHT_STAGES + TRANSPORT_STAGES;

  // --------------------------------------------------------------------------
  // Group valid and mark
  // --------------------------------------------------------------------------

  logic [STAGES:1] group_valid;
  logic [STAGES:1] group_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
      group_mark <= '0;
    end else begin
      group_valid <= {group_valid[STAGES-1:1], issue_group};
      group_mark <= {group_mark[STAGES-1:1], issue_mark};
    end
  end

  assign lane_group = group_valid[STAGES];
  assign lane_mark = group_mark[STAGES];

  // --------------------------------------------------------------------------
  // Feature delay line
  // --------------------------------------------------------------------------

  // Every lane of a group splats the same pixel, so one delay line carries the
  // features of all lanes to the banks, which multiply.
  logic [STAGES:1] feature_enable;
  logic [STAGES:1] feature_clock;
  logic [127:0]    features [STAGES+1];

  assign feature_enable = {group_valid[STAGES-1:1], issue_group};
  assign features[0] = issue_features;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : feature_stage
    dsl_clock_gate stage_gate (
      .clk       (clk),
      .enable    (feature_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (feature_clock[stage])
    );

    logic [127:0] stage_features;

    always_ff @(posedge feature_clock[stage]) begin
      stage_features <= features[stage-1];
    end

    assign features[stage] = stage_features;
  end

  assign lane_features = features[STAGES];

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    logic       weight_valid;
    logic [2:0] weight_bank;
    logic [5:0] weight_addr;
    logic [8:0] weight;

    dsl_weight weight_pipe (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issue_valid  (issue_valid[lane]),
      .issue_bank   (issue_bank[3*lane +: 3]),
      .issue_addr   (issue_addr[6*lane +: 6]),
      .issue_bin    (issue_bin[7*lane +: 7]),
      .issue_mean   (issue_mean),
      .issue_inv    (issue_inv),
      .weight_valid (weight_valid),
      .weight_bank  (weight_bank),
      .weight_addr  (weight_addr),
      .weight       (weight)
    );

    // Transport stages toward the crossbar
    logic [TRANSPORT_STAGES:0] carry_valid;
    logic [TRANSPORT_STAGES:1] carry_clock;
    logic [17:0]               carry [TRANSPORT_STAGES+1];

    assign carry_valid[0] = weight_valid;
    assign carry[0] = {weight_bank, weight_addr, weight};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry_valid[TRANSPORT_STAGES:1] <= '0;
      end else begin
        carry_valid[TRANSPORT_STAGES:1] <= carry_valid[TRANSPORT_STAGES-1:0];
      end
    end

    for (genvar stage = 1; stage <= TRANSPORT_STAGES; stage++) begin : transport_stage
      dsl_clock_gate stage_gate (
        .clk       (clk),
        .enable    (carry_valid[stage-1]),
        .scan_en   (scan_en),
        .gated_clk (carry_clock[stage])
      );

      logic [17:0] stage_carry;

      always_ff @(posedge carry_clock[stage]) begin
        stage_carry <= carry[stage-1];
      end

      assign carry[stage] = stage_carry;
    end

    assign lane_valid[lane] = carry_valid[TRANSPORT_STAGES];
    assign lane_bank[3*lane +: 3] = carry[TRANSPORT_STAGES][17:15];
    assign lane_addr[6*lane +: 6] = carry[TRANSPORT_STAGES][14:9];
    assign lane_weight[9*lane +: 9] = carry[TRANSPORT_STAGES][8:0];
  end

endmodule
