// ============================================================================
// tb_regport.sv : register port, CSR and reset synchronizer testbench
// ============================================================================

`timescale 1ps / 1fs

module tb_regport;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam realtime CORE_PERIOD = 677.9;
  localparam realtime REG_PERIOD  = 5000.0;
  localparam realtime LATE        = 2500.0;
  localparam int      TIMEOUT     = 400;

  localparam logic [31:0] ID_VALUE = 32'h44534C04;

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  int      seed;
  realtime reg_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reg_phase = real'($urandom_range(4999999, 0)) / 1000.0;
  end

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #1;
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        req_int;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  logic        banks_ready  = 1'b0;
  logic        readout_busy = 1'b0;
  logic [7:0]  bank_clamped = 8'd0;

  logic        ray_req;
  logic        ray_write;
  logic [9:0]  ray_column;
  logic [31:0] ray_wdata;
  logic        ray_done;
  logic [31:0] ray_rdata;

  logic [3:0]  cell_pitch;
  logic [15:0] tile_x;
  logic [15:0] tile_y;
  logic [63:0] cam_x;
  logic [63:0] cam_y;

  dsl_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_n    (core_rst_n)
  );

  dsl_reset_sync u_reg_reset (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_n),
    .rst_n    (reg_rst_n)
  );

  dsl_reg_port u_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_int    (req_int),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  dsl_csr u_csr (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .req_int      (req_int),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .core_done    (core_done),
    .core_rdata   (core_rdata),
    .banks_ready  (banks_ready),
    .readout_busy (readout_busy),
    .bank_clamped (bank_clamped),
    .ray_req      (ray_req),
    .ray_write    (ray_write),
    .ray_column   (ray_column),
    .ray_wdata    (ray_wdata),
    .ray_done     (ray_done),
    .ray_rdata    (ray_rdata),
    .cell_pitch   (cell_pitch),
    .tile_x       (tile_x),
    .tile_y       (tile_y),
    .cam_x        (cam_x),
    .cam_y        (cam_y)
  );

  // ==========================================================================
  // Ray-table stand-in
  // ==========================================================================

  // Accepts only in even cycles and skips some of them, as the ingress would
  logic [31:0] ray_memory [1024];
  logic        ray_phase;
  int          ray_accesses = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      ray_phase <= 1'b0;
      ray_done  <= 1'b0;
    end else begin
      ray_phase <= ~ray_phase;
      ray_done  <= 1'b0;
      if (ray_req && !ray_phase && !ray_done && ($urandom_range(3, 0) != 0)) begin
        if (ray_write) begin
          ray_memory[ray_column] <= ray_wdata;
        end
        ray_rdata    <= ray_memory[ray_column];
        ray_done     <= 1'b1;
        ray_accesses <= ray_accesses + 1;
      end
    end
  end

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Each location holds one value, or one of two while an outcome is open
  logic [31:0] model_config [8];
  logic [31:0] other_config [8];
  bit          open_config  [8];
  logic [31:0] model_ray    [1024];
  logic [31:0] other_ray    [1024];
  bit          open_ray     [1024];

  function automatic logic [31:0] config_reset_value(input int index);
    return (index == 2) ? 32'd8 : 32'd0;
  endfunction

  function automatic logic [31:0] write_mask(input logic [11:0] addr, input logic [31:0] value);
    return (addr == 12'h002) ? {28'd0, value[3:0]} : value;
  endfunction

  function automatic bit is_config(input logic [11:0] addr);
    return (addr >= 12'h002) && (addr <= 12'h007);
  endfunction

  function automatic bit is_ray(input logic [11:0] addr);
    return addr[11:10] == 2'b01;
  endfunction

  function automatic logic [31:0] dut_config(input int index);
    case (index)
      2       : return {28'd0, cell_pitch};
      3       : return {tile_y, tile_x};
      default : return {cam_y[16*(index-4) +: 16], cam_x[16*(index-4) +: 16]};
    endcase
  endfunction

  // Outcome of a write left open by a reset: either the old or the new value
  task automatic open_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] masked;
    masked = write_mask(addr, value);
    if (is_config(addr)) begin
      if (!open_config[addr[2:0]]) begin
        other_config[addr[2:0]] = masked;
        open_config[addr[2:0]]  = 1'b1;
      end else if (model_config[addr[2:0]] != masked && other_config[addr[2:0]] != masked) begin
        // Two open outcomes already: keep the newest pair
        model_config[addr[2:0]] = other_config[addr[2:0]];
        other_config[addr[2:0]] = masked;
      end
    end else if (is_ray(addr)) begin
      if (!open_ray[addr[9:0]]) begin
        other_ray[addr[9:0]] = value;
        open_ray[addr[9:0]]  = 1'b1;
      end else if (model_ray[addr[9:0]] != value && other_ray[addr[9:0]] != value) begin
        model_ray[addr[9:0]] = other_ray[addr[9:0]];
        other_ray[addr[9:0]] = value;
      end
    end
  endtask

  task automatic model_write(input logic [11:0] addr, input logic [31:0] value);
    if (is_config(addr)) begin
      model_config[addr[2:0]] = write_mask(addr, value);
      open_config[addr[2:0]]  = 1'b0;
    end else if (is_ray(addr)) begin
      model_ray[addr[9:0]] = value;
      open_ray[addr[9:0]]  = 1'b0;
    end
  endtask

  // Resolve an open location against an observed value
  task automatic model_match(input logic [11:0] addr, input logic [31:0] seen, input string what);
    if (addr == 12'h000) begin
      if (seen != ID_VALUE) fail($sformatf("%s: ID read %h", what, seen));
    end else if (addr == 12'h001) begin
      if (seen != {30'd0, readout_busy, banks_ready}) fail($sformatf("%s: STATUS read %h", what, seen));
    end else if (is_config(addr)) begin
      if (seen == model_config[addr[2:0]]) begin
        open_config[addr[2:0]] = 1'b0;
      end else if (open_config[addr[2:0]] && seen == other_config[addr[2:0]]) begin
        model_config[addr[2:0]] = seen;
        open_config[addr[2:0]]  = 1'b0;
      end else begin
        fail($sformatf("%s: addr %h read %h, expected %h", what, addr, seen, model_config[addr[2:0]]));
      end
    end else if (is_ray(addr)) begin
      if (seen == model_ray[addr[9:0]]) begin
        open_ray[addr[9:0]] = 1'b0;
      end else if (open_ray[addr[9:0]] && seen == other_ray[addr[9:0]]) begin
        model_ray[addr[9:0]] = seen;
        open_ray[addr[9:0]]  = 1'b0;
      end else begin
        fail($sformatf("%s: ray %0d read %h, expected %h", what, addr[9:0], seen, model_ray[addr[9:0]]));
      end
    end else if (seen != 32'd0) begin
      fail($sformatf("%s: unmapped addr %h read %h", what, addr, seen));
    end
  endtask

  // Compare every configuration output and ray word with the model
  task automatic check_all(input string what);
    for (int index = 2; index < 8; index++) begin
      model_match(12'(index), dut_config(index), what);
    end
    for (int column = 0; column < 1024; column++) begin
      model_match({2'b01, 10'(column)}, ray_memory[column], what);
    end
  endtask

  // A core reset clears the configuration, keeping any write still in flight open
  int          core_resets = 0;
  bit          aborted_valid = 1'b0;
  logic [11:0] aborted_addr;
  logic [31:0] aborted_wdata;

  always @(negedge rst_core_n) begin
    core_resets++;
    for (int index = 2; index < 8; index++) begin
      model_config[index] = config_reset_value(index);
      open_config[index]  = 1'b0;
    end
    if (aborted_valid) begin
      open_write(aborted_addr, aborted_wdata);
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Request as sampled at each clk_reg edge
  int req_low_edges = 0;

  always @(posedge clk_reg) begin
    req_low_edges = reg_req ? 0 : req_low_edges + 1;
  end

  // Acknowledge only for a raised, unanswered request, or back at the release
  // for an acknowledged request held through a register reset
  bit expect_ack = 1'b0;
  bit ack_held   = 1'b0;
  bit ack_cut    = 1'b0;
  int ack_rises  = 0;

  always @(posedge reg_ack) begin
    ack_rises++;
    if (!reg_req) begin
      fail("reg_ack rose with reg_req low");
    end else if (expect_ack) begin
      ack_held = 1'b1;
    end else if (!ack_cut) begin
      fail("spurious reg_ack");
    end
    ack_cut = 1'b0;
  end

  always @(negedge reg_req) begin
    ack_held = 1'b0;
    ack_cut  = 1'b0;
  end

  always @(negedge reg_rst_n) begin
    ack_cut = ack_held;
  end

  always @(posedge reg_rst_n) begin
    #1;
    if (ack_cut && reg_req && !reg_ack) fail("reg_ack not back at the register reset release, with the acknowledged request held");
  end

  // reg_ack is 0 in register reset and falls at the second edge that samples
  // reg_req low
  always @(posedge clk_reg) begin
    #1;
    if (reg_ack && !reg_rst_n) fail("reg_ack high with the synchronized register reset low");
    if (reg_ack && req_low_edges >= 2) fail("reg_ack still high two edges after reg_req was sampled low");
  end

  realtime core_edge_time = 0.0;
  realtime reg_edge_time  = 0.0;

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge clk_reg)  reg_edge_time  = $realtime;

  // The synchronized resets and reg_ack change only at an edge of their clock
  bit reg_timing_on = 1'b0;

  always @(negedge reg_rst_n) reg_timing_on = 1'b1;

  always @(core_rst_n) begin
    if ($realtime > 0.0 && $realtime != core_edge_time) fail("synchronized core reset changed off a clk_core edge");
  end

  always @(reg_rst_n) begin
    if ($realtime > 0.0 && $realtime != reg_edge_time) fail("synchronized register reset changed off a clk_reg edge");
  end

  always @(reg_ack) begin
    if (reg_timing_on && $realtime != reg_edge_time) fail("reg_ack changed off a clk_reg edge");
  end

  // Assertion on the second edge after the raw reset falls
  // A fall in the same time step as a clock edge may count that edge or not,
  // so only the later bound is checked then.
  always @(negedge rst_core_n) begin
    realtime fall;
    bit      coincident;
    fall       = $realtime;
    coincident = (core_edge_time == fall);
    @(posedge clk_core);
    coincident = coincident || (core_edge_time == fall);
    #1;
    if (!rst_core_n && !core_rst_n && !coincident) fail("core reset asserted on the first edge");
    @(posedge clk_core);
    if (coincident) @(posedge clk_core);
    #1;
    if (!rst_core_n && core_rst_n) fail("core reset not asserted on the second edge");
  end

  always @(negedge rst_reg_n) begin
    realtime fall;
    bit      coincident;
    fall       = $realtime;
    coincident = (reg_edge_time == fall);
    @(posedge clk_reg);
    coincident = coincident || (reg_edge_time == fall);
    #1;
    if (!rst_reg_n && !reg_rst_n && !coincident) fail("register reset asserted on the first edge");
    @(posedge clk_reg);
    if (coincident) @(posedge clk_reg);
    #1;
    if (!rst_reg_n && reg_rst_n) fail("register reset not asserted on the second edge");
  end

  // As many edges in reset as the raw reset was low, and at least three,
  // counted from the first assertion after power-up
  bit core_counted     = 1'b0;
  bit reg_counted      = 1'b0;
  int core_raw_edges   = 0;
  int core_reset_edges = 0;
  int reg_raw_edges    = 0;
  int reg_reset_edges  = 0;

  always @(negedge rst_core_n) begin
    core_counted     = 1'b1;
    core_raw_edges   = 0;
    core_reset_edges = 0;
  end

  always @(negedge rst_reg_n) begin
    reg_counted     = 1'b1;
    reg_raw_edges   = 0;
    reg_reset_edges = 0;
  end

  always @(posedge clk_core) begin
    core_raw_edges   += int'(rst_core_n === 1'b0);
    core_reset_edges += int'(core_rst_n === 1'b0);
  end

  always @(posedge clk_reg) begin
    reg_raw_edges   += int'(rst_reg_n === 1'b0);
    reg_reset_edges += int'(reg_rst_n === 1'b0);
  end

  always @(posedge core_rst_n) begin
    if (core_counted && (core_reset_edges != core_raw_edges || core_reset_edges < 3)) begin
      fail($sformatf("core logic in reset at %0d edges for %0d edges of raw reset", core_reset_edges, core_raw_edges));
    end
  end

  always @(posedge reg_rst_n) begin
    if (reg_counted && (reg_reset_edges != reg_raw_edges || reg_reset_edges < 3)) begin
      fail($sformatf("register logic in reset at %0d edges for %0d edges of raw reset", reg_reset_edges, reg_raw_edges));
    end
  end

  // Release on the second edge after the raw reset rises
  // A rise in the same time step as a clock edge may count that edge or not,
  // so only the later bound is checked then.
  always @(posedge rst_core_n) begin
    realtime rise;
    bit      coincident;
    rise       = $realtime;
    coincident = (core_edge_time == rise);
    @(posedge clk_core);
    coincident = coincident || (core_edge_time == rise);
    #1;
    if (rst_core_n && core_rst_n && !coincident) fail("core reset released on the first edge");
    @(posedge clk_core);
    if (coincident) @(posedge clk_core);
    #1;
    if (rst_core_n && !core_rst_n) fail("core reset not released on the second edge");
  end

  always @(posedge rst_reg_n) begin
    realtime rise;
    bit      coincident;
    rise       = $realtime;
    coincident = (reg_edge_time == rise);
    @(posedge clk_reg);
    coincident = coincident || (reg_edge_time == rise);
    #1;
    if (rst_reg_n && reg_rst_n && !coincident) fail("register reset released on the first edge");
    @(posedge clk_reg);
    if (coincident) @(posedge clk_reg);
    #1;
    if (rst_reg_n && !reg_rst_n) fail("register reset not released on the second edge");
  end

  // Ray request held with stable fields until ray_done
  logic        ray_req_seen = 1'b0;
  logic [42:0] ray_fields;

  always @(posedge clk_core) begin
    if (core_rst_n && ray_req_seen && ray_req && !ray_done) begin
      if ({ray_write, ray_column, ray_wdata} != ray_fields) fail("ray request changed before ray_done");
    end
    if (core_rst_n && ray_req_seen && !ray_req && !ray_done) begin
      fail("ray request dropped before ray_done");
    end
    ray_req_seen <= ray_req && !ray_done && core_rst_n;
    ray_fields   <= {ray_write, ray_column, ray_wdata};
  end

  // Core cycles from synchronized request to done
  int  request_age = 0;
  int  done_delay_histogram [16];
  bit  request_clean = 1'b0;

  always @(posedge clk_core) begin
    if (u_csr.request && !core_done && core_rst_n) begin
      request_age <= request_age + 1;
    end else begin
      request_age <= 0;
    end
    if (!u_csr.request || !core_rst_n) begin
      request_clean <= u_csr.request ? 1'b0 : 1'b1;
    end
    if (u_csr.finish && !ray_req && request_clean && request_age < 16) begin
      done_delay_histogram[request_age + 1]++;
    end
  end

  // Reset coverage by handshake state at assertion
  int core_reset_while_pending = 0;
  int core_reset_while_active  = 0;
  int core_reset_while_done    = 0;
  int core_reset_while_ack     = 0;
  int reg_reset_while_launch   = 0;
  int reg_reset_while_request  = 0;
  int reg_reset_while_done     = 0;

  always @(negedge rst_core_n) begin
    if (req_int && !u_csr.active && !core_done) core_reset_while_pending++;
    if (u_csr.active) core_reset_while_active++;
    if (core_done && u_csr.request) core_reset_while_done++;
    if (reg_ack) core_reset_while_ack++;
  end

  // Core access started in the first cycle out of reset
  int   core_first_cycle_starts = 0;
  logic core_rst_n_before = 1'b0;

  always @(posedge clk_core) begin
    if (u_csr.start && core_rst_n && !core_rst_n_before) core_first_cycle_starts++;
    core_rst_n_before <= core_rst_n;
  end

  always @(negedge rst_reg_n) begin
    if (u_port.launch) reg_reset_while_launch++;
    if (req_int && !core_done) reg_reset_while_request++;
    if (req_int && core_done) reg_reset_while_done++;
  end

  // ==========================================================================
  // Requester
  // ==========================================================================

  bit late_inputs = 1'b1;

  // Raise a request: reg_req early, fields garbage until the late settling point
  task automatic raise(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    expect_ack = 1'b1;
    if (late_inputs) begin
      #50;
      reg_req   = 1'b1;
      reg_write = 1'($urandom);
      reg_addr  = 12'($urandom);
      reg_wdata = $urandom;
      #(LATE - 50.0);
    end else begin
      #50;
      reg_req = 1'b1;
    end
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
  endtask

  // Drop reg_req and let the fields wander
  task automatic release_request();
    if (late_inputs) begin
      #(LATE - 10.0);
    end else begin
      #40;
    end
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 12'($urandom);
    reg_wdata = $urandom;
  endtask

  // Wait for reg_ack, looking just after each clk_reg edge
  // Returns 0 when the register reset aborts the access
  task automatic wait_ack(input bit abort_on_reset, output bit acked);
    int cycles;
    cycles = 0;
    acked  = 1'b0;
    forever begin
      @(posedge clk_reg);
      #10;
      if (reg_ack) begin
        acked      = 1'b1;
        expect_ack = 1'b0;
        return;
      end
      if (abort_on_reset && !rst_reg_n) begin
        reg_req    = 1'b0;
        expect_ack = 1'b0;
        return;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        fail("timeout waiting for reg_ack");
        reg_req    = 1'b0;
        expect_ack = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_ack_low();
    int cycles;
    cycles = 0;
    forever begin
      @(posedge clk_reg);
      #10;
      if (!reg_ack) return;
      cycles++;
      if (cycles > TIMEOUT) begin
        fail("timeout waiting for reg_ack low");
        return;
      end
    end
  endtask

  // Check an acknowledged access: a write must already be in place
  task automatic check_ack(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                           input int resets_before, input logic [31:0] value_before, input string what);
    if (write) begin
      if (core_resets != resets_before && is_config(addr)) begin
        model_config[addr[2:0]] = config_reset_value(int'(addr[2:0]));
        open_config[addr[2:0]]  = 1'b0;
        // The configuration clears at the first core edge of the reset, so
        // the outcome stays open until the next read
        open_write(addr, wdata);
      end else begin
        model_write(addr, wdata);
        if (is_config(addr)) begin
          model_match(addr, dut_config(int'(addr[2:0])), {what, " (write not performed at ack)"});
        end else if (is_ray(addr)) begin
          model_match(addr, ray_memory[addr[9:0]], {what, " (ray write not performed at ack)"});
        end
      end
    end else if (core_resets == resets_before || !is_config(addr) || reg_rdata != value_before) begin
      // A read across a core reset may also return the value from before it
      model_match(addr, reg_rdata, what);
    end
  endtask

  function automatic logic [31:0] model_value(input logic [11:0] addr);
    return is_config(addr) ? model_config[addr[2:0]] : 32'd0;
  endfunction

  // Complete four-phase access with checks
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int resets_before;
    logic [31:0] value_before;
    bit acked;
    resets_before = core_resets;
    value_before  = model_value(addr);
    @(posedge clk_reg);
    raise(write, addr, wdata);
    wait_ack(1'b0, acked);
    rdata = reg_rdata;
    if (acked) begin
      check_ack(write, addr, wdata, resets_before, value_before, "access");
      aborted_valid = 1'b0;
    end
    release_request();
    wait_ack_low();
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic logic [11:0] random_mapped_address();
    case ($urandom_range(3, 0))
      0       : return 12'($urandom_range(7, 0));
      1       : return 12'($urandom_range(7, 2));
      default : return {2'b01, 10'($urandom)};
    endcase
  endfunction

  function automatic logic [11:0] random_address();
    case ($urandom_range(7, 0))
      0       : return 12'($urandom);
      1       : return 12'($urandom_range(12'h3FF, 12'h008));
      default : return random_mapped_address();
    endcase
  endfunction

  task automatic randomize_status();
    banks_ready  = 1'($urandom);
    readout_busy = 1'($urandom);
  endtask

  task automatic random_access();
    logic [31:0] rdata;
    late_inputs = 1'($urandom_range(3, 0) != 0);
    randomize_status();
    access(1'($urandom), random_address(), $urandom, rdata);
  endtask

  task automatic core_reset_pulse();
    rst_core_n = 1'b0;
    #(4.0 * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse();
    rst_reg_n = 1'b0;
    #(4.0 * REG_PERIOD);
    rst_reg_n = 1'b1;
  endtask

  task automatic settle();
    repeat (4) @(posedge clk_reg);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic test_reset_values();
    logic [31:0] rdata;
    for (int index = 0; index < 8; index++) begin
      read_register(12'(index), rdata);
    end
    check_all("reset values");
  endtask

  task automatic test_every_register();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [11:0] unmapped [10];
    unmapped = '{12'h008, 12'h009, 12'h00F, 12'h0FF, 12'h3FF, 12'h800, 12'hBFF, 12'hC00, 12'hFFF, 12'h010};

    // Configuration and read-only registers
    for (int pass = 0; pass < 4; pass++) begin
      for (int index = 0; index < 8; index++) begin
        late_inputs = 1'(pass[0]);
        randomize_status();
        value = $urandom;
        write_register(12'(index), value);
        read_register(12'(index), rdata);
        if (index == 0 && rdata != ID_VALUE) fail("ID changed by a write");
        if (index >= 2 && rdata != write_mask(12'(index), value)) begin
          fail($sformatf("register %0d read %h after writing %h", index, rdata, value));
        end
      end
    end

    // Ray window edges and random columns
    for (int step = 0; step < 40; step++) begin
      logic [11:0] addr;
      case (step)
        0       : addr = 12'h400;
        1       : addr = 12'h7FF;
        2       : addr = 12'h4FF;
        3       : addr = 12'h500;
        default : addr = {2'b01, 10'($urandom)};
      endcase
      late_inputs = 1'(step[0]);
      value = $urandom;
      write_register(addr, value);
      read_register(addr, rdata);
      if (rdata != value) fail($sformatf("ray %h read %h after writing %h", addr, rdata, value));
    end

    // Unmapped addresses read zero and change nothing
    for (int step = 0; step < 30; step++) begin
      logic [11:0] addr;
      do begin
        addr = (step < 10) ? unmapped[step] : 12'($urandom);
      end while (is_config(addr) || is_ray(addr) || addr < 12'h002);
      write_register(addr, $urandom);
      read_register(addr, rdata);
      if (rdata != 32'd0) fail($sformatf("unmapped %h read %h", addr, rdata));
    end
    check_all("every register");
  endtask

  // Next request raised in the cycle after the previous acknowledge falls
  task automatic test_back_to_back();
    for (int step = 0; step < 300; step++) begin
      random_access();
    end
    check_all("back to back");
  endtask

  // Core reset while reg_ack is high and reg_req still held
  task automatic test_core_reset_in_ack(input int trial);
    logic [31:0] rdata;
    logic [31:0] tile_value;
    logic [31:0] camera_value;
    bit          acked;
    int          hold;
    logic        first_write;

    first_write = 1'(trial[0]);
    write_register(12'h006, 32'h13572468);
    write_register(12'h002, 32'd3);

    // First access, then hold reg_req across a core reset
    late_inputs = 1'($urandom);
    @(posedge clk_reg);
    if (first_write) begin
      raise(1'b1, 12'h002, 32'd5);
    end else begin
      raise(1'b0, 12'h006, 32'd0);
    end
    wait_ack(1'b0, acked);
    if (!acked) return;
    if (first_write) begin
      check_ack(1'b1, 12'h002, 32'd5, core_resets, 32'd0, "core reset in acknowledge, first access");
    end else begin
      check_ack(1'b0, 12'h006, 32'd0, core_resets, 32'd0, "core reset in acknowledge, first access");
    end
    hold = $urandom_range(8, 3);
    fork
      begin
        #($urandom_range(int'(REG_PERIOD) * 2, 0));
        core_reset_pulse();
      end
      begin
        repeat (hold) begin
          @(posedge clk_reg);
          #10;
          if (!reg_ack) fail("core reset in acknowledge: reg_ack dropped while reg_req held");
        end
      end
    join
    release_request();
    wait_ack_low();

    // Next access: a write must be in place at its acknowledge
    tile_value = $urandom;
    write_register(12'h003, tile_value);
    if ({tile_y, tile_x} != tile_value) fail("core reset in acknowledge: next write acknowledged before it was performed");

    // Earlier access never repeated after the reset
    read_register(12'h002, rdata);
    if (rdata != 32'd8) fail($sformatf("core reset in acknowledge: CELL_PITCH %h after core reset, access repeated", rdata));
    read_register(12'h006, rdata);
    if (rdata != 32'd0) fail($sformatf("core reset in acknowledge: CAM_ORIGIN2 %h after core reset", rdata));
    camera_value = $urandom;
    write_register(12'h005, camera_value);
    read_register(12'h005, rdata);
    if (rdata != camera_value) fail("core reset in acknowledge: read after reset returned wrong data");
    check_all("core reset in acknowledge");
  endtask

  // Register reset alone at a given point of a handshake
  // A holding requester keeps reg_req through the reset; otherwise it drops it
  // and starts a different access in the first cycle after the release. The
  // drop comes at the first edge at which it sees the reset, or with the reset.
  // A holding requester also reads, which shows an acknowledge given without
  // the access.
  task automatic test_reg_reset_in_handshake(input int delay_ps, input bit hold_request, input bit drop_with_reset = 1'b0);
    logic [11:0] addr;
    logic [11:0] next_addr;
    logic [31:0] wdata;
    logic [31:0] next_wdata;
    logic [31:0] rdata;
    logic [31:0] value_before;
    logic        write;
    bit          acked;
    int          resets_before;

    addr  = random_mapped_address();
    wdata = $urandom;
    write = hold_request ? 1'($urandom) : 1'b1;
    resets_before = core_resets;
    value_before  = model_value(addr);
    late_inputs = 1'($urandom);
    randomize_status();
    @(posedge clk_reg);
    raise(write, addr, wdata);
    aborted_valid = write;
    aborted_addr  = addr;
    aborted_wdata = wdata;
    fork
      begin
        #(delay_ps);
        if (drop_with_reset && !reg_ack) begin
          reg_req    = 1'b0;
          expect_ack = 1'b0;
        end
        reg_reset_pulse();
      end
      begin
        wait_ack(!hold_request, acked);
        if (acked) begin
          check_ack(write, addr, wdata, resets_before, value_before, "register reset in handshake");
          aborted_valid = 1'b0;
          release_request();
          wait_ack_low();
        end
      end
    join

    if (!acked && write) begin
      open_write(addr, wdata);
    end
    wait (rst_reg_n);
    if (!hold_request) begin
      do begin
        next_addr = random_mapped_address();
      end while (next_addr == addr);
      next_wdata = $urandom;
      write_register(next_addr, next_wdata);
    end
    read_register(addr, rdata);
    check_all("register reset in handshake");
  endtask

  // Write acknowledged and held through a register reset, alone or with a
  // core reset, then dropped after edge k of the release with the fields of
  // a stray write on the pins; the next access follows once reg_ack is low.
  // With the core reset the held write targets a configuration register, so
  // that a repeat of it shows against the reset value.
  task automatic test_held_through_reset(input int drop_edge, input bit with_core, input bit read_next);
    logic [11:0] held_addr;
    logic [11:0] stray_addr;
    logic [11:0] next_addr;
    logic [31:0] held_wdata;
    logic [31:0] rdata;
    bit          acked;
    int          rises;

    held_addr  = with_core ? 12'h005 : {2'b01, 10'(900 + drop_edge)};
    stray_addr = with_core ? 12'h006 : {2'b01, 10'(920 + drop_edge)};
    next_addr  = with_core && !read_next ? 12'h007 : {2'b01, 10'(940 + drop_edge)};
    held_wdata = $urandom;
    late_inputs = 1'b0;
    randomize_status();
    write_register(stray_addr, $urandom);
    read_register(12'h000, rdata);

    @(posedge clk_reg);
    raise(1'b1, held_addr, held_wdata);
    wait_ack(1'b0, acked);
    check_ack(1'b1, held_addr, held_wdata, core_resets, 32'd0, "held through reset");
    #($urandom_range(int'(REG_PERIOD) * 2, 0));
    fork
      reg_reset_pulse();
      if (with_core) begin
        #($urandom_range(2000, 0));
        core_reset_pulse();
      end
    join
    wait (rst_core_n);

    // Edge k of the release, counted from the first edge after the raw rise
    repeat (drop_edge) @(posedge clk_reg);
    #40;
    reg_req   = 1'b0;
    reg_write = 1'b1;
    reg_addr  = stray_addr;
    reg_wdata = ~held_wdata;
    wait_ack_low();

    rises = ack_rises;
    if (read_next) begin
      read_register(next_addr, rdata);
    end else begin
      write_register(next_addr, $urandom);
    end
    if (ack_rises != rises + 1) begin
      fail($sformatf("held through reset, drop after edge %0d: next access got %0d rises of reg_ack", drop_edge,
                     ack_rises - rises));
    end
    read_register(held_addr, rdata);
    read_register(stray_addr, rdata);
    check_all($sformatf("held through reset, drop after edge %0d", drop_edge));
  endtask

  // Core reset alone at a given point of a handshake, requester waits
  task automatic test_core_reset_in_handshake(input int delay_ps);
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        write;

    addr  = random_mapped_address();
    write = 1'($urandom);
    wdata = $urandom;
    randomize_status();
    fork
      begin
        @(posedge clk_reg);
        #(delay_ps);
        core_reset_pulse();
      end
      begin
        access(write, addr, wdata, rdata);
      end
    join
    read_register(addr, rdata);
    check_all("core reset in handshake");
  endtask

  // Both resets together at minimum length, then an access at once
  task automatic test_both_resets(input int delay_ps);
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          acked;
    logic [31:0] rdata;
    int          resets_before;

    addr  = random_mapped_address();
    wdata = $urandom;
    resets_before = core_resets;
    late_inputs = 1'($urandom);
    @(posedge clk_reg);
    raise(1'b1, addr, wdata);
    aborted_valid = 1'b1;
    aborted_addr  = addr;
    aborted_wdata = wdata;
    fork
      begin
        #(delay_ps);
        fork
          reg_reset_pulse();
          begin
            #($urandom_range(2000, 0));
            core_reset_pulse();
          end
        join
      end
      begin
        wait_ack(1'b1, acked);
        if (acked) begin
          check_ack(1'b1, addr, wdata, resets_before, 32'd0, "both resets");
          aborted_valid = 1'b0;
          release_request();
          wait_ack_low();
        end
      end
    join
    if (!acked) begin
      open_write(addr, wdata);
    end
    wait (rst_reg_n && rst_core_n);
    write_register(random_mapped_address(), $urandom);
    read_register(addr, rdata);
    check_all("both resets");
  endtask

  // Access raised in the first clk_reg cycle after the register reset ends
  task automatic test_access_after_reg_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    rst_reg_n = 1'b0;
    #($urandom_range(int'(REG_PERIOD), 0));
    #(4.0 * REG_PERIOD);
    rst_reg_n = 1'b1;
    value = $urandom;
    write_register(12'h004, value);
    read_register(12'h004, rdata);
    if (rdata != value) fail("access after register reset");
  endtask

  // Access pending through a core reset, performed as soon as it ends
  // The reset reaches the core logic two to three clk_core edges after it
  // asserts, so it asserts before req_int rises and is in force when the
  // synchronized request arrives.
  task automatic test_access_after_core_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    value = $urandom;
    fork
      begin
        @(posedge u_port.launch);
        #($urandom_range(4000, 3000));
        core_reset_pulse();
      end
      write_register(12'h007, value);
    join
    if (cam_y[63:48] != value[31:16] || cam_x[63:48] != value[15:0]) begin
      fail("write pending through core reset not in place");
    end
    read_register(12'h007, rdata);
    read_register(12'h002, rdata);
    check_all("access after core reset");
  endtask

  // Random traffic with random resets at minimum length
  task automatic test_random_resets(input int steps);
    for (int step = 0; step < steps; step++) begin
      case ($urandom_range(5, 0))
        0       : test_reg_reset_in_handshake($urandom_range(40000, 0), 1'($urandom));
        1       : test_core_reset_in_handshake($urandom_range(40000, 0));
        2       : test_both_resets($urandom_range(40000, 0));
        default : random_access();
      endcase
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] rdata;

    for (int index = 0; index < 8; index++) begin
      model_config[index] = config_reset_value(index);
      open_config[index]  = 1'b0;
    end
    for (int column = 0; column < 1024; column++) begin
      ray_memory[column] = $urandom;
      model_ray[column]  = ray_memory[column];
      open_ray[column]   = 1'b0;
    end

    #(10.0 * REG_PERIOD);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    settle();

    $display("seed %0d, clk_reg phase %0.3f ps", seed, reg_phase);
    test_reset_values();
    test_every_register();
    test_back_to_back();

    for (int trial = 0; trial < 40; trial++) begin
      test_core_reset_in_ack(trial);
    end

    // Register reset stepped through every clk_reg cycle of a handshake
    for (int delay = 0; delay < 60000; delay += 1250) begin
      test_reg_reset_in_handshake(delay + $urandom_range(1249, 0), 1'b0);
      test_reg_reset_in_handshake(delay + $urandom_range(1249, 0), 1'b1);
    end

    // Core reset stepped through the core side of a handshake
    for (int delay = 0; delay < 45000; delay += 300) begin
      test_core_reset_in_handshake(delay + $urandom_range(299, 0));
    end

    for (int delay = 0; delay < 45000; delay += 1500) begin
      test_both_resets(delay + $urandom_range(1499, 0));
    end

    // Register reset with the request dropped as it asserts
    for (int delay = 0; delay < 40000; delay += 1250) begin
      test_reg_reset_in_handshake(delay + $urandom_range(1249, 0), 1'b0, 1'b1);
    end

    // Acknowledged request held through the reset, dropped after each release edge
    for (int drop_edge = 1; drop_edge <= 10; drop_edge++) begin
      for (int variant = 0; variant < 4; variant++) begin
        test_held_through_reset(drop_edge, variant[0], variant[1]);
      end
    end

    for (int trial = 0; trial < 10; trial++) begin
      test_access_after_reg_reset();
      test_access_after_core_reset();
    end

    test_random_resets(400);

    // Final sweep
    for (int index = 0; index < 8; index++) begin
      read_register(12'(index), rdata);
    end
    check_all("final");

    $display("core cycles from synchronized request to done:");
    for (int cycles = 1; cycles < 16; cycles++) begin
      if (done_delay_histogram[cycles] != 0) begin
        $display("  %0d cycles: %0d accesses", cycles, done_delay_histogram[cycles]);
      end
    end
    for (int cycles = 1; cycles < 16; cycles++) begin
      if (cycles != 2 && done_delay_histogram[cycles] != 0) fail("register access took other than 2 core cycles");
    end
    if (done_delay_histogram[2] == 0) fail("no register access timed");
    $display("ray accesses %0d, core resets %0d", ray_accesses, core_resets);
    $display("core reset with request pending %0d, access active %0d, done high %0d, reg_ack high %0d",
             core_reset_while_pending, core_reset_while_active, core_reset_while_done, core_reset_while_ack);
    $display("core accesses started in the first cycle after reset %0d", core_first_cycle_starts);
    if (core_first_cycle_starts == 0) fail("no access in the first cycle after a core reset");
    $display("register reset with fields loading %0d, request out %0d, done high %0d",
             reg_reset_while_launch, reg_reset_while_request, reg_reset_while_done);

    if (errors == 0) begin
      $display("PASS tb_regport seed %0d", seed);
    end else begin
      $display("FAIL tb_regport seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  // Overall watchdog
  initial begin
    #(400.0 * 1000.0 * 1000.0 * 1000.0);
    $display("FAIL tb_regport seed %0d: watchdog", seed);
    $finish;
  end

endmodule
