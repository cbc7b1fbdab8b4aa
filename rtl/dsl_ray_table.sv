// ============================================================================
// dsl_ray_table.sv : ray direction table for ingress and register port
// ============================================================================

module dsl_ray_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,

  // Ingress read, odd cycles only
  input  logic        ingress_read,
  input  logic [9:0]  ingress_column,
  output logic [31:0] ingress_direction,

  // Register access, served in even cycles
  input  logic        table_request,
  input  logic        table_write,
  input  logic [9:0]  table_column,
  input  logic [31:0] table_write_data,
  output logic [31:0] table_read_data,
  output logic        table_done
);

  logic        serve;
  logic        access_q;
  logic [9:0]  column;
  logic        read_enable;
  logic [1:0]  macro_select_q;
  logic [3:0]  macro_enable;
  logic [31:0] macro_data [4];
  logic [31:0] selected_data;

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------
  // A register request is served in an even cycle and is blocked while its
  // done pulse is out, so a request held until done is performed once.
  assign serve = !phase && table_request && !access_q && !table_done;

  assign column = phase ? ingress_column : table_column;

  assign read_enable = phase ? ingress_read : serve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q   <= 1'b0;
      table_done <= 1'b0;
    end else begin
      access_q   <= serve;
      table_done <= access_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < 4; index++) begin : g_macro
    assign macro_enable[index] = read_enable && (column[9:8] == 2'(index));

    dsl_sram_256x32 sram (
      .clk          (clk),
      .enable       (macro_enable[index]),
      .write_enable (!phase && table_write),
      .address      (column[7:0]),
      .write_data   (table_write_data),
      .read_data    (macro_data[index])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (read_enable) begin
      macro_select_q <= column[9:8];
    end
  end

  assign selected_data = macro_data[macro_select_q];

  assign ingress_direction = selected_data;

  always_ff @(posedge clk) begin
    if (access_q) begin
      table_read_data <= selected_data;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!ingress_read || phase)
        else $error("ray table read by the ingress in an even cycle");
    end
  end

endmodule
