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

  // Pixel being dispatched, before its last shift
  logic                   cur_valid;
  logic [LANES:0]         cur_shift;
  logic [15:0]            cur_slot_live;
  logic [15:0]            cur_slot_valid;
  logic [15:0][2:0]       cur_slot_bank;
  logic [15:0][5:0]       cur_slot_addr;
  logic [6:0]             cur_first_bin;
  logic [15:0]            cur_mean;
  logic [15:0]            cur_inv_sigma;
  logic [127:0]           cur_features;
  logic                   cur_last;

  // Next slots of the pixel being dispatched
  logic [LANES:0]         head_live;
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][2:0]  head_bank;

  // Pixel being dispatched, shifted
  logic [15:0]            view_slot_live;
  logic [15:0]            view_slot_valid;
  logic [15:0][2:0]       view_slot_bank;
  logic [15:0][5:0]       view_slot_addr;
  logic [6:0]             view_first_bin;

  // Start of a new pixel
  logic [15:0]            start_slot_valid;
  logic [15:0][2:0]       start_slot_bank;
  logic [15:0][5:0]       start_slot_addr;
  logic [6:0]             start_first_bin;
  logic [15:0]            start_mean;
  logic [15:0]            start_inv_sigma;
  logic [127:0]           start_features;
  logic                   start_last;

  // Source of this cycle's group
  logic                   desc_hold;
  logic                   desc_available;
  logic                   from_wait;
  logic                   from_desc;
  logic                   active;
  logic [15:0]            source_slot_live;
  logic [15:0]            source_slot_valid;
  logic [15:0][2:0]       source_slot_bank;
  logic [15:0][5:0]       source_slot_addr;
  logic [6:0]             source_first_bin;
  logic [15:0]            source_mean;
  logic [15:0]            source_inv_sigma;
  logic [127:0]           source_features;
  logic                   source_last;
  logic [LANES:0]         lane_live;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][2:0]  lane_bank;

  // Group formation
  logic [7:0]             used_banks_q;
  logic [7:0]             window_banks;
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
  assign from_wait      = !cur_valid && wait_valid;
  assign from_desc      = !cur_valid && !wait_valid && desc_available;
  assign active         = cur_valid || wait_valid || desc_available;

  always_comb begin
    if (wait_valid) begin
      start_slot_valid = wait_slot_valid;
      start_slot_bank  = wait_slot_bank;
      start_slot_addr  = wait_slot_addr;
      start_first_bin  = wait_first_bin;
      start_mean       = wait_mean;
      start_inv_sigma  = wait_inv_sigma;
      start_features   = wait_features;
      start_last       = wait_last;
    end else begin
      start_slot_valid = desc_slot_valid;
      start_slot_bank  = desc_slot_bank;
      start_slot_addr  = desc_slot_addr;
      start_first_bin  = desc_first_bin;
      start_mean       = desc_mean;
      start_inv_sigma  = desc_inv_sigma;
      start_features   = desc_features;
      start_last       = desc_last;
    end
  end

  // The slot arrays lag one group behind: the slots taken by the previous
  // group are dropped here by the registered one-hot count, so the group
  // decision itself never drives the wide slot registers.
  always_comb begin
    view_slot_live  = '0;
    view_slot_valid = '0;
    view_slot_bank  = '0;
    view_slot_addr  = '0;
    view_first_bin  = '0;
    for (int count = 0; count <= LANES; count++) begin
      if (cur_shift[count]) begin
        for (int slot = 0; slot + count < SLOTS; slot++) begin
          view_slot_live[slot]  = view_slot_live[slot]  | cur_slot_live[slot+count];
          view_slot_valid[slot] = view_slot_valid[slot] | cur_slot_valid[slot+count];
          view_slot_bank[slot]  = view_slot_bank[slot]  | cur_slot_bank[slot+count];
          view_slot_addr[slot]  = view_slot_addr[slot]  | cur_slot_addr[slot+count];
        end
        view_first_bin = view_first_bin | (cur_first_bin + 7'(count));
      end
    end
  end

  always_comb begin
    if (cur_valid) begin
      source_slot_live  = view_slot_live;
      source_slot_valid = view_slot_valid;
      source_slot_bank  = view_slot_bank;
      source_slot_addr  = view_slot_addr;
      source_first_bin  = view_first_bin;
      source_mean       = cur_mean;
      source_inv_sigma  = cur_inv_sigma;
      source_features   = cur_features;
      source_last       = cur_last;
    end else begin
      source_slot_live  = '1;
      source_slot_valid = start_slot_valid;
      source_slot_bank  = start_slot_bank;
      source_slot_addr  = start_slot_addr;
      source_first_bin  = start_first_bin;
      source_mean       = start_mean;
      source_inv_sigma  = start_inv_sigma;
      source_features   = start_features;
      source_last       = start_last;
    end
  end

  // The group decision reads the head registers, which hold the same slots
  // as the shifted view straight from flops, so the wide source muxes stay
  // off this path.
  always_comb begin
    for (int lane = 0; lane <= LANES; lane++) begin
      lane_live[lane] = (lane < SLOTS) && (!cur_valid || head_live[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (cur_valid) begin
        lane_valid[lane] = head_valid[lane];
        lane_bank[lane]  = head_bank[lane];
      end else if (wait_valid) begin
        lane_valid[lane] = wait_slot_valid[lane];
        lane_bank[lane]  = wait_slot_bank[lane];
      end else begin
        lane_valid[lane] = desc_slot_valid[lane];
        lane_bank[lane]  = desc_slot_bank[lane];
      end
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
      repeated = window_banks[lane_bank[lane]];
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (lane_valid[earlier] && (lane_bank[earlier] == lane_bank[lane])) begin
          repeated = 1'b1;
        end
      end
      last_lane[lane] = lane_live[lane] && !lane_live[lane+1];
      conflict[lane]  = lane_valid[lane] && repeated;
      stopped         = stopped || !lane_live[lane] || conflict[lane];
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
      if (take[lane] && lane_valid[lane]) begin
        group_banks[lane_bank[lane]] = 1'b1;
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
      issue_valid  <= take & lane_valid;
      issue_group  <= take[0];
      issue_mark   <= finish && source_last;
      used_banks_q <= group_banks;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_bank[lane] <= lane_bank[lane];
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
      cur_shift <= (LANES+1)'(1);
    end else begin
      cur_valid <= active && !finish;
      cur_shift <= advance;
    end
  end

  always_ff @(posedge clk) begin
    cur_slot_live  <= source_slot_live;
    cur_slot_valid <= source_slot_valid;
    cur_slot_bank  <= source_slot_bank;
    cur_slot_addr  <= source_slot_addr;
    cur_first_bin  <= source_first_bin;
    cur_mean       <= source_mean;
    cur_inv_sigma  <= source_inv_sigma;
    cur_features   <= source_features;
    cur_last       <= source_last;
  end

  // Only these few bits follow this cycle's count
  always_ff @(posedge clk) begin
    for (int lane = 0; lane <= LANES; lane++) begin
      logic next_live;
      next_live = 1'b0;
      for (int count = 0; count <= LANES; count++) begin
        if (advance[count] && (lane + count < SLOTS)) begin
          next_live = next_live | source_slot_live[lane+count];
        end
      end
      head_live[lane] <= next_live;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic       next_valid;
      logic [2:0] next_bank;
      next_valid = 1'b0;
      next_bank  = '0;
      for (int count = 0; count <= LANES; count++) begin
        if (advance[count] && (lane + count < SLOTS)) begin
          next_valid = next_valid | source_slot_valid[lane+count];
          next_bank  = next_bank  | source_slot_bank[lane+count];
        end
      end
      head_valid[lane] <= next_valid;
      head_bank[lane]  <= next_bank;
    end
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
