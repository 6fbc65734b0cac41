// ---------------------------------------------------------------------------
// cpl_slice.sv : one memory slice of eight SRAMs
// ---------------------------------------------------------------------------
module cpl_slice (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [6:0]   wr_row,
  input  logic [63:0]  wr_be,
  input  logic [511:0] wr_data,

  input  logic         rd_valid,
  input  logic [6:0]   rd_row,
  input  logic [3:0]   rd_rot,

  output logic         ret_valid,
  output logic [511:0] ret_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  // ===========================================================================
  // Input registers
  // ===========================================================================

  logic         write_valid;
  logic [6:0]   write_row;
  logic [63:0]  write_be;
  logic [511:0] write_data;
  logic         write_clk;

  logic         read_valid;
  logic [6:0]   read_row;
  logic [3:0]   read_rot;

  // Control
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      read_valid  <= rd_valid;
    end
  end

  // Write line
  cpl_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row  <= wr_row;
    write_be   <= wr_be;
    write_data <= wr_data;
  end

  // Read command
  always_ff @(posedge clk_core) begin
    read_row <= rd_row;
    read_rot <= rd_rot;
  end

  // ===========================================================================
  // SRAM array
  // ===========================================================================

  logic [511:0] stored_line;

  for (genvar sram = 0; sram < 8; sram++) begin : g_sram
    logic [63:0] mask;

    for (genvar word_byte = 0; word_byte < 8; word_byte++) begin : g_mask
      assign mask[8*word_byte +: 8] = {8{write_be[8*sram + word_byte]}};
    end

    cpl_sram_128x64 u_sram (
      .clk_core (clk_core),
      .rd_en    (read_valid),
      .rd_addr  (read_row),
      .rd_data  (stored_line[64*sram +: 64]),
      .wr_en    (write_valid),
      .wr_addr  (write_row),
      .wr_data  (write_data[64*sram +: 64]),
      .wr_mask  (mask)
    );
  end

  // ===========================================================================
  // Read stage
  // ===========================================================================

  logic         line_valid;
  logic [3:0]   line_rot;
  logic         collision;
  logic         hold_hit;
  logic [63:0]  hold_be;
  logic [511:0] hold_data;
  logic         hold_clk;

  // Same-row write at the read edge
  assign collision = write_valid && read_valid && write_row == read_row;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      hold_hit   <= 1'b0;
    end else begin
      line_valid <= read_valid;
      hold_hit   <= collision;
    end
  end

  always_ff @(posedge clk_core) begin
    line_rot <= read_rot;
  end

  // The SRAMs return X on the bits that a same-row write commits at the read
  // edge, so that write is held here and its enabled bytes replace them.
  cpl_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (collision),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_be   <= write_be;
    hold_data <= write_data;
  end

  // ===========================================================================
  // Bypass and rotation
  // ===========================================================================

  logic [511:0] merged_line;
  logic [511:0] rotate_stage_1;
  logic [511:0] rotate_stage_2;
  logic [511:0] rotate_stage_3;
  logic [511:0] rotate_stage_4;

  // Write-first bypass
  for (genvar line_byte = 0; line_byte < 64; line_byte++) begin : g_bypass
    assign merged_line[8*line_byte +: 8] = (hold_hit && hold_be[line_byte])
                                         ? hold_data[8*line_byte +: 8]
                                         : stored_line[8*line_byte +: 8];
  end

  // Rotation toward higher DW lanes
  assign rotate_stage_1 = line_rot[0] ? {merged_line[479:0],    merged_line[511:480]}    : merged_line;
  assign rotate_stage_2 = line_rot[1] ? {rotate_stage_1[447:0], rotate_stage_1[511:448]} : rotate_stage_1;
  assign rotate_stage_3 = line_rot[2] ? {rotate_stage_2[383:0], rotate_stage_2[511:384]} : rotate_stage_2;
  assign rotate_stage_4 = line_rot[3] ? {rotate_stage_3[255:0], rotate_stage_3[511:256]} : rotate_stage_3;

  // ===========================================================================
  // Return register
  // ===========================================================================

  logic return_load;
  logic return_enable;
  logic return_clk;

  // The top merges the slices by OR, so the data register loads zero in the
  // cycle after a line and in reset. The reset term drops a line that is in
  // flight when reset asserts, and an unknown line_valid at power-up.
  assign return_load   = line_valid && rst_n;
  assign return_enable = line_valid || ret_valid || !rst_n;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= line_valid;
    end
  end

  cpl_clock_gate u_return_gate (
    .clk         (clk_core),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_data <= return_load ? rotate_stage_4 : 512'd0;
  end

  // Zero rule
  // The top merges the eight return buses by OR, so an idle return bus must
  // be all zeros. rst_n comes from the top's synchronizer and is unknown
  // until that reset reaches it, so simulation checks from the first reset
  // on. Synthesis reads the unguarded form that the slice was laid out
  // from, because any change here remaps the whole netlist.
`ifdef SYNTHESIS
  always_ff @(posedge clk_core) begin
    if (rst_n && !ret_valid) begin
      assert (ret_data == 512'd0);
    end
  end
`else
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && !ret_valid) begin
      assert (ret_data == 512'd0);
    end
  end
`endif

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
