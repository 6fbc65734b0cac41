// ---------------------------------------------------------------------------
// cpl_tb_slice_unit.sv : one slice checked at its own ports
// ---------------------------------------------------------------------------
module cpl_tb_slice_unit
  import cpl_tb_pkg::*;
(
  input  logic clk_core
);

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Slice
  // ===========================================================================

  logic         rst_n;
  logic         wr_valid;
  logic [6:0]   wr_row;
  logic [63:0]  wr_be;
  logic [511:0] wr_data;
  logic         rd_valid;
  logic [6:0]   rd_row;
  logic [3:0]   rd_rot;
  logic         ret_valid;
  logic [511:0] ret_data;
  logic [1:0]   scan_out;

  // The slice is held in reset until a test runs it. The slice reset run
  // checks every slice's rst_n against the core reset, and this one must
  // then show no change.
  initial begin
    rst_n = 1'b0;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    wr_row = '0;
    wr_be = '0;
    wr_data = '0;
    rd_row = '0;
    rd_rot = '0;
  end

  cpl_slice u_slice (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .wr_valid  (wr_valid),
    .wr_row    (wr_row),
    .wr_be     (wr_be),
    .wr_data   (wr_data),
    .rd_valid  (rd_valid),
    .rd_row    (rd_row),
    .rd_rot    (rd_rot),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Reference model
  // ===========================================================================

  logic [511:0] memory [128];

  bit           checking;
  bit           write_waiting;
  logic [6:0]   write_row;
  logic [63:0]  write_be;
  logic [511:0] write_data;
  bit           read_waiting;
  logic [6:0]   read_row;
  logic [3:0]   read_rot;
  bit           line_waiting;
  logic [511:0] line_data;
  logic         expect_valid;
  logic [511:0] expect_data;

  longint       returns;
  longint       bypassed;
  longint       resets;
  longint       refused;

  initial begin
    checking = 1'b0;
    write_waiting = 1'b0;
    read_waiting = 1'b0;
    line_waiting = 1'b0;
    expect_valid = 1'b0;
    expect_data = '0;
    returns = 0;
    bypassed = 0;
    resets = 0;
    refused = 0;
  end

  function automatic logic [511:0] byte_mask(logic [63:0] enables);
    logic [511:0] mask;
    for (int n = 0; n < 64; n++)
      mask[8*n +: 8] = {8{enables[n]}};
    return mask;
  endfunction

  // Lane j carries DW (j - rot) mod 16 of the line.
  function automatic logic [511:0] rotate(logic [511:0] line, logic [3:0] rot);
    logic [511:0] lanes;
    for (int j = 0; j < 16; j++)
      lanes[32*j +: 32] = line[32*((j - int'(rot)) & 15) +: 32];
    return lanes;
  endfunction

  // Outputs are compared as they stand before each edge, against what the
  // model expected after the previous one. A write sampled at edge t is
  // committed at t+1 before a read sampled at t reads the row, which gives
  // the same-edge bypass. A write sampled before the first reset edge is
  // still committed, and nothing sampled while rst_n is low is taken.
  always @(posedge clk_core) begin
    if (checking) begin
      if (ret_valid !== expect_valid)
        bench::error($sformatf("slice unit: ret_valid %b, expected %b", ret_valid, expect_valid));
      else if (ret_data !== expect_data)
        bench::error($sformatf("slice unit: ret_data differs from the model with ret_valid %b",
                               ret_valid));
    end

    // write commit
    if (write_waiting)
      memory[write_row] = (memory[write_row] & ~byte_mask(write_be)) | (write_data & byte_mask(write_be));
    write_waiting = 1'b0;

    // return register
    expect_valid = rst_n && line_waiting;
    expect_data = expect_valid ? line_data : '0;
    if (expect_valid)
      returns++;

    // row read
    line_waiting = rst_n && read_waiting;
    if (line_waiting)
      line_data = rotate(memory[read_row], read_rot);
    read_waiting = 1'b0;

    // input registers
    if (rst_n && wr_valid) begin
      write_waiting = 1'b1;
      write_row = wr_row;
      write_be = wr_be;
      write_data = wr_data;
    end
    if (rst_n && rd_valid) begin
      read_waiting = 1'b1;
      read_row = rd_row;
      read_rot = rd_rot;
      if (wr_valid && wr_row == rd_row && wr_be != '0)
        bypassed++;
    end
    if (!rst_n && (rd_valid || wr_valid))
      refused++;
    if (!rst_n)
      checking = 1'b1;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int unsigned random_state;

  initial random_state = 32'h5eed_51ce;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] line;
    for (int word = 0; word < 16; word++)
      line[32*word +: 32] = next_random();
    return line;
  endfunction

  // Half the rows come from a set of four, so reads and writes meet on a row
  // at the same edge and on neighbouring edges.
  function automatic logic [6:0] random_row();
    return (pick(0, 1) == 0) ? 7'(pick(0, 3) * 37) : 7'(pick(0, 127));
  endfunction

  function automatic logic [63:0] random_enables();
    case (pick(0, 5))
      0:       return '1;
      1:       return '0;
      2:       return {next_random(), next_random()} & {next_random(), next_random()};
      default: return {next_random(), next_random()};
    endcase
  endfunction

  // Inputs change 100 ps after the edge, as the top's wires deliver them.
  // A change in the edge's own time step would race the gated clocks of the
  // slice's input registers.
  task automatic next_edge();
    @(posedge clk_core);
    #(100ps);
  endtask

  task automatic present(bit write, bit read);
    wr_valid = write;
    wr_row = random_row();
    wr_be = random_enables();
    wr_data = random_data();
    rd_valid = read;
    rd_row = random_row();
    rd_rot = 4'(pick(0, 15));
  endtask

  // Every row written whole, then mixed traffic with resets of one to six
  // edges. A read and a write are presented at every edge of a reset, the
  // last one included.
  task automatic run(int cycles);
    next_edge();
    rst_n = 1'b0;
    repeat (3)
      next_edge();
    rst_n = 1'b1;

    for (int row = 0; row < 128; row++) begin
      next_edge();
      wr_valid = 1'b1;
      wr_row = 7'(row);
      wr_be = '1;
      wr_data = random_data();
      rd_valid = 1'b0;
    end

    for (int step = 0; step < cycles; step++) begin
      next_edge();
      if (rst_n && pick(0, 199) == 0) begin
        rst_n = 1'b0;
        resets++;
        present(1'b1, 1'b1);
        repeat (pick(1, 6) - 1) begin
          next_edge();
          present(1'b1, 1'b1);
        end
        next_edge();
        rst_n = 1'b1;
      end
      present(pick(0, 9) < 4, pick(0, 9) < 6);
    end

    next_edge();
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    repeat (4)
      next_edge();

    $display("slice unit: %0d lines returned, %0d same-edge bypasses, %0d resets, %0d edges refused in reset",
             returns, bypassed, resets, refused);
    if (resets < 8 || bypassed < 20)
      bench::error("slice unit: too few resets or same-edge bypasses");
  endtask

endmodule
