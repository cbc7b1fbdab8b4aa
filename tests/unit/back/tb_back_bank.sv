// ============================================================================
// tb_back_bank.sv : crossbar, bank multiply and read-modify-write testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_back_bank #(
  parameter int LANES = 4
);

  import back_test_pkg::*;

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
  logic [7:0]           cell_read = '0;
  logic [7:0]           cell_clear = '0;
  logic [5:0]           cell_address = '0;
  logic                 west_valid;
  logic [375:0]         west_word;
  logic                 east_valid;
  logic [375:0]         east_word;
  logic                 tile_mark;

  always #5 clk = ~clk;

  // The top-level phase register; reset is released after an odd edge, so
  // absolute edge n is a read edge when n is odd
  always @(posedge clk) begin
    phase <= rst_n ? ~phase : 1'b0;
  end

  dsl_xbar #(.LANES(LANES)) dut (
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

  // --------------------------------------------------------------------------
  // Reference state and traffic plan
  // --------------------------------------------------------------------------

  int      edge_count = 0;
  int      errors = 0;
  int      checks = 0;
  int      reference_sum [512][16];
  int      reference_weight [512];
  update_t      plan [$];
  bit           bank_used [int][8];
  int           lanes_used [int];
  logic [127:0] group_features [int];
  bit           group_fixed [int];

  function automatic void apply_update(update_t update);
    int cell_index;

    cell_index = update.address * 8 + update.bank;
    for (int channel = 0; channel < 16; channel++) begin
      reference_sum[cell_index][channel] = saturate_sum(longint'(reference_sum[cell_index][channel])
                                                  + product_of(update.features, update.weight, channel));
    end
    reference_weight[cell_index] = saturate_weight(longint'(reference_weight[cell_index]) + update.weight);
  endfunction

  // Plans an update for the bank read at odd edge read_edge; with early set, the
  // crossbar loads it at the odd edge before and it waits one cycle. Updates
  // loaded at one edge form one group with one set of features: fixed features
  // may not meet other features at an edge, random ones take what is there.
  function automatic void plan_update(int read_edge, int bank, int address, int weight,
                                      logic [127:0] features, bit fixed, bit early);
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
    if (!group_features.exists(update.edge_index)) begin
      group_features[update.edge_index] = features;
      group_fixed[update.edge_index] = fixed;
    end else if (fixed && !(group_fixed[update.edge_index] && group_features[update.edge_index] == features)) begin
      $fatal(1, "edge %0d already carries other features", update.edge_index);
    end
    update.bank = bank;
    update.address = address;
    update.weight = weight;
    update.features = group_features[update.edge_index];
    position = plan.size();
    while (position > 0 && plan[position-1].edge_index > update.edge_index) begin
      position--;
    end
    plan.insert(position, update);
  endfunction

  function automatic void schedule(int read_edge, int bank, int address, int weight, bit early);
    plan_update(read_edge, bank, address, weight, random_features(), 1'b0, early);
  endfunction

  function automatic void schedule_fixed(int read_edge, int bank, int address, int weight,
                                         logic [127:0] features, bit early);
    plan_update(read_edge, bank, address, weight, features, 1'b1, early);
  endfunction

  // --------------------------------------------------------------------------
  // Lane driver
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    #1;
    lane_valid = '0;
    lane_group = 1'b0;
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
  end

  // --------------------------------------------------------------------------
  // Cell access through the readout ports
  // --------------------------------------------------------------------------

  // Returns 2 ns after edge target, after the lane driver has run
  task automatic wait_edge(int target);
    while (edge_count < target) begin
      @(posedge clk);
      #1;
    end
    #1;
  endtask

  // Reads at odd edge read_edge, optionally clears at the next edge, and returns
  // the word from the bank's side bus. The bank registers each command before
  // use, so commands go one edge early. The side bus register loads the even
  // bank of a pair at read_edge + 2 and the odd bank at read_edge + 3.
  task automatic access_cell(int read_edge, int bank, int address, bit clear, output logic [375:0] word);
    logic         own_valid [2];
    logic         other_valid [2];
    logic [375:0] own_word [2];
    int           slot;

    wait_edge(read_edge - 2);
    cell_read[bank] = 1'b1;
    cell_address = 6'(address);
    wait_edge(read_edge - 1);
    cell_read = '0;
    if (clear) begin
      cell_clear[bank] = 1'b1;
    end
    wait_edge(read_edge);
    cell_clear = '0;
    for (int cycle = 0; cycle < 2; cycle++) begin
      wait_edge(read_edge + 2 + cycle);
      own_valid[cycle] = (bank < 4) ? west_valid : east_valid;
      other_valid[cycle] = (bank < 4) ? east_valid : west_valid;
      own_word[cycle] = (bank < 4) ? west_word : east_word;
    end
    slot = bank % 2;
    if (own_valid[slot] !== 1'b1 || own_valid[1-slot] !== 1'b0 || other_valid[0] !== 1'b0
        || other_valid[1] !== 1'b0) begin
      errors++;
      $display("FAIL side bus valids for bank %0d read at edge %0d: own %b%b other %b%b", bank, read_edge,
               own_valid[0], own_valid[1], other_valid[0], other_valid[1]);
    end
    word = own_word[slot];
  endtask

  task automatic compare_word(string label, int cell_index, logic [375:0] word);
    logic [23:0] weight;

    checks++;
    weight = word[375:352];
    if (int'(weight) != reference_weight[cell_index]) begin
      errors++;
      $display("FAIL %s cell %0d weight %0d expected %0d", label, cell_index, weight, reference_weight[cell_index]);
    end
    for (int channel = 0; channel < 16; channel++) begin
      logic signed [21:0] sum;

      sum = word[channel*22 +: 22];
      if (int'(sum) != reference_sum[cell_index][channel]) begin
        errors++;
        $display("FAIL %s cell %0d channel %0d sum %0d expected %0d", label, cell_index, channel, sum,
                 reference_sum[cell_index][channel]);
      end
    end
  endtask

  task automatic check_all_cells(string label, int start_edge);
    int read_edge;

    read_edge = start_edge | 1;
    for (int address = 0; address < 64; address++) begin
      for (int bank = 0; bank < 8; bank++) begin
        logic [375:0] word;

        access_cell(read_edge, bank, address, 1'b0, word);
        compare_word(label, address * 8 + bank, word);
        read_edge += 6;
      end
    end
  endtask

  task automatic clear_reference();
    for (int cell_index = 0; cell_index < 512; cell_index++) begin
      reference_weight[cell_index] = 0;
      for (int channel = 0; channel < 16; channel++) begin
        reference_sum[cell_index][channel] = 0;
      end
    end
  endtask

  function automatic int quiet_edge();
    int last;

    last = edge_count;
    foreach (plan[index]) begin
      if (plan[index].edge_index > last) begin
        last = plan[index].edge_index;
      end
    end
    return last + 8;
  endfunction

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  task automatic wipe_banks();
    wait_edge(edge_count + 1);
    for (int address = 0; address < 64; address++) begin
      cell_clear = '1;
      cell_address = 6'(address);
      wait_edge(edge_count + 1);
    end
    cell_clear = '0;
    clear_reference();
  endtask

  task automatic run_forwarding(int base);
    // Back to back in one cell_index, with the neighbouring banks busy
    for (int slot = 0; slot < 40; slot++) begin
      schedule(base + 2 * slot, 3, 17, $urandom_range(256), slot % 3 == 0);
      schedule(base + 2 * slot, 2, 17, $urandom_range(256), slot % 2 == 0);
    end

    // Every other read slot
    for (int slot = 0; slot < 20; slot++) begin
      schedule(base + 4 * slot, 5, 2, $urandom_range(256), 1'b0);
    end

    // Alternating addresses in one bank, then A A B A
    for (int slot = 0; slot < 20; slot++) begin
      schedule(base + 2 * slot, 1, (slot % 2 == 0) ? 7 : 8, $urandom_range(256), 1'b0);
    end
    schedule(base + 40, 1, 7, 11, 1'b0);
    schedule(base + 42, 1, 7, 12, 1'b1);
    schedule(base + 44, 1, 8, 13, 1'b0);
    schedule(base + 46, 1, 7, 14, 1'b0);
  endtask

  task automatic run_channel_saturation(int base);
    logic [127:0] mixed;

    for (int channel = 0; channel < 16; channel++) begin
      mixed[channel*8 +: 8] = (channel < 8) ? 8'sd127 : -8'sd128;
    end

    // Forward path: clamp at both ends, then come back from the clamp
    for (int slot = 0; slot < 70; slot++) begin
      schedule_fixed(base + 2 * slot, 2, 63, 256, mixed, 1'b0);
    end
    for (int slot = 70; slot < 75; slot++) begin
      schedule_fixed(base + 2 * slot, 2, 63, 256, ~mixed, 1'b0);
    end

    // Storage path, in the early groups so that the features differ from the stream above
    for (int slot = 0; slot < 80; slot++) begin
      schedule_fixed(base + 4 * slot, 4, 40, 250, ~mixed, 1'b1);
    end
    for (int slot = 80; slot < 83; slot++) begin
      schedule_fixed(base + 4 * slot, 4, 40, 250, mixed, 1'b1);
    end

    // Reach the negative limit exactly, push past it, step back
    for (int slot = 0; slot < 64; slot++) begin
      schedule_fixed(base + 150 + 2 * slot, 0, 0, 256, constant_features(-128), 1'b0);
    end
    schedule_fixed(base + 278, 0, 0, 1, constant_features(-1), 1'b0);
    schedule_fixed(base + 280, 0, 0, 1, constant_features(1), 1'b0);
  endtask

  // Bank 6 back to back, bank 7 every other read slot, both past the limit
  task automatic run_weight_saturation(int base, int count);
    for (int slot = 0; slot < 2 * count; slot++) begin
      if (slot < count) begin
        schedule_fixed(base + 2 * slot, 6, 9, 256, constant_features(1), 1'b0);
      end
      if (slot % 2 == 0) begin
        schedule_fixed(base + 2 * slot, 7, 9, 256, constant_features(-1), 1'b1);
      end
    end
  endtask

  // Tightest legal clear: update, readout read and clear, next update
  task automatic run_clear_then_update(int base);
    logic [375:0] word;
    int           cell_index;
    int           earlier_sum [16];
    int           earlier_weight;

    cell_index = 5 * 8 + 3;
    schedule(base, 3, 5, 100, 1'b0);
    schedule(base + 2, 3, 5, 101, 1'b0);
    schedule(base + 8, 3, 5, 102, 1'b0);
    wait_edge(base + 4);
    earlier_sum = reference_sum[cell_index];
    earlier_weight = reference_weight[cell_index];
    access_cell(base + 6, 3, 5, 1'b1, word);
    checks++;
    if (word != {24'(earlier_weight), 22'(earlier_sum[15]), 22'(earlier_sum[14]), 22'(earlier_sum[13]),
                 22'(earlier_sum[12]), 22'(earlier_sum[11]), 22'(earlier_sum[10]), 22'(earlier_sum[9]),
                 22'(earlier_sum[8]), 22'(earlier_sum[7]), 22'(earlier_sum[6]), 22'(earlier_sum[5]),
                 22'(earlier_sum[4]), 22'(earlier_sum[3]), 22'(earlier_sum[2]), 22'(earlier_sum[1]),
                 22'(earlier_sum[0])}) begin
      errors++;
      $display("FAIL clear read of cell %0d", cell_index);
    end

    // The cleared cell_index keeps only the third update, which cannot saturate
    for (int channel = 0; channel < 16; channel++) begin
      reference_sum[cell_index][channel] -= earlier_sum[channel];
    end
    reference_weight[cell_index] -= earlier_weight;
  endtask

  task automatic run_random(int base, int windows);
    for (int window = 0; window < windows; window++) begin
      bit used [8];
      int read_edge;

      used = '{default: 1'b0};
      read_edge = base + 2 * window;
      for (int early = 1; early >= 0; early--) begin
        int count;

        count = $urandom_range(LANES);
        for (int lane = 0; lane < count; lane++) begin
          int bank;

          bank = $urandom_range(7);
          if (!used[bank]) begin
            used[bank] = 1'b1;
            schedule(read_edge, bank, $urandom_range(3) + 8 * $urandom_range(1), $urandom_range(256), early == 1);
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int base;

    clear_reference();
    wait_edge(5);
    rst_n = 1'b1;
    wipe_banks();
    check_all_cells("wipe", edge_count + 2);

    base = (edge_count + 10) | 1;
    run_forwarding(base);
    run_channel_saturation(base + 100);
    run_random(base + 500, 3000);
    wait_edge(quiet_edge());
    check_all_cells("forwarding, saturation, random", edge_count + 2);

    base = (edge_count + 10) | 1;
    run_clear_then_update(base);
    wait_edge(quiet_edge());
    check_all_cells("clear then update", edge_count + 2);

    base = (edge_count + 10) | 1;
    run_weight_saturation(base, 65540);
    wait_edge(quiet_edge());
    check_all_cells("weight saturation", edge_count + 2);
    if (reference_weight[9 * 8 + 6] != WEIGHT_MAX || reference_weight[9 * 8 + 7] != WEIGHT_MAX) begin
      errors++;
      $display("FAIL weight saturation was not reached by the reference");
    end

    if (errors == 0) begin
      $display("PASS tb_back_bank: %0d cell checks", checks);
    end else begin
      $display("FAIL tb_back_bank: %0d errors in %0d cell checks", errors, checks);
    end
    $finish;
  end

endmodule
