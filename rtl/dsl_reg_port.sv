// ============================================================================
// dsl_reg_port.sv : register port handshake, clk_reg side
// ============================================================================

module dsl_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core side
  output logic        req_int,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  logic request;
  logic launch;
  logic ack;
  logic owner;
  logic done;
  logic start;
  logic complete;

  // Done from the core
  dsl_sync u_done_sync (
    .clk (clk),
    .d   (core_done),
    .q   (done)
  );

  // A new access starts only out of reset and when the previous one is fully
  // closed: acknowledged and its request seen low, and done low again. The
  // pin must still be 1 at the edge that loads the held fields.
  // A completing access answers only the request that started it, which the
  // pin has kept at 1 at every edge since.
  assign start    = rst_n & reg_req & request & ~launch & ~req_int & ~ack & ~done;
  assign complete = req_int & done & owner & reg_req;

  // Request pin, sampled at every edge, in reset too
  always_ff @(posedge clk) begin
    request <= reg_req;
  end

  // Owner of the access in flight
  // Set by a start and cleared at any edge at which the pin is 0, in reset
  // too, so a request raised after an abandoned access never takes that
  // access's done as its own.
  always_ff @(posedge clk) begin
    owner <= (owner | start) & reg_req;
  end

  // Acknowledge flag
  // It is set by a completing access and kept only while the request pin is
  // 1 at the edge, in reset too. An acknowledged request held through a
  // register reset is therefore not started again, an access whose request
  // has fallen is never acknowledged, and a request low at any edge clears
  // the flag, also at power-up.
  always_ff @(posedge clk) begin
    ack <= (ack | complete) & reg_req;
  end

  // Handshake flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch  <= 1'b0;
      req_int <= 1'b0;
    end else begin
      launch  <= start;

      if (launch) begin
        req_int <= 1'b1;
      end else if (done) begin
        req_int <= 1'b0;
      end
    end
  end

  // Held access, no reset
  // The pins are stable while reg_req is 1, and the held fields stay
  // untouched until the next start, so a register reset in mid-access cannot
  // change what the core samples.
  always_ff @(posedge clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Read data behind the synchronized done, for an acknowledged read only
  always_ff @(posedge clk) begin
    if (complete && !held_write) begin
      reg_rdata <= core_rdata;
    end
  end

  // Both terms are flops of clk_reg, so reg_ack falls only after an edge
  assign reg_ack = ack & rst_n;

endmodule
