// ============================================================================
// dsl_lanes.sv : weight and splat lanes with shared group pipeline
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
  output logic [256*LANES-1:0] lane_products,
  output logic                 lane_group,
  output logic                 lane_mark
);

  localparam int unsigned WEIGHT_STAGES = 9;
  localparam int unsigned SPLAT_STAGES = 2;
  localparam int unsigned STAGES = WEIGHT_STAGES + SPLAT_STAGES;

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

  // The features wait for the weights; every lane of a group splats the same
  // pixel, so one delay line serves all lanes.
  logic [WEIGHT_STAGES:1] feature_enable;
  logic [WEIGHT_STAGES:1] feature_clock;
  logic [127:0]           features [WEIGHT_STAGES+1];

  assign feature_enable = {group_valid[WEIGHT_STAGES-1:1], issue_group};
  assign features[0] = issue_features;

  for (genvar stage = 1; stage <= WEIGHT_STAGES; stage++) begin : feature_stage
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

    dsl_splat_lane splat (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .weight_valid  (weight_valid),
      .weight_bank   (weight_bank),
      .weight_addr   (weight_addr),
      .weight        (weight),
      .features      (features[WEIGHT_STAGES]),
      .lane_valid    (lane_valid[lane]),
      .lane_bank     (lane_bank[3*lane +: 3]),
      .lane_addr     (lane_addr[6*lane +: 6]),
      .lane_weight   (lane_weight[9*lane +: 9]),
      .lane_products (lane_products[256*lane +: 256])
    );
  end

endmodule
