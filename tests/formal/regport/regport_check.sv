// ============================================================================
// regport_check.sv : register handshake properties across both resets
// ============================================================================

module regport_check #(
  parameter int ABANDON         = 1,
  parameter int ACK_AFTER_RESET = 0,
  parameter int CORE_EDGES_MIN  = 0,
  parameter int CORE_EDGES_MAX  = 0,
  parameter int RAY_EDGES       = 0,
  parameter int RESPONSE_EDGES  = 0,
  parameter int REACH           = 0
) (
  (* gclk *) input logic global_clock,

  // Clock steps and raw resets
  input  logic        reg_tick,
  input  logic        core_tick,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,

  // Requester pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,

  // Core-side inputs
  input  logic        ray_done,
  input  logic [31:0] ray_rdata,
  input  logic        banks_ready,
  input  logic        readout_busy,
  input  logic [7:0]  bank_clamped,

  // Choice of the tracked request
  input  logic        track_pick
);

  localparam logic [1:0] TRACK_NONE   = 2'd0;
  localparam logic [1:0] TRACK_LATEST = 2'd1;
  localparam logic [1:0] TRACK_OLDER  = 2'd2;

  localparam logic [1:0] TAG_NONE     = 2'd0;
  localparam logic [1:0] TAG_TRACKED  = 2'd1;
  localparam logic [1:0] TAG_OTHER    = 2'd2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock toggles or holds at every global step, so the two clocks get
  // rising edges in any ratio and phase, simultaneous edges included. An edge
  // flag is 1 in the step whose values that edge samples.
  logic clk_reg;
  logic clk_core;
  logic reg_edge;
  logic core_edge;
  logic after_reg_edge = 1'b0;

  always_ff @(posedge global_clock) begin
    clk_reg        <= clk_reg ^ reg_tick;
    clk_core       <= clk_core ^ core_tick;
    after_reg_edge <= reg_edge;
  end

  assign reg_edge  = ~clk_reg & reg_tick;
  assign core_edge = ~clk_core & core_tick;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        reg_rst_n;
  logic        core_rst_n;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        req_int;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        ray_req;
  logic        ray_write;
  logic [9:0]  ray_column;
  logic [31:0] ray_wdata;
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

  dsl_reg_port u_reg_port (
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

  // Internal strobes
  logic port_start;
  logic core_start;
  logic core_finish;

  assign port_start  = u_reg_port.start;
  assign core_start  = u_csr.start;
  assign core_finish = u_csr.finish;

  // ==========================================================================
  // Previous step
  // ==========================================================================

  logic init          = 1'b1;
  logic req_last      = 1'b0;
  logic ack_last      = 1'b0;
  logic rst_reg_last  = 1'b0;
  logic rst_core_last = 1'b0;

  always_ff @(posedge global_clock) begin
    init          <= 1'b0;
    req_last      <= reg_req;
    ack_last      <= reg_ack;
    rst_reg_last  <= rst_reg_n;
    rst_core_last <= rst_core_n;
  end

  logic req_rise;
  logic req_fall;
  logic ack_rise;
  logic ack_fall;

  assign req_rise = reg_req & ~req_last;
  assign req_fall = ~reg_req & req_last;
  assign ack_rise = reg_ack & ~ack_last;
  assign ack_fall = ~reg_ack & ack_last;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [2:0] reg_low_edges    = '0;
  logic [2:0] core_low_edges   = '0;
  logic       first_reg_reset  = 1'b1;
  logic       first_core_reset = 1'b1;
  logic       reg_reset_taken  = 1'b0;
  logic       core_reset_taken = 1'b0;
  logic [1:0] flush_core_edges = '0;
  logic [1:0] flush_reg_edges  = '0;
  logic       flushed;

  always_ff @(posedge global_clock) begin
    if (rst_reg_n) begin
      reg_low_edges <= '0;
    end else if (reg_edge && reg_low_edges != 3'd4) begin
      reg_low_edges <= reg_low_edges + 3'd1;
    end

    if (rst_core_n) begin
      core_low_edges <= '0;
    end else if (core_edge && core_low_edges != 3'd4) begin
      core_low_edges <= core_low_edges + 3'd1;
    end

    if (rst_reg_n) begin
      first_reg_reset <= 1'b0;
    end

    if (rst_core_n) begin
      first_core_reset <= 1'b0;
    end

    // Edge A3 of each reset
    if (reg_edge && !rst_reg_n && reg_low_edges >= 3'd2) begin
      reg_reset_taken <= 1'b1;
    end

    if (core_edge && !rst_core_n && core_low_edges >= 3'd2) begin
      core_reset_taken <= 1'b1;
    end

    if (reg_reset_taken && core_reset_taken && core_edge && flush_core_edges != 2'd3) begin
      flush_core_edges <= flush_core_edges + 2'd1;
    end

    if (flush_core_edges == 2'd3 && reg_edge && flush_reg_edges != 2'd2) begin
      flush_reg_edges <= flush_reg_edges + 2'd1;
    end
  end

  assign flushed = (flush_reg_edges == 2'd2);

  // Power-up and pulse width
  // core_done has no reset and powers up at any level, so the first release
  // waits until the core has seen the cleared internal request for three
  // edges and the done synchronizer has then taken two clk_reg edges.
  always_comb begin
    if (init) begin
      power_up_in_reset: assume (!rst_reg_n && !rst_core_n);
    end

    if (rst_reg_n && !rst_reg_last) begin
      reg_reset_width: assume (reg_low_edges == 3'd4);
    end

    if (rst_core_n && !rst_core_last) begin
      core_reset_width: assume (core_low_edges == 3'd4);
    end

    if ((first_reg_reset && rst_reg_n) || (first_core_reset && rst_core_n)) begin
      power_up_flush: assume (flushed);
    end

    if (first_reg_reset && !rst_reg_n) begin
      power_up_request_low: assume (!reg_req);
    end
  end

  // ==========================================================================
  // Clock ratio and ray table
  // ==========================================================================

  logic [3:0] core_edges = '0;
  logic [3:0] core_edges_now;
  logic [2:0] ray_wait   = '0;

  assign core_edges_now = core_edges + {3'd0, core_edge};

  always_ff @(posedge global_clock) begin
    if (reg_edge) begin
      core_edges <= '0;
    end else if (core_edge && core_edges != 4'd15) begin
      core_edges <= core_edges_now;
    end

    if (!ray_req || (core_edge && ray_done)) begin
      ray_wait <= '0;
    end else if (core_edge && ray_wait != 3'd7) begin
      ray_wait <= ray_wait + 3'd1;
    end
  end

  always_comb begin
    if (CORE_EDGES_MIN != 0 && reg_edge) begin
      core_edges_least: assume (core_edges_now >= 4'(CORE_EDGES_MIN));
    end

    if (CORE_EDGES_MAX != 0) begin
      core_edges_most: assume (core_edges_now <= 4'(CORE_EDGES_MAX));
    end

    if (RAY_EDGES != 0) begin
      ray_latency: assume (ray_wait < 3'(RAY_EDGES));
    end
  end

  // ==========================================================================
  // Requester
  // ==========================================================================

  // The requester is a clk_reg flop stage: its pins move only just after a
  // clk_reg edge, except that its own reset may drop reg_req at any time.
  logic ack_seen = 1'b0;
  logic abandon;

  always_ff @(posedge global_clock) begin
    if (ACK_AFTER_RESET != 0 && !rst_reg_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= (ack_seen & ~req_rise) | (reg_req & reg_ack);
    end
  end

  assign abandon = (ABANDON != 0) && (!rst_reg_n || !rst_reg_last);

  always_comb begin
    if (!after_reg_edge) begin
      request_on_edges: assume (reg_req == req_last || (req_fall && abandon));
    end

    if (req_rise) begin
      request_rise: assume (!ack_last);
    end

    if (req_fall) begin
      request_fall: assume (ack_seen || abandon);
    end
  end

  // ==========================================================================
  // Request tracking
  // ==========================================================================

  // One request, chosen freely at its rise, is followed through the held
  // registers and the core by a tag, so every request is checked in turn.
  logic [1:0]  track       = TRACK_NONE;
  logic [1:0]  track_now;
  logic        tracked_latest;
  logic        track_write = 1'b0;
  logic [11:0] track_addr  = '0;
  logic [31:0] track_wdata = '0;
  logic        any_request = 1'b0;

  always_comb begin
    track_now = track;
    if (req_rise) begin
      if (track == TRACK_LATEST) begin
        track_now = TRACK_OLDER;
      end else if (track == TRACK_NONE && track_pick) begin
        track_now = TRACK_LATEST;
      end
    end
  end

  assign tracked_latest = (track_now == TRACK_LATEST);

  // Fields of the tracked request stay as they were at its rise while its
  // reg_req is 1. Fields of other requests are left free, which only widens
  // the behaviour, since the core's control reads the address alone and the
  // ray table's answer is free.
  always_comb begin
    if (track == TRACK_LATEST && reg_req && req_last) begin
      fields_stable: assume (reg_write == track_write && reg_addr == track_addr &&
                             reg_wdata == track_wdata);
    end
  end

  always_ff @(posedge global_clock) begin
    track       <= track_now;
    any_request <= any_request | req_rise;
    if (req_rise && track == TRACK_NONE && track_pick) begin
      track_write <= reg_write;
      track_addr  <= reg_addr;
      track_wdata <= reg_wdata;
    end
  end

  // Tags of the held registers and of the core's access
  logic [1:0] held_tag = TAG_NONE;
  logic [1:0] core_tag = TAG_NONE;

  always_ff @(posedge global_clock) begin
    if (reg_edge && port_start) begin
      if (tracked_latest) begin
        held_tag <= TAG_TRACKED;
      end else if (any_request || req_rise) begin
        held_tag <= TAG_OTHER;
      end else begin
        held_tag <= TAG_NONE;
      end
    end

    if (core_edge && core_start) begin
      core_tag <= held_tag;
    end
  end

  // ==========================================================================
  // Performances and acknowledges
  // ==========================================================================

  logic       perform;
  logic       perform_tracked;
  logic       reg_reset_edge;
  logic       core_reset_edge;
  logic       start_tracked;
  logic [1:0] tracked_starts      = '0;
  logic [1:0] tracked_performs    = '0;
  logic       tracked_acked       = 1'b0;
  logic       reset_since_start   = 1'b0;
  logic [1:0] latest_acks         = '0;
  logic [1:0] latest_acks_now;
  logic       ack_fall_reset      = 1'b0;

  assign perform         = core_edge & core_finish;
  assign perform_tracked = perform & (core_tag == TAG_TRACKED);
  assign start_tracked   = reg_edge & port_start & tracked_latest;
  assign reg_reset_edge  = reg_edge & ~reg_rst_n;
  assign core_reset_edge = core_edge & ~core_rst_n;
  assign latest_acks_now = req_rise ? 2'd0 : latest_acks;

  always_ff @(posedge global_clock) begin
    if (ack_rise && latest_acks_now != 2'd3) begin
      latest_acks <= latest_acks_now + 2'd1;
    end else begin
      latest_acks <= latest_acks_now;
    end

    if (ack_fall) begin
      ack_fall_reset <= ~reg_rst_n;
    end

    if (start_tracked && tracked_starts != 2'd3) begin
      tracked_starts <= tracked_starts + 2'd1;
    end

    if (perform_tracked && tracked_performs != 2'd3) begin
      tracked_performs <= tracked_performs + 2'd1;
    end

    if (ack_rise && tracked_latest) begin
      tracked_acked <= 1'b1;
    end

    if (!reg_rst_n) begin
      reset_since_start <= 1'b1;
    end else if (start_tracked) begin
      reset_since_start <= 1'b0;
    end
  end

  // Request samples at clk_reg edges
  logic request_sample  = 1'b0;
  logic request_sample2 = 1'b0;

  always_ff @(posedge global_clock) begin
    if (reg_edge) begin
      request_sample  <= reg_req;
      request_sample2 <= request_sample;
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always_comb begin
    // reg_ack after edge k needs reg_req sampled 1 at edge k-1, which
    // leaves reg_ack 1 for the one cycle of step 4 after the fall.
    if (reg_reset_taken && reg_ack) begin
      ack_behind_request: assert (request_sample2);
    end

    // One acknowledge per request
    if (reg_reset_taken && ack_rise && latest_acks_now != 2'd0) begin
      one_acknowledge: assert (ack_fall_reset);
    end

    // Acknowledge of a pending request
    if (reg_reset_taken && ack_rise && latest_acks_now == 2'd0) begin
      acknowledge_of_request: assert (req_last && (any_request || req_rise));
    end

    // Acknowledge after the performance
    if (reg_reset_taken && ack_rise && tracked_latest && !tracked_acked) begin
      acknowledge_after_perform: assert (tracked_performs != 2'd0);
    end

    // No performance after the acknowledge
    if (perform_tracked) begin
      no_perform_after_ack: assert (!tracked_acked);
    end

    // Restart only across a register reset
    if (start_tracked && tracked_starts != 2'd0) begin
      start_again_after_reset: assert (reset_since_start);
    end

    // One performance per start
    if (perform_tracked) begin
      perform_per_start: assert (tracked_performs < tracked_starts ||
                                 tracked_starts == 2'd3);
    end

    // Fields of the tracked request
    if (perform_tracked) begin
      perform_fields: assert (u_csr.access_write == track_write &&
                              u_csr.access_addr  == track_addr &&
                              (!track_write || u_csr.access_wdata == track_wdata));
    end

    // No performance without a request
    if (perform && core_reset_taken) begin
      perform_has_request: assert (core_tag != TAG_NONE);
    end
  end

  // ==========================================================================
  // Bounded response
  // ==========================================================================

  // A held request counts clk_reg edges while reg_ack is 0 and every raw and
  // synchronized reset is high, and restarts at 0 otherwise.
  logic       quiet;
  logic [5:0] wait_edges = '0;

  assign quiet = rst_reg_n & rst_core_n & reg_rst_n & core_rst_n;

  always_ff @(posedge global_clock) begin
    if (!(reg_req && !reg_ack && quiet)) begin
      wait_edges <= '0;
    end else if (reg_edge && wait_edges != 6'd63) begin
      wait_edges <= wait_edges + 6'd1;
    end
  end

  always_comb begin
    if (RESPONSE_EDGES != 0) begin
      response_in_time: assert (wait_edges < 6'(RESPONSE_EDGES));
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  logic reset_after_ack   = 1'b0;
  logic reset_in_flight   = 1'b0;
  logic both_in_flight    = 1'b0;
  logic core_reset_flight = 1'b0;
  logic abandoned         = 1'b0;
  logic full_cycle        = 1'b0;
  logic reset_after_full  = 1'b0;
  logic tracked_pending;

  assign tracked_pending = tracked_latest & reg_req;

  always_ff @(posedge global_clock) begin
    if (reg_reset_edge && tracked_pending && tracked_acked) begin
      reset_after_ack <= 1'b1;
    end

    if (reg_reset_edge && tracked_pending && !tracked_acked &&
        (req_int || u_csr.active || core_done)) begin
      reset_in_flight <= 1'b1;
    end

    if (!reg_rst_n && !core_rst_n && tracked_pending && !tracked_acked) begin
      both_in_flight <= 1'b1;
    end

    if (core_reset_edge && u_csr.active && tracked_pending && !tracked_acked) begin
      core_reset_flight <= 1'b1;
    end

    if (req_fall && tracked_latest && !tracked_acked) begin
      abandoned <= 1'b1;
    end

    if (req_fall && tracked_latest && tracked_acked && reg_rst_n) begin
      full_cycle <= 1'b1;
    end

    if (full_cycle && reg_reset_edge) begin
      reset_after_full <= 1'b1;
    end
  end

  logic [6:0] scenario;

  assign scenario[0] = ack_rise && tracked_latest && reg_req && reset_after_ack;
  assign scenario[1] = ack_rise && tracked_latest && reset_in_flight;
  assign scenario[2] = ack_rise && tracked_latest && both_in_flight;
  assign scenario[3] = ack_rise && tracked_latest && core_reset_flight;
  assign scenario[4] = perform_tracked && tracked_performs != 2'd0 && reg_req &&
                       tracked_starts == 2'd2;
  assign scenario[5] = ack_rise && track == TRACK_OLDER && abandoned && reg_rst_n;
  assign scenario[6] = ack_rise && track == TRACK_OLDER && reset_after_full;

  // Each scenario is checked as a negated assertion, so the proof engine
  // either returns a witness trace or proves the scenario unreachable.
  always_comb begin
    if (REACH != 0) begin
      reach_ack_again_after_reset: assert (!scenario[0]);
      reach_ack_after_reset_in_flight: assert (!scenario[1]);
      reach_ack_after_both_resets: assert (!scenario[2]);
      reach_ack_after_core_reset: assert (!scenario[3]);
      reach_perform_twice: assert (!scenario[4]);
      reach_ack_after_abandon: assert (!scenario[5]);
      reach_ack_after_full_reset: assert (!scenario[6]);
    end
  end

endmodule
