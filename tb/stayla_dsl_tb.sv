// ============================================================================
// stayla_dsl_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module stayla_dsl_tb;

  // ==========================================================================
  // Cycle contract
  // ==========================================================================
  // Edges after the TLAST handshake (E0) and after the core reset release (R1 = 1)
  localparam int FIRST_BEAT_EDGE  = 44;
  localparam int READY_AGAIN_EDGE = 538;
  localparam int RESET_READY_EDGE = 69;

  // ==========================================================================
  // Bench settings
  // ==========================================================================
  localparam int  CELLS         = 512;
  localparam int  MAX_TILES     = 8;
  localparam int  MAX_PIXELS    = 16384;
  localparam int  MAX_WRITES    = 64;
  localparam int  QUEUE_DEPTH   = 64;
  localparam int  SHADOW_SIZE   = 8 + 1024;
  localparam int  FLAG_TIMED    = 1;
  localparam int  FLAG_DEFAULT  = 2;
  localparam int  ACK_LIMIT     = 200;       // clk_reg cycles
  localparam int  IDLE_LIMIT    = 40000;     // clk_core cycles
  localparam int  REPORT_LIMIT  = 25;
  localparam int  SWEEP_STEPS   = 80;        // clk_core cycles swept across one transfer
  localparam real REG_PERIOD    = 5.0;
  localparam real REG_PHASE     = 1.37;
  localparam real DRIVE         = 0.05;      // inputs change this long after their clock edge
  localparam real LATE          = 2.5;       // late register inputs settle here
  localparam real WATCHDOG_NS   = 400000.0;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h001;
  localparam logic [11:0] ADDR_CELL_PITCH  = 12'h002;
  localparam logic [11:0] ADDR_TILE_ORIGIN = 12'h003;
  localparam logic [11:0] ADDR_CAM_ORIGIN1 = 12'h005;
  localparam logic [11:0] ADDR_CAM_ORIGIN2 = 12'h006;
  localparam logic [11:0] ADDR_CAM_ORIGIN3 = 12'h007;
  localparam logic [11:0] ADDR_RAY         = 12'h400;
  localparam logic [31:0] ID_VALUE         = 32'h44534C04;
  localparam logic [11:0] UNMAPPED [4]     = '{12'h008, 12'h3FF, 12'h800, 12'hFFF};

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  logic [175:0] pix_tdata  = '0;
  logic         pix_tlast  = 1'b0;
  logic         bev_tvalid;
  logic         bev_tready = 1'b0;
  logic [127:0] bev_tdata;
  logic [8:0]   bev_tuser;
  logic         bev_tlast;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  stayla_dsl dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tdata  (pix_tdata),
    .pix_tlast  (pix_tlast),
    .bev_tvalid (bev_tvalid),
    .bev_tready (bev_tready),
    .bev_tdata  (bev_tdata),
    .bev_tuser  (bev_tuser),
    .bev_tlast  (bev_tlast),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name   = "";
  int          seed        = 1;
  int          errors      = 0;
  logic        finished    = 1'b0;
  real         core_period = 0.6779;
  logic [31:0] random_pixel = 32'h1;
  logic [31:0] random_beat  = 32'h1;
  logic [31:0] random_main  = 32'h1;
  logic [31:0] random_reg   = 32'h1;

  // Case data
  logic [47:0]  case_counts [0:0];
  logic [79:0]  tile_words  [0:MAX_TILES-1];
  logic [43:0]  write_words [0:MAX_WRITES-1];
  logic [179:0] pixel_words [0:MAX_PIXELS-1];
  logic [139:0] beat_words  [0:MAX_TILES*CELLS-1];
  int tile_count  = 0;
  int pixel_count = 0;
  int write_count = 0;
  int tile_flags       [0:MAX_TILES-1];
  int tile_write_first [0:MAX_TILES-1];
  int tile_write_count [0:MAX_TILES-1];
  int tile_pixel_first [0:MAX_TILES-1];
  int tile_pixel_count [0:MAX_TILES-1];
  int tile_first_edge  [0:MAX_TILES-1];
  int tile_tlast_edge  [0:MAX_TILES-1];

  // Pixel plan: tiles to stream, in order
  int plan_tile [0:QUEUE_DEPTH-1];
  int plan_head   = 0;
  int plan_tail   = 0;
  int plan_offset = 0;
  int gap_percent = 0;
  int gap_max     = 1;
  int gap_left    = 0;

  // Readout expectations: tiles whose TLAST was accepted
  int readout_tile [0:QUEUE_DEPTH-1];
  int readout_head = 0;
  int readout_tail = 0;
  int beat_index   = 0;
  int beat_reports = 0;
  int tready_percent = 100;

  // Edge bookkeeping
  int   core_edge        = 0;
  logic timing_checks    = 1'b0;
  logic ready_check      = 1'b0;
  int   ready_check_base = 0;
  logic release_check    = 1'b0;
  int   release_edge     = 0;
  logic core_in_reset    = 1'b1;
  logic core_checks_on   = 1'b0;
  logic reg_checks_on    = 1'b0;
  int   pixels_taken     = 0;
  int   beats_taken      = 0;
  int   first_pixel_edge = -1;
  int   last_beat_edge   = 0;

  // Register port state
  logic reg_late_mode = 1'b0;
  logic reg_waiting   = 1'b0;
  logic reg_abort     = 1'b0;
  logic ack_before    = 1'b0;
  int   reg_acks      = 0;
  logic rdata_known   = 1'b0;
  logic [31:0] rdata_before;

  // Register shadow: index 0..7 for the map, 8 + column for the ray table
  logic [31:0] shadow_value  [0:SHADOW_SIZE-1];
  logic [31:0] shadow_other  [0:SHADOW_SIZE-1];
  logic        shadow_known  [0:SHADOW_SIZE-1];
  logic        shadow_either [0:SHADOW_SIZE-1];

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int below(input logic [31:0] value, input int limit);
    return int'(value[30:0] % limit);
  endfunction

  function automatic int draw_main(input int limit);
    random_main = xorshift(random_main);
    return below(random_main, limit);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %0t edge %0d: %s", $realtime, core_edge, message);
    end
  endtask

  function automatic int shadow_index(input logic [11:0] address);
    return address[10] ? 8 + int'(address[9:0]) : int'(address[2:0]);
  endfunction

  function automatic logic [11:0] shadow_address(input int index);
    return index >= 8 ? ADDR_RAY + 12'(index - 8) : 12'(index);
  endfunction

  function automatic logic [31:0] register_view(input logic [11:0] address, input logic [31:0] data);
    return address == ADDR_CELL_PITCH ? {28'd0, data[3:0]} : data;
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================
  initial begin : core_clock
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", core_period));
    high = core_period / 2.0;
    low  = core_period - high;
    forever begin
      #(low);
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
    end
  end

  // clk_reg runs at 200 MHz with an offset, so its edges drift against clk_core
  initial begin : register_clock
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $finish;
  end

  final begin
    if (errors == 0 && finished) begin
      $display("BENCH PASS");
    end else begin
      if (!finished && errors == 0) begin
        errors = 1;
      end
      $error("%0d checks failed in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
  end

  // ==========================================================================
  // Reset reference and output timing
  // ==========================================================================
  // Each raw reset passes two flops of its own clock, so the logic of a
  // domain is in reset from the third edge after the raw reset falls up to
  // the second edge after it rises. The reference is taken as unknown until
  // two edges have sampled the raw reset. The edge counts, not X, mark that,
  // because a two-state gate-level run starts every variable at random.
  logic core_stage_n   = 1'bx;
  logic core_sync_n    = 1'bx;
  logic reg_stage_n    = 1'bx;
  logic reg_sync_n     = 1'bx;
  int   core_ref_edges = 0;
  int   reg_ref_edges  = 0;
  int   core_fall_edge = 0;
  int   reg_fall_edge  = 0;
  real  core_edge_ns   = -1.0;
  real  reg_edge_ns    = -1.0;
  real  core_raw_ns    = -2.0;
  real  reg_raw_ns     = -2.0;
  logic core_timing_on = 1'b0;
  logic reg_timing_on  = 1'b0;

  always @(posedge clk_core) begin
    core_edge_ns = $realtime;
    if (core_raw_ns == core_edge_ns) begin
      fail("rst_core_n changed in the time step of a clk_core edge");
    end
    core_sync_n  = core_stage_n;
    core_stage_n = rst_core_n;
    core_fall_edge++;
    if (core_ref_edges < 2) begin
      core_ref_edges++;
    end
  end

  always @(posedge clk_reg) begin
    reg_edge_ns = $realtime;
    if (reg_raw_ns == reg_edge_ns) begin
      fail("rst_reg_n changed in the time step of a clk_reg edge");
    end
    reg_sync_n  = reg_stage_n;
    reg_stage_n = rst_reg_n;
    reg_fall_edge++;
    if (reg_ref_edges < 2) begin
      reg_ref_edges++;
    end
  end

  // A raw reset that changes at its own clock edge may be caught by either edge
  always @(rst_core_n) begin
    core_raw_ns = $realtime;
    if (core_raw_ns == core_edge_ns) begin
      fail("rst_core_n changed in the time step of a clk_core edge");
    end
    if (!rst_core_n) begin
      core_fall_edge = 0;
    end
  end

  always @(rst_reg_n) begin
    reg_raw_ns = $realtime;
    if (reg_raw_ns == reg_edge_ns) begin
      fail("rst_reg_n changed in the time step of a clk_reg edge");
    end
    if (!rst_reg_n) begin
      reg_fall_edge = 0;
    end
  end

  // The outputs are unknown at power-up until the first reset reaches them
  always @(negedge clk_core) begin
    if (core_ref_edges == 2 && core_sync_n === 1'b0) begin
      core_timing_on = 1'b1;
    end
  end

  always @(negedge clk_reg) begin
    if (reg_ref_edges == 2 && reg_sync_n === 1'b0) begin
      reg_timing_on = 1'b1;
    end
  end

  // pix_tready and bev_tvalid are flops of clk_core gated by the synchronized
  // reset, and reg_ack a flop of clk_reg gated the same way, so each change
  // falls in the time step of a rising edge of its own clock.
  always @(pix_tready or bev_tvalid) begin
    real now_ns;
    now_ns = $realtime;
    if (core_timing_on && now_ns != core_edge_ns) begin
      fail($sformatf("pix_tready %b bev_tvalid %b changed %.3f ns after the last clk_core edge",
                     pix_tready, bev_tvalid, now_ns - core_edge_ns));
    end
  end

  always @(reg_ack) begin
    real now_ns;
    now_ns = $realtime;
    if (reg_timing_on && now_ns != reg_edge_ns) begin
      fail($sformatf("reg_ack %b changed %.3f ns after the last clk_reg edge", reg_ack, now_ns - reg_edge_ns));
    end
  end

  // ==========================================================================
  // Pixel driver and pixel-side checks
  // ==========================================================================
  task automatic pixel_taken(input int edge_number);
    int tile;
    tile = plan_tile[plan_head % QUEUE_DEPTH];
    pixels_taken++;
    if (first_pixel_edge < 0) begin
      first_pixel_edge = edge_number;
    end
    if (plan_offset == 0) begin
      tile_first_edge[tile] = edge_number;
    end
    if (pix_tlast) begin
      tile_tlast_edge[tile] = edge_number;
      readout_tile[readout_tail % QUEUE_DEPTH] = tile;
      readout_tail++;
      if (timing_checks && (tile_flags[tile] & FLAG_TIMED) != 0) begin
        ready_check      = 1'b1;
        ready_check_base = edge_number;
      end
    end
  endtask

  task automatic check_pixel_side(input int edge_number, output logic fired);
    int offset;
    fired = 1'b0;

    // Release edges count from the raw reset
    if (!rst_core_n) begin
      core_in_reset = 1'b1;
      release_check = 1'b0;
      ready_check   = 1'b0;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_check = 1'b1;
      release_edge  = edge_number;
    end

    // Reset holds the port closed once it reaches the core logic
    if (core_ref_edges == 2 && core_sync_n === 1'b0) begin
      if (pix_tready !== 1'b0) begin
        fail($sformatf("pix_tready is %b at edge E%0d after rst_core_n fell, with the core logic in reset",
                       pix_tready, core_fall_edge + 1));
      end
      if (pix_tvalid && pix_tready === 1'b1) begin
        fail($sformatf("pixel taken at edge E%0d after rst_core_n fell, with the core logic in reset", core_fall_edge + 1));
      end
    end

    // A pixel taken after the raw reset fell is discarded by it
    if (!rst_core_n || core_ref_edges < 2 || core_sync_n !== 1'b1) begin
      return;
    end
    if (core_checks_on && $isunknown(pix_tready)) begin
      fail("pix_tready is unknown");
    end

    // First accept edge after a core reset
    if (release_check) begin
      offset = edge_number - release_edge + 1;
      if (offset < RESET_READY_EDGE && pix_tready !== 1'b0) begin
        fail($sformatf("pix_tready is 1 at edge R%0d after the core reset, expected first at R%0d", offset, RESET_READY_EDGE));
        release_check = 1'b0;
      end else if (offset == RESET_READY_EDGE) begin
        if (pix_tready !== 1'b1) begin
          fail($sformatf("pix_tready is 0 at edge R%0d after the core reset", RESET_READY_EDGE));
        end
        release_check = 1'b0;
      end
    end

    // Input closed during readout
    if (ready_check) begin
      offset = edge_number - ready_check_base;
      if (offset < READY_AGAIN_EDGE && pix_tready !== 1'b0) begin
        fail($sformatf("pix_tready is 1 at edge E%0d after TLAST, expected first at E%0d", offset, READY_AGAIN_EDGE));
        ready_check = 1'b0;
      end else if (offset == READY_AGAIN_EDGE) begin
        if (pix_tready !== 1'b1) begin
          fail($sformatf("pix_tready is 0 at edge E%0d after TLAST", READY_AGAIN_EDGE));
        end
        ready_check = 1'b0;
      end
    end

    if (pix_tvalid && pix_tready === 1'b1) begin
      fired = 1'b1;
      pixel_taken(edge_number);
    end
  endtask

  initial begin : pixel_driver
    logic fired;
    int   index;
    forever begin
      @(negedge clk_core);
      check_pixel_side(core_edge + 1, fired);
      @(posedge clk_core);
      #(DRIVE);

      // A reset that fell after the sample cancels the handshake
      if (fired && rst_core_n && plan_head != plan_tail) begin
        plan_offset++;
        if (plan_offset == tile_pixel_count[plan_tile[plan_head % QUEUE_DEPTH]]) begin
          plan_head++;
          plan_offset = 0;
        end
        random_pixel = xorshift(random_pixel);
        if (gap_percent > 0 && below(random_pixel, 100) < gap_percent) begin
          random_pixel = xorshift(random_pixel);
          gap_left = 1 + below(random_pixel, gap_max);
        end
      end

      random_pixel = xorshift(random_pixel);
      if (gap_left > 0) begin
        gap_left--;
        pix_tvalid = 1'b0;
        pix_tdata  = {random_pixel[15:0], {5{random_pixel}}};
        pix_tlast  = random_pixel[7];
      end else if (plan_head != plan_tail) begin
        index = tile_pixel_first[plan_tile[plan_head % QUEUE_DEPTH]] + plan_offset;
        pix_tvalid = 1'b1;
        pix_tdata  = pixel_words[index][175:0];
        pix_tlast  = pixel_words[index][176];
      end else begin
        pix_tvalid = 1'b0;
        pix_tdata  = {random_pixel[15:0], {5{random_pixel}}};
        pix_tlast  = random_pixel[7];
      end
    end
  end

  // ==========================================================================
  // BEV sink and beat checks
  // ==========================================================================
  logic         hold_pending  = 1'b0;
  logic [137:0] hold_word     = '0;
  logic         readout_flush = 1'b0;

  task automatic check_beat_side(input int edge_number);
    int           tile;
    int           cell_number;
    logic [137:0] seen;
    logic [137:0] expected;

    // Beats up to the second edge after the raw reset falls are still sent,
    // so the expected readout is dropped only when the reset takes hold
    if (core_ref_edges < 2 || core_sync_n !== 1'b1) begin
      if (core_ref_edges == 2 && core_sync_n === 1'b0 && bev_tvalid !== 1'b0) begin
        fail($sformatf("bev_tvalid is %b at edge E%0d after rst_core_n fell, with the core logic in reset",
                       bev_tvalid, core_fall_edge + 1));
      end
      if (core_ref_edges == 2 && core_sync_n === 1'b0 && bev_tvalid === 1'b1 && bev_tready) begin
        fail($sformatf("BEV beat counted at edge E%0d after rst_core_n fell, with the core logic in reset",
                       core_fall_edge + 1));
      end
      hold_pending = 1'b0;
      if (readout_flush) begin
        readout_flush = 1'b0;
        readout_head  = readout_tail;
        beat_index    = 0;
        beat_reports  = 0;
      end
      return;
    end
    if (core_checks_on && $isunknown(bev_tvalid)) begin
      fail("bev_tvalid is unknown");
      return;
    end

    // AXI-Stream: a stalled beat holds
    seen = {bev_tlast, bev_tuser, bev_tdata};
    if (hold_pending && (bev_tvalid !== 1'b1 || seen !== hold_word)) begin
      fail($sformatf("BEV beat changed or dropped while stalled (cell %0d)", hold_word[136:128]));
    end
    hold_pending = bev_tvalid && !bev_tready;
    hold_word    = seen;

    if (bev_tvalid && bev_tready) begin
      beats_taken++;
      last_beat_edge = edge_number;
      if (readout_head == readout_tail) begin
        fail($sformatf("BEV beat with no tile pending (tuser %0d)", bev_tuser));
        return;
      end
      tile     = readout_tile[readout_head % QUEUE_DEPTH];
      cell_number = beat_index;
      expected = beat_words[tile * CELLS + cell_number][137:0];
      if (seen !== expected) begin
        beat_reports++;
        if (beat_reports <= 8) begin
          fail($sformatf("tile %0d beat %0d: expected tlast %0d tuser %0d tdata %h, seen tlast %0d tuser %0d tdata %h",
                         tile, cell_number, expected[137], expected[136:128], expected[127:0], bev_tlast, bev_tuser, bev_tdata));
        end else begin
          errors++;
        end
      end
      if (timing_checks && (tile_flags[tile] & FLAG_TIMED) != 0
          && edge_number != tile_tlast_edge[tile] + FIRST_BEAT_EDGE + cell_number) begin
        fail($sformatf("tile %0d beat %0d at edge E%0d after TLAST, expected E%0d",
                       tile, cell_number, edge_number - tile_tlast_edge[tile], FIRST_BEAT_EDGE + cell_number));
      end
      beat_index++;
      if (beat_index == CELLS) begin
        beat_index = 0;
        readout_head++;
      end
    end
  endtask

  initial begin : beat_sink
    forever begin
      @(negedge clk_core);
      check_beat_side(core_edge + 1);
      @(posedge clk_core);
      #(DRIVE);
      random_beat = xorshift(random_beat);
      bev_tready = below(random_beat, 100) < tready_percent;
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================
  // Request as sampled at each clk_reg edge, and the acknowledge it has had
  logic req_at_edge   = 1'b0;
  logic wait_at_edge  = 1'b0;
  int   req_low_edges = 0;
  logic ack_given     = 1'b0;     // the request now held has been acknowledged
  logic ack_cut       = 1'b0;     // and a register reset has reached the port since
  int   ack_rises     = 0;
  int   ack_returns   = 0;

  always @(posedge clk_reg) begin
    req_at_edge  = reg_req;
    wait_at_edge = reg_waiting;
    if (reg_req) begin
      req_low_edges = 0;
    end else begin
      req_low_edges++;
      ack_given = 1'b0;
      ack_cut   = 1'b0;
    end
  end

  initial begin : register_monitor
    forever begin
      @(negedge clk_reg);
      if (reg_ref_edges == 2 && reg_sync_n === 1'b0) begin
        if (reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack is %b at edge %0d after rst_reg_n fell, with the register logic in reset",
                         reg_ack, reg_fall_edge));
        end
        ack_cut = ack_given;
      end else if (reg_checks_on) begin
        if ($isunknown(reg_ack)) begin
          fail("reg_ack is unknown");
        end else begin
          // An acknowledged request held through a register reset keeps its
          // acknowledge, back at the first edge out of reset
          if (ack_cut && req_at_edge && !reg_ack) begin
            fail("reg_ack is 0 after the register reset, with the acknowledged request still held");
            ack_cut = 1'b0;
          end
          if (reg_ack && !ack_before) begin
            ack_rises++;
            if (!req_at_edge) begin
              fail("reg_ack rose at a clk_reg edge with reg_req low, for no pending request");
            end else if (wait_at_edge) begin
              reg_waiting = 1'b0;
              reg_acks++;
              ack_given = 1'b1;
              ack_cut   = 1'b0;
              if (reg_addr == ADDR_STATUS) begin
                check_status_access(reg_write, reg_wdata, reg_rdata);
              end
            end else if (ack_cut) begin
              ack_returns++;
              ack_cut = 1'b0;
            end else begin
              fail("reg_ack rose with no access waiting for it");
            end
          end else if (!reg_ack && ack_before && reg_req) begin
            fail("reg_ack fell while reg_req is still high");
          end
          if (reg_ack && req_low_edges >= 2) begin
            fail($sformatf("reg_ack is still 1 after %0d edges in a row sampled reg_req low", req_low_edges));
          end
        end
      end

      // Read data changes only at a read's acknowledge
      if (!rst_reg_n) begin
        rdata_known = 1'b0;
      end else if (reg_ack === 1'b1 && !ack_before && reg_write === 1'b0) begin
        rdata_known = 1'b1;
      end else if (rdata_known && reg_checks_on && reg_rdata !== rdata_before) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h outside a read acknowledge", rdata_before, reg_rdata));
      end
      rdata_before = reg_rdata;
      ack_before = (reg_ack === 1'b1);
    end
  end

  // ==========================================================================
  // Register port driver
  // ==========================================================================
  // Four-phase access. Returns done = 0 when a register reset cut it short.
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic immediate, input int hold_cycles,
                            output logic [31:0] rdata, output logic done);
    int waited;
    done  = 1'b0;
    rdata = '0;
    if (!immediate) begin
      @(posedge clk_reg);
      #(DRIVE);
    end
    if (reg_abort || !rst_reg_n) begin
      return;
    end

    // Request, with the late case settling 2.5 ns after the edge
    reg_waiting = 1'b1;
    reg_req     = 1'b1;
    if (reg_late_mode) begin
      reg_write = ~write;
      reg_addr  = ~address;
      reg_wdata = ~data;
      #(LATE - DRIVE);
      if (reg_abort) begin
        return;
      end
    end
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;

    // Acknowledge
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_abort) begin
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
        reg_req     = 1'b0;
        reg_waiting = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    repeat (hold_cycles) begin
      @(negedge clk_reg);
      if (reg_abort) begin
        return;
      end
    end

    // Release; address and data are free once reg_req is low
    @(posedge clk_reg);
    #(DRIVE);
    if (reg_abort) begin
      return;
    end
    reg_req = 1'b0;
    random_reg = xorshift(random_reg);
    if (reg_late_mode) begin
      #(LATE - DRIVE);
    end
    reg_write = random_reg[0];
    reg_addr  = random_reg[27:16];
    reg_wdata = xorshift(random_reg);
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_abort) begin
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("reg_ack stays high after reg_req fell (0x%03h)", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic shadow_set(input logic [11:0] address, input logic [31:0] data);
    int index;
    if (address[11:10] != 2'b01 && (address < ADDR_CELL_PITCH || address > ADDR_CAM_ORIGIN3)) begin
      return;
    end
    index = shadow_index(address);
    shadow_value[index]  = register_view(address, data);
    shadow_known[index]  = 1'b1;
    shadow_either[index] = 1'b0;
  endtask

  // The write may or may not have landed
  task automatic shadow_maybe(input logic [11:0] address, input logic [31:0] data);
    int index;
    index = shadow_index(address);
    if (!shadow_known[index]) begin
      return;
    end
    shadow_other[index]  = register_view(address, data);
    shadow_either[index] = 1'b1;
  endtask

  task automatic shadow_core_reset();
    for (int index = 2; index < 8; index++) begin
      shadow_value[index]  = index == 2 ? 32'd8 : 32'd0;
      shadow_known[index]  = 1'b1;
      shadow_either[index] = 1'b0;
    end
  endtask

  task automatic reg_write_now(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        done;
    reg_access(1'b1, address, data, 1'b0, 0, rdata, done);
    if (done) begin
      shadow_set(address, data);
    end
  endtask

  task automatic reg_read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    logic        done;
    reg_access(1'b0, address, '0, 1'b0, 0, rdata, done);
    if (done && ((rdata ^ expected) & mask) != 0) begin
      fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, rdata, expected, mask));
    end
  endtask

  // Reads back every register and ray entry the bench knows
  task automatic check_registers();
    logic [31:0] rdata;
    logic        done;
    logic [11:0] address;
    for (int index = 2; index < SHADOW_SIZE; index++) begin
      if (shadow_known[index]) begin
        address = shadow_address(index);
        reg_access(1'b0, address, '0, 1'b0, 0, rdata, done);
        if (!done) begin
          fail($sformatf("read back of 0x%03h did not complete", address));
        end else if (shadow_either[index] && (rdata == shadow_value[index] || rdata == shadow_other[index])) begin
          shadow_value[index]  = rdata;
          shadow_either[index] = 1'b0;
        end else if (rdata != shadow_value[index]) begin
          fail($sformatf("register 0x%03h reads %h, expected %h", address, rdata, shadow_value[index]));
        end
      end
    end
  endtask

  // Reads back only the entries whose last write was cut short
  task automatic check_uncertain();
    logic [31:0] rdata;
    logic        done;
    for (int index = 2; index < SHADOW_SIZE; index++) begin
      if (shadow_known[index] && shadow_either[index]) begin
        reg_access(1'b0, shadow_address(index), '0, 1'b0, 0, rdata, done);
        if (done && (rdata == shadow_value[index] || rdata == shadow_other[index])) begin
          shadow_value[index]  = rdata;
          shadow_either[index] = 1'b0;
        end else begin
          fail($sformatf("register 0x%03h reads %h, expected %h or %h",
                         shadow_address(index), rdata, shadow_value[index], shadow_other[index]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic flush_core_side();
    plan_head     = plan_tail;
    plan_offset   = 0;
    gap_left      = 0;
    readout_flush = 1'b1;
    ready_check   = 1'b0;
    shadow_core_reset();
  endtask

  task automatic assert_core_reset(input logic aligned);
    if (aligned) begin
      @(posedge clk_core);
      #(2.0 * DRIVE);
    end
    rst_core_n = 1'b0;
    flush_core_side();
  endtask

  // Released 2 x DRIVE after the edge, so R1 is the next rising edge
  task automatic release_core_reset(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(2.0 * DRIVE);
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input logic aligned, input int cycles);
    assert_core_reset(aligned);
    release_core_reset(cycles);
  endtask

  task automatic assert_reg_reset(input logic aligned);
    if (aligned) begin
      @(posedge clk_reg);
      #(DRIVE);
    end
    rst_reg_n   = 1'b0;
    reg_abort   = 1'b1;
    reg_req     = 1'b0;
    reg_waiting = 1'b0;
  endtask

  task automatic release_reg_reset(input int cycles);
    repeat (cycles) @(posedge clk_reg);
    #(DRIVE);
    rst_reg_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  // A random instant moves off the clock edges, where either edge could catch the reset
  task automatic clear_of_edges();
    real    now_ns;
    longint now;
    now_ns = $realtime;
    now    = longint'(now_ns * 1000.0);
    while (core_period_ps == 0
           || (now - core_edge_ps) % core_period_ps == 0
           || (now - reg_edge_ps) % longint'(REG_PERIOD * 1000.0) == 0) begin
      #(0.001);
      now++;
    end
  endtask

  // Both at one instant, each released after its own minimum; a tile given
  // here is offered from the first cycle after the core release
  task automatic both_reset_pulse(input int tile);
    rst_core_n  = 1'b0;
    rst_reg_n   = 1'b0;
    reg_abort   = 1'b1;
    reg_req     = 1'b0;
    reg_waiting = 1'b0;
    flush_core_side();
    if (tile >= 0) begin
      restart_tile(tile);
    end
    fork
      release_core_reset(4);
      release_reg_reset(4);
    join
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(2.0 * DRIVE);
  endtask

  function automatic logic core_idle();
    return plan_head == plan_tail && readout_head == readout_tail;
  endfunction

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (!core_idle()) begin
      core_cycles(1);
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("time-out: %0d tiles not streamed, %0d tiles not read out (beat %0d)",
                       plan_tail - plan_head, readout_tail - readout_head, beat_index));
        flush_core_side();
        readout_flush = 1'b0;
        readout_head  = readout_tail;
        beat_index    = 0;
        return;
      end
    end
    core_cycles(8);
  endtask

  task automatic wait_status_ready();
    logic [31:0] rdata;
    logic        done;
    for (int poll = 0; poll < 50; poll++) begin
      reg_access(1'b0, ADDR_STATUS, '0, 1'b0, 0, rdata, done);
      if (done && rdata[0]) begin
        return;
      end
    end
    fail("STATUS.READY never rose");
  endtask

  task automatic apply_writes(input int tile, input logic read_back);
    logic [11:0] address;
    logic [31:0] data;
    for (int index = tile_write_first[tile]; index < tile_write_first[tile] + tile_write_count[tile]; index++) begin
      address = write_words[index][43:32];
      data    = write_words[index][31:0];
      reg_write_now(address, data);
      if (read_back) begin
        reg_read_expect(address, register_view(address, data), '1);
      end
    end
  endtask

  task automatic enqueue_tile(input int tile);
    plan_tile[plan_tail % QUEUE_DEPTH] = tile;
    plan_tail++;
  endtask

  // A tile offered straight after a core reset must run on the reset configuration
  task automatic restart_tile(input int tile);
    if ((tile_flags[tile] & FLAG_DEFAULT) == 0) begin
      fail($sformatf("tile %0d does not run on the reset configuration", tile));
    end
    enqueue_tile(tile);
  endtask

  // Writes wait until every earlier tile has been read out
  task automatic start_tile(input int tile, input logic read_back);
    if (tile_write_count[tile] > 0) begin
      wait_idle();
      apply_writes(tile, read_back);
    end
    enqueue_tile(tile);
  endtask

  task automatic startup();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    flush_core_side();
    repeat (4) @(posedge clk_reg);
    #(DRIVE);
    rst_reg_n = 1'b1;
    core_cycles(2);
    rst_core_n     = 1'b1;
    core_checks_on = 1'b1;
    reg_checks_on  = 1'b1;
    core_cycles(RESET_READY_EDGE + 2);
    wait_status_ready();
    reg_read_expect(ADDR_ID, ID_VALUE, '1);
  endtask

  task automatic wait_pixels(input int count);
    int start;
    int waited;
    start  = pixels_taken;
    waited = 0;
    while (pixels_taken - start < count) begin
      core_cycles(1);
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("time-out: %0d of %0d pixels taken", pixels_taken - start, count));
        return;
      end
    end
  endtask

  task automatic wait_beats(input int count);
    int waited;
    waited = 0;
    while (readout_head == readout_tail || beat_index < count) begin
      core_cycles(1);
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("time-out: beat %0d of the readout not reached", count));
        return;
      end
    end
  endtask

  task automatic report_cycles();
    if (first_pixel_edge >= 0) begin
      $display("FIGURE cycles %0d", last_beat_edge - first_pixel_edge);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_stream(input logic timed);
    timing_checks = timed;
    startup();
    for (int tile = 0; tile < tile_count; tile++) begin
      start_tile(tile, 1'b0);
    end
    wait_idle();
  endtask

  task automatic test_workload();
    real per_pixel;
    real worst;
    worst = 0.0;
    test_stream(1'b1);
    for (int tile = 0; tile < tile_count; tile++) begin
      per_pixel = real'(tile_tlast_edge[tile] - tile_first_edge[tile]) / real'(tile_pixel_count[tile] - 1);
      $display("tile %0d: %0d pixels, first handshake edge %0d, TLAST edge %0d, %.3f cycles a pixel",
               tile, tile_pixel_count[tile], tile_first_edge[tile], tile_tlast_edge[tile], per_pixel);
      if (per_pixel > worst) begin
        worst = per_pixel;
      end
    end
    $display("FIGURE cycles_per_pixel %.4f", worst);
    if (worst > 4.0) begin
      fail($sformatf("throughput %.4f cycles a pixel exceeds 4.0", worst));
    end
  endtask

  // Register reads beside the pixel traffic
  task automatic background_reads();
    int index;
    while (!core_idle()) begin
      case (draw_main(3))
        0: reg_read_expect(ADDR_ID, ID_VALUE, '1);
        1: reg_read_expect(ADDR_STATUS, 32'h1, 32'h1);
        default: begin
          index = 8 + draw_main(1024);
          for (int count = 0; count < 1024 && !shadow_known[index]; count++) begin
            index = 8 + (index - 7) % 1024;
          end
          reg_read_expect(shadow_address(index), shadow_value[index], '1);
        end
      endcase
    end
  endtask

  task automatic test_backpressure();
    startup();
    gap_percent = 35;
    gap_max     = 8;
    for (int tile = 0; tile < tile_count; tile++) begin
      tready_percent = 100;
      start_tile(tile, 1'b0);
      fork
        wait_idle();
        background_reads();
        begin
          while (!core_idle()) begin
            tready_percent = (draw_main(5) == 0) ? 0 : 10 + draw_main(91);
            core_cycles(20 + draw_main(300));
          end
        end
      join
    end
    tready_percent = 100;
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    logic        done;
    logic [31:0] value;
    int          acks;
    int          ray;

    startup();
    start_tile(0, 1'b0);
    wait_idle();

    // Reset in mid-stream; pixels taken at the two edges before the reset
    // reaches the core logic are discarded, and the tile runs again whole
    enqueue_tile(1);
    wait_pixels(20);
    if (pix_tvalid !== 1'b1) begin
      fail("no pixel offered in the cycle the core reset asserts");
    end
    assert_core_reset(1'b0);
    restart_tile(1);
    release_core_reset(4);
    wait_idle();

    // Reset in mid-readout, with a beat offered in that cycle; beats go on
    // up to the second edge and then stop
    enqueue_tile(2);
    wait_beats(100);
    if (bev_tvalid !== 1'b1) begin
      fail("no beat offered in the cycle the core reset asserts");
    end
    assert_core_reset(1'b0);
    restart_tile(2);
    release_core_reset(4);
    wait_idle();

    // Configuration returns to reset values; READY waits for the bank clear
    for (logic [11:0] address = ADDR_CELL_PITCH; address <= ADDR_CAM_ORIGIN3; address++) begin
      reg_write_now(address, 32'hA5A5_A003 + {20'd0, address});
    end
    check_registers();
    core_reset_pulse(1'b1, 4);
    reg_read_expect(ADDR_STATUS, 32'h0, 32'h3);
    core_cycles(120);
    reg_read_expect(ADDR_STATUS, 32'h1, 32'h3);
    check_registers();

    // Access pending across a core reset: before registration, after the
    // held registers load, and just after req_int rises (third clk_reg edge)
    for (int step = 0; step < 3; step++) begin
      value = 32'd3 + 32'(4 * step);
      acks  = reg_acks;
      fork
        reg_access(1'b1, ADDR_CELL_PITCH, value, 1'b0, 0, rdata, done);
        begin
          @(posedge reg_req);
          if (step == 0) begin
            #(1.0);
          end else begin
            repeat (step == 1 ? 2 : 3) @(posedge clk_reg);
            #(step == 1 ? 1.0 : 0.2);
          end
          assert_core_reset(1'b0);
          release_core_reset(4);
        end
      join
      if (!done || reg_acks != acks + 1) begin
        fail($sformatf("access pending across a core reset: done %0d, %0d acknowledges", done, reg_acks - acks));
      end
      shadow_set(ADDR_CELL_PITCH, value);
      core_cycles(RESET_READY_EDGE);
      check_registers();
    end

    // Core reset while the requester holds reg_req in the acknowledge phase
    for (int step = 0; step < 2; step++) begin
      ray  = 8 + 600 + step;
      acks = reg_acks;
      fork
        if (step == 0) begin
          reg_access(1'b1, ADDR_TILE_ORIGIN, 32'h1234_5678, 1'b0, 8, rdata, done);
        end else begin
          reg_access(1'b0, shadow_address(ray), '0, 1'b0, 8, rdata, done);
        end
        begin
          @(posedge reg_ack);
          #(1.0);
          assert_core_reset(1'b0);
          release_core_reset(4);
        end
      join
      if (!done || reg_acks != acks + 1) begin
        fail($sformatf("core reset in the acknowledge phase: done %0d, %0d acknowledges", done, reg_acks - acks));
      end
      if (step == 1 && rdata != shadow_value[ray]) begin
        fail($sformatf("ray read with a core reset in its acknowledge phase returned %h, expected %h", rdata, shadow_value[ray]));
      end
      reg_read_expect(shadow_address(ray + 1), shadow_value[ray + 1], '1);
      reg_read_expect(ADDR_ID, ID_VALUE, '1);
      core_cycles(RESET_READY_EDGE);
      check_registers();
    end

    // Full tile on a fresh configuration
    start_tile(3, 1'b0);
    wait_idle();
    check_registers();
  endtask

  // One register reset per phase of a transfer, writes then reads, while
  // pixel tiles keep streaming
  task automatic test_reset_reg();
    logic [31:0] rdata;
    logic        done;
    logic [11:0] target;
    logic [11:0] next;
    logic [31:0] value;
    logic        write;
    logic        sweep_done;
    int          phase;
    int          busy_resets;

    startup();
    gap_percent = 40;
    gap_max     = 12;
    start_tile(0, 1'b0);
    for (int column = 710; column < 720; column++) begin
      reg_write_now(ADDR_RAY + 12'(column), 32'(column) * 32'h0101_0203);
    end
    sweep_done  = 1'b0;
    busy_resets = 0;

    fork
      begin
        for (int round = 0; !sweep_done; round++) begin
          if (plan_tail - plan_head < 2) begin
            enqueue_tile(1 + round % (tile_count - 1));
          end
          core_cycles(50);
        end
        wait_idle();
      end
      begin
        for (int step = 0; step < 18; step++) begin
          write  = step < 9;
          phase  = 1 + step % 9;
          target = step % 2 == 1 ? ADDR_CAM_ORIGIN3 : ADDR_RAY + 12'(710 + phase);
          next   = ADDR_RAY + 12'(711 + (step % 8));
          random_main = xorshift(random_main);
          value = random_main;
          fork
            reg_access(write, target, value, 1'b0, phase == 9 ? 8 : 0, rdata, done);
            begin
              if (phase < 9) begin
                @(posedge reg_req);
                repeat (phase) @(posedge clk_reg);
                #(1.0);
              end else begin
                @(posedge reg_ack);
                #(1.0);
              end
              busy_resets += int'(!core_idle());
              assert_reg_reset(1'b0);
              release_reg_reset(4);
            end
          join
          if (!write) begin
            if (done && rdata != shadow_value[shadow_index(target)]) begin
              fail($sformatf("read of 0x%03h completed across a register reset with %h, expected %h",
                             target, rdata, shadow_value[shadow_index(target)]));
            end
          end else if (done) begin
            shadow_set(target, value);
          end else begin
            shadow_maybe(target, value);
          end

          // Access in the first cycle after the release
          random_main = xorshift(random_main);
          reg_access(1'b1, next, random_main, 1'b1, 0, rdata, done);
          if (!done) begin
            fail("access in the first cycle after the register reset did not complete");
          end
          shadow_set(next, random_main);
          check_registers();
        end
        sweep_done = 1'b1;
      end
    join
    $display("register resets during pixel traffic: %0d of 18", busy_resets);
    if (busy_resets < 18) begin
      fail("pixel traffic stopped before the register reset sweep ended");
    end
  endtask

  task automatic random_register_traffic(input int count);
    logic [31:0] rdata;
    logic        done;
    logic [11:0] address;
    logic [31:0] value;
    for (int index = 0; index < count; index++) begin
      address = ADDR_RAY + 12'(900 + draw_main(16));
      random_main = xorshift(random_main);
      value = random_main;
      if (draw_main(2) == 0) begin
        reg_access(1'b1, address, value, 1'b0, 0, rdata, done);
        if (done) begin
          shadow_set(address, value);
        end else begin
          shadow_maybe(address, value);
        end
      end else begin
        reg_access(1'b0, address, '0, 1'b0, 0, rdata, done);
      end
      if (!rst_reg_n || reg_abort) begin
        return;
      end
    end
  endtask

  task automatic check_after_reset(input int tile, input logic with_tile);
    logic [11:0] address;
    if (with_tile) begin
      restart_tile(tile);
    end
    core_cycles(RESET_READY_EDGE + 4);
    reg_read_expect(ADDR_ID, ID_VALUE, '1);
    reg_read_expect(ADDR_CELL_PITCH, 32'd8, '1);
    check_uncertain();
    address = ADDR_RAY + 12'(930 + draw_main(8));
    random_main = xorshift(random_main);
    reg_write_now(address, random_main);
    reg_read_expect(address, random_main, '1);
    wait_idle();
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    logic        done;
    int          completed;
    logic [11:0] address;
    logic [31:0] value;

    startup();
    start_tile(0, 1'b0);
    wait_idle();
    for (int column = 900; column < 940; column++) begin
      reg_write_now(ADDR_RAY + 12'(column), 32'(column));
    end

    completed = 0;

    // Random start states; the interrupted tile is offered again at the release
    for (int round = 0; round < 6; round++) begin
      gap_percent    = draw_main(50);
      gap_max        = 1 + draw_main(10);
      tready_percent = 30 + draw_main(71);
      enqueue_tile(1 + round % 3);
      fork
        random_register_traffic(1000);
        begin
          core_cycles(draw_main(1500));
          #(real'(draw_main(600)) / 1000.0);
          clear_of_edges();
          both_reset_pulse(1 + round % 3);
        end
      join
      gap_percent    = 0;
      tready_percent = 100;
      check_after_reset(0, 1'b0);
      check_registers();
    end

    // Sweep the assertion across one write and one read transfer, a clk_core cycle a step
    for (int step = 0; step < 2 * SWEEP_STEPS; step++) begin
      address = ADDR_RAY + 12'(920 + step % 8);
      value   = {8'(step), 24'hC0FFEE};
      fork
        reg_access(step < SWEEP_STEPS, address, value, 1'b0, 0, rdata, done);
        begin
          @(posedge reg_req);
          core_cycles(step % SWEEP_STEPS);
          both_reset_pulse(-1);
        end
      join
      if (step >= SWEEP_STEPS) begin
        if (done && rdata != shadow_value[shadow_index(address)]) begin
          fail($sformatf("read of 0x%03h completed across both resets with %h, expected %h",
                         address, rdata, shadow_value[shadow_index(address)]));
        end
      end else if (done) begin
        shadow_set(address, value);
      end else begin
        shadow_maybe(address, value);
      end
      completed += int'(done);
      check_after_reset(1 + step % 3, step % 8 == 7);
    end
    check_registers();
    $display("reset sweep: %0d of %0d transfers completed, the rest cut short", completed, 2 * SWEEP_STEPS);
  endtask

  task automatic test_reg_late();
    reg_late_mode = 1'b1;
    startup();

    // Read-only and unmapped words
    reg_read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF);
    reg_write_now(ADDR_ID, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_ID, ID_VALUE, '1);
    reg_write_now(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF);
    reg_write_now(ADDR_CELL_PITCH, 32'hFFFF_FFF5);
    reg_read_expect(ADDR_CELL_PITCH, 32'h5, '1);
    for (int index = 0; index < 4; index++) begin
      reg_write_now(UNMAPPED[index], 32'hDEAD_BEEF);
      reg_read_expect(UNMAPPED[index], 32'h0, '1);
    end

    // Every write of the configuration read back
    start_tile(0, 1'b1);
    wait_beats(1);
    reg_read_expect(ADDR_STATUS, 32'h3, 32'h3);
    wait_idle();
    reg_read_expect(ADDR_STATUS, 32'h1, 32'h3);
    check_registers();
  endtask

  // ==========================================================================
  // Saturation flag
  // ==========================================================================
  // The reference follows the flag edge by edge. A clamped write of a
  // contention-free pixel sets it two edges after the write register loads,
  // a clear lands at its access edge, and a core reset clears it. Clamps of
  // other tiles make it unknown until the banks are idle.
  localparam int          CLAMP_WRITE_LOW  = 21;       // slots 0..7, edges after the handshake
  localparam int          CLAMP_WRITE_HIGH = 23;       // slots 8..15
  localparam int          FLAG_DELAY       = 2;
  localparam int          ACCESS_EDGE      = 4;        // clk_core edges after the request crosses
  localparam int          CROSS_EDGE       = 3;        // clk_reg edges from reg_req to the crossing
  localparam int          HISTORY          = 1024;
  localparam longint      GUARD_PS         = 30;
  localparam logic [31:0] SATURATED        = 32'h4;

  logic [15:0] clamp_words [0:MAX_PIXELS-1];
  logic   sat_clamp_at [0:HISTORY-1];
  logic   sat_clear_at [0:HISTORY-1];
  logic   sat_value_at [0:HISTORY-1];
  logic   sat_known_at [0:HISTORY-1];
  logic   sat_hit          = 1'b0;
  logic   sat_pending      = 1'b0;
  logic   sat_value        = 1'b0;
  logic   sat_untimed      = 1'b0;   // clamps of a tile with contention may still land
  logic   sat_unknown      = 1'b0;
  logic   sat_cleared      = 1'b0;   // a clear met untimed clamps
  int     sat_exact_edge   = -1;     // planned access edge of the request in flight
  int     sat_request_edge = 0;
  int     sat_checked      = 0;
  int     sat_exact        = 0;
  int     sat_skipped      = 0;
  longint core_edge_ps     = 0;
  longint core_period_ps   = 0;
  longint reg_edge_ps      = 0;

  initial begin
    for (int index = 0; index < HISTORY; index++) begin
      sat_clamp_at[index] = 1'b0;
      sat_clear_at[index] = 1'b0;
      sat_value_at[index] = 1'b0;
      sat_known_at[index] = 1'b0;
    end
  end

  // Edge times for planning an access edge
  // The simulator gives $realtime in whole ns inside a function, so each
  // block reads it into a real variable of its own.
  always @(posedge clk_core) begin
    real    now_ns;
    longint now;
    now_ns = $realtime;
    now    = longint'(now_ns * 1000.0);
    if (core_edge_ps != 0) begin
      core_period_ps = now - core_edge_ps;
    end
    core_edge_ps = now;
  end

  always @(posedge clk_reg) begin
    real now_ns;
    now_ns = $realtime;
    reg_edge_ps = longint'(now_ns * 1000.0);
  end

  always @(posedge reg_req) begin
    sat_request_edge = core_edge;
  end

  function automatic logic clamps_in_flight();
    logic any;
    any = sat_hit | sat_pending;
    for (int index = 0; index < HISTORY; index++) begin
      any = any | sat_clamp_at[index];
    end
    return any;
  endfunction

  task automatic saturation_edge(input int edge_number);
    int slot;
    int tile;
    int index;
    slot = edge_number % HISTORY;

    // State after this edge
    if (core_ref_edges < 2 || core_sync_n !== 1'b1) begin
      sat_hit     = 1'b0;
      sat_pending = 1'b0;
      sat_value   = 1'b0;
      sat_untimed = 1'b0;
      sat_unknown = 1'b0;
      sat_cleared = 1'b0;
      for (int entry = 0; entry < HISTORY; entry++) begin
        sat_clamp_at[entry] = 1'b0;
        sat_clear_at[entry] = 1'b0;
      end
    end else begin
      sat_value   = (sat_value & ~sat_clear_at[slot]) | sat_pending;
      sat_pending = sat_hit;
      sat_hit     = sat_clamp_at[slot];
    end
    sat_clamp_at[slot] = 1'b0;
    sat_clear_at[slot] = 1'b0;
    sat_value_at[slot] = sat_value;
    sat_known_at[slot] = !sat_unknown;

    // Clamps of the pixel taken at this edge, from the model
    if (pix_tvalid && pix_tready === 1'b1 && rst_core_n && plan_head != plan_tail) begin
      tile  = plan_tile[plan_head % QUEUE_DEPTH];
      index = tile_pixel_first[tile] + plan_offset;
      if ((tile_flags[tile] & FLAG_TIMED) != 0) begin
        if (clamp_words[index][7:0] != 0) begin
          sat_clamp_at[(edge_number + CLAMP_WRITE_LOW) % HISTORY] = 1'b1;
        end
        if (clamp_words[index][15:8] != 0) begin
          sat_clamp_at[(edge_number + CLAMP_WRITE_HIGH) % HISTORY] = 1'b1;
        end
      end else if (clamp_words[index] != 0) begin
        sat_untimed = 1'b1;
        sat_unknown = sat_unknown | ~sat_value;
      end
    end

    // Every clamp has landed once the banks are idle
    if (sat_untimed && core_idle()) begin
      sat_untimed = 1'b0;
      if (!sat_cleared) begin
        sat_value   = 1'b1;
        sat_unknown = 1'b0;
      end
    end
  endtask

  initial begin : saturation_reference
    forever begin
      @(negedge clk_core);
      saturation_edge(core_edge + 1);
    end
  end

  task automatic saturation_clear(input int access_edge);
    if (sat_untimed || sat_unknown) begin
      sat_unknown = 1'b1;
      sat_cleared = 1'b1;
    end else if (access_edge >= 0) begin
      sat_clear_at[access_edge % HISTORY] = 1'b1;
    end else if (clamps_in_flight()) begin
      sat_unknown = 1'b1;
      sat_cleared = 1'b1;
    end else begin
      sat_value = 1'b0;
    end
  endtask

  // A clear at idle settles the reference again
  task automatic saturation_settle();
    if (sat_cleared && !sat_untimed && !clamps_in_flight()) begin
      sat_value   = 1'b0;
      sat_unknown = 1'b0;
      sat_cleared = 1'b0;
    end
  endtask

  // Every STATUS access is checked against the reference: at its planned
  // access edge, or else where the reference holds one known value over
  // the whole access
  task automatic check_status_access(input logic write, input logic [31:0] wdata, input logic [31:0] rdata);
    int   first;
    int   last;
    logic value;
    logic steady;
    if (write) begin
      if (wdata[2] && sat_exact_edge < 0) begin
        saturation_clear(-1);
        saturation_settle();
      end
      return;
    end
    if (rdata[31:3] != 0) begin
      fail($sformatf("STATUS reads %h, bits 31:3 must be 0", rdata));
    end
    if (sat_exact_edge >= 0) begin
      first = sat_exact_edge - 1;
      last  = first;
    end else begin
      first = sat_request_edge;
      last  = core_edge;
    end
    if (last - first >= HISTORY / 2 || core_edge - first >= HISTORY / 2) begin
      sat_skipped++;
      return;
    end
    value  = sat_value_at[first % HISTORY];
    steady = 1'b1;
    for (int edge_number = first; edge_number <= last; edge_number++) begin
      steady = steady & sat_known_at[edge_number % HISTORY] & (sat_value_at[edge_number % HISTORY] == value);
    end
    if (!steady) begin
      sat_skipped++;
      return;
    end
    sat_checked++;
    sat_exact += int'(sat_exact_edge >= 0);
    if (rdata[2] !== value) begin
      fail($sformatf("STATUS.SATURATED reads %0d, the model gives %0d %s", rdata[2], value,
                     sat_exact_edge >= 0 ? $sformatf("before access edge %0d", sat_exact_edge)
                                         : $sformatf("over edges %0d to %0d", first, last)));
    end
  endtask

  // Access edge of a request raised after the clk_reg edge `wait_edges`
  // ahead of the last one, or -1 where a clk_core edge lies too close
  function automatic int access_edge_after(input int wait_edges);
    longint crossing;
    longint offset;
    longint remainder;
    if (core_period_ps == 0) begin
      return -1;
    end
    crossing  = reg_edge_ps + longint'(wait_edges + CROSS_EDGE) * longint'(REG_PERIOD * 1000.0);
    offset    = crossing - core_edge_ps;
    remainder = offset % core_period_ps;
    if (remainder < GUARD_PS || core_period_ps - remainder < GUARD_PS) begin
      return -1;
    end
    return core_edge + int'(offset / core_period_ps) + ACCESS_EDGE;
  endfunction

  // Pixel of a tile whose clamp sets the flag first, and the set edge after its handshake
  task automatic first_clamp(input int tile, output int pixel, output int delay);
    pixel = -1;
    delay = 0;
    for (int index = 0; index < tile_pixel_count[tile]; index++) begin
      if (clamp_words[tile_pixel_first[tile] + index] != 0) begin
        pixel = index;
        delay = (clamp_words[tile_pixel_first[tile] + index][7:0] != 0 ? CLAMP_WRITE_LOW : CLAMP_WRITE_HIGH) + FLAG_DELAY;
        return;
      end
    end
  endtask

  // Plans a contention-free tile and a STATUS access so that the access
  // edge falls `offset` edges after the tile's first set edge
  task automatic plan_aligned(input int tile, input int offset,
                              output int start_edge, output int wait_edges, output int access_edge);
    int pixel;
    int delay;
    int ready_parity;
    first_clamp(tile, pixel, delay);
    if (pixel < 0 || (tile_flags[tile] & FLAG_TIMED) == 0) begin
      fail($sformatf("tile %0d has no clamp at a predicted edge", tile));
      wait_edges = -1;
      return;
    end
    @(posedge clk_reg);
    #(DRIVE);
    ready_parity = pix_tready === 1'b1 ? (core_edge + 1) % 2 : core_edge % 2;
    for (wait_edges = 8; wait_edges < 400; wait_edges++) begin
      access_edge = access_edge_after(wait_edges);
      start_edge  = access_edge - offset - delay - 4 * pixel;
      if (access_edge >= 0 && start_edge > core_edge + 2 && start_edge % 2 == ready_parity) begin
        return;
      end
    end
    fail("no clk_reg edge fits the planned access edge");
    wait_edges = -1;
  endtask

  // Offers the tile at start_edge, so that each pixel is taken 4 edges after the last
  task automatic offer_at(input int tile, input int start_edge);
    wait (core_edge == start_edge - 1);
    #(DRIVE / 2.0);
    enqueue_tile(tile);
  endtask

  // A STATUS access at a planned edge relative to the tile's set edge
  task automatic aligned_status(input int tile, input int offset, input logic write, input logic [31:0] data,
                                output logic [31:0] rdata);
    int   start_edge;
    int   wait_edges;
    int   access_edge;
    logic done;
    rdata = '0;
    plan_aligned(tile, offset, start_edge, wait_edges, access_edge);
    if (wait_edges < 0) begin
      return;
    end
    if (write && data[2]) begin
      saturation_clear(access_edge);
    end
    fork
      offer_at(tile, start_edge);
      begin
        repeat (wait_edges) @(posedge clk_reg);
        #(DRIVE);
        sat_exact_edge = access_edge;
        reg_access(write, ADDR_STATUS, data, 1'b1, 0, rdata, done);
        sat_exact_edge = -1;
        if (!done) begin
          fail("planned STATUS access did not complete");
        end
      end
    join
    wait_idle();
    if (tile_first_edge[tile] != start_edge) begin
      fail($sformatf("tile %0d started at edge %0d, planned %0d", tile, tile_first_edge[tile], start_edge));
    end
  endtask

  // Weight sum alone; the flag stays clear until the first clamping pixel
  // One bank takes all 16 slots of a pixel, so the tile runs at 32 cycles
  // a pixel, past the limit of one wait, and the bench waits pixel by pixel.
  task automatic weight_alone(input int tile);
    int base;
    int pixel;
    int delay;
    base = pixels_taken;
    start_tile(tile, 1'b0);
    first_clamp(tile, pixel, delay);
    if (pixel < 100) begin
      fail($sformatf("tile %0d clamps before pixel 100 or not at all", tile));
    end
    while (pixels_taken - base < pixel - 100) begin
      wait_pixels(1);
    end
    reg_read_expect(ADDR_STATUS, 32'h0, SATURATED);
    while (plan_head != plan_tail) begin
      wait_pixels(1);
    end
    wait_idle();
    reg_read_expect(ADDR_STATUS, 32'h5, '1);
  endtask

  task automatic test_saturation();
    logic [31:0] rdata;
    logic        done;
    int          start_edge;
    int          wait_edges;
    int          access_edge;
    int          set_edge;

    startup();
    reg_read_expect(ADDR_STATUS, 32'h1, '1);

    // Channel sums clamped high; writes without bit 2 keep the flag
    start_tile(0, 1'b0);
    wait_idle();
    reg_read_expect(ADDR_STATUS, 32'h5, '1);
    reg_write_now(ADDR_STATUS, 32'h0);
    reg_read_expect(ADDR_STATUS, 32'h5, '1);
    reg_write_now(ADDR_STATUS, 32'hFFFF_FFFB);
    reg_read_expect(ADDR_STATUS, 32'h5, '1);
    reg_write_now(ADDR_STATUS, SATURATED);
    reg_read_expect(ADDR_STATUS, 32'h1, '1);

    // Clamped low, and set again after a clear
    start_tile(1, 1'b0);
    wait_idle();
    reg_read_expect(ADDR_STATUS, 32'h5, '1);
    reg_write_now(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_read_expect(ADDR_STATUS, 32'h1, '1);
    start_tile(0, 1'b0);
    wait_idle();
    reg_read_expect(ADDR_STATUS, 32'h5, '1);
    reg_write_now(ADDR_STATUS, SATURATED);

    // One set edge S in the tile: reads at S and S+1
    aligned_status(3, 0, 1'b0, '0, rdata);
    if (rdata[2] !== 1'b0) begin
      fail("STATUS read at the set edge shows the flag already set");
    end
    reg_read_expect(ADDR_STATUS, 32'h5, '1);
    reg_write_now(ADDR_STATUS, SATURATED);
    aligned_status(3, 1, 1'b0, '0, rdata);
    if (rdata[2] !== 1'b1) begin
      fail("STATUS read one edge after the set edge shows the flag clear");
    end
    reg_write_now(ADDR_STATUS, SATURATED);

    // Clears at S-1, S and S+1: only the last one stays
    aligned_status(3, -1, 1'b1, SATURATED, rdata);
    reg_read_expect(ADDR_STATUS, 32'h5, '1);
    reg_write_now(ADDR_STATUS, SATURATED);
    aligned_status(3, 0, 1'b1, SATURATED, rdata);
    reg_read_expect(ADDR_STATUS, 32'h5, '1);
    reg_write_now(ADDR_STATUS, SATURATED);
    aligned_status(3, 1, 1'b1, SATURATED, rdata);
    reg_read_expect(ADDR_STATUS, 32'h1, '1);

    // Weight sum alone in bank 0, cleared, then in bank 7
    weight_alone(2);
    reg_write_now(ADDR_STATUS, SATURATED);
    reg_read_expect(ADDR_STATUS, 32'h1, '1);
    weight_alone(4);

    // Core reset at the only clamped write of a tile, with the flag set and
    // a read that waits for the first access edge after the reset
    apply_writes(3, 1'b0);
    plan_aligned(3, 2, start_edge, wait_edges, access_edge);
    set_edge = access_edge - 2;
    fork
      offer_at(3, start_edge);
      begin
        wait (core_edge == set_edge - 4);
        assert_core_reset(1'b1);
        release_core_reset(4);
      end
      begin
        repeat (wait_edges) @(posedge clk_reg);
        #(DRIVE);
        reg_access(1'b0, ADDR_STATUS, '0, 1'b1, 0, rdata, done);
        if (!done || rdata !== 32'h0) begin
          fail($sformatf("first STATUS read after the core reset returned %h (done %0d), expected 00000000", rdata, done));
        end
      end
    join
    core_cycles(RESET_READY_EDGE + 2);
    reg_read_expect(ADDR_STATUS, 32'h1, '1);
    reg_read_expect(ADDR_ID, ID_VALUE, '1);
    $display("STATUS reads checked against the flag reference: %0d, %0d at a planned edge, %0d skipped",
             sat_checked, sat_exact, sat_skipped);
    if (sat_exact < 2) begin
      fail("fewer than two STATUS reads checked at a planned edge");
    end
  endtask

  // ==========================================================================
  // Requests held through a register reset
  // ==========================================================================
  localparam int          DROP_EDGES     = 10;      // release edges swept before the held request drops
  localparam int          LEAD_EDGES     = 7;       // clk_reg edges swept from a request to the reset
  localparam int          FLIGHT_MIN     = 16;      // of 4 x LEAD_EDGES, still in flight at the reset
  localparam int          HELD_COLUMN    = 960;
  localparam int          ABANDON_LEADS  = 9;       // past the edge at which done returns
  localparam int          ABANDON_COLUMN = 1000;    // two entries a lead
  localparam int          ABANDON_MIN    = 32;      // of 8 x ABANDON_LEADS, still in flight at the reset
  localparam logic [31:0] STATUS_IDLE    = 32'h1;
  localparam logic [31:0] STATUS_SET     = 32'h5;

  int raw_release_rises = 0;

  function automatic string reset_name(input logic with_core);
    string name;
    name = with_core ? "both resets" : "register reset";
    return name;
  endfunction

  function automatic string access_name(input logic write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  // Raised DRIVE after the next clk_reg edge, then held by the requester
  task automatic raise_held(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    #(DRIVE);
    reg_waiting = 1'b1;
    reg_req     = 1'b1;
    reg_write   = write;
    reg_addr    = address;
    reg_wdata   = data;
  endtask

  // reg_ack as the requester sees it, at the falling edges of clk_reg
  task automatic await_ack(input logic level, input string what, output logic seen);
    seen = 1'b0;
    for (int waited = 0; waited <= ACK_LIMIT; waited++) begin
      @(negedge clk_reg);
      if (reg_ack === level) begin
        seen = 1'b1;
        return;
      end
    end
    fail($sformatf("reg_ack not %0d within %0d clk_reg cycles: %s", level, ACK_LIMIT, what));
    reg_req     = 1'b0;
    reg_waiting = 1'b0;
  endtask

  // The fields of another write go on the pins as the request drops
  task automatic drop_held(input logic [11:0] stray_address, input logic [31:0] stray_data);
    reg_req   = 1'b0;
    reg_write = 1'b1;
    reg_addr  = stray_address;
    reg_wdata = stray_data;
  endtask

  // Minimum register reset from DRIVE after a clk_reg edge, with a minimum
  // core reset at the same instant when asked; the request is left alone
  task automatic held_reset(input logic with_core);
    @(posedge clk_reg);
    #(DRIVE);
    rst_reg_n = 1'b0;
    if (with_core) begin
      rst_core_n = 1'b0;
      flush_core_side();
    end
    fork
      begin
        repeat (4) @(posedge clk_reg);
        #(DRIVE);
        rst_reg_n = 1'b1;
        raw_release_rises = ack_rises;
      end
      if (with_core) begin
        release_core_reset(4);
      end
    join
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic        done;
    reg_access(1'b0, address, '0, 1'b0, 0, rdata, done);
    if (!done || rdata !== expected) begin
      fail($sformatf("%s: 0x%03h reads %h (done %0d), expected %h", what, address, rdata, done, expected));
    end
  endtask

  // Held write A, stray fields at the drop, then access B
  // With both resets A targets a camera origin, so that a repeat of A shows
  // against the reset value.
  task automatic held_ack_case(input int drop_edge, input logic read_next, input logic with_core);
    logic [11:0] held_address;
    logic [11:0] stray_address;
    logic [11:0] next_address;
    logic [31:0] held_data;
    logic [31:0] stray_data;
    logic [31:0] next_data;
    logic [31:0] rdata;
    logic        seen;
    logic        done;
    int          acks;
    int          rises;
    string       what;

    what = $sformatf("%s, drop after edge %0d, %s next", reset_name(with_core), drop_edge, access_name(!read_next));
    held_address  = with_core ? ADDR_CAM_ORIGIN1 : ADDR_RAY + 12'(HELD_COLUMN);
    stray_address = with_core ? ADDR_CAM_ORIGIN2 : ADDR_RAY + 12'(HELD_COLUMN + 1);
    next_address  = with_core && !read_next ? ADDR_CAM_ORIGIN3 : ADDR_RAY + 12'(HELD_COLUMN + 2);
    held_data     = {8'hA0, 8'(drop_edge), 8'(read_next), 8'(with_core)};
    stray_data    = {8'h5E, 8'(drop_edge), 16'hD00D};
    next_data     = {8'hB0, 8'(drop_edge), 8'(read_next), 8'(with_core)};

    // Known contents, and ID read last so that stale read data shows
    reg_write_now(stray_address, {8'h11, 8'(drop_edge), 16'h2233});
    reg_write_now(next_address, {8'h44, 8'(drop_edge), 16'h5566});
    reg_read_expect(ADDR_ID, ID_VALUE, '1);

    raise_held(1'b1, held_address, held_data);
    await_ack(1'b1, {what, ", write A"}, seen);
    if (!seen) begin
      return;
    end
    shadow_set(held_address, held_data);
    held_reset(with_core);
    if (with_core) begin
      shadow_core_reset();
    end

    repeat (drop_edge) @(posedge clk_reg);
    #(DRIVE);
    drop_held(stray_address, stray_data);
    await_ack(1'b0, {what, ", drop of A"}, seen);

    // B raised DRIVE after the next edge
    acks  = reg_acks;
    rises = ack_rises;
    reg_access(!read_next, next_address, next_data, 1'b0, 0, rdata, done);
    if (!done || reg_acks != acks + 1 || ack_rises != rises + 1) begin
      fail($sformatf("%s: access B done %0d with %0d acknowledges and %0d rises of reg_ack, expected one",
                     what, done, reg_acks - acks, ack_rises - rises));
    end
    if (read_next) begin
      if (rdata !== shadow_value[shadow_index(next_address)]) begin
        fail($sformatf("%s: read B of 0x%03h returned %h, expected %h", what, next_address, rdata,
                       shadow_value[shadow_index(next_address)]));
      end
    end else begin
      shadow_set(next_address, next_data);
    end

    // B in place, no access from the stray fields, A not performed again
    read_check(next_address, shadow_value[shadow_index(next_address)], {what, ", B read back"});
    read_check(stray_address, shadow_value[shadow_index(stray_address)], {what, ", register named by the stray fields"});
    read_check(held_address, shadow_value[shadow_index(held_address)], {what, ", register of the held write A"});
  endtask

  // Request in flight at the reset, held through it
  task automatic held_flight_case(input int lead, input logic write, input logic with_core, output logic in_flight);
    logic [11:0] address;
    logic [11:0] stray_address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] rdata;
    logic        seen;
    int          acks;
    int          rises;
    string       what;

    what = $sformatf("%s, %s raised %0d edges before the reset", reset_name(with_core), access_name(write), lead + 1);
    address       = ADDR_RAY + 12'(HELD_COLUMN + 8 + 2 * lead);
    stray_address = address + 12'd1;
    data          = {8'hC0, 8'(lead), 8'(write), 8'(with_core)};
    reg_write_now(address, {8'h77, 8'(lead), 8'(write), 8'(with_core)});
    reg_write_now(stray_address, {8'h66, 8'(lead), 8'(write), 8'(with_core)});
    reg_read_expect(ADDR_ID, ID_VALUE, '1);
    expected = write ? data : shadow_value[shadow_index(address)];

    acks  = reg_acks;
    rises = ack_rises;
    raise_held(write, address, data);
    repeat (lead) @(posedge clk_reg);
    fork
      held_reset(with_core);
      begin
        wait (!rst_reg_n);
        in_flight = (reg_ack !== 1'b1 && ack_rises == rises);
      end
    join

    await_ack(1'b1, what, seen);
    rdata = reg_rdata;
    @(posedge clk_reg);
    #(DRIVE);
    drop_held(stray_address, ~data);
    await_ack(1'b0, {what, ", drop"}, seen);
    if (ack_rises != raw_release_rises + 1 || reg_acks != acks + 1) begin
      fail($sformatf("%s: %0d rises of reg_ack after the release and %0d acknowledges, expected one",
                     what, ack_rises - raw_release_rises, reg_acks - acks));
    end
    if (write) begin
      shadow_set(address, data);
    end else if (rdata !== expected) begin
      fail($sformatf("%s: read of 0x%03h returned %h, expected %h", what, address, rdata, expected));
    end
    read_check(address, expected, what);
    read_check(stray_address, shadow_value[shadow_index(stray_address)], {what, ", register named after the drop"});
  endtask

  // Clear of SATURATED held while a clamp sets the flag
  task automatic held_status_clear(input int drop_edge);
    int   pixel;
    int   delay;
    int   set_edge;
    int   fall_edge;
    int   rise_edge;
    logic seen;

    start_tile(0, 1'b0);
    wait_idle();
    reg_read_expect(ADDR_STATUS, STATUS_SET, '1);

    // Tile 1 sets the flag at one edge, counted from its first pixel
    start_tile(1, 1'b0);
    wait_pixels(1);
    first_clamp(1, pixel, delay);
    set_edge = tile_first_edge[1] + 4 * pixel + delay;

    raise_held(1'b1, ADDR_STATUS, SATURATED);
    await_ack(1'b1, "clear of SATURATED", seen);
    if (!seen || core_edge > set_edge - 40) begin
      fail($sformatf("clear of SATURATED acknowledged at edge %0d, too close to the set edge %0d", core_edge, set_edge));
      return;
    end
    wait (core_edge == set_edge - 16);
    fork
      held_reset(1'b0);
      begin
        wait (!rst_reg_n);
        fall_edge = core_edge;
        wait (rst_reg_n);
        rise_edge = core_edge;
      end
    join
    if (fall_edge >= set_edge || rise_edge < set_edge) begin
      fail($sformatf("register reset from edge %0d to %0d misses the set edge %0d", fall_edge, rise_edge, set_edge));
    end

    repeat (drop_edge) @(posedge clk_reg);
    #(DRIVE);
    reg_req = 1'b0;
    await_ack(1'b0, "drop of the clear", seen);
    wait_idle();
    read_check(ADDR_STATUS, STATUS_SET, $sformatf("STATUS after a clear held through a register reset, drop after edge %0d",
                                                 drop_edge));
    reg_write_now(ADDR_STATUS, SATURATED);
    reg_read_expect(ADDR_STATUS, STATUS_IDLE, '1);
  endtask

  // Access X in flight, abandoned in a minimum register reset that asserts
  // lead edges after its request, and access Y raised at the edge after the
  // drop. X is a write of the camera origins with the register reset alone
  // and of the ray table with both resets, and a read in the read variant.
  task automatic abandoned_case(input int lead, input int drop_edge, input logic write, input logic with_core,
                                output logic in_flight);
    logic [11:0] x_address;
    logic [11:0] y_address;
    logic [31:0] x_data;
    logic [31:0] y_data;
    logic [31:0] y_expected;
    logic [31:0] rdata;
    logic        seen;
    int          acks;
    int          rises;
    string       what;

    what = $sformatf("%s %0d edges after request X, X dropped for A%0d, %s Y raised for A%0d",
                     reset_name(with_core), lead, drop_edge, access_name(write), drop_edge + 1);
    x_address = with_core ? ADDR_RAY + 12'(ABANDON_COLUMN + 2 * lead) : ADDR_CAM_ORIGIN3;
    y_address = with_core ? x_address + 12'd1 : ADDR_CAM_ORIGIN2;
    x_data    = {8'hE0, 8'(lead), 8'(drop_edge), 8'(write)};
    y_data    = {8'hF0, 8'(lead), 8'(drop_edge), 8'(write)};

    // Known contents, and ID read last so that stale read data shows
    reg_write_now(x_address, {8'h3C, 8'(lead), 8'(drop_edge), 8'(with_core)});
    reg_write_now(y_address, {8'h4B, 8'(lead), 8'(drop_edge), 8'(with_core)});
    reg_read_expect(ADDR_ID, ID_VALUE, '1);
    y_expected = write ? y_data : shadow_value[shadow_index(y_address)];

    // X raised DRIVE after edge 0, the reset DRIVE after edge lead
    rises = ack_rises;
    raise_held(write, x_address, x_data);
    repeat (lead) @(posedge clk_reg);
    #(DRIVE);
    in_flight = (reg_ack !== 1'b1 && ack_rises == rises);
    rst_reg_n = 1'b0;
    if (with_core) begin
      rst_core_n = 1'b0;
      flush_core_side();
    end
    fork
      begin
        repeat (4) @(posedge clk_reg);
        #(DRIVE);
        rst_reg_n = 1'b1;
      end
      if (with_core) begin
        release_core_reset(4);
      end
      begin
        if (drop_edge == 2) begin
          @(posedge clk_reg);
          #(DRIVE);
        end
        drop_held(y_address, ~y_data);
        reg_waiting = 1'b0;

        // Y follows at the next edge once reg_ack is seen low
        @(negedge clk_reg);
        while (reg_ack !== 1'b0) begin
          @(negedge clk_reg);
        end
        @(posedge clk_reg);
        #(DRIVE);
        acks  = reg_acks;
        rises = ack_rises;
        reg_waiting = 1'b1;
        reg_req     = 1'b1;
        reg_write   = write;
        reg_addr    = y_address;
        reg_wdata   = y_data;
      end
    join
    if (write) begin
      shadow_maybe(x_address, x_data);
    end

    // Y acknowledged once, with its own read data
    await_ack(1'b1, {what, ", Y"}, seen);
    rdata = reg_rdata;
    @(posedge clk_reg);
    #(DRIVE);
    drop_held(x_address, ~x_data);
    await_ack(1'b0, {what, ", drop of Y"}, seen);
    if (reg_acks != acks + 1 || ack_rises != rises + 1) begin
      fail($sformatf("%s: %0d acknowledges and %0d rises of reg_ack for Y, expected one",
                     what, reg_acks - acks, ack_rises - rises));
    end
    if (!write && rdata !== y_expected) begin
      fail($sformatf("%s: read Y of 0x%03h returned %h, expected %h", what, y_address, rdata, y_expected));
    end

    // Y in place, X performed at most once
    if (write) begin
      shadow_set(y_address, y_data);
    end
    read_check(y_address, y_expected, {what, ", register of Y"});
    check_uncertain();
  endtask

  task automatic test_reset_hold();
    logic in_flight;
    int   flights;

    startup();

    // Acknowledged request held, dropped after each release edge
    for (int drop_edge = 1; drop_edge <= DROP_EDGES; drop_edge++) begin
      held_ack_case(drop_edge, 1'b0, 1'b0);
      held_ack_case(drop_edge, 1'b1, 1'b0);
      held_ack_case(drop_edge, 1'b0, 1'b1);
      held_ack_case(drop_edge, 1'b1, 1'b1);
    end
    core_cycles(RESET_READY_EDGE);
    check_registers();

    // Request in flight at the reset, held through it
    flights = 0;
    for (int lead = 0; lead < LEAD_EDGES; lead++) begin
      for (int variant = 0; variant < 4; variant++) begin
        held_flight_case(lead, variant[0], variant[1], in_flight);
        flights += int'(in_flight);
      end
    end
    $display("held requests in flight at the register reset: %0d of %0d", flights, 4 * LEAD_EDGES);
    if (flights < FLIGHT_MIN) begin
      fail($sformatf("only %0d requests were still in flight when the register reset asserted", flights));
    end
    core_cycles(RESET_READY_EDGE);
    check_registers();

    // Clear of SATURATED held through the reset
    held_status_clear(2);
    held_status_clear(5);
    held_status_clear(8);

    // Access abandoned in a register reset, next access raised at once
    flights = 0;
    for (int lead = 1; lead <= ABANDON_LEADS; lead++) begin
      for (int variant = 0; variant < 8; variant++) begin
        abandoned_case(lead, 1 + variant[0], !variant[1], variant[2], in_flight);
        flights += int'(in_flight);
      end
    end
    $display("abandoned requests in flight at the register reset: %0d of %0d", flights, 8 * ABANDON_LEADS);
    if (flights < ABANDON_MIN) begin
      fail($sformatf("only %0d abandoned requests were still in flight when the register reset asserted", flights));
    end
    core_cycles(RESET_READY_EDGE);
    check_registers();
    $display("held acknowledges back after a register reset: %0d", ack_returns);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    for (int index = 0; index < SHADOW_SIZE; index++) begin
      shadow_value[index]  = '0;
      shadow_other[index]  = '0;
      shadow_known[index]  = 1'b0;
      shadow_either[index] = 1'b0;
    end
    for (int index = 0; index < MAX_TILES; index++) begin
      tile_first_edge[index] = 0;
      tile_tlast_edge[index] = 0;
    end

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    random_main  = xorshift(32'h9E37_79B9 ^ 32'(seed));
    random_reg   = xorshift(random_main ^ 32'h5555_0F0F);
    random_pixel = xorshift(random_main ^ 32'h0123_4567);
    random_beat  = xorshift(random_main ^ 32'h7654_3210);
    $display("test %s, seed %0d, clk_core period %.4f ns", test_name, seed, core_period);

    // Case files
    case_counts[0] = '0;
    $readmemh({"tests/cases/", test_name, "/counts.hex"}, case_counts);
    $readmemh({"tests/cases/", test_name, "/tiles.hex"}, tile_words);
    $readmemh({"tests/cases/", test_name, "/writes.hex"}, write_words);
    $readmemh({"tests/cases/", test_name, "/pixels.hex"}, pixel_words);
    $readmemh({"tests/cases/", test_name, "/beats.hex"}, beat_words);
    $readmemh({"tests/cases/", test_name, "/clamps.hex"}, clamp_words);
    tile_count  = int'(case_counts[0][47:32]);
    pixel_count = int'(case_counts[0][31:16]);
    write_count = int'(case_counts[0][15:0]);
    if (tile_count == 0 || tile_count > MAX_TILES || pixel_count > MAX_PIXELS || write_count > MAX_WRITES) begin
      fail($sformatf("case files of test %s missing or too large", test_name));
      $finish;
    end
    for (int tile = 0; tile < tile_count; tile++) begin
      tile_flags[tile]       = int'(tile_words[tile][79:64]);
      tile_write_first[tile] = int'(tile_words[tile][63:48]);
      tile_write_count[tile] = int'(tile_words[tile][47:32]);
      tile_pixel_first[tile] = int'(tile_words[tile][31:16]);
      tile_pixel_count[tile] = int'(tile_words[tile][15:0]);
    end

    case (test_name)
      "workload":     test_workload();
      "contention":   test_stream(1'b0);
      "backpressure": test_backpressure();
      "extremes":     test_stream(1'b0);
      "tlast":        test_stream(1'b1);
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_both":   test_reset_both();
      "reg_late":     test_reg_late();
      "saturation":   test_saturation();
      "reset_hold":   test_reset_hold();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may follow the last expected beat
    core_cycles(600);
    if (!core_idle()) begin
      fail("tiles left over at the end of the run");
    end
    $display("%0d pixels, %0d beats, %0d register acknowledges, %0d errors", pixels_taken, beats_taken, reg_acks, errors);
    report_cycles();
    finished = 1'b1;
    $finish;
  end

endmodule
