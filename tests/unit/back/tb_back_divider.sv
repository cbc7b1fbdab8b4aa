// ============================================================================
// tb_back_divider.sv : cell divider rounding and saturation testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_back_divider;

  import back_test_pkg::*;

  localparam int LATENCY = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [351:0] in_sums = '0;
  logic [23:0]  in_weight = '0;
  logic         out_valid;
  logic [127:0] out_data;

  always #5 clk = ~clk;

  dsl_divider dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_sums   (in_sums),
    .in_weight (in_weight),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // --------------------------------------------------------------------------
  // Expected results and scoreboard
  // --------------------------------------------------------------------------

  typedef struct {
    int           edge_index;
    logic [127:0] data;
  } result_t;

  result_t expected [$];
  int      edge_count = 0;
  int      errors = 0;
  int      checks = 0;
  int      directed = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
  end

  // Outputs are checked mid-cycle against the edge they loaded at
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      result_t head;

      if (expected.size() == 0) begin
        errors++;
        $display("FAIL unexpected output at edge %0d", edge_count);
      end else begin
        head = expected.pop_front();
        checks++;
        if (head.edge_index + LATENCY != edge_count) begin
          errors++;
          $display("FAIL latency: input at edge %0d, output at edge %0d", head.edge_index, edge_count);
        end
        for (int channel = 0; channel < 16; channel++) begin
          if (out_data[channel*8 +: 8] != head.data[channel*8 +: 8]) begin
            errors++;
            $display("FAIL edge %0d channel %0d result %0d expected %0d", edge_count, channel,
                     $signed(out_data[channel*8 +: 8]), $signed(head.data[channel*8 +: 8]));
          end
        end
      end
    end
  end

  // Drives one cell for one cycle; the reference comes from the exact quotient
  // unless a hand-computed value is given.
  task automatic send(int sums [16], int weight, int known [16], bit use_known);
    result_t entry;

    @(posedge clk);
    #1;
    in_valid = 1'b1;
    in_weight = 24'(weight);
    for (int channel = 0; channel < 16; channel++) begin
      in_sums[channel*22 +: 22] = 22'(sums[channel]);
      entry.data[channel*8 +: 8] = 8'(use_known ? known[channel] : cell_quotient(sums[channel], weight));
      if (use_known && known[channel] != cell_quotient(sums[channel], weight)) begin
        errors++;
        $display("FAIL reference disagrees with the hand value for %0d / %0d", sums[channel], weight);
      end
    end
    entry.edge_index = edge_count;
    expected.push_back(entry);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      in_sums = {11{32'hDEAD_BEEF}};
    end
  endtask

  task automatic send_pairs(int pairs [][3]);
    int sums [16];
    int known [16];
    int weight;

    foreach (pairs[index]) begin
      sums[index % 16] = pairs[index][0];
      known[index % 16] = pairs[index][2];
      weight = pairs[index][1];
      for (int channel = 0; channel < 16; channel++) begin
        if (channel != index % 16) begin
          sums[channel] = saturate_sum(longint'(pairs[index][0]) + channel - 7);
          known[channel] = cell_quotient(sums[channel], weight);
        end
      end
      directed++;
      send(sums, weight, known, 1'b1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int hand [][3];
    int sums [16];
    int unused [16];

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Sum, weight, hand-computed result
    hand = '{
      '{3, 2, 2},            // 1.5 rounds to 2
      '{5, 2, 2},            // 2.5 rounds to 2
      '{7, 2, 4},            // 3.5 rounds to 4
      '{1, 2, 0},            // 0.5 rounds to 0
      '{-1, 2, 0},           // -0.5 rounds to 0
      '{-3, 2, -2},          // -1.5 rounds to -2
      '{-5, 2, -2},          // -2.5 rounds to -2
      '{-7, 2, -4},          // -3.5 rounds to -4
      '{640, 256, 2},        // 2.5 in UQ16.8 weight
      '{896, 256, 4},        // 3.5
      '{-640, 256, -2},
      '{-896, 256, -4},
      '{1281, 256, 5},       // just above 5
      '{1407, 256, 5},       // 5.496
      '{1409, 256, 6},       // 5.504
      '{1000, 0, 0},         // empty cell
      '{-2097152, 0, 0},
      '{0, 0, 0},
      '{0, 12345, 0},
      '{32512, 256, 127},    // 127.0
      '{32640, 256, 127},    // 127.5 rounds to 128, saturates
      '{32767, 256, 127},
      '{-32768, 256, -128},  // -128.0
      '{-32896, 256, -128},  // -128.5 rounds to -128
      '{-33024, 256, -128},  // -129.0 saturates
      '{2097151, 1, 127},
      '{-2097152, 1, -128},
      '{-2097152, 16777215, 0},
      '{2097151, 16777215, 0},
      '{2097151, 16383, 127},       // 128.008 saturates
      '{-2097152, 16384, -128},     // exactly -128
      '{-2097152, 16385, -128},     // -127.99 rounds to -128
      '{2097151, 16513, 127},       // 127.0 after rounding
      '{-1, 1, -1},
      '{255, 2, 127},               // 127.5 rounds to 128, saturates
      '{253, 2, 126},               // 126.5 rounds to 126
      '{-253, 2, -126},
      '{-255, 2, -128},             // -127.5 rounds to -128
      '{-257, 2, -128},             // -128.5 rounds to -128
      '{-2097152, 4194304, 0},      // -0.5 with a weight beyond 22 bits
      '{2097151, 4194302, 0},       // 0.5 rounds to 0
      '{2097151, 4194301, 1},       // just above 0.5
      '{1, 16383, 0},               // largest weight whose first step fits
      '{2097151, 16384, 127}        // 127.99 rounds to 128, saturates
    };
    send_pairs(hand);
    idle(20);

    // Ties around every quotient, both signs, back to back
    for (int quotient = 0; quotient < 300; quotient++) begin
      int weight;

      weight = 2 * $urandom_range(1, 8000);
      for (int channel = 0; channel < 16; channel++) begin
        longint value;

        value = longint'(quotient) * weight + weight / 2 + ((channel % 4 == 1) ? 1 : 0) - ((channel % 4 == 2) ? 1 : 0);
        value = (channel >= 8) ? -value : value;
        sums[channel] = saturate_sum(value);
      end
      send(sums, weight, unused, 1'b0);
    end

    // Random sums against weights of every scale, with random gaps
    for (int trial = 0; trial < 40000; trial++) begin
      int weight;
      int scale;

      scale = $urandom_range(24);
      weight = (scale == 0) ? 0 : int'($urandom_range((1 << scale) - 1, 1 << (scale - 1)));
      for (int channel = 0; channel < 16; channel++) begin
        case ($urandom_range(3))
          0: sums[channel] = int'($urandom_range(1 << 22)) - (1 << 21);
          1: sums[channel] = saturate_sum(longint'(int'($urandom_range(600)) - 300) * weight / 2
                                          + int'($urandom_range(3)) - 1);
          2: sums[channel] = int'($urandom_range(2000)) - 1000;
          default: sums[channel] = (channel % 2 == 0) ? SUM_MAX : SUM_MIN;
        endcase
      end
      send(sums, weight, unused, 1'b0);
      if ($urandom_range(7) == 0) begin
        idle($urandom_range(3));
      end
    end

    idle(LATENCY + 4);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0d results never appeared", expected.size());
    end
    if (errors == 0) begin
      $display("PASS tb_back_divider: %0d cells (%0d hand-computed), 16 channels each", checks, directed);
    end else begin
      $display("FAIL tb_back_divider: %0d errors in %0d cells", errors, checks);
    end
    $finish;
  end

endmodule
