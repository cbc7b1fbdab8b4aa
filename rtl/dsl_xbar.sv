// ============================================================================
// dsl_xbar.sv : lane-to-bank crossbar and the eight banks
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
  input  logic [LANES*256-1:0] lane_products,
  input  logic                 lane_group,
  input  logic                 lane_mark,

  input  logic [7:0]           cell_read,
  input  logic [7:0]           cell_clear,
  input  logic [5:0]           cell_address,
  output logic [8*376-1:0]     bank_data,
  output logic                 tile_mark
);

  localparam int BANKS = 8;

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

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_slice
    logic [LANES-1:0] hit;
    logic             load;
    logic [5:0]       address;
    logic [8:0]       weight;
    logic [255:0]     products;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_match
      assign hit[lane] = lane_valid[lane] & (lane_bank[lane*3 +: 3] == 3'(bank));
    end

    assign load = |hit;

    // One-hot AND-OR select
    always_comb begin
      address = '0;
      weight = '0;
      products = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        address = address | ({6{hit[lane]}} & lane_addr[lane*6 +: 6]);
        weight = weight | ({9{hit[lane]}} & lane_weight[lane*9 +: 9]);
        products = products | ({256{hit[lane]}} & lane_products[lane*256 +: 256]);
      end
    end

    dsl_bank accumulator (
      .clk             (clk),
      .rst_n           (rst_n),
      .phase           (phase),
      .scan_en         (scan_en),
      .update_load     (load),
      .update_address  (address),
      .update_weight   (weight),
      .update_products (products),
      .cell_read       (cell_read[bank]),
      .cell_clear      (cell_clear[bank]),
      .cell_address    (cell_address),
      .read_data       (bank_data[bank*376 +: 376])
    );

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ($onehot0(hit))
          else $error("two lanes selected one bank in one group");
      end
    end
  end

endmodule
