// ============================================================================
// dsl_bank.sv : accumulator bank with multiply, read-modify-write and forwarding
// ============================================================================

module dsl_bank #(
  parameter int unsigned BUS_CYCLE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase,

  input  logic         update_load,
  input  logic [5:0]   update_address,
  input  logic [8:0]   update_weight,
  input  logic [127:0] update_features,

  input  logic         cell_read,
  input  logic         cell_clear,
  input  logic [5:0]   cell_address,
  output logic [375:0] read_data,
  output logic         read_select,

  output logic         clamped
);

  localparam int CHANNELS = 16;
  localparam int SUM_BITS = 22;
  localparam int WEIGHT_BITS = 24;
  localparam int WORD_BITS = CHANNELS * SUM_BITS + WEIGHT_BITS;
  localparam int LOW_BITS = 8 * SUM_BITS + WEIGHT_BITS;
  localparam int HIGH_BITS = 8 * SUM_BITS;

  // --------------------------------------------------------------------------
  // Readout commands
  // --------------------------------------------------------------------------

  // The readout sends its commands one cycle early, so only bank flops drive
  // the macro pins. The reset value clears address 0 while reset is held.
  logic       command_read;
  logic       command_clear;
  logic       command_access;
  logic [5:0] command_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_read <= 1'b0;
      command_clear <= 1'b1;
      command_access <= 1'b1;
      command_address <= '0;
    end else begin
      command_read <= cell_read;
      command_clear <= cell_clear;
      command_access <= cell_read | cell_clear;
      command_address <= cell_address;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic input_valid;
  logic slot_valid;
  logic slot_read;
  logic slot_forward;
  logic write_valid;
  logic forward_armed;

  // An update waits in the input register until the next read edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (update_load) begin
      input_valid <= 1'b1;
    end else if (phase) begin
      input_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid  <= 1'b0;
      slot_read   <= 1'b0;
      write_valid <= 1'b0;
    end else if (phase) begin
      slot_valid  <= input_valid;
      slot_read   <= command_read;
      write_valid <= slot_valid;
    end
  end

  // Forwarding is allowed only from the update of the preceding read slot, and a clear withdraws it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_armed <= 1'b0;
    end else if (command_clear) begin
      forward_armed <= 1'b0;
    end else if (phase) begin
      forward_armed <= input_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic input_enable;
  logic slot_enable;
  logic product_enable;
  logic fetch_enable;
  logic write_enable;
  logic input_clk;
  logic slot_clk;
  logic product_clk;
  logic fetch_clk;
  logic write_clk;

  assign input_enable   = update_load;
  assign slot_enable    = input_valid & phase;
  assign product_enable = slot_valid & ~phase;
  assign fetch_enable   = (slot_valid | slot_read) & ~phase;
  assign write_enable   = slot_valid & phase;

  dsl_clock_gate input_gate (
    .clk       (clk),
    .enable    (input_enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  dsl_clock_gate slot_gate (
    .clk       (clk),
    .enable    (slot_enable),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  dsl_clock_gate product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  dsl_clock_gate fetch_gate (
    .clk       (clk),
    .enable    (fetch_enable),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  dsl_clock_gate write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [5:0]   input_address;
  logic [8:0]   input_weight;
  logic [127:0] input_features;

  always_ff @(posedge input_clk) begin
    input_address  <= update_address;
    input_weight   <= update_weight;
    input_features <= update_features;
  end

  // --------------------------------------------------------------------------
  // Slot register and multiply (carry-save products at the read edge)
  // --------------------------------------------------------------------------

  logic [5:0]   slot_address;
  logic [8:0]   slot_weight;
  logic [255:0] slot_products;

  always_ff @(posedge slot_clk) begin
    slot_address <= input_address;
    slot_weight  <= input_weight;
  end

  dsl_splat_lane #(
    .COPIES (1)
  ) multiply (
    .first_clk  (slot_clk),
    .second_clk (product_clk),
    .weights    (input_weight),
    .features   (input_features),
    .products   (slot_products)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_forward <= 1'b0;
    end else if (phase) begin
      slot_forward <= input_valid & forward_armed & (input_address == slot_address);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] write_word;
  logic [5:0]           write_address;
  logic                 sram_enable;
  logic                 sram_write;
  logic [5:0]           sram_address;
  logic [255:0]         low_write_data;
  logic [255:0]         high_write_data;
  // Spare columns above the word are written zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]         low_read_data;
  logic [255:0]         high_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] stored_word;

  assign sram_enable = command_access | (phase ? input_valid : write_valid);
  assign sram_write = command_clear | (~phase & write_valid);

  always_comb begin
    if (command_access) begin
      sram_address = command_address;
    end else if (phase) begin
      sram_address = input_address;
    end else begin
      sram_address = write_address;
    end
  end

  // Word layout: channels 0..7 then the weight sum in the low macro, channels 8..15 in the high macro
  always_comb begin
    low_write_data = '0;
    high_write_data = '0;
    if (!command_clear) begin
      low_write_data[8*SUM_BITS-1:0] = write_word[8*SUM_BITS-1:0];
      low_write_data[LOW_BITS-1:8*SUM_BITS] = write_word[WORD_BITS-1:CHANNELS*SUM_BITS];
      high_write_data[HIGH_BITS-1:0] = write_word[CHANNELS*SUM_BITS-1:8*SUM_BITS];
    end
  end

  dsl_sram_64x256 low_macro (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (low_write_data),
    .read_data  (low_read_data)
  );

  dsl_sram_64x256 high_macro (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (high_write_data),
    .read_data  (high_read_data)
  );

  assign stored_word = {low_read_data[LOW_BITS-1:8*SUM_BITS],
                        high_read_data[HIGH_BITS-1:0],
                        low_read_data[8*SUM_BITS-1:0]};

  // --------------------------------------------------------------------------
  // Read register with forward select
  // --------------------------------------------------------------------------

  // The write register already holds the preceding update's sum when the read
  // register loads, so the select sits here and the add stage has no mux.
  logic [WORD_BITS-1:0] read_word;

  always_ff @(posedge fetch_clk) begin
    read_word <= slot_forward ? write_word : stored_word;
  end

  assign read_data = read_word;

  // The read register drives its side bus for one cycle: the first bank of a
  // readout pair right after it loads, the second bank one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 1'b0;
    end else begin
      read_select <= slot_read & (phase == (BUS_CYCLE != 0));
    end
  end

  // --------------------------------------------------------------------------
  // Saturating add
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] sum_word;
  logic [CHANNELS-1:0]  channel_overflow;

  // Synthesis keeps every overflow as a net of its own, the tap for a later
  // change in the metal layers.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_add
    logic [SUM_BITS-1:0] base_sum;
    logic [15:0]         product;
    logic [SUM_BITS:0]   wide_sum;
    logic                overflow;

    assign base_sum = read_word[channel*SUM_BITS +: SUM_BITS];
    assign product = slot_products[channel*16 +: 16];
    assign wide_sum = {base_sum[SUM_BITS-1], base_sum} + {{(SUM_BITS - 15){product[15]}}, product};
    assign overflow = wide_sum[SUM_BITS] ^ wide_sum[SUM_BITS-1];
    assign channel_overflow[channel] = overflow;

    // Saturate toward the sign of the true sum
    assign sum_word[channel*SUM_BITS +: SUM_BITS] = overflow ? {wide_sum[SUM_BITS], {(SUM_BITS - 1){~wide_sum[SUM_BITS]}}}
                                                             : wide_sum[SUM_BITS-1:0];
  end

  logic [WEIGHT_BITS:0] wide_weight;
  logic                 weight_overflow;

  assign wide_weight = {1'b0, read_word[WORD_BITS-1 -: WEIGHT_BITS]} + {{(WEIGHT_BITS - 8){1'b0}}, slot_weight};
  assign weight_overflow = wide_weight[WEIGHT_BITS];
  assign sum_word[WORD_BITS-1 -: WEIGHT_BITS] = weight_overflow ? '1 : wide_weight[WEIGHT_BITS-1:0];

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------

  always_ff @(posedge write_clk) begin
    write_word    <= sum_word;
    write_address <= slot_address;
  end

  // --------------------------------------------------------------------------
  // Clamp detect
  // --------------------------------------------------------------------------

  // Four overflow nets a flop and the weight carry on its own, the structure
  // that the metal-only change builds from spare cells beside the add stage.
  // The second stage holds the inverse, and neither stage has a reset.
  localparam int CLAMP_GROUPS = CHANNELS / 4;

  logic [CLAMP_GROUPS:0] clamp_hit;
  logic                  clamp_none;

  always_ff @(posedge clk) begin
    for (int group = 0; group < CLAMP_GROUPS; group++) begin
      clamp_hit[group] <= write_enable & |channel_overflow[4*group +: 4];
    end
    clamp_hit[CLAMP_GROUPS] <= write_enable & weight_overflow;
  end

  always_ff @(posedge clk) begin
    clamp_none <= ~|clamp_hit;
  end

  assign clamped = ~clamp_none;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(update_load && input_valid && !phase))
        else $error("bank input register overwritten before its read");
      assert (!(phase && command_read && input_valid))
        else $error("bank readout read met an update read");
      assert (!(!phase && command_clear && write_valid))
        else $error("bank readout clear met an update write");
    end
  end

endmodule
