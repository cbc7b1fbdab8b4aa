// ============================================================================
// dsl_csr.sv : configuration and status registers, clk_core side
// ============================================================================

module dsl_csr (
  input  logic        clk,
  input  logic        rst_n,

  // Crossing from the clk_reg side
  input  logic        req_int,
  input  logic        held_write,
  input  logic [11:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        core_done,
  output logic [31:0] core_rdata,

  // Status inputs
  input  logic        banks_ready,
  input  logic        readout_busy,
  input  logic [7:0]  bank_clamped,

  // Ray-table access
  output logic        ray_req,
  output logic        ray_write,
  output logic [9:0]  ray_column,
  output logic [31:0] ray_wdata,
  input  logic        ray_done,
  input  logic [31:0] ray_rdata,

  // Configuration
  output logic [3:0]  cell_pitch,
  output logic [15:0] tile_x,
  output logic [15:0] tile_y,
  output logic [63:0] cam_x,
  output logic [63:0] cam_y
);

  localparam logic [23:0] ID_PREFIX = 24'h44534C;

  logic        request;
  logic        active;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        ray_window;
  logic        start;
  logic        finish;
  logic [31:0] read_value;
  logic [31:0] tile_origin;
  logic [31:0] cam_origin [4];
  logic [7:0]  revision;
  logic        saturated;
  logic        saturated_clear;

  // Request from the clk_reg side
  dsl_sync u_request_sync (
    .clk (clk),
    .d   (req_int),
    .q   (request)
  );

  // Access sequencing
  assign ray_window = (access_addr[11:10] == 2'b01);
  assign start      = request & ~active & ~core_done;
  assign finish     = rst_n & active & (~ray_window | ray_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // Held fields are stable while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // Done follows the request, not the core reset
  // A core reset must not drop done under the clk_reg side, which may be
  // sampling core_rdata at that moment. An access completed before the reset
  // is therefore acknowledged once and never repeated.
  always_ff @(posedge clk) begin
    if (!request) begin
      core_done <= 1'b0;
    end else if (finish) begin
      core_done <= 1'b1;
    end
  end

  // Ray-table request, held until ray_done
  assign ray_req    = active & ray_window;
  assign ray_write  = access_write;
  assign ray_column = access_addr[9:0];
  assign ray_wdata  = access_wdata;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_pitch    <= 4'd8;
      tile_origin   <= '0;
      cam_origin[0] <= '0;
      cam_origin[1] <= '0;
      cam_origin[2] <= '0;
      cam_origin[3] <= '0;
    end else if (finish && access_write) begin
      case (access_addr)
        12'h002 : cell_pitch    <= access_wdata[3:0];
        12'h003 : tile_origin   <= access_wdata;
        12'h004 : cam_origin[0] <= access_wdata;
        12'h005 : cam_origin[1] <= access_wdata;
        12'h006 : cam_origin[2] <= access_wdata;
        12'h007 : cam_origin[3] <= access_wdata;
        default : ;
      endcase
    end
  end

  // Saturation flag
  // A clamp at the clear's own edge wins and the flag stays 1.
  assign saturated_clear = finish & access_write & (access_addr == 12'h001) & access_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (saturated & ~saturated_clear) | (|bank_clamped);
    end
  end

  // Revision field of ID
  dsl_revision u_revision (
    .revision (revision)
  );

  // Read multiplexer
  always_comb begin
    case (access_addr)
      12'h000 : read_value = {ID_PREFIX, revision};
      12'h001 : read_value = {29'd0, saturated, readout_busy, banks_ready};
      12'h002 : read_value = {28'd0, cell_pitch};
      12'h003 : read_value = tile_origin;
      12'h004 : read_value = cam_origin[0];
      12'h005 : read_value = cam_origin[1];
      12'h006 : read_value = cam_origin[2];
      12'h007 : read_value = cam_origin[3];
      default : read_value = ray_window ? ray_rdata : 32'd0;
    endcase
  end

  // Read data, held while done is high
  always_ff @(posedge clk) begin
    if (finish && !access_write) begin
      core_rdata <= read_value;
    end
  end

  // Configuration outputs
  assign tile_x = tile_origin[15:0];
  assign tile_y = tile_origin[31:16];

  always_comb begin
    for (int camera = 0; camera < 4; camera++) begin
      cam_x[16*camera +: 16] = cam_origin[camera][15:0];
      cam_y[16*camera +: 16] = cam_origin[camera][31:16];
    end
  end

endmodule
