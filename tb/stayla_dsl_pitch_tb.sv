// ============================================================================
// stayla_dsl_pitch_tb.sv : pitch write racing a pixel's configuration sample
// ============================================================================
`timescale 1ns/1ps

module stayla_dsl_pitch_tb;

  localparam int  CELLS         = 512;
  localparam int  SWEEP_STEPS   = 48;          // clk_core cycles swept across one write
  localparam int  ACK_LIMIT     = 200;         // clk_reg cycles
  localparam int  IDLE_LIMIT    = 4000;        // clk_core cycles
  localparam real REG_PERIOD    = 5.0;
  localparam real REG_PHASE     = 1.37;
  localparam real DRIVE         = 0.05;
  localparam real WATCHDOG_NS   = 200000.0;

  localparam logic [11:0] ADDR_STATUS     = 12'h001;
  localparam logic [11:0] ADDR_CELL_PITCH = 12'h002;
  localparam logic [11:0] ADDR_RAY        = 12'h400;

  // Pixel and ray chosen so that its slots fall in other cells at pitch 6
  // than at the reset pitch 8, and several lie outside the tile at pitch 6
  localparam logic [171:0] PIXEL     = 172'h7ecaf0900f0a6b900a72d8b8b6772e5816c76755f0b;
  localparam logic [31:0]  DIRECTION = 32'h723e405e;
  localparam logic [3:0]   PITCH_OLD = 4'd8;
  localparam logic [3:0]   PITCH_NEW = 4'd6;

  // ==========================================================================
  // Ports and DUT
  // ==========================================================================
  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  logic [175:0] pix_tdata  = '0;
  logic         pix_tlast  = 1'b0;
  logic         bev_tvalid;
  logic         bev_tready = 1'b1;
  logic [127:0] bev_tdata;
  logic [8:0]   bev_tuser;
  logic         bev_tlast;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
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
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================
  int   errors      = 0;
  logic finished    = 1'b0;
  real  core_period = 0.6779;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin : register_clock
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("FAIL watchdog: the run did not finish");
    errors++;
    $finish;
  end

  final begin
    if (errors == 0 && finished) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(DRIVE);
  endtask

  // ==========================================================================
  // Register access, four-phase
  // ==========================================================================
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(posedge clk_reg);
    #(DRIVE);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for 0x%03h", address));
        break;
      end
    end
    rdata = reg_rdata;
    @(posedge clk_reg);
    #(DRIVE);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("reg_ack stays high after 0x%03h", address));
        break;
      end
    end
  endtask

  task automatic reg_write_now(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1'b1, address, data, rdata);
  endtask

  // ==========================================================================
  // One pixel with TLAST, then the whole readout
  // ==========================================================================
  logic [127:0] beats [CELLS];
  int           beat_count;

  always @(posedge clk_core) begin
    if (bev_tvalid && bev_tready) begin
      beats[bev_tuser] <= bev_tdata;
      beat_count <= beat_count + 1;
    end
  end

  task automatic offer_pixel();
    int waited;
    pix_tdata  = {4'd0, PIXEL};
    pix_tlast  = 1'b1;
    pix_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!pix_tready && waited < IDLE_LIMIT);
    #(DRIVE);
    pix_tvalid = 1'b0;
    pix_tlast  = 1'b0;
    if (waited >= IDLE_LIMIT) begin
      fail("pixel never taken");
    end
  endtask

  task automatic wait_readout();
    int waited;
    waited = 0;
    while (beat_count < CELLS && waited < IDLE_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    if (beat_count != CELLS) begin
      fail($sformatf("readout gave %0d of %0d beats", beat_count, CELLS));
    end
    core_cycles(8);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  logic [127:0] old_tile [CELLS];
  logic [127:0] new_tile [CELLS];
  logic [31:0]  rdata;
  logic         is_old;
  logic         is_new;
  int           old_count;
  int           new_count;

  initial begin : main
    beat_count = 0;

    // Reset and configuration
    repeat (4) @(posedge clk_reg);
    #(DRIVE);
    rst_reg_n = 1'b1;
    core_cycles(2);
    rst_core_n = 1'b1;
    core_cycles(80);
    reg_access(1'b0, ADDR_STATUS, '0, rdata);
    if (rdata[0] !== 1'b1) begin
      fail("STATUS.READY low after the bank clear");
    end
    reg_write_now(ADDR_RAY + 12'(PIXEL[171:162]), DIRECTION);

    // Reference tiles at each pitch alone
    reg_write_now(ADDR_CELL_PITCH, 32'(PITCH_OLD));
    beat_count = 0;
    offer_pixel();
    wait_readout();
    old_tile = beats;
    reg_write_now(ADDR_CELL_PITCH, 32'(PITCH_NEW));
    beat_count = 0;
    offer_pixel();
    wait_readout();
    new_tile = beats;
    if (old_tile == new_tile) begin
      fail("the two pitches give the same tile, so the sweep proves nothing");
    end

    // The pixel is offered a clk_core cycle later at each step after the
    // write's request rises. A pixel in the window of the write may use
    // either pitch, never a mix of the two.
    old_count = 0;
    new_count = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      reg_write_now(ADDR_CELL_PITCH, 32'(PITCH_OLD));
      beat_count = 0;
      fork
        reg_write_now(ADDR_CELL_PITCH, 32'(PITCH_NEW));
        begin
          @(posedge reg_req);
          core_cycles(step);
          offer_pixel();
        end
      join
      wait_readout();
      is_old = (beats == old_tile);
      is_new = (beats == new_tile);
      old_count += int'(is_old);
      new_count += int'(is_new);
      if (!is_old && !is_new) begin
        fail($sformatf("step %0d: tile matches neither pitch", step));
      end
    end

    $display("pitch sweep: %0d steps, %0d tiles at the old pitch, %0d at the new one", SWEEP_STEPS, old_count,
             new_count);
    if (old_count == 0 || new_count == 0) begin
      fail("the sweep did not cross the write");
    end
    finished = 1'b1;
    $finish;
  end

endmodule
