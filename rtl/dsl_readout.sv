// ============================================================================
// dsl_readout.sv : tile readout, bank clear and BEV stream
// ============================================================================

module dsl_readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             phase,
  input  logic             scan_en,

  input  logic             tile_mark,
  input  logic             west_valid,
  input  logic [375:0]     west_word,
  input  logic             east_valid,
  input  logic [375:0]     east_word,
  output logic [7:0]       cell_read,
  output logic [7:0]       cell_clear,
  output logic [5:0]       cell_address,

  output logic             bev_tvalid,
  input  logic             bev_tready,
  output logic [127:0]     bev_tdata,
  output logic [8:0]       bev_tuser,
  output logic             bev_tlast,

  output logic             readout_busy,
  output logic             banks_ready
);

  localparam int WORD_BITS = 376;
  localparam int FIFO_DEPTH = 22;
  localparam int CREDITS = FIFO_DEPTH + 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // --------------------------------------------------------------------------
  // Bank clear after reset
  // --------------------------------------------------------------------------

  // The banks apply each command one edge after it leaves here, so READY
  // follows the end of the sweep by one cycle.
  logic wiping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wiping <= 1'b1;
    end else if (cell_address == 6'd63) begin
      wiping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_ready <= 1'b0;
    end else begin
      banks_ready <= ~wiping;
    end
  end

  // --------------------------------------------------------------------------
  // Tile sequencer
  // --------------------------------------------------------------------------

  // The mark leaves the crossbar at the read edge of slot 15's group. A pair
  // is issued in a read cycle, one cycle ahead of the banks, so the first read
  // follows that group's write.
  logic                   mark_seen;
  logic                   reading;
  logic [7:0]             pair;
  logic                   last_issued;
  logic                   last_cleared;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic                   handshake;

  assign issue = phase & reading & (credits >= CREDIT_BITS'(2));
  assign handshake = bev_tvalid & bev_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_seen <= 1'b0;
    end else begin
      mark_seen <= phase & tile_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pair <= '0;
      last_issued <= 1'b0;
    end else if (mark_seen) begin
      reading <= 1'b1;
      pair <= '0;
      last_issued <= 1'b0;
    end else if (issue) begin
      reading <= (pair != 8'd255);
      pair <= pair + 1'b1;
      last_issued <= (pair == 8'd255);
    end else if (last_cleared) begin
      last_issued <= 1'b0;
    end
  end

  // Set in the cycle in which the banks write the last clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_cleared <= 1'b0;
    end else begin
      last_cleared <= last_issued & (|cell_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits - (issue ? CREDIT_BITS'(2) : '0) + CREDIT_BITS'(handshake);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_busy <= 1'b0;
    end else if (tile_mark) begin
      readout_busy <= 1'b1;
    end else if (last_cleared) begin
      readout_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Bank commands
  // --------------------------------------------------------------------------

  // The banks read a pair in an odd cycle and clear it in the following even
  // cycle. Their command copies reset to a clear of address 0, so the sweep
  // after reset starts here at address 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_read <= '0;
      cell_clear <= '1;
      cell_address <= 6'd1;
    end else if (wiping) begin
      cell_clear <= (cell_address == 6'd63) ? '0 : '1;
      cell_address <= cell_address + 1'b1;
    end else begin
      cell_read <= issue ? (8'b0000_0011 << {pair[1:0], 1'b0}) : '0;
      cell_clear <= cell_read;
      if (issue) begin
        cell_address <= pair[7:2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Readout bus
  // --------------------------------------------------------------------------

  // The side buses carry one cell a cycle between them, each cell of a pair in turn
  logic                 bus_load;
  logic                 bus_valid;
  logic                 bus_clk;
  logic [WORD_BITS-1:0] bus_word;

  assign bus_load = west_valid | east_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= bus_load;
    end
  end

  dsl_clock_gate bus_gate (
    .clk       (clk),
    .enable    (bus_load),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_word <= west_valid ? west_word : east_word;
  end

  // --------------------------------------------------------------------------
  // Dividers and output FIFO
  // --------------------------------------------------------------------------

  logic         quotient_valid;
  logic [127:0] quotient_data;
  logic         fifo_valid;
  logic         fifo_take;
  logic [127:0] fifo_data;

  dsl_divider divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bus_valid),
    .in_sums   (bus_word[351:0]),
    .in_weight (bus_word[375:352]),
    .out_valid (quotient_valid),
    .out_data  (quotient_data)
  );

  dsl_bev_fifo #(
    .WIDTH (128),
    .DEPTH (FIFO_DEPTH),
    .HOLD  (1)
  ) fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (quotient_valid),
    .write_data  (quotient_data),
    .read_valid  (fifo_valid),
    .read_take   (fifo_take),
    .read_data   (fifo_data)
  );

  // --------------------------------------------------------------------------
  // BEV output register
  // --------------------------------------------------------------------------

  logic       output_valid;
  logic [8:0] next_cell;
  logic       output_clk;

  assign fifo_take = fifo_valid & (~output_valid | bev_tready);

  // bev_tlast is a control output, so it sits on the ungated clock with a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      next_cell <= '0;
      bev_tlast <= 1'b0;
    end else begin
      output_valid <= fifo_take | (output_valid & ~bev_tready);
      next_cell <= next_cell + 9'(fifo_take);
      if (fifo_take) begin
        bev_tlast <= &next_cell;
      end
    end
  end

  dsl_clock_gate output_gate (
    .clk       (clk),
    .enable    (fifo_take),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    bev_tdata <= fifo_data;
    bev_tuser <= next_cell;
  end

  assign bev_tvalid = output_valid & rst_n;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tile_mark && reading))
        else $error("tile mark arrived during a readout");
      assert (!(west_valid && east_valid))
        else $error("both side buses valid in one cycle");
    end
  end

endmodule
