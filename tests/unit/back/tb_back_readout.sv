// ============================================================================
// tb_back_readout.sv : crossbar, banks and readout testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_back_readout;

  import back_test_pkg::*;

  localparam int LANES = 4;

  // Edges after the TLAST handshake when slot 15 is issued at E8. A beat is
  // counted at the edge that samples bev_tvalid, a clear at the SRAM write edge.
  localparam int MARK_LANE_EDGE = 19;
  localparam int FIRST_BEAT_EDGE = 44;
  localparam int LAST_CLEAR_EDGE = 536;
  localparam int WIPE_EDGES = 64;

  // --------------------------------------------------------------------------
  // Clock, phase and DUT
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic phase = 1'b0;

  logic [LANES-1:0]     lane_valid = '0;
  logic [LANES*3-1:0]   lane_bank = '0;
  logic [LANES*6-1:0]   lane_addr = '0;
  logic [LANES*9-1:0]   lane_weight = '0;
  logic                 lane_group = 1'b0;
  logic                 lane_mark = 1'b0;
  logic [127:0]         lane_features = '0;
  logic [7:0]           cell_read;
  logic [7:0]           cell_clear;
  logic [5:0]           cell_address;
  logic                 west_valid;
  logic [375:0]         west_word;
  logic                 east_valid;
  logic [375:0]         east_word;
  logic                 tile_mark;
  logic                 bev_tvalid;
  logic                 bev_tready = 1'b1;
  logic [127:0]         bev_tdata;
  logic [8:0]           bev_tuser;
  logic                 bev_tlast;
  logic                 readout_busy;
  logic                 banks_ready;

  always #5 clk = ~clk;

  // The top-level phase register; every reset is released after an odd edge,
  // so absolute edge n is a read edge when n is odd
  always @(posedge clk) begin
    phase <= rst_n ? ~phase : 1'b0;
  end

  dsl_xbar #(.LANES(LANES)) xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .scan_en       (1'b0),
    .lane_valid    (lane_valid),
    .lane_bank     (lane_bank),
    .lane_addr     (lane_addr),
    .lane_weight   (lane_weight),
    .lane_group    (lane_group),
    .lane_mark     (lane_mark),
    .lane_features (lane_features),
    .cell_read     (cell_read),
    .cell_clear    (cell_clear),
    .cell_address  (cell_address),
    .west_valid    (west_valid),
    .west_word     (west_word),
    .east_valid    (east_valid),
    .east_word     (east_word),
    .tile_mark     (tile_mark)
  );

  dsl_readout readout (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .scan_en      (1'b0),
    .tile_mark    (tile_mark),
    .west_valid   (west_valid),
    .west_word    (west_word),
    .east_valid   (east_valid),
    .east_word    (east_word),
    .cell_read    (cell_read),
    .cell_clear   (cell_clear),
    .cell_address (cell_address),
    .bev_tvalid   (bev_tvalid),
    .bev_tready   (bev_tready),
    .bev_tdata    (bev_tdata),
    .bev_tuser    (bev_tuser),
    .bev_tlast    (bev_tlast),
    .readout_busy (readout_busy),
    .banks_ready  (banks_ready)
  );

  // --------------------------------------------------------------------------
  // Reference state and traffic plan
  // --------------------------------------------------------------------------

  int           edge_count = 0;
  int           errors = 0;
  int           beats = 0;
  int           high_clamps = 0;
  int           low_clamps = 0;
  int           negative_results = 0;
  int           reference_sum [512][16];
  int           reference_weight [512];
  logic [127:0] expected_data [$];
  int           expected_cell [$];
  update_t      plan [$];
  bit           bank_used [int][8];
  int           lanes_used [int];
  logic [127:0] group_features [int];
  int           mark_edge = -1;
  int           random_ready = 0;

  function automatic void apply_update(update_t update);
    int cell_index;

    cell_index = update.address * 8 + update.bank;
    for (int channel = 0; channel < 16; channel++) begin
      reference_sum[cell_index][channel] = saturate_sum(longint'(reference_sum[cell_index][channel])
                                                        + product_of(update.features, update.weight, channel));
    end
    reference_weight[cell_index] = saturate_weight(longint'(reference_weight[cell_index]) + update.weight);
  endfunction

  function automatic void clear_reference();
    for (int cell_index = 0; cell_index < 512; cell_index++) begin
      reference_weight[cell_index] = 0;
      for (int channel = 0; channel < 16; channel++) begin
        reference_sum[cell_index][channel] = 0;
      end
    end
  endfunction

  // The tile ends here: queue every cell's expected beat and start the next tile from zero
  function automatic void close_tile();
    for (int cell_index = 0; cell_index < 512; cell_index++) begin
      logic [127:0] data;

      for (int channel = 0; channel < 16; channel++) begin
        data[channel*8 +: 8] = 8'(cell_quotient(reference_sum[cell_index][channel], reference_weight[cell_index]));
      end
      expected_data.push_back(data);
      expected_cell.push_back(cell_index);
    end
    clear_reference();
  endfunction

  // Updates loaded at one edge form one group and share the first one's features
  function automatic void schedule(int read_edge, int bank, int address, int weight,
                                   logic [127:0] features, bit early);
    update_t update;
    int      position;

    if (read_edge % 2 != 1) begin
      $fatal(1, "read edge %0d is not odd", read_edge);
    end
    if (bank_used.exists(read_edge) && bank_used[read_edge][bank]) begin
      $fatal(1, "bank %0d used twice in read slot %0d", bank, read_edge);
    end
    bank_used[read_edge][bank] = 1'b1;
    update.edge_index = early ? read_edge - 3 : read_edge - 2;
    if (!lanes_used.exists(update.edge_index)) begin
      lanes_used[update.edge_index] = 0;
    end
    if (lanes_used[update.edge_index] >= LANES) begin
      $fatal(1, "no free lane at edge %0d", update.edge_index);
    end
    update.lane = lanes_used[update.edge_index];
    lanes_used[update.edge_index] += 1;
    update.bank = bank;
    update.address = address;
    update.weight = weight;
    if (!group_features.exists(update.edge_index)) begin
      group_features[update.edge_index] = features;
    end
    update.features = group_features[update.edge_index];
    position = plan.size();
    while (position > 0 && plan[position-1].edge_index > update.edge_index) begin
      position--;
    end
    plan.insert(position, update);
  endfunction

  // --------------------------------------------------------------------------
  // Lane driver and BEV sink
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    #1;
    lane_valid = '0;
    lane_group = 1'b0;
    lane_mark = 1'b0;
    while (plan.size() > 0 && plan[0].edge_index <= edge_count) begin
      update_t update;

      update = plan.pop_front();
      if (update.edge_index < edge_count) begin
        $fatal(1, "plan entry for edge %0d missed", update.edge_index);
      end
      lane_valid[update.lane] = 1'b1;
      lane_bank[update.lane*3 +: 3] = 3'(update.bank);
      lane_addr[update.lane*6 +: 6] = 6'(update.address);
      lane_weight[update.lane*9 +: 9] = 9'(update.weight);
      lane_features = update.features;
      lane_group = 1'b1;
      apply_update(update);
    end
    if (edge_count == mark_edge) begin
      lane_group = 1'b1;
      lane_mark = 1'b1;
      close_tile();
    end
    if (random_ready > 0) begin
      bev_tready = ($urandom_range(99) < random_ready);
    end
  end

  // Mid-cycle checks: a handshake seen here happens at the next edge
  always @(negedge clk) begin
    if (!rst_n && bev_tvalid) begin
      errors++;
      $display("FAIL bev_tvalid high in reset at edge %0d", edge_count);
    end
    if (bev_tvalid && bev_tready) begin
      beats++;
      if (expected_data.size() == 0) begin
        errors++;
        $display("FAIL unexpected beat, cell %0d at edge %0d", bev_tuser, edge_count + 1);
      end else begin
        logic [127:0] data;
        int           cell_index;

        data = expected_data.pop_front();
        cell_index = expected_cell.pop_front();
        if (int'(bev_tuser) != cell_index || bev_tlast != (cell_index == 511)) begin
          errors++;
          $display("FAIL beat order: tuser %0d tlast %0d, expected cell %0d", bev_tuser, bev_tlast, cell_index);
        end
        for (int channel = 0; channel < 16; channel++) begin
          high_clamps += int'(data[channel*8 +: 8] == 8'h7F);
          low_clamps += int'(data[channel*8 +: 8] == 8'h80);
          negative_results += int'(data[channel*8 + 7]);
        end
        if (bev_tdata != data) begin
          errors++;
          $display("FAIL cell %0d data %h expected %h", cell_index, bev_tdata, data);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event times
  // --------------------------------------------------------------------------

  int first_valid_edge = -1;
  int last_clear_edge = -1;
  int busy_rise_edge = -1;
  int busy_fall_edge = -1;
  int ready_edge = -1;
  int valid_edges = 0;
  int last_beat_edge = -1;

  logic previous_valid = 1'b0;
  logic previous_busy = 1'b0;
  logic previous_ready = 1'b0;

  // Clears as the banks apply them, from each bank's own command register
  logic [7:0] bank_clear;

  for (genvar bank = 0; bank < 8; bank++) begin : clear_probe
    assign bank_clear[bank] = xbar.bank_slice[bank].accumulator.command_clear;
  end

  always @(negedge clk) begin
    if (bev_tvalid && !previous_valid && first_valid_edge < 0) begin
      first_valid_edge = edge_count + 1;
    end
    if (bev_tvalid) begin
      valid_edges++;
    end
    if (bev_tvalid && bev_tlast) begin
      last_beat_edge = edge_count + 1;
    end
    if (banks_ready && bank_clear != '0) begin
      last_clear_edge = edge_count + 1;
    end
    if (readout_busy && !previous_busy) begin
      busy_rise_edge = edge_count;
    end
    if (!readout_busy && previous_busy) begin
      busy_fall_edge = edge_count;
    end
    if (banks_ready && !previous_ready) begin
      ready_edge = edge_count;
    end
    previous_valid = bev_tvalid;
    previous_busy = readout_busy;
    previous_ready = banks_ready;
  end

  task automatic wait_edge(int target);
    while (edge_count < target) begin
      @(posedge clk);
      #1;
    end
    #1;
  endtask

  task automatic expect_equal(string label, int value, int expected);
    if (value != expected) begin
      errors++;
      $display("FAIL %s: %0d, expected %0d", label, value, expected);
    end else begin
      $display("ok   %s: %0d", label, value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  // Features drawn from -limit..limit, clipped to INT8
  function automatic logic [127:0] limited_features(int limit);
    logic [127:0] features;

    for (int channel = 0; channel < 16; channel++) begin
      int value;

      value = $urandom_range(2 * limit) - limit;
      value = (value > 127) ? 127 : ((value < -128) ? -128 : value);
      features[channel*8 +: 8] = 8'(value);
    end
    return features;
  endfunction

  // Random traffic in the read slots before the mark; handshake edge E0 is even
  // A limit of -1 puts every channel at an INT8 limit with small weights, so
  // results land on 127 and -128; -2 does so with full weights, so sums saturate
  task automatic plan_tile(int handshake_edge, int windows, int addresses, int limit);
    int           mark_read;
    logic [127:0] clamp_features;

    for (int channel = 0; channel < 16; channel++) begin
      clamp_features[channel*8 +: 8] = (channel % 2 == 0) ? 8'sd127 : -8'sd128;
    end
    mark_read = handshake_edge + MARK_LANE_EDGE + 2;
    for (int window = windows - 1; window >= 0; window--) begin
      bit used [8];
      int read_edge;

      used = '{default: 1'b0};
      read_edge = mark_read - 2 * window;
      for (int early = 1; early >= 0; early--) begin
        int count;

        count = $urandom_range(LANES);
        for (int lane = 0; lane < count; lane++) begin
          int bank;

          bank = $urandom_range(7);
          if (!used[bank]) begin
            used[bank] = 1'b1;
            if (limit < 0) begin
              schedule(read_edge, bank, $urandom_range(addresses - 1), $urandom_range((limit == -1) ? 4 : 256),
                       clamp_features, early == 1);
            end else begin
              schedule(read_edge, bank, $urandom_range(addresses - 1), $urandom_range(256),
                       limited_features(limit), early == 1);
            end
          end
        end
      end
    end
    mark_edge = handshake_edge + MARK_LANE_EDGE;
  endtask

  task automatic reset_events();
    first_valid_edge = -1;
    last_clear_edge = -1;
    busy_rise_edge = -1;
    busy_fall_edge = -1;
    valid_edges = 0;
    last_beat_edge = -1;
  endtask

  // Full rate: the cycle-exact targets hold
  task automatic run_timed_tile(string name, int windows, int addresses, int limit);
    int handshake_edge;

    handshake_edge = (edge_count + 2 * windows + 40) & ~1;
    reset_events();
    random_ready = 0;
    bev_tready = 1'b1;
    plan_tile(handshake_edge, windows, addresses, limit);
    wait_edge(handshake_edge + 600);
    $display("---- %s (E0 = edge %0d)", name, handshake_edge);
    expect_equal("first bev_tvalid edge", first_valid_edge - handshake_edge, FIRST_BEAT_EDGE);
    expect_equal("bev_tlast edge", last_beat_edge - handshake_edge, FIRST_BEAT_EDGE + 511);
    expect_equal("cycles with bev_tvalid", valid_edges, 512);
    expect_equal("last clear edge", last_clear_edge - handshake_edge, LAST_CLEAR_EDGE);
    expect_equal("readout_busy rise edge", busy_rise_edge - handshake_edge, MARK_LANE_EDGE + 2);
    expect_equal("readout_busy fall edge", busy_fall_edge - handshake_edge, LAST_CLEAR_EDGE);
    expect_equal("beats outstanding", expected_data.size(), 0);
  endtask

  // Random back-pressure: order and values only
  task automatic run_stalled_tile(string name, int windows, int addresses, int ready_percent);
    int handshake_edge;

    handshake_edge = (edge_count + 2 * windows + 40) & ~1;
    reset_events();
    plan_tile(handshake_edge, windows, addresses, 128);
    wait_edge(handshake_edge + MARK_LANE_EDGE + 4);
    random_ready = ready_percent;
    while ((expected_data.size() != 0 || readout_busy) && edge_count < handshake_edge + 20000) begin
      wait_edge(edge_count + 1);
    end
    random_ready = 0;
    bev_tready = 1'b1;
    wait_edge(edge_count + 40);
    $display("---- %s (E0 = edge %0d, bev_tready %0d%%)", name, handshake_edge, ready_percent);
    expect_equal("beats outstanding", expected_data.size(), 0);
    expect_equal("readout_busy", int'(readout_busy), 0);
    expect_equal("last clear after E536", int'(last_clear_edge - handshake_edge >= LAST_CLEAR_EDGE), 1);
  endtask

  task automatic core_reset(int hold);
    int release_edge;

    rst_n = 1'b0;
    plan.delete();
    mark_edge = -1;
    wait_edge(edge_count + hold);
    if (edge_count % 2 == 0) begin
      wait_edge(edge_count + 1);
    end
    rst_n = 1'b1;
    release_edge = edge_count;
    expected_data.delete();
    expected_cell.delete();
    bank_used.delete();
    lanes_used.delete();
    group_features.delete();
    clear_reference();
    wait_edge(edge_count + WIPE_EDGES + 4);
    expect_equal("banks_ready after release", ready_edge - release_edge, WIPE_EDGES);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    clear_reference();
    wait_edge(5);
    core_reset(4);

    run_timed_tile("tile with dense traffic", 400, 64, 128);
    run_timed_tile("tile with few cells, many updates each", 300, 2, 128);
    run_stalled_tile("tile under back-pressure", 400, 64, 60);
    run_stalled_tile("tile under heavy back-pressure", 200, 64, 15);
    run_timed_tile("empty tile", 1, 64, 0);
    run_timed_tile("tile at the INT8 limits", 400, 1, -1);
    run_timed_tile("tile with saturating sums", 400, 1, -2);

    // Reset in the middle of a readout, then a clean tile
    begin
      int handshake_edge;

      handshake_edge = (edge_count + 2 * 300 + 40) & ~1;
      plan_tile(handshake_edge, 300, 64, 128);
      wait_edge(handshake_edge + 200);
      $display("---- reset during readout at E200");
      core_reset(5);
    end
    run_timed_tile("tile after a reset", 400, 64, 128);

    $display("results at 127: %0d, at -128: %0d, negative: %0d", high_clamps, low_clamps, negative_results);
    if (high_clamps == 0 || low_clamps == 0 || negative_results == 0) begin
      errors++;
      $display("FAIL saturation or negative results were not exercised");
    end
    if (errors == 0) begin
      $display("PASS tb_back_readout: %0d beats checked", beats);
    end else begin
      $display("FAIL tb_back_readout: %0d errors, %0d beats", errors, beats);
    end
    $finish;
  end

endmodule
