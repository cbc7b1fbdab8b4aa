// ============================================================================
// tb_lanes.sv : self-checking testbench for the weight lanes
// ============================================================================

module tb_lanes;

  parameter int LANES = 4;

  localparam int ISSUE_WIDTH = 163 + 17 * LANES;
  localparam int EXPECTED_WIDTH = 2 + 19 * LANES;
  localparam int LATENCY = 11;
  localparam int MAX_CYCLES = 65536;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                 clk;
  logic                 rst_n;
  logic                 scan_en;
  logic [LANES-1:0]     issue_valid;
  logic [3*LANES-1:0]   issue_bank;
  logic [6*LANES-1:0]   issue_addr;
  logic [7*LANES-1:0]   issue_bin;
  logic                 issue_group;
  logic                 issue_mark;
  logic [15:0]          issue_mean;
  logic [15:0]          issue_inv;
  logic [127:0]         issue_features;
  logic [LANES-1:0]     lane_valid;
  logic [3*LANES-1:0]   lane_bank;
  logic [6*LANES-1:0]   lane_addr;
  logic [9*LANES-1:0]   lane_weight;
  logic                 lane_group;
  logic                 lane_mark;
  logic [127:0]         lane_features;

  dsl_lanes #(.LANES(LANES)) dut (.*);

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [ISSUE_WIDTH-1:0]    issue_vectors    [MAX_CYCLES];
  logic [EXPECTED_WIDTH-1:0] expected_vectors [MAX_CYCLES];
  int                        cycles;

  initial begin
    string issue_file;
    string expected_file;
    if (!$value$plusargs("issue=%s", issue_file) || !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +issue=FILE +expected=FILE +cycles=N");
    end
    $readmemh(issue_file, issue_vectors, 0, cycles - 1);
    $readmemh(expected_file, expected_vectors, 0, cycles - 1);
  end

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge, as if loaded by the issue register at
  // the rising edge before it, so vector n is seen at the output after the
  // falling edge n + 11.
  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors;
  int checked_lanes;
  int checked_groups;
  int first_issue;
  int first_output;

  function automatic void apply(input logic [ISSUE_WIDTH-1:0] vector);
    logic [ISSUE_WIDTH-1:0] word;
    word = vector;
    for (int lane = 0; lane < LANES; lane++) begin
      issue_bin[7*lane +: 7] = word[6:0];
      issue_addr[6*lane +: 6] = word[12:7];
      issue_bank[3*lane +: 3] = word[15:13];
      issue_valid[lane] = word[16];
      word = word >> 17;
    end
    issue_features = word[127:0];
    issue_inv = word[143:128];
    issue_mean = word[159:144];
    issue_mark = word[160];
    issue_group = word[161];
    rst_n = word[162];
  endfunction

  task automatic check(input int index, input int now);
    logic [EXPECTED_WIDTH-1:0] expected;
    logic [ISSUE_WIDTH-1:0]    issued;
    logic [127:0]              features;
    logic [8:0]                weight;
    expected = expected_vectors[index];
    issued = issue_vectors[index];
    features = issued[17*LANES +: 128];
    if (lane_group !== expected[EXPECTED_WIDTH-1] || lane_mark !== expected[EXPECTED_WIDTH-2]) begin
      errors++;
      $display("cycle %0d (vector %0d): group/mark %b%b, expected %b%b", now, index, lane_group, lane_mark,
               expected[EXPECTED_WIDTH-1], expected[EXPECTED_WIDTH-2]);
    end
    if (expected[EXPECTED_WIDTH-1]) begin
      checked_groups++;
      if (lane_features !== features) begin
        errors++;
        $display("cycle %0d (vector %0d): features %h, expected %h", now, index, lane_features, features);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic       valid;
      logic [2:0] bank;
      logic [5:0] addr;
      {valid, bank, addr, weight} = expected[19*lane +: 19];
      if (lane_valid[lane] !== valid) begin
        errors++;
        $display("cycle %0d (vector %0d) lane %0d: valid %b, expected %b", now, index, lane, lane_valid[lane], valid);
      end else if (valid) begin
        checked_lanes++;
        if (lane_bank[3*lane +: 3] !== bank || lane_addr[6*lane +: 6] !== addr || lane_weight[9*lane +: 9] !== weight) begin
          errors++;
          $display("cycle %0d (vector %0d) lane %0d: bank %0d addr %0d weight %0d, expected %0d %0d %0d", now, index,
                   lane, lane_bank[3*lane +: 3], lane_addr[6*lane +: 6], lane_weight[9*lane +: 9], bank, addr, weight);
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    checked_lanes = 0;
    checked_groups = 0;
    first_issue = -1;
    first_output = -1;
    scan_en = 1'b0;
    apply('0);
    #1;
    for (int now = 0; now < cycles; now++) begin
      @(negedge clk);
      if (now >= LATENCY) begin
        check(now - LATENCY, now);
      end
      if (first_output < 0 && lane_group === 1'b1) begin
        first_output = now;
      end
      if (first_issue < 0 && expected_vectors[now][EXPECTED_WIDTH-1]) begin
        first_issue = now;
      end
      apply(issue_vectors[now]);
      if (errors > 20) begin
        $fatal(1, "FAIL: too many mismatches");
      end
    end
    if (first_issue < 0 || first_output - first_issue != LATENCY) begin
      errors++;
      $display("latency: first group issued at %0d, seen at the output at %0d, expected %0d edges", first_issue,
               first_output, LATENCY);
    end
    if (checked_lanes == 0 || checked_groups == 0) begin
      errors++;
      $display("no valid lane or group was checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches (LANES = %0d)", errors, LANES);
    end
    $display("PASS: LANES = %0d, %0d cycles, %0d lane outputs, %0d group features, latency %0d edges", LANES, cycles,
             checked_lanes, checked_groups, first_output - first_issue);
    $finish;
  end

endmodule
