// ============================================================================
// scan_capture_tb.sv : load, capture and unload through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam time PERIOD       = 10ns;
  localparam int  MAX_PATTERNS = 16;
  localparam int  LISTED       = 20;

  // ------------------------------------------------------------------------
  // Block
  // ------------------------------------------------------------------------

  // The loading run (default) shifts every pattern in through the chains and
  // out again. The predicting run (CAPTURE_PREDICT) loads each pattern into
  // every chained flop by instance name, applies the same capture clocks and
  // reads the flops back into the expected-values file.
  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         scan_en    = 1'b1;
  logic [15:0]  scan_in    = '0;
  logic         pix_tvalid;
  logic [175:0] pix_tdata;
  logic         pix_tlast;
  logic         bev_tready;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;

  wire  [15:0]  scan_out;
  wire  [172:0] outputs;

  stayla_dsl dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .pix_tvalid (pix_tvalid),
    .pix_tready (outputs[0]),
    .pix_tdata  (pix_tdata),
    .pix_tlast  (pix_tlast),
    .bev_tvalid (outputs[1]),
    .bev_tready (bev_tready),
    .bev_tdata  (outputs[129:2]),
    .bev_tuser  (outputs[138:130]),
    .bev_tlast  (outputs[139]),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (outputs[140]),
    .reg_rdata  (outputs[172:141]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain view: lengths, inversions, clocks, names and the force tasks
  `include "capture_map.svh"

  // ------------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------------

  bit [31:0] random_state;

  function automatic bit next_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[31];
  endfunction

  function automatic bit [255:0] next_word(input int width);
    bit [255:0] word = '0;
    for (int i = 0; i < width; i++) word[i] = next_bit();
    return word;
  endfunction

  bit         pattern       [MAX_PATTERNS][CHAINS][MAX_LENGTH];
  bit [255:0] macro_pattern [MAX_PATTERNS][MACROS];
  logic expected  [MAX_PATTERNS][CHAINS][MAX_LENGTH];
  logic unloaded  [MAX_PATTERNS][CHAINS][MAX_LENGTH];
  logic [172:0] expected_outputs [MAX_PATTERNS];
  logic [172:0] captured_outputs [MAX_PATTERNS];

  // Parity from scan_in to each flop's state and from each state to scan_out
  bit   load_parity   [CHAINS][MAX_LENGTH];
  bit   unload_parity [CHAINS][MAX_LENGTH];

  function automatic void build_parities();
    for (int c = 0; c < CHAINS; c++) begin
      bit parity = 1'b0;
      for (int k = 0; k < chain_length[c]; k++) begin
        parity ^= stage_invert[c][k];
        load_parity[c][k] = parity;
      end
      parity = chain_out_invert[c];
      for (int k = chain_length[c] - 1; k >= 0; k--) begin
        unload_parity[c][k] = parity;
        parity ^= stage_invert[c][k];
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // Each call is one period that starts and ends with both clocks low, so
  // inputs change and scan_out is sampled between the calls.
  task automatic cycle(input bit core, input bit register);
    #(PERIOD / 2);
    clk_core = core;
    clk_reg  = register;
    #(PERIOD / 2);
    clk_core = 1'b0;
    clk_reg  = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Shift: load pattern p while the previous one is unloaded
  // ------------------------------------------------------------------------

  // The bit at scan_in before shift t reaches the flop MAX_LENGTH - 1 - t
  // after the last shift. The value at scan_out before shift t is the
  // flop length - 1 - t.
  task automatic shift(input int load, input int unload);
    for (int t = 0; t < MAX_LENGTH; t++) begin
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        k = chain_length[c] - 1 - t;
        if (unload >= 0 && k >= 0) begin
          unloaded[unload][c][k] = scan_out[c] ^ unload_parity[c][k];
        end
        k = MAX_LENGTH - 1 - t;
        scan_in[c] = (load >= 0 && k < chain_length[c]) ? pattern[load][c][k] ^ load_parity[c][k] : 1'b0;
      end
      cycle(1'b1, 1'b1);
    end
  endtask

  // ------------------------------------------------------------------------
  // Capture: one edge of each clock, in turn, with scan_en low
  // ------------------------------------------------------------------------

  task automatic capture(input int p, input string clocks [2]);
`ifdef CAPTURE_PREDICT
    // Parallel load: every SI is forced to its pattern bit and all flops
    // take one shift edge, which also clocks the flops behind closed gates.
    #(PERIOD / 4);
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < chain_length[c]; k++) load_state[c][k] = pattern[p][c][k];
      hold_chain(c);
    end
    cycle(1'b1, 1'b1);
    for (int c = 0; c < CHAINS; c++) free_chain(c);
`endif

    // The macro outputs take new values for each capture.
    #(PERIOD / 4);
    macro_value = macro_pattern[p];
    hold_macros();
    scan_en = 1'b0;
    foreach (clocks[i]) cycle(clocks[i] == "clk_core", clocks[i] == "clk_reg");

    #(PERIOD / 4);
`ifdef CAPTURE_PREDICT
    for (int c = 0; c < CHAINS; c++) begin
      read_chain(c);
      for (int k = 0; k < chain_length[c]; k++) expected[p][c][k] = predicted_state[c][k];
    end
`endif
    captured_outputs[p] = outputs;
    scan_en = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Expected values: one line a chain and pattern, then one for the outputs
  // ------------------------------------------------------------------------

  task automatic write_expected(input string path, input int patterns);
    int handle = $fopen(path, "w");
    if (handle == 0) $fatal(1, "capture: cannot write %s", path);
    for (int p = 0; p < patterns; p++) begin
      for (int c = 0; c < CHAINS; c++) begin
        string bits = "";
        for (int k = 0; k < chain_length[c]; k++) bits = {bits, $sformatf("%b", expected[p][c][k])};
        $fdisplay(handle, "state %0d %0d %s", p, c, bits);
      end
      $fdisplay(handle, "outputs %0d %b", p, captured_outputs[p]);
    end
    $fclose(handle);
  endtask

  task automatic read_expected(input string path, input int patterns);
    int    handle = $fopen(path, "r");
    int    lines  = 0;
    int    p;
    int    c;
    string kind;
    string bits;
    string line;
    if (handle == 0) $fatal(1, "capture: cannot open %s", path);
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%s %d %d %s", kind, p, c, bits) == 4 && kind == "state"
          && p < patterns && c < CHAINS && bits.len() == chain_length[c]) begin
        for (int k = 0; k < chain_length[c]; k++) begin
          expected[p][c][k] = bits[k] == "1" ? 1'b1 : bits[k] == "0" ? 1'b0 : 1'bx;
        end
      end else if ($sscanf(line, "%s %d %b", kind, p, expected_outputs[p]) == 3 && kind == "outputs"
                   && p < patterns) begin
        c = -1;
      end else begin
        $fatal(1, "capture: bad line in %s: %s", path, line);
      end
      lines++;
    end
    $fclose(handle);
    if (lines != patterns * (CHAINS + 1)) begin
      $fatal(1, "capture: %s holds %0d lines, %0d expected", path, lines, patterns * (CHAINS + 1));
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    int unsigned seed;
    int          patterns;
    int          max_unknown;
    string       clocks [2];
    int          flops;
    int          mismatches;
    int          unknown;
    int          changed;
    int          listed;
    int          output_mismatches;
    string       expected_file;

    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "capture: +expected=FILE is required");
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 32'h5CA7_0002;
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 4;
    if (!$value$plusargs("max_unknown=%d", max_unknown)) max_unknown = 0;
    if (patterns < 1 || patterns > MAX_PATTERNS) begin
      $fatal(1, "capture: %0d patterns, 1 to %0d allowed", patterns, MAX_PATTERNS);
    end

    read_map();
    build_parities();
    clocks = '{"clk_core", "clk_reg"};
    flops  = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_port_in[c] != $sformatf("scan_in[%0d]", c) || chain_port_out[c] != $sformatf("scan_out[%0d]", c)) begin
        $fatal(1, "capture: chain %0d has ports %s and %s", c, chain_port_in[c], chain_port_out[c]);
      end
      if (!(chain_clock[c] inside {clocks}) || chain_edge[c] != "rising") begin
        $fatal(1, "capture: chain %0d on %s %s is not supported", c, chain_clock[c], chain_edge[c]);
      end
      flops += chain_length[c];
    end

    // Fixed inputs, and macro outputs for each pattern
    random_state = seed ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h1;
    pix_tvalid = next_bit();
    pix_tdata  = next_word(176);
    pix_tlast  = next_bit();
    bev_tready = next_bit();
    reg_req    = next_bit();
    reg_write  = next_bit();
    reg_addr   = next_word(12);
    reg_wdata  = next_word(32);
    for (int p = 0; p < patterns; p++) begin
      foreach (macro_value[m]) macro_pattern[p][m] = next_word(256);
      for (int c = 0; c < CHAINS; c++) begin
        for (int k = 0; k < chain_length[c]; k++) pattern[p][c][k] = next_bit();
      end
    end

    // Reset both copies, then release the resets for good
    macro_value = macro_pattern[0];
    hold_macros();
    repeat (4) cycle(1'b1, 1'b1);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (4) cycle(1'b1, 1'b1);

`ifdef CAPTURE_PREDICT
    for (int p = 0; p < patterns; p++) capture(p, clocks);
    write_expected(expected_file, patterns);
    $display("capture: expected values of %0d patterns written", patterns);
    $finish;
`else
    for (int p = 0; p <= patterns; p++) begin
      shift(p < patterns ? p : -1, p - 1);
      if (p < patterns) capture(p, clocks);
    end
    read_expected(expected_file, patterns);
`endif

    // Compare
    mismatches        = 0;
    output_mismatches = 0;
    unknown           = 0;
    changed           = 0;
    listed            = 0;
    for (int p = 0; p < patterns; p++) begin
      if (captured_outputs[p] !== expected_outputs[p]) output_mismatches++;
      for (int c = 0; c < CHAINS; c++) begin
        for (int k = 0; k < chain_length[c]; k++) begin
          if ($isunknown(expected[p][c][k])) begin
            unknown++;
            if (listed++ < LISTED) $display("unpredictable  pattern %0d  chain %2d  flop %4d  %s", p, c, k, flop_name[c][k]);
          end else if (unloaded[p][c][k] !== expected[p][c][k]) begin
            mismatches++;
            if (listed++ < LISTED) begin
              $display("mismatch  pattern %0d  chain %2d  flop %4d  unloaded %b  predicted %b  %s",
                       p, c, k, unloaded[p][c][k], expected[p][c][k], flop_name[c][k]);
            end
          end
          if (expected[p][c][k] !== logic'(pattern[p][c][k])) changed++;
        end
      end
    end

    $display("capture: %0d patterns, %0d chains, %0d flops, %0d bits predicted, %0d unpredictable (limit %0d), %0d changed by capture",
             patterns, CHAINS, flops, patterns * flops - unknown, unknown, max_unknown, changed);
    $display("capture: %0d mismatches, %0d captures with differing primary outputs", mismatches, output_mismatches);
    if (mismatches != 0 || output_mismatches != 0 || unknown > max_unknown || changed == 0) begin
      $display("capture: FAIL %0d mismatches, %0d unpredictable", mismatches, unknown);
      $fatal(1, "capture: FAIL");
    end
    $display("capture: PASS %0d patterns, %0d bits compared, %0d unpredictable", patterns, patterns * flops - unknown, unknown);
    $finish;
  end

endmodule
