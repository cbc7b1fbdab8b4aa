// ============================================================================
// fourstate_tb.sv : control outputs known after reset from all-X start
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF   = 0.339;
  localparam real REG_HALF    = 2.5;
  localparam int  RESET_EDGES = 4;
  localparam int  SETTLE      = 4;
  localparam int  CELLS       = 512;

  // ------------------------------------------------------------------------
  // Block
  // ------------------------------------------------------------------------

  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_reg_n  = 1'bx;
  logic         pix_tvalid = 1'b0;
  logic [175:0] pix_tdata  = 'x;
  logic         pix_tlast  = 1'bx;
  logic         bev_tready = 1'b1;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'bx;
  logic [11:0]  reg_addr   = 'x;
  logic [31:0]  reg_wdata  = 'x;

  wire          pix_tready;
  wire          bev_tvalid;
  wire  [127:0] bev_tdata;
  wire  [8:0]   bev_tuser;
  wire          bev_tlast;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(REG_HALF)  clk_reg  = ~clk_reg;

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

  // ------------------------------------------------------------------------
  // Failures
  // ------------------------------------------------------------------------

  int    failures = 0;
  int    kind_count [string];
  string kind_first [string];

  // Each kind of failure is printed once and counted
  task automatic fail(input string kind, input string message);
    failures++;
    if (!kind_count.exists(kind)) begin
      kind_count[kind] = 0;
      kind_first[kind] = $sformatf("%0.3f ns  %s", $realtime, message);
      $display("%0.3f ns  FAIL  %s", $realtime, message);
    end
    kind_count[kind]++;
  endtask

  // ------------------------------------------------------------------------
  // Reset state of each domain
  // ------------------------------------------------------------------------

  bit core_in_reset = 1'b0;
  bit reg_in_reset  = 1'b0;
  bit core_checked  = 1'b0;
  bit reg_checked   = 1'b0;
  int core_edges    = 0;
  int core_release  = 0;

  always @(posedge clk_core) core_edges++;

  // Both raw resets fall together, off any clock edge, and each rises at a
  // falling edge of its own clock after its minimum length. The synchronized
  // reset reaches the output gates at the second edge after the fall.
  // At power-up the core reset is released no earlier than the register
  // reset, because the core samples the internal request as soon as it
  // leaves reset and that request is unknown until the register reset has
  // cleared it.
  task automatic reset_core();
    rst_core_n    = 1'b0;
    repeat (2) @(posedge clk_core);
    core_in_reset = 1'b1;
    repeat (RESET_EDGES - 2) @(posedge clk_core);
    wait (rst_reg_n === 1'b1);
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    core_in_reset = 1'b0;
    core_release  = core_edges;
    repeat (SETTLE) @(posedge clk_core);
    core_checked  = 1'b1;
  endtask

  task automatic reset_reg();
    rst_reg_n    = 1'b0;
    repeat (2) @(posedge clk_reg);
    reg_in_reset = 1'b1;
    repeat (RESET_EDGES - 2) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n    = 1'b1;
    reg_in_reset = 1'b0;
    repeat (SETTLE) @(posedge clk_reg);
    reg_checked  = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Checks at every falling edge
  // ------------------------------------------------------------------------

  int  beats     = 0;
  bit  last_seen = 1'b0;

  // Ports that are gated by the synchronized reset must read 0 from the
  // second edge after the raw reset falls, while the flops behind them are
  // still unknown until the next edge. Checks run a quarter period after the
  // falling edge, where the stimulus changes, so that the cells' zero-delay
  // updates have settled.
  always @(negedge clk_core) begin
    #(CORE_HALF / 2);
    if (core_in_reset && (pix_tready !== 1'b0 || bev_tvalid !== 1'b0)) begin
      fail("core reset", $sformatf("core reset held: pix_tready %b bev_tvalid %b", pix_tready, bev_tvalid));
    end
    if (core_checked) begin
      if ($isunknown({pix_tready, bev_tvalid, bev_tlast})) begin
        fail("core control", $sformatf("core control unknown: pix_tready %b bev_tvalid %b bev_tlast %b",
                       pix_tready, bev_tvalid, bev_tlast));
      end
      if (bev_tvalid === 1'b1 && $isunknown({bev_tdata, bev_tuser})) begin
        fail("payload", $sformatf("beat with unknown payload: bev_tuser %h bev_tdata %h", bev_tuser, bev_tdata));
      end
    end
  end

  always @(negedge clk_reg) begin
    #(REG_HALF / 2);
    if (reg_in_reset && reg_ack !== 1'b0) begin
      fail("register reset", $sformatf("register reset held: reg_ack %b", reg_ack));
    end
    if (reg_checked) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack", $sformatf("reg_ack unknown: %b", reg_ack));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail("reg_rdata", $sformatf("reg_rdata unknown with reg_ack: %h", reg_rdata));
      end
    end
  end

  // Beats are counted so that the payload check cannot pass on an empty tile
  always @(posedge clk_core) begin
    if (core_checked && bev_tvalid === 1'b1 && bev_tready === 1'b1) begin
      if (bev_tuser !== beats[8:0]) begin
        fail("cell order", $sformatf("beat %0d carries cell %0d", beats, bev_tuser));
      end
      if (bev_tlast !== (beats == CELLS - 1)) begin
        fail("bev_tlast", $sformatf("beat %0d has bev_tlast %b", beats, bev_tlast));
      end
      if (bev_tlast === 1'b1) begin
        last_seen = 1'b1;
      end
      beats++;
    end
  end

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;

    @(negedge clk_reg);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      if (++waited > 100) begin
        $fatal(1, "fourstate: no reg_ack for address 0x%03h", address);
      end
    end
    read_data = reg_rdata;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (++waited > 200) begin
        $fatal(1, "fourstate: reg_ack stays high for address 0x%03h", address);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // One pixel, TLAST, onto column 0
  // ------------------------------------------------------------------------

  // Ray 0 points along x at 1.0 and the mean is 4 m, so bins 0 to 13 fall
  // in cells 1 to 7 of row 0 with the reset pitch and origins.
  task automatic send_pixel();
    logic [127:0] features;
    int           waited;

    for (int i = 0; i < 16; i++) begin
      features[8 * i +: 8] = 8'(7 * i - 50);
    end
    @(negedge clk_core);
    pix_tdata  = {4'd0, 10'd0, 2'd0, 16'h0100, 16'h0400, features};
    pix_tlast  = 1'b1;
    pix_tvalid = 1'b1;
    waited     = 0;
    forever begin
      @(posedge clk_core);
      if (pix_tready === 1'b1) break;
      if (++waited > 200) begin
        $fatal(1, "fourstate: pixel not accepted");
      end
    end
    @(negedge clk_core);
    pix_tvalid = 1'b0;
    pix_tdata  = 'x;
    pix_tlast  = 1'bx;
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    logic [31:0] read_data;

    #1;
    fork
      reset_core();
      reset_reg();
    join

    while (pix_tready !== 1'b1) begin
      @(negedge clk_core);
      if (core_edges - core_release > 200) begin
        $fatal(1, "fourstate: pix_tready not 1 within 200 cycles of the core reset release");
      end
    end
    $display("fourstate: pix_tready first sampled 1 at edge R%0d", core_edges - core_release + 1);

    reg_access(1'b0, 12'h000, 32'd0, read_data);
    if (read_data !== 32'h4453_4C04) begin
      fail("ID", $sformatf("ID reads %h", read_data));
    end

    // The clamp registers have no reset, so the flag must be flushed by it
    reg_access(1'b0, 12'h001, 32'd0, read_data);
    if ($isunknown(read_data) || read_data[2] !== 1'b0) begin
      fail("STATUS", $sformatf("STATUS reads %h after reset", read_data));
    end
    reg_access(1'b1, 12'h400, {16'sd0, 16'sd16384}, read_data);

    send_pixel();

    repeat (1200) begin
      @(negedge clk_core);
      if (last_seen) break;
    end
    repeat (50) @(negedge clk_core);

    if (!last_seen || beats != CELLS) begin
      fail("tile", $sformatf("tile gave %0d beats, last %0d", beats, last_seen));
    end
    if (failures != 0) begin
      foreach (kind_count[kind]) begin
        $display("fourstate: %s: %0d failures, first at %s", kind, kind_count[kind], kind_first[kind]);
      end
      $error("fourstate: %0d failures", failures);
      $fatal(1, "fourstate: FAIL");
    end
    $display("fourstate: PASS (%0d beats, control outputs known from %0d edges after each release)", beats, SETTLE);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "fourstate: watchdog");
  end

endmodule
