// ---------------------------------------------------------------------------
// cpl_tb_checker.sv : completion stream decoder and checker
// ---------------------------------------------------------------------------
module cpl_tb_checker
  import cpl_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  longint       cycle,

  input  logic         cpl_valid,
  input  logic         cpl_sop,
  input  logic         cpl_eop,
  input  logic [15:0]  cpl_keep,
  input  logic [511:0] cpl_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // open TLP
  bit     in_tlp;
  bit     tlp_known;
  int     tlp_tag;
  int     tlp_length;
  int     tlp_beats;
  int     tlp_beat;
  int     tlp_offset;
  int     tlp_lines;
  logic [4095:0] payload_bytes;

  // statistics
  longint beats;
  longint tlps;
  longint interleaves;
  longint cut_tlps;
  longint finished_reads;
  int     previous_tag;
  bit     previous_unfinished;
  bit     reset_handled;

  // gaps in the stream
  bit     gap_check;
  bit     spare_slot;
  longint gaps;

  // TLP starts, kept while a test asks
  bit     record_starts;
  int     start_tags [$];
  longint start_cycles [$];
  int     start_lengths [$];
  longint start_accepts [$];

  initial begin
    in_tlp = 1'b0;
    tlp_known = 1'b0;
    beats = 0;
    tlps = 0;
    interleaves = 0;
    cut_tlps = 0;
    finished_reads = 0;
    previous_tag = -1;
    previous_unfinished = 1'b0;
    reset_handled = 1'b0;
    gap_check = 1'b0;
    spare_slot = 1'b0;
    gaps = 0;
    record_starts = 1'b0;
  end

  function automatic void clear_starts();
    start_tags.delete();
    start_cycles.delete();
    start_lengths.delete();
    start_accepts.delete();
  endfunction

  // A completion may belong to either read of a shared tag, and its header
  // tells which.
  function automatic bit header_matches(read_record record, int tag, int length);
    logic [95:0] header;
    bit          split;
    split = (record.candidates[0] &&
             bench::completion_length(record, record.mps_current, record.rcb_current) == length) ||
            (record.candidates[1] &&
             bench::completion_length(record, record.mps_previous, record.rcb_previous) == length);
    header = bench::record_header(record, tag, length, bench::completer_id);
    if (header != cpl_data[95:0] && bench::completer_window)
      header = bench::record_header(record, tag, length, bench::previous_completer_id);
    return split && header == cpl_data[95:0];
  endfunction

  // ===========================================================================
  // Header
  // ===========================================================================

  function automatic void start_tlp();
    logic [31:0] dw0;
    logic [31:0] dw2;
    logic [95:0] expected;
    read_record  record;
    int          tag;
    int          length_current;
    int          length_previous;
    bit [1:0]    matched;

    dw0 = cpl_data[31:0];
    dw2 = cpl_data[95:64];
    tag = int'({dw0[23], dw0[19], dw2[15:8]});
    tlp_length = (dw0[9:0] == 0) ? 1024 : int'(dw0[9:0]);
    tlp_beats = (3 + tlp_length + 15) / 16;
    tlp_beat = 0;
    tlp_tag = tag;
    tlp_known = 1'b0;
    in_tlp = 1'b1;
    spare_slot = 1'b0;
    tlps++;
    bench::completions_received++;

    if (previous_unfinished && previous_tag != tag)
      interleaves++;
    if (record_starts) begin
      start_tags.push_back(tag);
      start_cycles.push_back(cycle);
      start_lengths.push_back(tlp_length);
      start_accepts.push_back(bench::reads[tag].active ? bench::reads[tag].accept_cycle : -1);
    end

    if (!bench::reads[tag].active) begin
      bench::error($sformatf("completion for tag %0d, which has no outstanding read (header %h)",
                             tag, cpl_data[95:0]));
      return;
    end
    if (bench::shared_reads[tag].active &&
        !header_matches(bench::reads[tag], tag, tlp_length) &&
        header_matches(bench::shared_reads[tag], tag, tlp_length))
      bench::swap_shared(tag);
    record = bench::reads[tag];

    // split point
    length_current = bench::completion_length(record, record.mps_current, record.rcb_current);
    length_previous = bench::completion_length(record, record.mps_previous, record.rcb_previous);
    matched = 2'b00;
    if (record.candidates[0] && length_current == tlp_length)
      matched[0] = 1'b1;
    if (record.candidates[1] && length_previous == tlp_length)
      matched[1] = 1'b1;
    if (matched == 2'b00) begin
      bench::error($sformatf("tag %0d completion %0d at 0x%h: %0d DW, not %0d (MPS %0d, RCB %0d, %0d DW at 0x%h)",
                             tag, record.completions, record.start + 4 * record.done, tlp_length,
                             length_current, record.mps_current, record.rcb_current, record.length,
                             record.start));
      return;
    end
    bench::reads[tag].candidates = matched;

    // header fields
    expected = bench::completion_header(tag, tlp_length, bench::completer_id);
    if (expected != cpl_data[95:0] && bench::completer_window)
      expected = bench::completion_header(tag, tlp_length, bench::previous_completer_id);
    if (expected != cpl_data[95:0])
      bench::error($sformatf("tag %0d completion %0d header DW0..2 %h %h %h, expected %h %h %h",
                             tag, record.completions, cpl_data[31:0], cpl_data[63:32], cpl_data[95:64],
                             expected[31:0], expected[63:32], expected[95:64]));

    tlp_known = 1'b1;
    tlp_offset = 4 * record.done;
    tlp_lines = ((record.start + tlp_offset) % 64 + 4 * tlp_length + 63) / 64;
    if (record.first_beat_cycle < 0)
      bench::reads[tag].first_beat_cycle = cycle;
  endfunction

  // ===========================================================================
  // Beat lanes
  // ===========================================================================

  function automatic void check_beat();
    logic [15:0] keep_expected;

    for (int lane = 0; lane < 16; lane++) begin
      int slot;
      int payload;
      slot = 16 * tlp_beat + lane;
      payload = slot - 3;
      keep_expected[lane] = (slot < 3 + tlp_length);

      if (payload >= tlp_length && cpl_data[32*lane +: 32] != 32'h0)
        bench::error($sformatf("tag %0d beat %0d lane %0d past the payload is %h, expected zero",
                               tlp_tag, tlp_beat, lane, cpl_data[32*lane +: 32]));

      if (payload >= 0 && payload < tlp_length && payload < 128)
        payload_bytes[32*payload +: 32] = cpl_data[32*lane +: 32];
    end

    if (cpl_keep != keep_expected)
      bench::error($sformatf("tag %0d beat %0d keep %h, expected %h", tlp_tag, tlp_beat, cpl_keep,
                             keep_expected));
    if (cpl_eop != (tlp_beat == tlp_beats - 1))
      bench::error($sformatf("tag %0d beat %0d of %0d has cpl_eop %0d", tlp_tag, tlp_beat, tlp_beats,
                             cpl_eop));
  endfunction

  // Lines never straddle two completions, because every completion but the
  // last ends on an RCB boundary.
  function automatic void check_payload();
    int position;
    position = 0;
    while (position < 4 * tlp_length) begin
      int index;
      int address;
      int count;
      index = tlp_offset + position;
      address = (bench::reads[tlp_tag].start + index) % MEMORY_BYTES;
      count = 64 - address % 64;
      if (count > 4 * tlp_length - position)
        count = 4 * tlp_length - position;
      if (!bench::line_allowed(tlp_tag, index, count, 512'(payload_bytes >> (8 * position)))) begin
        int differs;
        differs = -1;
        for (int i = count - 1; i >= 0; i--)
          if (payload_bytes[8*(position + i) +: 8] != bench::snapshot[tlp_tag][index + i])
            differs = i;
        if (differs >= 0)
          bench::error($sformatf("tag %0d completion %0d: byte 0x%h is %h, %h at acceptance or later",
                                 tlp_tag, bench::reads[tlp_tag].completions, address + differs,
                                 payload_bytes[8*(position + differs) +: 8],
                                 bench::snapshot[tlp_tag][index + differs]));
        else
          bench::error($sformatf("tag %0d: line 0x%h shows the memory at acceptance, not %0d later writes",
                                 tlp_tag, address / 64, bench::later_writes_required[tlp_tag]));
      end
      position += count;
    end
  endfunction

  function automatic void end_tlp();
    in_tlp = 1'b0;
    spare_slot = tlp_known && tlp_lines > tlp_beats;
    previous_tag = tlp_tag;
    previous_unfinished = 1'b0;
    if (!tlp_known)
      return;

    check_payload();

    bench::reads[tlp_tag].done += tlp_length;
    bench::reads[tlp_tag].completions++;
    if (bench::reads[tlp_tag].done == bench::reads[tlp_tag].length) begin
      bench::finish_read(tlp_tag);
      finished_reads++;
    end else begin
      previous_unfinished = 1'b1;
    end
  endfunction

  // ===========================================================================
  // Stream
  // ===========================================================================

  // A TLP cut by a core reset is discarded by the link, so the next beat
  // after the reset must open a new TLP.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (!reset_handled) begin
        bench::core_reset_taken(cycle);
        if (in_tlp)
          cut_tlps++;
      end
      reset_handled = 1'b1;
      in_tlp = 1'b0;
      previous_unfinished = 1'b0;
    end else begin
      reset_handled = 1'b0;
      if (cpl_valid) begin
        beats++;
        if (cpl_sop) begin
          if (in_tlp)
            bench::error($sformatf("cpl_sop while TLP of tag %0d is open at beat %0d of %0d", tlp_tag,
                                   tlp_beat, tlp_beats));
          start_tlp();
        end else if (!in_tlp) begin
          bench::error("beat without cpl_sop outside a TLP");
        end

        if (in_tlp) begin
          check_beat();
          if (tlp_beat == tlp_beats - 1)
            end_tlp();
          else
            tlp_beat++;
        end
      end else if (in_tlp) begin
        bench::error($sformatf("cpl_valid low inside TLP of tag %0d at beat %0d of %0d", tlp_tag,
                               tlp_beat, tlp_beats));
      end else begin
        gaps++;
        if (gap_check && !spare_slot)
          bench::error($sformatf("cpl_valid low after tag %0d, whose last slot formed a beat",
                                 previous_tag));
        spare_slot = 1'b0;
      end
    end
  end

endmodule
