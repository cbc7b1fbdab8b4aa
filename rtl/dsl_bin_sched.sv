// ============================================================================
// dsl_bin_sched.sv : bin slot groups, bank windows and pixel credits
// ============================================================================

module dsl_bin_sched #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   phase,

  // Flow control
  input  logic                   readout_busy,
  input  logic                   banks_ready,
  input  logic                   pixel_accepted,
  input  logic                   pixel_accepted_last,
  output logic                   pix_tready,

  // Pixel descriptor
  input  logic                   desc_valid,
  input  logic [15:0]            desc_slot_valid,
  input  logic [15:0][2:0]       desc_slot_bank,
  input  logic [15:0][5:0]       desc_slot_addr,
  input  logic [6:0]             desc_first_bin,
  input  logic [15:0]            desc_mean,
  input  logic [15:0]            desc_inv_sigma,
  input  logic [127:0]           desc_features,
  input  logic                   desc_last,

  // Issue register
  output logic [LANES-1:0]       issue_valid,
  output logic [LANES-1:0][2:0]  issue_bank,
  output logic [LANES-1:0][5:0]  issue_addr,
  output logic [LANES-1:0][6:0]  issue_bin,
  output logic                   issue_group,
  output logic                   issue_mark,
  output logic [15:0]            issue_mean,
  output logic [15:0]            issue_inv,
  output logic [127:0]           issue_features
);

  localparam int SLOTS = 16;

  // Waiting descriptor
  logic                   wait_valid;
  logic [15:0]            wait_slot_valid;
  logic [15:0][2:0]       wait_slot_bank;
  logic [15:0][5:0]       wait_slot_addr;
  logic [6:0]             wait_first_bin;
  logic [15:0]            wait_mean;
  logic [15:0]            wait_inv_sigma;
  logic [127:0]           wait_features;
  logic                   wait_last;

  // Pixel being dispatched, slots shifted so that slot 0 goes next
  logic                   cur_valid;
  logic [3:0]             cur_index;
  logic [15:0]            cur_slot_valid;
  logic [15:0][2:0]       cur_slot_bank;
  logic [15:0][5:0]       cur_slot_addr;
  logic [6:0]             cur_first_bin;
  logic [15:0]            cur_mean;
  logic [15:0]            cur_inv_sigma;
  logic [127:0]           cur_features;
  logic                   cur_last;

  // Source of this cycle's group
  logic                   desc_hold;
  logic                   desc_available;
  logic                   from_cur;
  logic                   from_wait;
  logic                   from_desc;
  logic                   active;
  logic [3:0]             source_index;
  logic [15:0]            source_slot_valid;
  logic [15:0][2:0]       source_slot_bank;
  logic [15:0][5:0]       source_slot_addr;
  logic [6:0]             source_first_bin;
  logic [15:0]            source_mean;
  logic [15:0]            source_inv_sigma;
  logic [127:0]           source_features;
  logic                   source_last;

  // Group formation
  logic [7:0]             used_banks_q;
  logic [7:0]             window_banks;
  logic [LANES-1:0]       in_pixel;
  logic [LANES-1:0]       last_lane;
  logic [LANES-1:0]       conflict;
  logic [LANES-1:0]       take;
  logic [LANES:0]         advance;
  logic                   finish;
  logic                   wait_free;
  logic                   move_desc;
  logic [7:0]             group_banks;

  // Credits
  logic [1:0]             outstanding;
  logic                   done_q;
  logic                   tile_closed;
  logic                   ready_q;

  // ---------------------------------------------------------------------------
  // Source selection
  // ---------------------------------------------------------------------------
  // A descriptor is dispatched straight from the ingress register when
  // nothing is queued ahead of it, which gives the first group at edge 5.
  assign desc_available = desc_valid || desc_hold;
  assign from_cur       = cur_valid;
  assign from_wait      = !cur_valid && wait_valid;
  assign from_desc      = !cur_valid && !wait_valid && desc_available;
  assign active         = cur_valid || wait_valid || desc_available;

  always_comb begin
    if (from_cur) begin
      source_index      = cur_index;
      source_slot_valid = cur_slot_valid;
      source_slot_bank  = cur_slot_bank;
      source_slot_addr  = cur_slot_addr;
      source_first_bin  = cur_first_bin;
      source_mean       = cur_mean;
      source_inv_sigma  = cur_inv_sigma;
      source_features   = cur_features;
      source_last       = cur_last;
    end else if (from_wait) begin
      source_index      = 4'd0;
      source_slot_valid = wait_slot_valid;
      source_slot_bank  = wait_slot_bank;
      source_slot_addr  = wait_slot_addr;
      source_first_bin  = wait_first_bin;
      source_mean       = wait_mean;
      source_inv_sigma  = wait_inv_sigma;
      source_features   = wait_features;
      source_last       = wait_last;
    end else begin
      source_index      = 4'd0;
      source_slot_valid = desc_slot_valid;
      source_slot_bank  = desc_slot_bank;
      source_slot_addr  = desc_slot_addr;
      source_first_bin  = desc_first_bin;
      source_mean       = desc_mean;
      source_inv_sigma  = desc_inv_sigma;
      source_features   = desc_features;
      source_last       = desc_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Group formation
  // ---------------------------------------------------------------------------
  // A group loaded at an odd edge opens a window, so the banks of the
  // previous group only count when this group lands on an even edge (phase 0).
  assign window_banks = phase ? 8'd0 : used_banks_q;

  always_comb begin
    logic stopped;
    stopped = !active;
    for (int lane = 0; lane < LANES; lane++) begin
      logic repeated;
      repeated = window_banks[source_slot_bank[lane]];
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (source_slot_valid[earlier] && (source_slot_bank[earlier] == source_slot_bank[lane])) begin
          repeated = 1'b1;
        end
      end
      in_pixel[lane]  = ({1'b0, source_index} + 5'(lane)) <= 5'd15;
      last_lane[lane] = ({1'b0, source_index} + 5'(lane)) == 5'd15;
      conflict[lane]  = source_slot_valid[lane] && repeated;
      stopped         = stopped || !in_pixel[lane] || conflict[lane];
      take[lane]      = !stopped;
    end
  end

  assign finish = |(take & last_lane);

  // One-hot count of slots taken
  always_comb begin
    advance[0] = !take[0];
    for (int count = 1; count < LANES; count++) begin
      advance[count] = take[count-1] && !take[count];
    end
    advance[LANES] = take[LANES-1];
  end

  always_comb begin
    group_banks = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (take[lane] && source_slot_valid[lane]) begin
        group_banks[source_slot_bank[lane]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid  <= '0;
      issue_group  <= 1'b0;
      issue_mark   <= 1'b0;
      used_banks_q <= '0;
    end else begin
      issue_valid  <= take & source_slot_valid[LANES-1:0];
      issue_group  <= take[0];
      issue_mark   <= finish && source_last;
      used_banks_q <= group_banks;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_bank[lane] <= source_slot_bank[lane];
      issue_addr[lane] <= source_slot_addr[lane];
      issue_bin[lane]  <= source_first_bin + 7'(lane);
    end
    issue_mean     <= source_mean;
    issue_inv      <= source_inv_sigma;
    issue_features <= source_features;
  end

  // ---------------------------------------------------------------------------
  // Pixel being dispatched
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else begin
      cur_valid <= active && !finish;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic       next_valid;
      logic [2:0] next_bank;
      logic [5:0] next_addr;
      next_valid = 1'b0;
      next_bank  = '0;
      next_addr  = '0;
      for (int count = 0; count <= LANES; count++) begin
        if (advance[count] && (slot + count < SLOTS)) begin
          next_valid = next_valid | source_slot_valid[slot+count];
          next_bank  = next_bank  | source_slot_bank[slot+count];
          next_addr  = next_addr  | source_slot_addr[slot+count];
        end
      end
      cur_slot_valid[slot] <= next_valid;
      cur_slot_bank[slot]  <= next_bank;
      cur_slot_addr[slot]  <= next_addr;
    end
  end

  // Index and bin are formed for every count and picked by the one-hot
  // count, which keeps the adders off the late count path.
  always_ff @(posedge clk) begin
    logic [3:0] next_index;
    logic [6:0] next_first_bin;
    next_index     = '0;
    next_first_bin = '0;
    for (int count = 0; count <= LANES; count++) begin
      if (advance[count]) begin
        next_index     = next_index     | (source_index + 4'(count));
        next_first_bin = next_first_bin | (source_first_bin + 7'(count));
      end
    end
    cur_index     <= next_index;
    cur_first_bin <= next_first_bin;
    cur_mean      <= source_mean;
    cur_inv_sigma <= source_inv_sigma;
    cur_features  <= source_features;
    cur_last      <= source_last;
  end

  // ---------------------------------------------------------------------------
  // Waiting descriptor
  // ---------------------------------------------------------------------------
  // A descriptor that cannot go at once moves here as soon as the entry is
  // free, and otherwise stays in the ingress register until it can move.
  assign wait_free = !wait_valid || from_wait;
  assign move_desc = desc_available && !from_desc && wait_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      desc_hold  <= 1'b0;
    end else begin
      wait_valid <= move_desc || (wait_valid && !from_wait);
      desc_hold  <= desc_available && !from_desc && !move_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (move_desc) begin
      wait_slot_valid <= desc_slot_valid;
      wait_slot_bank  <= desc_slot_bank;
      wait_slot_addr  <= desc_slot_addr;
      wait_first_bin  <= desc_first_bin;
      wait_mean       <= desc_mean;
      wait_inv_sigma  <= desc_inv_sigma;
      wait_features   <= desc_features;
      wait_last       <= desc_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and ready
  // ---------------------------------------------------------------------------
  // Three descriptors fit: the ingress register, the waiting entry and the
  // pixel being dispatched. Ready for edge T is decided from the count after
  // edge T-2, and the pixel only arrives at T+4, so a pixel is accepted while
  // at most two are outstanding (accepted and not yet fully dispatched, those
  // still in the ingress included). Ready is never offered in the even cycle
  // right after a handshake, which holds the pixel register until edge 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      done_q      <= 1'b0;
      tile_closed <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      outstanding <= outstanding + 2'(pixel_accepted) - 2'(done_q);
      done_q      <= finish;
      tile_closed <= !readout_busy && (tile_closed || pixel_accepted_last);
      ready_q     <= phase && !pixel_accepted && (outstanding != 2'd3) && banks_ready && !readout_busy && !tile_closed;
    end
  end

  assign pix_tready = ready_q && rst_n;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(desc_valid && desc_hold))
        else $error("pixel descriptor overwritten before it was queued");
      assert (!(pixel_accepted && (outstanding == 2'd3)))
        else $error("pixel accepted with no descriptor space");
    end
  end

endmodule
