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
  // closed: acknowledged and its request seen low, and done low again.
  assign start    = rst_n & request & ~launch & ~req_int & ~ack & ~done;
  assign complete = req_int & done;

  // Request pin, sampled at every edge, in reset too
  always_ff @(posedge clk) begin
    request <= reg_req;
  end

  // Handshake flags
  // The register reset clears the launch and the internal request. The
  // acknowledge flag is kept, or set by an access that completes at that
  // edge, for as long as the request stays 1: a request held through the
  // reset that was acknowledged before it is not started again, and one that
  // was not is started after release and acknowledged once. A request low at
  // any edge in reset clears the flag, which also sets it to 0 at power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch  <= 1'b0;
      req_int <= 1'b0;
      ack     <= (ack | complete) & request;
    end else begin
      launch  <= start;

      if (launch) begin
        req_int <= 1'b1;
      end else if (done) begin
        req_int <= 1'b0;
      end

      if (complete) begin
        ack <= 1'b1;
      end else if (!request) begin
        ack <= 1'b0;
      end
    end
  end

  // Held access, no reset
  // The pins have been stable for a full cycle when start is seen, and they
  // stay untouched until the next start, so a register reset in mid-access
  // cannot change what the core samples.
  always_ff @(posedge clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Read data behind the synchronized done
  always_ff @(posedge clk) begin
    if (complete && !held_write) begin
      reg_rdata <= core_rdata;
    end
  end

  // Both terms are flops of clk_reg, so reg_ack falls only after an edge
  assign reg_ack = ack & rst_n;

endmodule
