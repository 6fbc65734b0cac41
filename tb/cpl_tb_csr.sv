// ---------------------------------------------------------------------------
// cpl_tb_csr.sv : register port master
// ---------------------------------------------------------------------------
module cpl_tb_csr
  import cpl_tb_pkg::*;
(
  input  logic        clk_csr,
  input  logic        rst_csr_n,

  output logic        csr_req,
  output logic        csr_write,
  output logic [7:2]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 4000;

  // command from the test program
  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_value;
  logic [31:0] response_data;
  bit          response_completed;
  bit          reset_seen;
  logic [31:0] last_read_data;
  bit          read_seen;
  bit          request_held_in_reset;

  // The master belongs to the register domain, so its own reset ends the
  // access unfinished. The request drops at once, or after the next edge
  // when a test holds it through the reset.
  always @(negedge rst_csr_n) begin
    if (!request_held_in_reset)
      csr_req = 1'b0;
    reset_seen = 1'b1;
  end

  // Outputs change and inputs are sampled 1 ns after the edge, clear of
  // the design's own sampling.
  task automatic step(output bit aborted);
    @(posedge clk_csr);
    #(1ns);
    aborted = !rst_csr_n || reset_seen;
    if (aborted)
      csr_req = 1'b0;
  endtask

  task automatic access();
    bit aborted;
    int waited;

    reset_seen = 1'b0;
    response_completed = 1'b0;
    response_data = '0;

    // request
    step(aborted);
    if (aborted)
      return;
    csr_req = 1'b1;
    csr_write = command_write;
    csr_addr = command_address[7:2];
    csr_wdata = command_value;

    // acknowledge
    waited = 0;
    do begin
      step(aborted);
      if (aborted)
        return;
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        bench::error($sformatf("register access to 0x%02h never acknowledged", command_address));
        return;
      end
    end while (!csr_ack);
    response_data = csr_rdata;
    csr_req = 1'b0;

    // read data held through writes
    if (command_write && read_seen && csr_rdata != last_read_data)
      bench::error($sformatf("csr_rdata changed from %h to %h on a write to 0x%02h", last_read_data,
                             csr_rdata, command_address));
    if (!command_write) begin
      last_read_data = csr_rdata;
      read_seen = 1'b1;
    end

    // release
    waited = 0;
    do begin
      step(aborted);
      if (aborted)
        return;
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        bench::error($sformatf("acknowledge of 0x%02h never released", command_address));
        return;
      end
    end while (csr_ack);
    response_completed = 1'b1;
  endtask

  initial begin
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    command_valid = 1'b0;
    reset_seen = 1'b0;
    read_seen = 1'b0;
    request_held_in_reset = 1'b0;
    forever begin
      wait (command_valid);
      access();
      command_valid = 1'b0;
    end
  end

endmodule
