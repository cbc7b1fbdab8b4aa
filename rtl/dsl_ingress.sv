// ============================================================================
// dsl_ingress.sv : pixel register, ray lookup and bin cells
// ============================================================================

module dsl_ingress (
  input  logic              clk,
  input  logic              rst_n,

  // Pixel stream (pix_tdata[175:172] are reserved and not connected)
  input  logic              pix_tvalid,
  input  logic              pix_tready,
  input  logic [171:0]      pix_tdata,
  input  logic              pix_tlast,

  // Configuration
  input  logic [3:0]        cell_pitch,
  input  logic [15:0]       tile_origin_x,
  input  logic [15:0]       tile_origin_y,
  input  logic [3:0][15:0]  camera_origin_x,
  input  logic [3:0][15:0]  camera_origin_y,

  // Ray table read
  output logic              ray_read,
  output logic [9:0]        ray_column,
  input  logic [31:0]       ray_direction,

  // Acceptance
  output logic              pixel_accepted,
  output logic              pixel_accepted_last,

  // Pixel descriptor
  output logic              desc_valid,
  output logic [15:0]       desc_slot_valid,
  output logic [15:0][2:0]  desc_slot_bank,
  output logic [15:0][5:0]  desc_slot_addr,
  output logic [6:0]        desc_first_bin,
  output logic [15:0]       desc_mean,
  output logic [15:0]       desc_inv_sigma,
  output logic [127:0]      desc_features,
  output logic              desc_last
);

  localparam int SLOTS = 16;

  // Pixel register
  logic                     valid0;
  logic [127:0]             pixel_features;
  logic [15:0]              pixel_mean;
  logic [15:0]              pixel_variance;
  logic [1:0]               pixel_camera;
  logic [9:0]               pixel_column;
  logic                     pixel_last;
  logic                     pixel_hold;

  // Window and configuration, edge 1
  logic                     valid1;
  logic [9:0]               bin_base;
  logic [8:0]               start_factor;
  logic [9:0]               booth_bits;
  logic [4:0]               booth_negative_q;
  logic [4:0]               booth_single_q;
  logic [4:0]               booth_double_q;
  logic [6:0]               first_bin_q;
  logic [SLOTS-1:0]         bin_valid_q;
  logic [3:0]               pitch_q;
  logic signed [16:0]       offset_x_q;
  logic signed [16:0]       offset_y_q;

  // Direction, edge 2
  logic                     valid2;
  logic signed [15:0]       step_x_q;
  logic signed [15:0]       step_y_q;
  logic [12:0]              range_mask_q;

  // Window start position and odd multiples, edge 3
  logic                     valid3;
  logic signed [24:0]       base_x_q;
  logic signed [24:0]       base_y_q;
  logic signed [19:0]       multiple_x_q [1:7];
  logic signed [19:0]       multiple_y_q [1:7];
  logic signed [19:0]       odd_x [8];
  logic signed [19:0]       odd_y [8];

  // Slot cells
  logic signed [24:0]       position_x [SLOTS];
  logic signed [24:0]       position_y [SLOTS];
  logic signed [24:0]       scaled_x   [SLOTS];
  logic signed [24:0]       scaled_y   [SLOTS];
  logic [SLOTS-1:0]         inside_x;
  logic [SLOTS-1:0]         inside_y;

  logic [15:0]              inv_sigma;

  // ---------------------------------------------------------------------------
  // Pixel register, edge 0
  // ---------------------------------------------------------------------------
  // The data flops load in every cycle except edges 1 to 3 after a handshake,
  // which keeps the pixel register stable until the descriptor takes it at
  // edge 4. Ready is never offered at those edges, so every handshake edge
  // loads. The enable comes from the local valid flops because pix_tready
  // must drive only the output port and the valid flop. Registers fed only
  // from the pixel register load every cycle without an enable.
  assign pixel_hold = valid0 || valid1 || valid2;

  always_ff @(posedge clk) begin
    if (!pixel_hold) begin
      pixel_features <= pix_tdata[127:0];
      pixel_mean     <= pix_tdata[143:128];
      pixel_variance <= pix_tdata[159:144];
      pixel_camera   <= pix_tdata[161:160];
      pixel_column   <= pix_tdata[171:162];
      pixel_last     <= pix_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= pix_tvalid && pix_tready;
    end
  end

  assign pixel_accepted      = valid0;
  assign pixel_accepted_last = valid0 && pixel_last;

  // ---------------------------------------------------------------------------
  // Ray table request, edge 1
  // ---------------------------------------------------------------------------
  assign ray_read   = valid0;
  assign ray_column = pixel_column;

  // ---------------------------------------------------------------------------
  // Bin window, edge 1
  // ---------------------------------------------------------------------------
  // Slot j holds bin kc - 8 + j at depth factor 2 + k, where
  // b = kc + 2 = (m + 64) >> 7 = m[15:7] + m[6].
  assign bin_base = 10'(pixel_mean[15:7]) + 10'(pixel_mean[6]);

  // The start factor b - 8 is capped at 255, which only touches windows
  // without a valid slot, and recoded into radix-4 digits. The top digit is
  // then 0 or +1, so the multiply at edge 3 has no correction bit past bit 6.
  assign start_factor = (bin_base > 10'd262) ? 9'd255 : 9'(bin_base - 10'd8);
  assign booth_bits   = {start_factor, 1'b0};

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < 4; digit++) begin
      logic [2:0] group;
      group = booth_bits[2*digit +: 3];
      booth_negative_q[digit] <= group[2] && (group[1:0] != 2'b11);
      booth_single_q[digit]   <= group[1] ^ group[0];
      booth_double_q[digit]   <= (group == 3'b011) || (group == 3'b100);
    end
    booth_negative_q[4] <= 1'b0;
    booth_single_q[4]   <= !start_factor[8] && start_factor[7];
    booth_double_q[4]   <= 1'b0;
    first_bin_q <= 7'(bin_base - 10'd10);
    for (int slot = 0; slot < SLOTS; slot++) begin
      bin_valid_q[slot] <= ({1'b0, bin_base} + 11'(slot) >= 11'd10) && ({1'b0, bin_base} + 11'(slot) <= 11'd137);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration sample, edge 1
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (valid0) begin
      pitch_q    <= cell_pitch;
      offset_x_q <= 17'(signed'(camera_origin_x[pixel_camera])) - 17'(signed'(tile_origin_x));
      offset_y_q <= 17'(signed'(camera_origin_y[pixel_camera])) - 17'(signed'(tile_origin_y));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // ---------------------------------------------------------------------------
  // Direction register, edge 2
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (valid1) begin
      step_x_q <= ray_direction[15:0];
      step_y_q <= ray_direction[31:16];
    end
  end

  // Bit b set where a position bit 11 + b must be zero to stay in the tile
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      range_mask_q[bit_index] <= 4'(bit_index) >= pitch_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Window start position and odd multiples, edge 3
  // ---------------------------------------------------------------------------
  // Positions are kept in Q8.15 relative to the tile origin, so the cell
  // index is one arithmetic shift by 7 + pitch. All sums are modulo 2^25,
  // which is exact for every valid slot.
  function automatic logic [49:0] carry_save(input logic [24:0] first,
                                             input logic [24:0] second,
                                             input logic [24:0] third);
    logic [24:0] sum;
    logic [24:0] carry;
    sum   = first ^ second ^ third;
    carry = {(first[23:0] & second[23:0]) | (first[23:0] & third[23:0]) | (second[23:0] & third[23:0]), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic signed [24:0] window_start(input logic [4:0] negative,
                                                      input logic [4:0] single,
                                                      input logic [4:0] double,
                                                      input logic signed [15:0] step,
                                                      input logic signed [16:0] offset);
    logic [24:0] one;
    logic [24:0] rows [6];
    logic [49:0] level1a;
    logic [49:0] level1b;
    logic [49:0] level2;
    logic [49:0] level3;
    one = 25'(step);

    // Offset row, with the two's complement corrections in its low bits
    rows[0] = {offset[16], offset, 7'd0};
    for (int digit = 0; digit < 4; digit++) begin
      rows[0][2*digit] = negative[digit];
    end

    // Partial products
    for (int digit = 0; digit < 5; digit++) begin
      logic [24:0] magnitude;
      magnitude = single[digit] ? one : (double[digit] ? one << 1 : '0);
      rows[digit+1] = (magnitude ^ {25{negative[digit]}}) << (2 * digit);
    end

    // Carry-save tree and final add
    level1a = carry_save(rows[0], rows[1], rows[2]);
    level1b = carry_save(rows[3], rows[4], rows[5]);
    level2  = carry_save(level1a[24:0], level1a[49:25], level1b[24:0]);
    level3  = carry_save(level2[24:0], level2[49:25], level1b[49:25]);
    return level3[24:0] + level3[49:25];
  endfunction

  always_ff @(posedge clk) begin
    base_x_q <= window_start(booth_negative_q, booth_single_q, booth_double_q, step_x_q, offset_x_q);
    base_y_q <= window_start(booth_negative_q, booth_single_q, booth_double_q, step_y_q, offset_y_q);
  end

  // Odd multiples 3 to 15 of the direction
  function automatic logic signed [19:0] odd_multiple(input int factor, input logic signed [15:0] step);
    logic signed [19:0] one;
    logic signed [19:0] result;
    one = 20'(step);
    case (factor)
      3       : result = (one <<< 1) + one;
      5       : result = (one <<< 2) + one;
      7       : result = (one <<< 3) - one;
      9       : result = (one <<< 3) + one;
      11      : result = (one <<< 3) + (one <<< 1) + one;
      13      : result = (one <<< 3) + (one <<< 2) + one;
      15      : result = (one <<< 4) - one;
      default : result = one;
    endcase
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int index = 1; index < 8; index++) begin
      multiple_x_q[index] <= odd_multiple(2 * index + 1, step_x_q);
      multiple_y_q[index] <= odd_multiple(2 * index + 1, step_y_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot positions and cells, edge 4
  // ---------------------------------------------------------------------------
  // Slot j = (2i + 1) * 2^a adds the registered odd multiple 2i + 1 shifted
  // by a, so every slot is one two-input add.
  assign odd_x[0] = 20'(step_x_q);
  assign odd_y[0] = 20'(step_y_q);

  for (genvar index = 1; index < 8; index++) begin : g_odd
    assign odd_x[index] = multiple_x_q[index];
    assign odd_y[index] = multiple_y_q[index];
  end

  assign position_x[0] = base_x_q;
  assign position_y[0] = base_y_q;

  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_step
    localparam int SHIFT = (slot % 2 == 1) ? 0 : ((slot % 4 == 2) ? 1 : ((slot % 8 == 4) ? 2 : 3));
    localparam int ODD   = (slot >> SHIFT) / 2;
    assign position_x[slot] = base_x_q + (25'(odd_x[ODD]) <<< SHIFT);
    assign position_y[slot] = base_y_q + (25'(odd_y[ODD]) <<< SHIFT);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign scaled_x[slot] = position_x[slot] >>> pitch_q;
    assign scaled_y[slot] = position_y[slot] >>> pitch_q;

    assign inside_x[slot] = !position_x[slot][24] && ((position_x[slot][23:12] & range_mask_q[11:0]) == '0);
    assign inside_y[slot] = !position_y[slot][24] && ((position_y[slot][23:11] & range_mask_q[12:0]) == '0);
  end

  // ---------------------------------------------------------------------------
  // Inverse sigma, edges 1 to 3
  // ---------------------------------------------------------------------------
  dsl_inv_sigma inv_sigma_unit (
    .clk       (clk),
    .variance  (pixel_variance),
    .inv_sigma (inv_sigma)
  );

  // ---------------------------------------------------------------------------
  // Pixel descriptor, edge 4
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (valid3) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        desc_slot_valid[slot] <= bin_valid_q[slot] && inside_x[slot] && inside_y[slot];
        desc_slot_bank[slot]  <= scaled_x[slot][9:7];
        desc_slot_addr[slot]  <= {scaled_y[slot][10:7], scaled_x[slot][11:10]};
      end
      desc_first_bin <= first_bin_q;
      desc_mean      <= pixel_mean;
      desc_inv_sigma <= inv_sigma;
      desc_features  <= pixel_features;
      desc_last      <= pixel_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= valid3;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pix_tready && pixel_hold))
        else $error("ready offered while the pixel register is held");
    end
  end

endmodule
