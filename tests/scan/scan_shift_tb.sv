// ============================================================================
// scan_shift_tb.sv : shift and flush test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  MARGIN     = 64;
  localparam int  MAX_CYCLES = 16384;
  localparam time PERIOD     = 10ns;

  // ------------------------------------------------------------------------
  // Block in shift mode
  // ------------------------------------------------------------------------

  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n  = 1'b1;
  logic         scan_en    = 1'b1;
  logic [15:0]  scan_in    = '0;
  wire  [15:0]  scan_out;

  wire          pix_tready;
  wire          bev_tvalid;
  wire  [127:0] bev_tdata;
  wire  [8:0]   bev_tuser;
  wire          bev_tlast;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_reg  = ~clk_reg;

  stayla_dsl dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .pix_tvalid (1'b0),
    .pix_tready (pix_tready),
    .pix_tdata  (176'd0),
    .pix_tlast  (1'b0),
    .bev_tvalid (bev_tvalid),
    .bev_tready (1'b0),
    .bev_tdata  (bev_tdata),
    .bev_tuser  (bev_tuser),
    .bev_tlast  (bev_tlast),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------------
  // Chain lengths from the chain report
  // ------------------------------------------------------------------------

  int length [CHAINS];

  task automatic read_report(input string path);
    int    handle;
    int    chain;
    int    flops;
    int    found;
    string line;

    foreach (length[i]) length[i] = 0;
    found  = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan: cannot open chain report %s", path);
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "chain %d %d flops", chain, flops) == 2) begin
        if (chain < 0 || chain >= CHAINS || flops <= 0 || length[chain] != 0) begin
          $fatal(1, "scan: bad report line: %s", line);
        end
        length[chain] = flops;
        found++;
      end
    end
    $fclose(handle);
    if (found != CHAINS) begin
      $fatal(1, "scan: report lists %0d chains, expected %0d", found, CHAINS);
    end
  endtask

  // ------------------------------------------------------------------------
  // Stimulus: zeros, ones, then a pseudo-random word per chain
  // ------------------------------------------------------------------------

  bit   pattern  [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int   flush;
  int   cycles;

  function automatic bit [31:0] xorshift(input bit [31:0] state);
    bit [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic build_pattern(input int unsigned seed);
    bit [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E37_79B9 * (i + 1) ^ seed;
      if (state == 0) state = 32'h1;
      for (int t = 0; t < cycles; t++) begin
        if (t < flush) begin
          pattern[i][t] = 1'b0;
        end else if (t < 2 * flush) begin
          pattern[i][t] = 1'b1;
        end else begin
          state         = xorshift(state);
          pattern[i][t] = state[31];
        end
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  // scan_in changes a quarter period after each rising edge and scan_out is
  // sampled at the same point, so observed[t] is the output after edge t.
  task automatic shift_all();
    @(posedge clk_core);
    #(PERIOD / 4);
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][t];
      end
      @(posedge clk_core);
      #(PERIOD / 4);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][t + 1] = scan_out[i];
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Check each chain
  // ------------------------------------------------------------------------

  // After edge t the last flop holds the bit driven in cycle t - length, so
  // observed[t] must be pattern[t - length] xor the chain's parity. The parity
  // is read from the all-zeros flush, and the measured length is the number
  // of edges the first one of the all-ones flush takes to reach scan_out.
  function automatic int check_chain(input int i);
    int   errors;
    int   measured;
    int   first_bad;
    logic parity;
    logic expected;

    errors    = 0;
    measured  = -1;
    first_bad = -1;
    parity    = observed[i][length[i]];

    if ($isunknown(parity)) begin
      $display("chain %2d  length %4d  scan_out unknown after %0d edges  FAIL", i, length[i], length[i]);
      return 1;
    end

    for (int t = flush + 1; t <= cycles; t++) begin
      if (observed[i][t] !== parity) begin
        measured = t - flush;
        break;
      end
    end

    for (int t = length[i]; t <= cycles; t++) begin
      expected = pattern[i][t - length[i]] ^ parity;
      if (observed[i][t] !== expected) begin
        if (first_bad < 0) first_bad = t;
        errors++;
      end
    end

    $display("chain %2d  length %4d  measured %4d  %s  %5d bits  %0d errors%s  %s",
             i, length[i], measured, parity ? "inverting    " : "non-inverting",
             cycles - length[i] + 1, errors,
             first_bad < 0 ? "" : $sformatf(" (first after edge %0d)", first_bad),
             (errors == 0 && measured == length[i]) ? "PASS" : "FAIL");
    return (errors == 0 && measured == length[i]) ? 0 : 1;
  endfunction

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    string       report;
    int unsigned seed;
    int          longest;
    int          failed;

    if (!$value$plusargs("chain_report=%s", report)) begin
      $fatal(1, "scan: +chain_report=FILE is required");
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 32'h5CA7_0001;
    end
    read_report(report);

    longest = 0;
    foreach (length[i]) longest = (length[i] > longest) ? length[i] : longest;
    flush  = longest + MARGIN;
    cycles = 4 * flush;
    if (cycles + 1 > MAX_CYCLES) begin
      $fatal(1, "scan: %0d shift cycles exceed the limit of %0d", cycles, MAX_CYCLES - 1);
    end

    build_pattern(seed);
    shift_all();

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      failed += check_chain(i);
    end

    if (failed != 0) begin
      $error("scan: %0d of %0d chains FAIL", failed, CHAINS);
      $fatal(1, "scan: FAIL");
    end
    $display("scan: all %0d chains PASS (%0d shift cycles, zeros, ones, random)", CHAINS, cycles);
    $finish;
  end

endmodule
