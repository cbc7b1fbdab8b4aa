// ============================================================================
// dsl_xbar.sv : lane-to-bank crossbar, banks and side read buses
// ============================================================================

module dsl_xbar #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phase,
  input  logic                 scan_en,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES*3-1:0]   lane_bank,
  input  logic [LANES*6-1:0]   lane_addr,
  input  logic [LANES*9-1:0]   lane_weight,
  input  logic                 lane_group,
  input  logic                 lane_mark,
  input  logic [127:0]         lane_features,

  input  logic [7:0]           cell_read,
  input  logic [7:0]           cell_clear,
  input  logic [5:0]           cell_address,
  output logic                 west_valid,
  output logic [375:0]         west_word,
  output logic                 east_valid,
  output logic [375:0]         east_word,
  output logic                 tile_mark,
  output logic [7:0]           bank_clamped
);

  localparam int BANKS = 8;
  localparam int SIDES = 2;
  localparam int SIDE_BANKS = BANKS / SIDES;
  localparam int WORD_BITS = 376;

  // --------------------------------------------------------------------------
  // Tile mark
  // --------------------------------------------------------------------------

  // The mark is held like a bank input register, so it leaves at the read edge of its group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_mark <= 1'b0;
    end else if (lane_group & lane_mark) begin
      tile_mark <= 1'b1;
    end else if (phase) begin
      tile_mark <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Lane select and banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]           read_select;
  logic [BANKS*WORD_BITS-1:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_slice
    logic [LANES-1:0] hit;
    logic             load;
    logic [5:0]       address;
    logic [8:0]       weight;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_match
      assign hit[lane] = lane_valid[lane] & (lane_bank[lane*3 +: 3] == 3'(bank));
    end

    assign load = |hit;

    // One-hot AND-OR select
    always_comb begin
      address = '0;
      weight = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        address = address | ({6{hit[lane]}} & lane_addr[lane*6 +: 6]);
        weight = weight | ({9{hit[lane]}} & lane_weight[lane*9 +: 9]);
      end
    end

    // Banks 2k and 2k+1 form a readout pair; the even one drives its bus first
    dsl_bank #(
      .BUS_CYCLE (bank % 2)
    ) accumulator (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .phase           (phase),
      .update_load     (load),
      .update_address  (address),
      .update_weight   (weight),
      .update_features (lane_features),
      .cell_read       (cell_read[bank]),
      .cell_clear      (cell_clear[bank]),
      .cell_address    (cell_address),
      .read_data       (read_data[bank*WORD_BITS +: WORD_BITS]),
      .read_select     (read_select[bank]),
      .clamped         (bank_clamped[bank])
    );

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((hit & (hit - 1'b1)) == '0)
          else $error("two lanes selected one bank in one group");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Side read buses
  // --------------------------------------------------------------------------

  // Banks 0..3 feed the west bus and banks 4..7 the east bus. Each bus is
  // registered once beside its banks, so only two words cross to the readout.
  logic [SIDES-1:0]     side_valid;
  logic [WORD_BITS-1:0] side_word [SIDES];

  for (genvar side = 0; side < SIDES; side++) begin : side_bus
    logic [SIDE_BANKS-1:0] select;
    logic                  load;
    logic                  bus_valid;
    logic                  bus_clk;
    logic [WORD_BITS-1:0]  bus_data;
    logic [WORD_BITS-1:0]  bus_word;

    assign select = read_select[side*SIDE_BANKS +: SIDE_BANKS];
    assign load = |select;

    // One-hot AND-OR select
    always_comb begin
      bus_data = '0;
      for (int bank = 0; bank < SIDE_BANKS; bank++) begin
        bus_data = bus_data | ({WORD_BITS{select[bank]}} & read_data[(side*SIDE_BANKS+bank)*WORD_BITS +: WORD_BITS]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bus_valid <= 1'b0;
      end else begin
        bus_valid <= load;
      end
    end

    dsl_clock_gate bus_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_word <= bus_data;
    end

    assign side_valid[side] = bus_valid;
    assign side_word[side] = bus_word;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((select & (select - 1'b1)) == '0)
          else $error("two banks drove one side bus");
      end
    end
  end

  assign west_valid = side_valid[0];
  assign west_word = side_word[0];
  assign east_valid = side_valid[1];
  assign east_word = side_word[1];

endmodule
