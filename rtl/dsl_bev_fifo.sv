// ============================================================================
// dsl_bev_fifo.sv : output FIFO for BEV cells
// ============================================================================

module dsl_bev_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 22,
  parameter int HOLD  = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             read_valid,
  input  logic             read_take,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Pointers and fill level
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [HOLD-1:0]         written;
  logic [COUNT_BITS-1:0]   readable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_take) begin
      read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  // An entry becomes readable HOLD cycles after its write; this delay sets the
  // first beat of a tile exactly and costs no data flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= (written << 1) | HOLD'(write_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readable <= '0;
    end else begin
      readable <= readable + COUNT_BITS'(written[HOLD-1]) - COUNT_BITS'(read_take);
    end
  end

  assign read_valid = (readable != '0);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [DEPTH*WIDTH-1:0] entries;

  for (genvar index = 0; index < DEPTH; index++) begin : slot
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    dsl_clock_gate gate (
      .clk       (clk),
      .enable    (write_valid & (write_pointer == POINTER_BITS'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[index*WIDTH +: WIDTH] = entry;
  end

  // Head select
  always_comb begin
    read_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        read_data = entries[index*WIDTH +: WIDTH];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_take && !read_valid))
        else $error("BEV FIFO read while empty");
    end
  end

endmodule
