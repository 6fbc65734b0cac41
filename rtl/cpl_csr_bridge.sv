// ---------------------------------------------------------------------------
// cpl_csr_bridge.sv : register port handshake across clock domains
// ---------------------------------------------------------------------------
module cpl_csr_bridge (
  input  logic        clk_csr,
  input  logic        rst_csr_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        port_open,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:2]  csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:2]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // ===========================================================================
  // Register clock domain
  // ===========================================================================

  logic        request;
  logic        ack_held;
  logic        ack_sync;
  logic        core_ack;
  logic        start;
  logic        done;
  logic        hold_write;
  logic [7:2]  hold_addr;
  logic [15:0] hold_wdata;
  logic        hold_clk;
  logic        rdata_clk;
  logic [31:0] read_hold;

  // Start and finish
  // port_open falls with the reset input, two edges before this logic
  // takes the reset, so no access starts that would then go unacknowledged.
  assign start = csr_req & ~request & ~ack_held & port_open;
  assign done  = request & ack_sync & ~ack_held;

  // Access holding registers
  // These have no reset, so a register reset in mid-access cannot change
  // the address or data that the core may be using at that moment. No field
  // is wider than 16 bits, so the upper write data is not held.
  cpl_clock_gate u_hold_gate (
    .clk         (clk_csr),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= csr_write;
    hold_addr  <= csr_addr;
    hold_wdata <= csr_wdata[15:0];
  end

  // Request
  // A register reset holds the request low for at least two register cycles,
  // which the core, at ten times the rate, sees before any new request.
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_held && !csr_req) begin
      request <= 1'b0;
    end
  end

  // Acknowledge
  cpl_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk_csr),
    .rst_n    (rst_csr_n),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // The port acknowledge stays high until the core has dropped its own, so a
  // new request never meets the tail of the previous handshake.
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      ack_held <= 1'b0;
    end else if (done) begin
      ack_held <= 1'b1;
    end else if (!request && !ack_sync) begin
      ack_held <= 1'b0;
    end
  end

  assign csr_ack = ack_held & port_open;

  // Read data capture
  // A read cut by a register reset ends without csr_ack, so its data is not
  // taken either.
  cpl_clock_gate u_rdata_gate (
    .clk         (clk_csr),
    .enable      (done & ~hold_write & port_open),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    csr_rdata <= read_hold;
  end

  // ===========================================================================
  // Core clock domain
  // ===========================================================================

  logic request_sync;
  logic read_clk;

  // Core side of the handshake
  // These flops are not reset by the core, so that a core reset neither
  // repeats nor drops an access. The acknowledge cannot rise while the core
  // is in reset, and it falls with the request, so a register reset returns
  // this side to idle as well.
  cpl_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk_core) begin
    core_ack <= request_sync & (core_ack | rst_core_n);
  end

  assign acc_valid = request_sync & ~core_ack & rst_core_n;
  assign acc_write = hold_write;
  assign acc_addr  = hold_addr;
  assign acc_wdata = hold_wdata;

  // Read data hold
  cpl_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= acc_rdata;
  end

endmodule
