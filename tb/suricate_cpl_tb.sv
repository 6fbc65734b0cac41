// ---------------------------------------------------------------------------
// suricate_cpl_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------
module suricate_cpl_tb;
  import cpl_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // the design's default table depth
  localparam int TABLE_DEPTH = 16;

  // ===========================================================================
  // Clocks, resets and ports
  // ===========================================================================

  logic         clk_core;
  logic         clk_csr;
  logic         rst_core_n;
  logic         rst_csr_n;
  longint       cycle;
  int           core_period_ps;

  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [15:2]  req_addr;
  logic [9:0]   req_len;
  logic [3:0]   req_first_be;
  logic [3:0]   req_last_be;
  logic [9:0]   req_tag;
  logic [15:0]  req_rid;
  logic [2:0]   req_tc;
  logic [2:0]   req_attr;
  logic [511:0] req_data;
  logic [63:0]  req_be;

  logic         cpl_valid;
  logic         cpl_sop;
  logic         cpl_eop;
  logic [15:0]  cpl_keep;
  logic [511:0] cpl_data;

  logic         fc_valid;
  logic [11:0]  fc_cplh;
  logic [15:0]  fc_cpld;
  logic [1:0]   fc_cplh_scale;
  logic [1:0]   fc_cpld_scale;
  logic         fc_cplh_inf;
  logic         fc_cpld_inf;

  logic         csr_req;
  logic         csr_write;
  logic [7:2]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  initial begin
    real period_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_core = 1'b0;
    #(0.2ns);
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps) clk_core = 1'b1;
      #((core_period_ps / 2) * 1ps) clk_core = 1'b0;
    end
  end

  // Register clock is asynchronous to the core clock
  initial begin
    clk_csr = 1'b0;
    #(3.3ns);
    forever #(5ns) clk_csr = ~clk_csr;
  end

  initial cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;
  always @(cycle)
    bench::cycle = cycle;

  // Both resets fall after time zero, so their asynchronous paths see an edge.
  initial begin
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    #(0.1ns);
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
  end

  // ===========================================================================
  // Design and bench components
  // ===========================================================================

  suricate_cpl dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_csr       (clk_csr),
    .rst_csr_n     (rst_csr_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_len       (req_len),
    .req_first_be  (req_first_be),
    .req_last_be   (req_last_be),
    .req_tag       (req_tag),
    .req_rid       (req_rid),
    .req_tc        (req_tc),
    .req_attr      (req_attr),
    .req_data      (req_data),
    .req_be        (req_be),
    .cpl_valid     (cpl_valid),
    .cpl_sop       (cpl_sop),
    .cpl_eop       (cpl_eop),
    .cpl_keep      (cpl_keep),
    .cpl_data      (cpl_data),
    .fc_valid      (fc_valid),
    .fc_cplh       (fc_cplh),
    .fc_cpld       (fc_cpld),
    .fc_cplh_scale (fc_cplh_scale),
    .fc_cpld_scale (fc_cpld_scale),
    .fc_cplh_inf   (fc_cplh_inf),
    .fc_cpld_inf   (fc_cpld_inf),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  cpl_tb_request u_request (
    .clk_core     (clk_core),
    .cycle        (cycle),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_len      (req_len),
    .req_first_be (req_first_be),
    .req_last_be  (req_last_be),
    .req_tag      (req_tag),
    .req_rid      (req_rid),
    .req_tc       (req_tc),
    .req_attr     (req_attr),
    .req_data     (req_data),
    .req_be       (req_be)
  );

  cpl_tb_link u_link (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .cycle         (cycle),
    .cpl_valid     (cpl_valid),
    .cpl_sop       (cpl_sop),
    .cpl_data      (cpl_data),
    .fc_valid      (fc_valid),
    .fc_cplh       (fc_cplh),
    .fc_cpld       (fc_cpld),
    .fc_cplh_scale (fc_cplh_scale),
    .fc_cpld_scale (fc_cpld_scale),
    .fc_cplh_inf   (fc_cplh_inf),
    .fc_cpld_inf   (fc_cpld_inf)
  );

  cpl_tb_checker u_checker (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .cycle        (cycle),
    .cpl_valid    (cpl_valid),
    .cpl_sop      (cpl_sop),
    .cpl_eop      (cpl_eop),
    .cpl_keep     (cpl_keep),
    .cpl_data     (cpl_data)
  );

  cpl_tb_slice_unit u_slice_unit (
    .clk_core (clk_core)
  );

  cpl_tb_csr u_csr (
    .clk_csr      (clk_csr),
    .rst_csr_n    (rst_csr_n),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata)
  );

  // ===========================================================================
  // Port assertions
  // ===========================================================================

  core_request_in_reset : assert property (@(posedge clk_core) !rst_core_n |-> !req_ready)
    else bench::error("req_ready high while rst_core_n is asserted");

  core_completion_in_reset : assert property (@(posedge clk_core) !rst_core_n |-> !cpl_valid)
    else bench::error("cpl_valid high while rst_core_n is asserted");

  register_ack_in_reset : assert property (@(posedge clk_csr) !rst_csr_n |-> !csr_ack)
    else bench::error("csr_ack high while rst_csr_n is asserted");

  // Edges after each reset input rose, up to the release at the fourth
  int core_edges_released;
  int register_edges_released;

  initial begin
    core_edges_released = 0;
    register_edges_released = 0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n && core_edges_released == 0)
      bench::release_first_edge = cycle;
    core_edges_released <= rst_core_n ? core_edges_released + 1 : 0;
  end

  always @(posedge clk_csr)
    register_edges_released <= rst_csr_n ? register_edges_released + 1 : 0;

  core_closed_to_release : assert property (@(posedge clk_core) rst_core_n && core_edges_released < 4
                                            |-> !req_ready && !cpl_valid)
    else bench::error($sformatf("core port open at edge %0d after rst_core_n rose",
                                core_edges_released + 1));

  register_closed_to_release : assert property (@(posedge clk_csr)
                                                rst_csr_n && register_edges_released < 4 |-> !csr_ack)
    else bench::error($sformatf("csr_ack high at edge %0d after rst_csr_n rose",
                                register_edges_released + 1));

  // The port handshakes close as the reset input falls, not at the next edge.
  always @(negedge rst_core_n) begin
    #(1ps);
    if (req_ready || cpl_valid)
      bench::error($sformatf("req_ready %0d and cpl_valid %0d 1 ps after rst_core_n fell", req_ready,
                             cpl_valid));
  end

  always @(negedge rst_csr_n) begin
    #(1ps);
    if (csr_ack)
      bench::error("csr_ack high 1 ps after rst_csr_n fell");
  end

  register_ack_requested : assert property (@(posedge clk_csr) disable iff (!rst_csr_n)
                                            $rose(csr_ack) |-> $past(csr_req))
    else bench::error("csr_ack rose without csr_req");

  register_ack_held : assert property (@(posedge clk_csr) disable iff (!rst_csr_n)
                                       $fell(csr_ack) |-> !$past(csr_req))
    else bench::error("csr_ack fell while csr_req was high");

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  longint watchdog_cycles;

  initial watchdog_cycles = 60000;

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ===========================================================================
  // Reset width
  // ===========================================================================

  realtime core_reset_fell;
  realtime register_reset_fell;

  // A picosecond of slack takes the rounding of the period.
  always @(negedge rst_core_n)
    core_reset_fell = $realtime;

  always @(posedge rst_core_n) begin
    if ($realtime > 0.0 && $realtime - core_reset_fell < 4.0 * real'(core_period_ps - 1) / 1000.0)
      bench::error($sformatf("rst_core_n held low for %0.3f ns only", $realtime - core_reset_fell));
  end

  always @(negedge rst_csr_n)
    register_reset_fell = $realtime;

  always @(posedge rst_csr_n) begin
    if ($realtime > 0.0 && $realtime - register_reset_fell < 40.0)
      bench::error($sformatf("rst_csr_n held low for %0.3f ns only", $realtime - register_reset_fell));
  end

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Resets change mid-cycle, as an asynchronous input does.
  task automatic mid_cycle();
    #((core_period_ps * 3 / 10) * 1ps);
  endtask

  // Settings return to their reset values with the core.
  task automatic core_reset_now();
    core_reset_at(core_period_ps * 3 / 10);
  endtask

  task automatic core_reset_at(int offset_ps);
    #(offset_ps * 1ps);
    rst_core_n = 1'b0;
    bench::mps_bytes = 128;
    bench::rcb_bytes = 64;
    bench::settings_window = 1'b0;
    bench::completer_id = 16'h0000;
    bench::completer_window = 1'b0;
  endtask

  task automatic assert_core_reset();
    @(posedge clk_core);
    core_reset_now();
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    mid_cycle();
    rst_core_n = 1'b1;
  endtask

  // Held for cycles + 1 periods of clk_core
  task automatic pulse_core_reset(int cycles);
    assert_core_reset();
    wait_cycles(cycles);
    release_core_reset();
  endtask

  // Five clk_csr edges, so the reset is held for more than four periods
  // wherever in the cycle it was asserted.
  task automatic hold_csr_reset(int release_ns);
    repeat (5) @(posedge clk_csr);
    #(release_ns * 1ns);
    rst_csr_n = 1'b1;
  endtask

  // Both resets must see a register clock edge together at power-up.
  task automatic start_up();
    fork
      begin
        repeat (2) @(posedge clk_csr);
        release_core_reset();
      end
      hold_csr_reset(2);
    join
    wait_cycles(4);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (bench::pending() > 0 || bench::outstanding_reads > 0 || u_checker.in_tlp) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        bench::error($sformatf("not idle after %0d cycles: %0d requests queued, %0d reads outstanding",
                               limit, bench::pending(), bench::outstanding_reads));
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic fill_memory();
    for (int line = 0; line < MEMORY_BYTES / 64; line++)
      bench::queue_write(line, bench::random_line(), '1, 0);
    wait_idle(4000);
  endtask

  // ===========================================================================
  // Register port
  // ===========================================================================

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] value,
                                 output logic [31:0] data, output bit completed);
    u_csr.command_write = write;
    u_csr.command_address = address;
    u_csr.command_value = value;
    u_csr.command_valid = 1'b1;
    wait (!u_csr.command_valid);
    data = u_csr.response_data;
    completed = u_csr.response_completed;
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] data;
    bit completed;
    if (address == REG_LFSR_SEED)
      bench::lfsr = (value[15:0] == 16'h0) ? 16'h0001 : value[15:0];
    register_access(1'b1, address, value, data, completed);
    if (!completed)
      bench::error($sformatf("register write to 0x%02h did not complete", address));
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    bit completed;
    register_access(1'b0, address, 32'h0, value, completed);
    if (!completed)
      bench::error($sformatf("register read of 0x%02h did not complete", address));
  endtask

  task automatic register_expect(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if (value != expected)
      bench::error($sformatf("register 0x%02h reads %h, expected %h", address, value, expected));
  endtask

  // Reads accepted between the request and the acknowledge may be split by
  // either setting.
  task automatic write_ctrl_fields(bit enable, int mps, logic [1:0] mps_code, int rcb,
                                   bit random_mode);
    bench::previous_mps_bytes = bench::mps_bytes;
    bench::previous_rcb_bytes = bench::rcb_bytes;
    bench::mps_bytes = mps;
    bench::rcb_bytes = rcb;
    bench::settings_window = 1'b1;
    register_write(REG_CTRL, {27'b0, random_mode, (rcb == 128), mps_code, enable});
    bench::settings_window = 1'b0;
  endtask

  task automatic write_ctrl(bit enable, int mps, int rcb, bit random_mode);
    write_ctrl_fields(enable, mps, bench::mps_code(mps), rcb, random_mode);
  endtask

  // The acknowledge falls at least 20 cycles after the change, which covers
  // a header issued just before it.
  task automatic write_completer(logic [15:0] identifier);
    bench::previous_completer_id = bench::completer_id;
    bench::completer_id = identifier;
    bench::completer_window = 1'b1;
    register_write(REG_COMPLETER, {16'h0, identifier});
    bench::completer_window = 1'b0;
  endtask

  task automatic check_counters();
    wait_idle(20000);
    register_expect(REG_STATUS, 32'h0000_0100);
    register_expect(REG_READS, bench::reads_accepted);
    register_expect(REG_WRITES, bench::writes_accepted);
    register_expect(REG_CPLS, bench::completions_received);
  endtask

  // Latency of one read on an idle design, from the accepting edge to the
  // edge at which the first beat is sampled.
  task automatic isolated_read(int address, int length, output int latency, output int tag);
    wait_idle(4000);
    tag = bench::queue_read(address, length, 4'hf, (length == 1) ? 4'h0 : 4'hf, 0);
    wait_idle(8000);
    latency = int'(bench::reads[tag].first_beat_cycle - bench::reads[tag].accept_cycle);
  endtask

  // Counts edges from a reset release to the first accepted request. The
  // port reopens at the fourth edge, or the fifth when the release came close
  // before an edge, and a request waiting through the reset goes at the next.
  task automatic first_accept_after_release(string name, bit close = 1'b0);
    int edges;
    edges = 0;
    do begin
      @(posedge clk_core);
      edges++;
    end while (!(req_valid && req_ready) && edges < 8);
    if (!(req_valid && req_ready) || (edges != 5 && !(close && edges == 6)))
      bench::error($sformatf("%s: waiting request not accepted at the fifth edge after release (%0d)",
                             name, edges));
  endtask

  // ===========================================================================
  // Background traffic
  // ===========================================================================

  bit traffic_on;
  int traffic_first_line;
  int traffic_lines;
  int traffic_write_percent;
  int traffic_longest;
  int traffic_gap;

  task automatic background_traffic();
    while (traffic_on) begin
      if (bench::pending() < 6)
        bench::queue_random_request(traffic_first_line, traffic_lines, traffic_write_percent,
                                    traffic_longest, bench::random_range(0, traffic_gap));
      @(posedge clk_core);
    end
  endtask

  task automatic start_traffic(int first_line, int lines, int write_percent, int longest, int gap);
    traffic_first_line = first_line;
    traffic_lines = lines;
    traffic_write_percent = write_percent;
    traffic_longest = longest;
    traffic_gap = gap;
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_idle(20000);
  endtask

  task automatic queue_requests(int count, int first_line, int lines, int write_percent,
                                int longest, int gap);
    for (int i = 0; i < count; i++) begin
      while (bench::pending() > 8)
        @(posedge clk_core);
      bench::queue_random_request(first_line, lines, write_percent, longest,
                                  bench::random_range(0, gap));
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Requests offered every cycle, so the table stays full. With every read
  // released and credits to spare, the stream may only pause in the spare
  // last slot of a completion that has one more line than beats, which the
  // checker holds it to over the window.
  task automatic sustained_traffic(int requests, int write_percent, int longest,
                                   output longint beats, output longint cycles);
    longint window_cycle;
    longint window_beats;
    longint start_beats;
    int     issued;

    issued = 0;
    window_cycle = -1;
    start_beats = u_checker.beats;
    while (issued < requests) begin
      if (bench::pending() < 8) begin
        bench::queue_random_request(0, 1024, write_percent, longest, 0);
        issued++;
      end
      if (window_cycle < 0 && u_checker.beats >= start_beats + 300) begin
        window_cycle = cycle;
        window_beats = u_checker.beats;
        u_checker.gap_check = 1'b1;
      end
      @(posedge clk_core);
    end
    u_checker.gap_check = 1'b0;
    cycles = cycle - window_cycle;
    beats = u_checker.beats - window_beats;
    wait_idle(20000);
  endtask

  // Sustained mixed traffic, infinite credits
  task automatic test_workload();
    longint beats;
    longint cycles;

    fill_memory();
    write_ctrl(1'b1, 256, 64, 1'b0);
    sustained_traffic(1500, 25, 256, beats, cycles);

    $display("FIGURE cpl_beats_pct %0.1f", 100.0 * real'(beats) / real'(cycles));
    $display("workload: %0d beats in %0d cycles, %0d completions, %0d interleaved", beats, cycles,
             u_checker.tlps, u_checker.interleaves);
    if (100 * beats < 95 * cycles)
      bench::error($sformatf("%0d completion beats in %0d cycles is below 95 per 100", beats, cycles));
  endtask

  // First line after power-up, while the other slices' return registers
  // have never carried one
  task automatic first_read_after_power_up();
    int tag;
    bench::queue_write(1, bench::random_line(), '1, 0);
    wait_idle(400);
    tag = bench::queue_read(32'h40, 16, 4'hf, 4'hf, 0);
    wait_idle(400);
    if (bench::reads[tag].first_beat_cycle - bench::reads[tag].accept_cycle != 11)
      bench::error("first read after power-up not completed in 11 cycles");
  endtask

  // A one-line completion with two beats keeps its empty slot, and a two-line
  // read accepted one cycle behind it follows without a gap.
  task automatic slot_rule();
    int first;
    int second;
    longint accepted;
    longint first_beat;
    longint second_beat;
    wait_idle(4000);
    first = bench::queue_read(32'h0, 16, 4'hf, 4'hf, 0);
    second = bench::queue_read(32'h48, 20, 4'hf, 4'hf, 0);
    wait_idle(4000);
    accepted = bench::reads[first].accept_cycle;
    first_beat = bench::reads[first].first_beat_cycle;
    second_beat = bench::reads[second].first_beat_cycle;
    if (bench::reads[second].accept_cycle != accepted + 1)
      bench::error("slot rule reads not accepted on consecutive cycles");
    if (first_beat != accepted + 11 || second_beat != first_beat + 2)
      bench::error($sformatf("slot rule: first TLP at +%0d, second at +%0d, expected +11 and +13",
                             first_beat - accepted, second_beat - accepted));
  endtask

  // Isolated reads from every DW offset
  task automatic test_latency();
    int latency;
    int tag;
    int worst;
    string line;

    first_read_after_power_up();
    fill_memory();
    slot_rule();
    worst = 0;
    line = "";
    for (int offset = 0; offset < 16; offset++) begin
      isolated_read((37 * offset + 5) * 64 + 4 * offset, 16, latency, tag);
      line = {line, $sformatf(" %0d", latency)};
      if (latency != 11)
        bench::error($sformatf("16 DW read at DW offset %0d: first beat after %0d cycles, not 11",
                               offset, latency));
      if (offset >= 4 && latency > worst)
        worst = latency;
    end
    $display("latency by DW offset:%s", line);

    isolated_read(64 * 200 + 4 * 9, 1, latency, tag);
    if (latency != 11)
      bench::error($sformatf("1 DW read: first beat after %0d cycles, expected 11", latency));
    isolated_read(64 * 300 + 4 * 7, 40, latency, tag);
    if (latency != 11)
      bench::error($sformatf("40 DW read: first beat after %0d cycles, expected 11", latency));

    $display("FIGURE read_latency_cycles %0d", worst);
    if (worst > 12)
      bench::error($sformatf("read latency %0d cycles is above 12", worst));
  endtask

  // Every start offset and many lengths under each MPS and RCB
  task automatic test_offsets();
    int sizes [3];
    int boundaries [2];
    int lengths [$];
    int setting;

    fill_memory();
    sizes = '{128, 256, 512};
    boundaries = '{64, 128};
    setting = 0;
    foreach (sizes[m]) begin
      foreach (boundaries[r]) begin
        wait_idle(20000);
        write_ctrl(1'b1, sizes[m], boundaries[r], 1'b0);
        for (int offset = 0; offset < 16; offset++) begin
          lengths = '{1, 2, 3, 13, 16, 17, 29, 32, 33};
          lengths.push_back(bench::random_range(34, 128));
          lengths.push_back(bench::random_range(129, 512));
          if ((offset + setting) % 4 == 0)
            lengths.push_back(1024 - offset);
          if ((offset + setting) % 4 == 2)
            lengths.push_back(bench::random_range(513, 1023 - offset));
          void'(bench::queue_read(64 * bench::random_range(0, 1023) + 4 * offset, 1, 4'b0000,
                                  4'b0000, 0));
          foreach (lengths[i]) begin
            while (bench::pending() > 16)
              @(posedge clk_core);
            void'(bench::queue_random_read(64 * bench::random_range(0, 1023) + 4 * offset,
                                           lengths[i], 0));
          end
        end
        setting++;
      end
    end
  endtask

  // Fixed and pseudo-random delays over a small region
  task automatic test_reorder();
    fill_memory();

    write_ctrl(1'b1, 256, 128, 1'b0);
    register_write(REG_FIXED_DELAY, 32'd20);
    queue_requests(300, 0, 64, 40, 96, 2);
    wait_idle(20000);

    write_ctrl(1'b1, 128, 64, 1'b1);
    register_write(REG_DELAY_MASK, 32'h7f);
    register_write(REG_LFSR_SEED, 32'h0000_b6d3);
    queue_requests(500, 0, 64, 40, 96, 2);

    // read, overwrite, read again
    for (int i = 0; i < 20; i++) begin
      int line;
      line = bench::random_range(0, 63);
      void'(bench::queue_random_read(64 * line, 16, 0));
      bench::queue_write(line, bench::random_line(), '1, 0);
      void'(bench::queue_random_read(64 * line, 16, 0));
    end
    wait_idle(20000);

    // two reads under one tag
    for (int i = 0; i < 16; i++) begin
      int tag;
      tag = bench::queue_random_read(64 * bench::random_range(0, 63) + 4 * bench::random_range(0, 15),
                                     bench::random_range(1, 96), 0);
      bench::queue_shared_read(tag, 64 * bench::random_range(0, 63) + 4 * bench::random_range(0, 15),
                               bench::random_range(1, 96), 0);
    end
    wait_idle(20000);
    $display("reorder: %0d reads accepted while a read of their tag was outstanding",
             bench::shared_accepted);

    write_ctrl(1'b1, 512, 128, 1'b1);
    queue_requests(200, 0, 128, 30, 512, 0);
    wait_idle(20000);
    $display("reorder: %0d completions, %0d interleaved at TLP boundaries", u_checker.tlps,
             u_checker.interleaves);
  endtask

  // ===========================================================================
  // Scaled credits
  // ===========================================================================

  // A partner that advertises 256 header credits with scale 2 and returns
  // none takes exactly 256 completions, and the rest once it returns them.
  task automatic scaled_header_example();
    wait_idle(20000);
    u_link.configure(0, 0, 1'b0, 1'b0, 0);
    u_link.configure_scale(2, 2);
    u_link.manual_mode();
    pulse_core_reset(4);
    wait_cycles(4);
    write_ctrl(1'b1, 128, 64, 1'b0);
    u_link.request_update(256, 4096, 1'b0, 1'b0);

    u_link.stall_check = 1'b1;
    for (int i = 0; i < 300; i++)
      void'(bench::queue_read(64 * bench::random_range(0, 1023) + 4 * bench::random_range(0, 15), 1,
                              4'hf, 4'h0, 0));
    wait_cycles(1000);
    $display("scaled 256 header credits at scale 2: %0d completions before any return",
             u_link.header_received);
    if (u_link.header_received != 256)
      bench::error($sformatf("%0d completions on 256 header credits at scale 2, expected 256",
                             u_link.header_received));

    u_link.request_update(600, 4096, 1'b0, 1'b0);
    wait_idle(4000);
    u_link.stall_check = 1'b0;
    if (u_link.header_received != 300)
      bench::error($sformatf("%0d of 300 completions after the partner returned its credits",
                             u_link.header_received));
    check_counters();
  endtask

  // The partner holds each completion for shortest to longest cycles and
  // returns credits in updates at most every interval cycles, so the
  // counters wrap while the design runs on credits that the unscaled fields
  // could not carry.
  task automatic scaled_phase(string name, int headers, int data, int header_scale, int data_scale,
                              int shortest, int longest, int interval, int mps, int reads,
                              int read_longest, int header_wraps, int data_wraps);
    int header_bits;
    int data_bits;
    header_bits = u_link.header_width(header_scale);
    data_bits = u_link.data_width(data_scale);

    wait_idle(20000);
    u_link.configure(headers, data, 1'b0, 1'b0, 0);
    u_link.configure_scale(header_scale, data_scale);
    u_link.configure_drain(shortest, longest, interval);
    u_link.configure_start(bench::random_range(6, 12), 4, 1'b0);
    pulse_core_reset(4);
    wait_cycles(4);
    write_ctrl(1'b1, mps, 64, 1'b0);

    u_link.stall_check = 1'b1;
    queue_requests(reads, 0, 1024, 5, read_longest, 0);
    wait_idle(40000);
    u_link.stall_check = 1'b0;

    $display("scaled %s: scales %0d and %0d, %0d completions and %0d data credits (%0d and %0d wraps of 2^%0d and 2^%0d), peak use %0d of %0d and %0d of %0d",
             name, header_scale, data_scale, u_link.header_received, u_link.data_received,
             u_link.header_received >> header_bits, u_link.data_received >> data_bits, header_bits,
             data_bits, u_link.header_peak, headers, u_link.data_peak, data);
    if ((u_link.header_received >> header_bits) < header_wraps ||
        (u_link.data_received >> data_bits) < data_wraps)
      bench::error($sformatf("scaled %s: counters wrapped %0d and %0d times, expected %0d and %0d",
                             name, u_link.header_received >> header_bits,
                             u_link.data_received >> data_bits, header_wraps, data_wraps));
    if (headers > 128 && u_link.header_peak <= 128)
      bench::error($sformatf("scaled %s: header use peaked at %0d, within the unscaled range", name,
                             u_link.header_peak));
    if (data > 2048 && u_link.data_peak <= 2048)
      bench::error($sformatf("scaled %s: data use peaked at %0d, within the unscaled range", name,
                             u_link.data_peak));
    check_counters();
  endtask

  task automatic test_scaled_credits();
    watchdog_cycles = 150000;
    fill_memory();
    scaled_header_example();
    scaled_phase("scale 2", 256, 2560, 2, 2, 500, 1000, 16, 512, 4000, 128, 3, 2);
    scaled_phase("scale 3", 512, 4096, 3, 3, 500, 1000, 16, 512, 5200, 256, 1, 1);
    scaled_phase("largest legal", 512, 32768, 2, 3, 800, 1200, 8, 256, 2000, 256, 1, 0);
    scaled_phase("unscaled", 100, 1600, 1, 0, 100, 300, 4, 256, 1700, 128, 4, 3);
  endtask

  // One credit phase: partner buffer, core reset, then reads
  task automatic credit_phase(string name, int headers, int data, bit headers_infinite,
                              bit data_infinite, int header_scale, int data_scale, int drain_longest,
                              int mps, int reads, int longest);
    wait_idle(20000);
    u_link.configure(headers, data, headers_infinite, data_infinite, drain_longest);
    u_link.configure_scale(header_scale, data_scale);
    pulse_core_reset(4);
    wait_cycles(4);
    write_ctrl(1'b1, mps, 64, 1'b0);

    u_link.stall_check = 1'b1;
    queue_requests(reads, 0, 1024, 0, longest, 0);
    wait_idle(40000);
    u_link.stall_check = 1'b0;
    $display("credits %s: scales %0d and %0d, %0d completions, %0d data credits, peak use %0d of %0d and %0d of %0d",
             name, header_scale, data_scale, u_link.header_received, u_link.data_received,
             u_link.header_peak, headers, u_link.data_peak, data);
    check_counters();
  endtask

  // The partner advertises once, at edge first_edge after rst_core_n rises,
  // and then stays silent. Updates with both flags set are sampled up to the
  // fourth edge, at which the reset releases, and must be ignored.
  task automatic single_advertisement(string name, int headers, int data, bit headers_infinite,
                                      bit data_infinite, int header_scale, int data_scale,
                                      int first_edge, int reads, int longest);
    longint first_edge_cycle;
    wait_idle(20000);
    u_link.configure(headers, data, headers_infinite, data_infinite, 0);
    u_link.configure_scale(header_scale, data_scale);
    u_link.configure_start(first_edge, 4, 1'b1);
    pulse_core_reset(4);
    first_edge_cycle = cycle;
    queue_requests(reads, 0, 1024, 0, longest, 0);
    wait_idle(20000);
    $display("credits %s: advertised at edge %0d after the release, %0d completions, %0d data credits",
             name, u_link.first_update_cycle - first_edge_cycle + 1, u_link.header_received,
             u_link.data_received);
    if (u_link.updates_sampled != 1 || u_link.first_update_cycle != first_edge_cycle + first_edge - 1)
      bench::error($sformatf("credits %s: partner sampled %0d updates, the first at cycle %0d", name,
                             u_link.updates_sampled, u_link.first_update_cycle));
    check_counters();
  endtask

  // Partner under the test's control. The core restarts with no credit, and
  // each update carries totals since that reset.
  task automatic manual_credits();
    wait_idle(20000);
    u_link.configure(0, 0, 1'b0, 1'b0, 0);
    u_link.configure_scale(1, 1);
    u_link.manual_mode();
    pulse_core_reset(4);
    wait_cycles(4);
    write_ctrl(1'b1, 512, 64, 1'b0);
    u_checker.clear_starts();
  endtask

  task automatic wait_accepted();
    while (bench::pending() > 0)
      @(posedge clk_core);
    wait_cycles(20);
  endtask

  task automatic expect_starts(string name, int expected [$]);
    string seen;
    string wanted;
    seen = "";
    wanted = "";
    foreach (u_checker.start_tags[i])
      seen = {seen, $sformatf(" %0d (cycle %0d)", u_checker.start_tags[i],
                              u_checker.start_cycles[i])};
    foreach (expected[i])
      wanted = {wanted, $sformatf(" %0d", expected[i])};
    if (u_checker.start_tags != expected)
      bench::error($sformatf("%s: completions of tags%s started, expected%s", name, seen, wanted));
  endtask

  // Oldest released read whose completion fits goes first. Each case holds
  // the reads with no header credit until all are released, and every data
  // limit is at least the 32 credits of a 512-byte completion.
  task automatic pick_order();
    int tags [$];
    int long_read;
    int short_reads [4];

    // ample credits: acceptance order
    manual_credits();
    u_link.request_update(0, 2000, 1'b0, 1'b0);
    for (int i = 0; i < 8; i++)
      tags.push_back(bench::queue_random_read(64 * bench::random_range(0, 1023) +
                                              4 * bench::random_range(0, 15),
                                              bench::random_range(1, 100), 0));
    wait_accepted();
    u_checker.record_starts = 1'b1;
    u_link.request_update(32, 2000, 1'b0, 1'b0);
    wait_idle(4000);
    expect_starts("all released, credits ample", tags);

    // Short data credits: younger reads pass the one that does not fit. A
    // first read leaves 6 of the 32 data credits.
    manual_credits();
    u_link.request_update(1, 32, 1'b0, 1'b0);
    void'(bench::queue_read(4096 * bench::random_range(0, 15), 104, 4'hf, 4'hf, 0));
    wait_idle(4000);
    long_read = bench::queue_read(4096 * bench::random_range(0, 15), 128, 4'hf, 4'hf, 0);
    short_reads[0] = bench::queue_read(64 * bench::random_range(0, 1023), 16, 4'hf, 4'hf, 0);
    short_reads[1] = bench::queue_read(64 * bench::random_range(0, 1023) + 16, 8, 4'hf, 4'hf, 0);
    short_reads[2] = bench::queue_read(64 * bench::random_range(0, 1023), 16, 4'hf, 4'hf, 0);
    short_reads[3] = bench::queue_read(64 * bench::random_range(0, 1023) + 20, 1, 4'hf, 4'h0, 0);
    wait_accepted();
    u_checker.clear_starts();
    u_link.request_update(33, 32, 1'b0, 1'b0);
    wait_cycles(60);
    expect_starts("6 data credits left", '{short_reads[0], short_reads[1]});
    u_link.request_update(33, 37, 1'b0, 1'b0);
    wait_cycles(60);
    expect_starts("5 data credits more",
                  '{short_reads[0], short_reads[1], short_reads[2], short_reads[3]});
    u_link.request_update(33, 69, 1'b0, 1'b0);
    wait_idle(4000);
    expect_starts("32 data credits more",
                  '{short_reads[0], short_reads[1], short_reads[2], short_reads[3], long_read});

    // A one-slot completion is followed at once by the next pick, which
    // must see the credits that remain after it.
    manual_credits();
    u_link.request_update(0, 40, 1'b0, 1'b0);
    short_reads[0] = bench::queue_read(64 * bench::random_range(0, 1023) + 16, 8, 4'hf, 4'hf, 0);
    long_read = bench::queue_read(4096 * bench::random_range(0, 15), 128, 4'hf, 4'hf, 0);
    short_reads[1] = bench::queue_read(64 * bench::random_range(0, 1023) + 20, 1, 4'hf, 4'h0, 0);
    wait_accepted();
    u_link.request_update(32, 40, 1'b0, 1'b0);
    wait_idle(4000);
    expect_starts("40 data credits after a one-slot completion",
                  '{short_reads[0], long_read, short_reads[1]});

    // A 512-byte completion written into the table as a one-slot completion
    // starts must not count the 2 credits that the one-slot completion takes,
    // so at 33 data credits it waits. Its read is 128 or 256 DW long.
    for (int round = 0; round < 2; round++) begin
      manual_credits();
      u_link.request_update(32, 33, 1'b0, 1'b0);
      wait_cycles(8);
      short_reads[0] = bench::queue_read(64 * bench::random_range(0, 1023) + 16, 8, 4'hf, 4'hf, 0);
      long_read = bench::queue_read(4096 * bench::random_range(0, 15), 128 * (round + 1), 4'hf, 4'hf,
                                    0);
      wait_cycles(60);
      expect_starts("33 data credits, a one-slot read and then a long one", '{short_reads[0]});
      u_link.request_update(32, 200, 1'b0, 1'b0);
      wait_idle(4000);
      if (round == 0)
        expect_starts("200 data credits", '{short_reads[0], long_read});
      else
        expect_starts("200 data credits", '{short_reads[0], long_read, long_read});
    end

    // short header credits
    manual_credits();
    u_link.request_update(0, 100, 1'b0, 1'b0);
    tags.delete();
    for (int i = 0; i < 4; i++)
      tags.push_back(bench::queue_read(64 * bench::random_range(0, 1023) + 4 * bench::random_range(4, 15),
                                       1, 4'hf, 4'h0, 0));
    wait_accepted();
    u_link.request_update(2, 100, 1'b0, 1'b0);
    wait_cycles(60);
    expect_starts("2 header credits", tags[0:1]);
    u_link.request_update(3, 100, 1'b0, 1'b0);
    wait_cycles(60);
    expect_starts("3 header credits", tags[0:2]);
    u_link.request_update(4, 100, 1'b0, 1'b0);
    wait_idle(4000);
    expect_starts("4 header credits", tags);
    u_checker.record_starts = 1'b0;
    check_counters();
  endtask

  // Exact, short, wrapping, ample and infinite credits
  task automatic test_credits();
    longint beats;
    longint cycles;

    fill_memory();

    credit_phase("exact", 1, 32, 1'b0, 1'b0, 1, 1, 6, 512, 40, 512);
    if (u_link.header_peak != 1 || u_link.data_peak != 32)
      bench::error("exact credits were never used in full");

    credit_phase("short", 2, 40, 1'b0, 1'b0, 0, 2, 12, 256, 80, 256);
    if (u_link.header_peak != 2)
      bench::error("short header credits were never used in full");

    // Data credits bind while headers are plentiful, so a completion often
    // needs one credit more than is left.
    credit_phase("data bound", 32, 9, 1'b0, 1'b0, 3, 0, 20, 128, 100, 64);
    if (u_link.data_peak != 9)
      bench::error("data credits were never used in full");

    // A read's second completion needs more than is left after its first,
    // which needs little, so the first must not stand in for the second.
    wait_idle(20000);
    u_link.configure(32, 9, 1'b0, 1'b0, 20);
    u_link.configure_scale(2, 1);
    pulse_core_reset(4);
    wait_cycles(4);
    write_ctrl(1'b1, 128, 128, 1'b0);
    u_link.stall_check = 1'b1;
    for (int i = 0; i < 24; i++) begin
      void'(bench::queue_read(128 * bench::random_range(0, 500) + 4 * bench::random_range(20, 27), 40,
                              4'hf, 4'hf, 0));
      wait_idle(4000);
    end
    u_link.stall_check = 1'b0;
    $display("credits growing need: %0d completions, %0d data credits", u_link.header_received,
             u_link.data_received);
    check_counters();

    credit_phase("data bound large", 32, 40, 1'b0, 1'b0, 2, 2, 20, 512, 60, 512);
    if (u_link.data_peak < 33)
      bench::error("large data credits were never used past one completion");

    // CplH wraps past 256 and CplD past 4096
    credit_phase("wrapping", 6, 72, 1'b0, 1'b0, 0, 1, 12, 256, 320, 256);
    if (u_link.header_received < 300 || u_link.data_received < 4200)
      bench::error($sformatf("wrapping phase ended early: %0d headers, %0d data credits",
                             u_link.header_received, u_link.data_received));

    // ample finite credits keep the full rate
    wait_idle(20000);
    u_link.configure(64, 1024, 1'b0, 1'b0, 2);
    u_link.configure_scale(3, 3);
    pulse_core_reset(4);
    wait_cycles(4);
    write_ctrl(1'b1, 256, 64, 1'b0);
    sustained_traffic(400, 0, 256, beats, cycles);
    $display("credits ample: %0d beats in %0d cycles", beats, cycles);
    check_counters();

    // the largest legal advertisement, half of each counter's range
    credit_phase("maximum", 128, 2048, 1'b0, 1'b0, 1, 0, 4, 512, 40, 256);

    credit_phase("infinite header", 0, 48, 1'b1, 1'b0, 2, 3, 8, 512, 50, 256);
    credit_phase("infinite data", 3, 0, 1'b0, 1'b1, 0, 2, 8, 128, 50, 256);
    credit_phase("infinite", 0, 0, 1'b1, 1'b1, 3, 3, 0, 512, 50, 1024);

    // advertised once after the reset
    single_advertisement("once, sixth edge", 100, 1500, 1'b0, 1'b0, 2, 2, 6, 30, 64);
    single_advertisement("once, largest legal", 128, 2048, 1'b0, 1'b0, 0, 0, 6, 40, 32);
    single_advertisement("once, infinite", 0, 0, 1'b1, 1'b1, 3, 2, 6, 60, 256);
    single_advertisement("once, infinite data", 120, 0, 1'b0, 1'b1, 2, 1, bench::random_range(7, 40),
                         20, 128);
    single_advertisement("once, later", 110, 1800, 1'b0, 1'b0, 1, 2, bench::random_range(7, 40), 30,
                         64);

    pick_order();
  endtask

  // ===========================================================================
  // Pass limit
  // ===========================================================================

  bit single_dw_stream_on;

  // A 1-DW read offered in every cycle
  task automatic single_dw_stream();
    while (single_dw_stream_on) begin
      while (bench::pending() < 4)
        void'(bench::queue_read(4 * bench::random_range(0, MEMORY_BYTES / 4 - 1), 1, 4'hf, 4'h0, 0));
      @(posedge clk_core);
    end
  endtask

  // A 128-DW read needs 32 of the partner's 40 data credits, while 1-DW reads
  // that always fit arrive in every cycle. The partner frees each TLP's
  // credits 20 cycles after its last beat.
  task automatic test_pass_limit();
    int     long_read;
    longint accepted;
    longint first_beat;
    longint last_beat_before;
    longint last_older_start;
    int     older_waiting;
    int     younger;
    int     passes;
    int     bound;

    fill_memory();
    u_link.configure(127, 40, 1'b0, 1'b0, 0);
    u_link.configure_scale(0, 0);
    u_link.configure_return(20);
    pulse_core_reset(4);
    wait_cycles(4);
    write_ctrl(1'b1, 512, 64, 1'b0);
    register_expect(REG_CTRL, 32'h5);
    register_expect(REG_FIXED_DELAY, 32'h0);

    // long read among the 1-DW stream
    u_link.stall_check = 1'b1;
    u_checker.clear_starts();
    u_checker.record_starts = 1'b1;
    single_dw_stream_on = 1'b1;
    fork
      single_dw_stream();
    join_none
    wait_cycles(300);
    long_read = bench::queue_read(32'h4000, 128, 4'hf, 4'hf, 0);
    while (!bench::reads[long_read].active)
      @(posedge clk_core);
    accepted = bench::reads[long_read].accept_cycle;

    // The stream stops 100 cycles after the long read starts, or once it has
    // waited far past its bound.
    while (bench::reads[long_read].first_beat_cycle < 0 && cycle < accepted + 2000)
      @(posedge clk_core);
    wait_cycles(100);
    single_dw_stream_on = 1'b0;
    wait_idle(8000);
    u_link.stall_check = 1'b0;
    u_checker.record_starts = 1'b0;

    first_beat = -1;
    foreach (u_checker.start_tags[i]) begin
      if (first_beat < 0 && u_checker.start_tags[i] == long_read &&
          u_checker.start_accepts[i] == accepted)
        first_beat = u_checker.start_cycles[i];
    end
    if (first_beat < 0) begin
      bench::error("128-DW read at 0x4000 never started");
      return;
    end

    // Starts before the long read's. The start of an older read that was
    // still waiting at its release is no pass, and it restarts the count.
    older_waiting = 0;
    younger = 0;
    last_beat_before = -1;
    last_older_start = -1;
    foreach (u_checker.start_tags[i]) begin
      if (u_checker.start_cycles[i] < first_beat) begin
        last_beat_before = u_checker.start_cycles[i] + (3 + u_checker.start_lengths[i] + 15) / 16 - 1;
        if (u_checker.start_accepts[i] > accepted) begin
          younger++;
        end else if (u_checker.start_cycles[i] >= accepted + 11) begin
          older_waiting++;
          last_older_start = u_checker.start_cycles[i];
        end
      end
    end
    passes = 0;
    foreach (u_checker.start_tags[i]) begin
      if (u_checker.start_accepts[i] > accepted && u_checker.start_cycles[i] > last_older_start &&
          u_checker.start_cycles[i] < first_beat)
        passes++;
    end
    $display("pass limit: 128-DW read accepted at cycle %0d, first beat after %0d cycles, %0d older reads waiting, %0d younger completions before it, %0d of them passes",
             accepted, first_beat - accepted, older_waiting, younger, passes);
    if (passes > 32)
      bench::error($sformatf("128-DW read at 0x4000 passed by %0d completions of younger reads, at most 32",
                             passes));

    // Bound from acceptance at edge a. The read can be picked from a + 2. A
    // 1-DW read always fits, since at most 33 credits are in flight, so only
    // the W older reads waiting and 32 passes start before it, each in one
    // slot with at most one empty slot after it, the last by a + 2 + 2 (W +
    // 32). That beat is sampled 9 cycles later, its credits are freed 20
    // cycles after it and sampled one later, and the pick uses them by the
    // third edge, so the long read's first beat follows within 33 + 9.
    bound = 44 + 2 * (older_waiting + 32);
    if (first_beat - accepted > bound)
      bench::error($sformatf("128-DW read at 0x4000 started %0d cycles after its acceptance, at most %0d",
                             first_beat - accepted, bound));
    if (last_beat_before >= 0 && first_beat - last_beat_before > 33)
      bench::error($sformatf("128-DW read at 0x4000 started %0d cycles after the last beat before it, at most 33",
                             first_beat - last_beat_before));
  endtask

  // The port must stay closed until the oldest read leaves the table at its
  // one issue slot, nine cycles before its beat is sampled.
  task automatic long_delay_fill();
    int          tags [$];
    int          accepted;
    int unsigned reads_before;
    longint      first_accept;
    longint      reopened_at;
    longint      slot;
    logic [31:0] status;

    wait_idle(4000);
    reads_before = bench::reads_accepted;
    for (int i = 0; i < TABLE_DEPTH + 2; i++)
      tags.push_back(bench::queue_read(64 * bench::random_range(0, 1023) + 16, 8, 4'hf, 4'hf, 0));
    accepted = 0;
    first_accept = -1;
    reopened_at = -1;
    while (bench::outstanding_reads > 0 || bench::pending() > 0) begin
      @(posedge clk_core);
      if (req_valid && req_ready) begin
        if (first_accept < 0)
          first_accept = cycle;
        if (accepted == TABLE_DEPTH)
          reopened_at = cycle;
        accepted++;
      end
      if (first_accept >= 0 && cycle == first_accept + 200) begin
        if (bench::reads_accepted - reads_before != TABLE_DEPTH)
          bench::error($sformatf("table took %0d reads at a 4000-cycle delay, expected %0d",
                                 bench::reads_accepted - reads_before, TABLE_DEPTH));
        register_read(REG_STATUS, status);
        if (status != 32'(TABLE_DEPTH))
          bench::error($sformatf("STATUS %h with the table full at a long delay", status));
        register_write(REG_FIXED_DELAY, 32'd0);
      end
      if (cycle > first_accept + 6000) begin
        bench::error("reads at a 4000-cycle delay not done");
        break;
      end
    end
    slot = bench::reads[tags[0]].first_beat_cycle - 9;
    $display("long delay: first read accepted at %0d, its slot at %0d, port reopened at %0d",
             first_accept, slot, reopened_at);
    if (bench::reads[tags[0]].accept_cycle != first_accept)
      bench::error("the oldest read was not the first accepted");
    if (reopened_at <= slot || reopened_at > slot + 3)
      bench::error($sformatf("port reopened at cycle %0d, the oldest read left the table at %0d",
                             reopened_at, slot));
    wait_idle(4000);
  endtask

  // More reads than the table holds
  task automatic test_table_full();
    int          accepted;
    int          stalled;
    longint      first_accept;
    longint      last_accept;
    longint      finished_at;
    longint      finished_before;
    longint      reopened_at;
    int unsigned writes_before;
    logic [31:0] status;

    fill_memory();
    for (int i = 0; i < 8; i++) begin
      @(posedge clk_core);
      if (!req_ready)
        bench::error("req_ready low on an idle design with req_valid low");
    end

    // a write right behind the reads that fill the table
    register_write(REG_FIXED_DELAY, 32'd600);
    for (int i = 0; i < 40; i++) begin
      if (i == TABLE_DEPTH)
        bench::queue_write(bench::random_range(0, 1023), bench::random_line(), '1, 0);
      void'(bench::queue_random_read(64 * bench::random_range(0, 1023) + 4 * bench::random_range(0, 15),
                                     bench::random_range(1, 8), 0));
    end
    writes_before = bench::writes_accepted;

    // fill until req_ready stays low
    accepted = 0;
    stalled = 0;
    first_accept = -1;
    last_accept = -1;
    while (stalled < 40) begin
      @(posedge clk_core);
      if (req_valid && req_ready) begin
        accepted++;
        if (first_accept < 0)
          first_accept = cycle;
        last_accept = cycle;
        stalled = 0;
      end else begin
        stalled++;
      end
    end
    $display("table full after %0d reads", accepted);
    if (accepted != TABLE_DEPTH)
      bench::error($sformatf("table took %0d reads, expected %0d", accepted, TABLE_DEPTH));
    if (last_accept - first_accept != accepted - 1)
      bench::error($sformatf("%0d reads took %0d cycles to accept", accepted,
                             last_accept - first_accept + 1));

    register_read(REG_STATUS, status);
    if (status != 32'(accepted))
      bench::error($sformatf("STATUS %h with %0d reads outstanding", status, accepted));
    if (bench::reads_accepted != accepted || bench::writes_accepted != writes_before)
      bench::error("request accepted while the table was full");

    // The first read to finish leaves the table at its last issue slot, eight
    // or nine cycles before its last beat, and the port reopens within two.
    finished_before = u_checker.finished_reads;
    reopened_at = -1;
    while (reopened_at < 0 && cycle < last_accept + 2000) begin
      @(posedge clk_core);
      if (req_valid && req_ready)
        reopened_at = cycle;
    end
    while (u_checker.finished_reads == finished_before && cycle < last_accept + 2000)
      @(posedge clk_core);
    finished_at = cycle;
    if (reopened_at < 0 || reopened_at > finished_at - 5)
      bench::error($sformatf("req_ready reopened at cycle %0d, the first read finished at cycle %0d",
                             reopened_at, finished_at));
    wait_idle(4000);

    // TABLE_DEPTH + 2 one-slot reads on consecutive cycles at a long delay
    register_write(REG_FIXED_DELAY, 32'd4000);
    long_delay_fill();

    // full at zero delay, with completions draining the table
    queue_requests(200, 0, 1024, 10, 64, 0);
    wait_idle(20000);
  endtask

  // First reset edge six to nine edges after a 64-DW read at 0x0010 is
  // accepted, while its first lines are in the return path. Line 0x0000 is
  // presented in the first cycle after the release, so a stale line left in
  // a return register would be ORed into it.
  task automatic reset_in_return_path();
    string line;
    line = "";
    for (int edges = 3; edges <= 6; edges++) begin
      int tag;
      longint accepted;
      wait_idle(4000);
      tag = bench::queue_read(32'h10, 64, 4'hf, 4'hf, 0);
      while (!bench::reads[tag].active)
        @(posedge clk_core);
      accepted = bench::reads[tag].accept_cycle;
      while (cycle < accepted + edges)
        @(posedge clk_core);
      core_reset_now();
      void'(bench::queue_read(32'h0, 16, 4'hf, 4'hf, 0));
      wait_cycles(3);
      release_core_reset();
      first_accept_after_release("line 0x0000 after a reset in the return path");
      line = {line, $sformatf(" %0d", bench::reset_edge_cycle - accepted)};
      wait_idle(4000);
    end
    $display("reset in the return path: first reset edge%s edges after the read", line);
  endtask

  // An update sampled at the edge before the reset input falls, and the
  // noise sampled from then to edge t, must not count after the reset, so
  // nothing starts until the partner's new advertisement of 8 header and 32
  // data credits, and no more than that goes before the next one.
  task automatic stale_update_before_reset();
    wait_idle(4000);
    u_link.manual_mode();
    @(negedge clk_core);
    u_link.request_update(0, 0, 1'b1, 1'b1);
    @(posedge clk_core);
    @(posedge clk_core);
    core_reset_now();
    for (int i = 0; i < 12; i++)
      void'(bench::queue_read(64 * bench::random_range(0, 1023), 16, 4'hf, 4'hf, 0));
    wait_cycles(3);
    release_core_reset();

    wait_cycles(100);
    if (u_link.header_received != 0)
      bench::error($sformatf("%0d completions before the first advertisement after the reset",
                             u_link.header_received));
    u_link.request_update(8, 32, 1'b0, 1'b0);
    wait_cycles(200);
    if (u_link.header_received != 8 || u_link.data_received != 32)
      bench::error($sformatf("%0d completions and %0d data credits on 8 and 32 advertised",
                             u_link.header_received, u_link.data_received));
    u_link.request_update(108, 1032, 1'b0, 1'b0);
    wait_idle(4000);

    u_link.configure(32, 512, 1'b0, 1'b0, 3);
    pulse_core_reset(4);
    wait_cycles(4);
  endtask

  // A write accepted at edge t-4 or earlier is kept and one accepted at t-3
  // is lost, where t is the first edge at which the logic takes the reset.
  // The port closes as the input falls, two edges before t, so t-2 and t-1
  // take no request. The line is read back before any other write reaches
  // its slice.
  task automatic writes_at_reset_edge();
    for (int slice = 0; slice < 8; slice++) begin
      for (int edges_before = 1; edges_before <= 4; edges_before++) begin
        int line;
        wait_idle(4000);
        line = 8 * bench::random_range(0, 127) + slice;
        bench::queue_write(line, bench::random_line(), bench::random_byte_enables(), 0);
        do
          @(negedge clk_core);
        while (bench::pending() > 0);
        repeat (edges_before - 1)
          @(posedge clk_core);
        core_reset_now();
        wait_cycles(4);
        release_core_reset();
        if (bench::reset_edge_cycle - u_request.last_write_cycle != edges_before + 2)
          bench::error($sformatf("write accepted %0d edges before the reset, not %0d",
                                 bench::reset_edge_cycle - u_request.last_write_cycle,
                                 edges_before + 2));
        wait_cycles(4);
        void'(bench::queue_read(64 * line, 16, 4'hf, 4'hf, 0));
        wait_idle(4000);
      end
    end
    $display("writes at the reset edge: %0d lost in all, %0d of them at t-3", bench::lost_writes,
             bench::lost_at_edge[3]);
  endtask

  // A STATUS read that reaches the core during a reset is performed in the
  // first core cycle after it, with every read dropped and the return path
  // empty.
  task automatic status_after_reset();
    logic [31:0] value;
    for (int round = 0; round < 2; round++) begin
      wait_idle(4000);
      start_traffic(0, 1024, 20, 128, 0);
      wait_cycles(300);
      traffic_on = 1'b0;
      while (bench::pending() > 0)
        @(posedge clk_core);
      if (bench::outstanding_reads == 0)
        bench::error("no read outstanding at the reset");
      assert_core_reset();
      fork
        begin
          wait_cycles(80);
          release_core_reset();
        end
        register_read(round == 0 ? REG_STATUS : REG_CPLS, value);
      join
      if (value != (round == 0 ? 32'h100 : 32'h0))
        bench::error($sformatf("%s reads %h when read across a core reset",
                               round == 0 ? "STATUS" : "CPLS", value));
    end
    wait_idle(4000);
  endtask

  // Core reset mid-TLP and mid-write, then memory and registers
  task automatic test_core_reset();
    logic [31:0] value;
    longint      release_cycle;
    longint      answer_cycle;
    int          reset_reads;

    u_link.configure(32, 512, 1'b0, 1'b0, 3);
    pulse_core_reset(4);
    fill_memory();

    write_ctrl(1'b1, 512, 128, 1'b0);
    write_completer(16'hbeef);
    register_write(REG_FIXED_DELAY, 32'd2);
    register_write(REG_DELAY_MASK, 32'h1f);
    register_write(REG_LFSR_SEED, 32'h0000_4321);

    // drive the partner's data limit past 3264
    while (u_link.data_allocated < 3264) begin
      if (bench::pending() < 8)
        void'(bench::queue_random_read(64 * bench::random_range(0, 1023),
                                       bench::random_range(64, 128), 0));
      @(posedge clk_core);
    end

    // mixed traffic until a long TLP is open and a write has just been accepted
    start_traffic(0, 1024, 50, 512, 0);
    while (!(u_checker.in_tlp && u_checker.tlp_beat >= 2 && u_checker.tlp_beats >= 5 &&
             u_request.last_write_cycle >= cycle - 1))
      @(posedge clk_core);
    traffic_on = 1'b0;
    reset_reads = int'(bench::reads_accepted);

    // A register read started during the reset is answered after it.
    assert_core_reset();
    fork
      begin
        wait_cycles(40);
        release_core_reset();
        release_cycle = cycle;
        first_accept_after_release("mid-TLP core reset");
      end
      begin
        register_read(REG_CTRL, value);
        answer_cycle = cycle;
      end
    join
    $display("core reset after %0d reads, %0d TLP cut, %0d writes lost", reset_reads,
             u_checker.cut_tlps, bench::lost_writes);
    if (answer_cycle <= release_cycle)
      bench::error("register read answered while the core was in reset");
    if (value != 32'h1)
      bench::error($sformatf("CTRL reads %h after core reset, expected 00000001", value));
    wait_idle(20000);

    // registers at reset values
    register_expect(REG_CTRL, 32'h1);
    register_expect(REG_COMPLETER, 32'h0);
    register_expect(REG_FIXED_DELAY, 32'h0);
    register_expect(REG_DELAY_MASK, 32'h0);
    register_expect(REG_LFSR_SEED, 32'h1);

    // memory kept
    for (int block = 0; block < 16; block++)
      void'(bench::queue_read(4096 * block, 1024, 4'hf, 4'hf, 0));
    wait_idle(20000);

    // writes alone in flight
    for (int i = 0; i < 24; i++)
      bench::queue_write(512 + 3 * i, bench::random_line(), bench::random_byte_enables(), 0);
    while (bench::pending() > 12)
      @(posedge clk_core);
    pulse_core_reset(3);
    $display("core reset among writes, %0d writes lost in all", bench::lost_writes);
    wait_idle(4000);
    for (int i = 0; i < 24; i++)
      void'(bench::queue_read(64 * (512 + 3 * i), 16, 4'hf, 4'hf, 0));
    wait_idle(4000);
    for (int i = 0; i < 24; i++)
      bench::queue_write(512 + 3 * i, bench::random_line(), '1, 0);
    for (int i = 0; i < 24; i++)
      void'(bench::queue_read(64 * (512 + 3 * i), 16, 4'hf, 4'hf, 0));
    wait_idle(4000);

    // reset while idle, request waiting through it
    assert_core_reset();
    void'(bench::queue_random_read(64 * 77 + 12, 40, 0));
    wait_cycles(3);
    release_core_reset();
    first_accept_after_release("idle core reset");
    wait_idle(4000);

    reset_in_return_path();
    writes_at_reset_edge();
    status_after_reset();
    stale_update_before_reset();

    // slice alone at its ports
    u_slice_unit.run(3000);
  endtask

  // ===========================================================================
  // Reset edges
  // ===========================================================================

  // Offset of an asynchronous input change after a clock edge, in ps: a few
  // after it, a few before the next one, or anywhere in the cycle.
  function automatic int edge_offset(int period_ps);
    case (bench::random_range(0, 3))
      0:       return bench::random_range(1, 5);
      1:       return period_ps - bench::random_range(1, 5);
      default: return bench::random_range(1, period_ps - 1);
    endcase
  endfunction

  // Waits past the NBA updates of the next rising edge.
  task automatic settle_edge();
    @(posedge clk_core);
    #(1ps);
  endtask

  task automatic read_back(int first_block, int blocks);
    for (int block = first_block; block < first_block + blocks; block++)
      void'(bench::queue_read(4096 * block, 1024, 4'hf, 4'hf, 0));
    wait_idle(20000);
  endtask

  // Core reset at a random offset in mixed traffic over the first 8 KB.
  // Kinds 1 and 2 assert it just after a write to the given slice, so
  // that the write is accepted at t-3 and about to enter its slice, or at
  // t-4 and in the slice's wr_ register. A read of that line waits through
  // the reset and must be accepted at the fifth edge after the release.
  task automatic core_reset_round(int kind, int slice);
    int     line;
    int     assert_offset;
    int     release_offset;
    int     held;
    bit     close;
    longint write_cycle;

    line = 8 * bench::random_range(0, 15) + slice;
    assert_offset = edge_offset(core_period_ps);
    release_offset = edge_offset(core_period_ps);
    held = bench::random_range(5, 9);
    // A release this close before an edge may take one edge more.
    close = release_offset > core_period_ps - 20;
    u_link.configure_start(bench::random_range(6, 12), 4, 1'b0);

    start_traffic(0, 128, 40, 128, 0);
    wait_cycles(bench::random_range(40, 200));
    write_cycle = -1;
    if (kind == 0) begin
      settle_edge();
    end else begin
      traffic_on = 1'b0;
      bench::queue_write(line, bench::random_line(), bench::random_byte_enables(), 0);
      do
        settle_edge();
      while (bench::pending() > 0);
      write_cycle = u_request.last_write_cycle;
      if (kind == 2)
        settle_edge();
    end
    if (bench::outstanding_reads == 0)
      bench::error("no read outstanding at the core reset");

    core_reset_at((assert_offset > 1) ? assert_offset - 1 : 0);
    traffic_on = 1'b0;
    void'(bench::queue_read(64 * line, 16, 4'hf, 4'hf, 0));
    repeat (held)
      @(posedge clk_core);
    #(release_offset * 1ps);
    rst_core_n = 1'b1;
    first_accept_after_release($sformatf("core reset of kind %0d at +%0d ps, release at +%0d ps", kind,
                                         assert_offset, release_offset), close);

    if (kind != 0 && bench::reset_edge_cycle - write_cycle != kind + 2)
      bench::error($sformatf("write to slice %0d accepted %0d edges before t, not %0d", slice,
                             bench::reset_edge_cycle - write_cycle, kind + 2));
    start_traffic(0, 128, 40, 128, 0);
    wait_cycles(bench::random_range(20, 120));
    stop_traffic();
    read_back(0, 2);
  endtask

  // Register reset at a random offset in a write of DELAY_MASK, with core
  // traffic running. The write is done whole or not at all, and a read in
  // the first clk_csr cycle after the release is served.
  task automatic register_reset_round();
    logic [11:0] previous;
    logic [11:0] written;
    logic [31:0] value;
    logic [31:0] data;
    bit          completed;
    int          release_offset;

    previous = 12'(bench::random32());
    written = 12'(bench::random32());
    release_offset = edge_offset(10000);
    start_traffic(0, 128, 30, 128, 1);
    register_write(REG_DELAY_MASK, {20'h0, previous});
    wait_cycles(bench::random_range(20, 100));
    fork
      register_access(1'b1, REG_DELAY_MASK, {20'h0, written}, data, completed);
      begin
        @(posedge csr_req);
        repeat (bench::random_range(0, 7))
          @(posedge clk_csr);
        #(edge_offset(10000) * 1ps);
        rst_csr_n = 1'b0;
      end
    join
    repeat (5)
      @(posedge clk_csr);
    #(release_offset * 1ps);
    rst_csr_n = 1'b1;

    repeat (3)
      @(posedge clk_csr);
    register_read(REG_DELAY_MASK, value);
    if (value != {20'h0, previous} && value != {20'h0, written})
      bench::error($sformatf("DELAY_MASK reads %h after a cut write of %h over %h", value, written,
                             previous));
    if (completed && value != {20'h0, written})
      bench::error($sformatf("DELAY_MASK reads %h after a completed write of %h", value, written));
    stop_traffic();
  endtask

  // csr_rdata loads only at the edge at which csr_ack rises
  bit          read_data_watch;
  logic [31:0] read_data_seen;
  realtime     register_edge_at;
  realtime     ack_rose_at;
  int          cuts_before_ack;
  int          cuts_in_ack_cycle;
  int          loads_in_ack_cycle;
  int          cuts_after_ack;

  initial begin
    read_data_watch = 1'b0;
    ack_rose_at = -1.0;
  end

  always @(posedge clk_csr)
    register_edge_at = $realtime;

  always @(posedge csr_ack)
    ack_rose_at = $realtime;

  always @(csr_rdata) begin
    if (read_data_watch) begin
      realtime     changed_at;
      logic [31:0] previous;
      changed_at = $realtime;
      previous = read_data_seen;
      read_data_seen = csr_rdata;
      #(1ps);
      if (ack_rose_at != changed_at)
        bench::error($sformatf("csr_rdata changed from %h to %h with no rise of csr_ack", previous,
                               read_data_seen));
    end
  end

  // A read of COMPLETER that the register reset meets at the given edge
  // after the request's edge plus offset_ns. The master lowers csr_req after
  // the next edge. If csr_ack rises in the cycle in which the reset falls,
  // the read data may load or not.
  task automatic read_cut_by_reset(int edges, real offset_ns);
    logic [31:0] data;
    bit          completed;
    realtime     requested_at;
    realtime     fell_at;
    realtime     fall_cycle_at;
    string       point;

    register_expect(REG_FIXED_DELAY, 32'h123);
    register_write(REG_COMPLETER, 32'hbeef);
    read_data_seen = csr_rdata;
    read_data_watch = 1'b1;
    u_csr.request_held_in_reset = 1'b1;
    fork
      register_access(1'b0, REG_COMPLETER, 32'h0, data, completed);
      begin
        @(posedge csr_req);
        requested_at = $realtime;
        if (edges == 0) begin
          #((offset_ns - 1.0) * 1ns);
        end else begin
          repeat (edges) @(posedge clk_csr);
          #(offset_ns * 1ns);
        end
        rst_csr_n = 1'b0;
        fell_at = $realtime;
        fall_cycle_at = register_edge_at;
      end
    join
    hold_csr_reset(3);
    repeat (6) @(posedge clk_csr);
    u_csr.request_held_in_reset = 1'b0;
    read_data_watch = 1'b0;

    point = $sformatf("read of COMPLETER with rst_csr_n falling %0.1f ns after edge %0d", offset_ns,
                      edges);
    if (ack_rose_at > fell_at) begin
      bench::error($sformatf("%s: csr_ack rose after the reset fell", point));
    end else if (ack_rose_at < requested_at) begin
      cuts_before_ack++;
      if (csr_rdata != 32'h123)
        bench::error($sformatf("%s: csr_rdata %h with csr_ack low throughout, expected 00000123", point,
                               csr_rdata));
    end else if (ack_rose_at >= fall_cycle_at) begin
      cuts_in_ack_cycle++;
      if (csr_rdata == 32'hbeef)
        loads_in_ack_cycle++;
      else if (csr_rdata != 32'h123)
        bench::error($sformatf("%s: csr_rdata %h, expected 00000123 or 0000beef", point, csr_rdata));
    end else begin
      cuts_after_ack++;
      if (csr_rdata != 32'hbeef)
        bench::error($sformatf("%s: csr_rdata %h after csr_ack rose, expected 0000beef", point,
                               csr_rdata));
    end
  endtask

  // A read of FIXED_DELAY has returned 00000123 and COMPLETER holds beef
  // when the reset meets the next read.
  task automatic read_data_through_reset();
    real offsets [4];
    offsets = '{0.3, 2.0, 5.0, 9.7};
    cuts_before_ack = 0;
    cuts_in_ack_cycle = 0;
    loads_in_ack_cycle = 0;
    cuts_after_ack = 0;
    register_write(REG_FIXED_DELAY, 32'h123);
    for (int edges = 0; edges <= 5; edges++) begin
      foreach (offsets[i]) begin
        // the request rises 1 ns after edge 0
        if (edges > 0 || offsets[i] > 1.0)
          read_cut_by_reset(edges, offsets[i]);
      end
    end
    register_expect(REG_COMPLETER, 32'hbeef);
    $display("read data through a register reset: %0d cut before csr_ack, %0d in its cycle (%0d loaded), %0d after it",
             cuts_before_ack, cuts_in_ack_cycle, loads_in_ack_cycle, cuts_after_ack);
    if (cuts_before_ack == 0 || cuts_after_ack == 0)
      bench::error("read data through a register reset: the resets did not fall on both sides of csr_ack");
  endtask

  // Core and register resets at random offsets to their clock edges
  task automatic test_reset_edge();
    register_reset_cases();
    read_data_through_reset();

    u_link.configure(64, 1024, 1'b0, 1'b0, 6);
    u_link.configure_scale(2, 2);
    pulse_core_reset(4);
    u_link.stall_check = 1'b1;

    watchdog_cycles = 100000;
    for (int round = 0; round < 24; round++) begin
      core_reset_round(round % 3, (round / 3) % SLICE_COUNT);
      if (round % 3 == 2)
        register_reset_round();
    end
    u_link.stall_check = 1'b0;

    read_back(0, 16);
    $display("reset edges: %0d writes lost at t-3, %0d kept at t-4, %0d TLPs cut",
             bench::lost_at_edge[3], bench::kept_four_before, u_checker.cut_tlps);
    if (bench::lost_at_edge[3] < SLICE_COUNT || bench::kept_four_before < SLICE_COUNT)
      bench::error("reset edges: too few writes met the reset at t-3 and t-4");
  endtask

  // Register-domain reset mid-access with core traffic running
  task automatic register_reset_cases();
    logic [31:0] value;
    logic [31:0] data;
    bit          completed;

    fill_memory();
    write_ctrl(1'b1, 256, 128, 1'b0);
    write_completer(16'h1111);
    register_write(REG_FIXED_DELAY, 32'd3);
    register_write(REG_DELAY_MASK, 32'h0f);
    start_traffic(0, 1024, 30, 256, 1);
    wait_cycles(200);

    // before the acknowledge: done whole or not at all
    bench::previous_completer_id = 16'h1111;
    bench::completer_id = 16'h2222;
    bench::completer_window = 1'b1;
    fork
      register_access(1'b1, REG_COMPLETER, 32'h2222, data, completed);
      begin
        do @(posedge clk_csr); while (!csr_req);
        @(posedge clk_csr);
        #(2ns);
        rst_csr_n = 1'b0;
      end
    join
    hold_csr_reset(4);
    register_read(REG_COMPLETER, value);
    if (value != 32'h1111 && value != 32'h2222)
      bench::error($sformatf("COMPLETER reads %h after a cut write of 2222 over 1111", value));
    $display("cut register write left COMPLETER at %h", value[15:0]);
    bench::completer_id = value[15:0];
    bench::completer_window = 1'b0;

    // cut before the core can see the request
    bench::previous_completer_id = bench::completer_id;
    bench::completer_id = 16'h2a2a;
    bench::completer_window = 1'b1;
    fork
      register_access(1'b1, REG_COMPLETER, 32'h2a2a, data, completed);
      begin
        @(posedge csr_req);
        #(0.3ns);
        rst_csr_n = 1'b0;
      end
    join
    hold_csr_reset(4);
    register_read(REG_COMPLETER, value);
    if (value != 32'(bench::previous_completer_id) && value != 32'h2a2a)
      bench::error($sformatf("COMPLETER reads %h after a cut write of 2a2a over %h", value,
                             bench::previous_completer_id));
    $display("early cut register write left COMPLETER at %h", value[15:0]);
    bench::completer_id = value[15:0];
    bench::completer_window = 1'b0;

    // after the acknowledge: the write is done
    bench::previous_completer_id = bench::completer_id;
    bench::completer_id = 16'h3333;
    bench::completer_window = 1'b1;
    fork
      register_access(1'b1, REG_COMPLETER, 32'h3333, data, completed);
      begin
        do @(posedge clk_csr); while (!csr_ack);
        #(2ns);
        rst_csr_n = 1'b0;
      end
    join
    hold_csr_reset(4);
    register_expect(REG_COMPLETER, 32'h3333);
    bench::completer_window = 1'b0;

    // a read cut, then one in the first cycle after an idle reset
    fork
      register_access(1'b0, REG_STATUS, 32'h0, data, completed);
      begin
        do @(posedge clk_csr); while (!csr_req);
        #(1ns);
        rst_csr_n = 1'b0;
      end
    join
    hold_csr_reset(6);
    register_expect(REG_CTRL, bench::ctrl_value(1'b1, 256, 128, 1'b0));
    repeat (4) @(posedge clk_csr);
    #(3ns);
    rst_csr_n = 1'b0;
    hold_csr_reset(3);
    register_expect(REG_FIXED_DELAY, 32'd3);

    // registers kept
    register_expect(REG_CTRL, bench::ctrl_value(1'b1, 256, 128, 1'b0));
    register_expect(REG_COMPLETER, 32'h3333);
    register_expect(REG_DELAY_MASK, 32'h0f);
    stop_traffic();
  endtask

  // Same-row write and read, consecutive slices, back-to-back completions
  task automatic test_same_row();
    fill_memory();

    // Partial write meeting the SRAM read of the same row, in every slice.
    // A zero-delay read accepted at edge k on an idle design reads the row
    // at edge k+5, where a write accepted at k+1 is bypassed in and one
    // accepted later is not yet written.
    for (int i = 0; i < 32; i++) begin
      int line;
      int offset;
      int tag;
      int gap;
      logic [63:0] enables;
      line = 8 * bench::random_range(0, 127) + i % 8;
      offset = (i < 16) ? 0 : bench::random_range(0, 15);
      gap = (i < 16) ? 0 : i % 3;
      enables = (i < 8) ? 64'hf : (i < 16) ? '1 : bench::random_byte_enables();
      wait_idle(4000);
      tag = bench::queue_read(64 * line + 4 * offset, 16 - offset, 4'hf, (offset == 15) ? 4'h0 : 4'hf, 0);
      bench::later_writes_required[tag] = (gap == 0) ? 1 : 0;
      bench::queue_write(line, bench::random_line(), enables, gap);
      void'(bench::queue_read(64 * line, 16, 4'hf, 4'hf, 0));
    end
    wait_idle(4000);

    // first DW written one cycle after a zero-delay read of line 0x0080
    begin
      int tag;
      wait_idle(4000);
      tag = bench::queue_read(32'h80, 16, 4'hf, 4'hf, 0);
      bench::later_writes_required[tag] = 1;
      bench::queue_write(2, bench::random_line(), 64'hf, 0);
      wait_idle(4000);
      if (u_request.last_write_cycle != bench::reads[tag].accept_cycle + 1)
        bench::error("write to line 0x0080 not accepted one cycle behind the read");
    end

    // line 0x0100 written one cycle before a zero-delay read of it
    begin
      int tag;
      longint written;
      wait_idle(4000);
      bench::queue_write(4, bench::random_line(), '1, 0);
      tag = bench::queue_read(32'h100, 16, 4'hf, 4'hf, 0);
      while (!bench::reads[tag].active)
        @(posedge clk_core);
      written = u_request.last_write_cycle;
      wait_idle(4000);
      if (bench::reads[tag].accept_cycle != written + 1)
        bench::error("read of line 0x0100 not accepted one cycle behind its write");
    end

    // Two one-slot reads of a line picked on consecutive cycles, each meeting
    // a partial write to the line at its SRAM read, so the bypass takes a new
    // write in two cycles running. At a delay of 1 the first read sees the
    // first write and the second read both.
    register_write(REG_FIXED_DELAY, 32'd1);
    for (int slice = 0; slice < 8; slice++) begin
      int line;
      int first;
      int second;
      wait_idle(4000);
      line = 8 * bench::random_range(0, 127) + slice;
      first = bench::queue_read(64 * line + 16, 8, 4'hf, 4'hf, 0);
      second = bench::queue_read(64 * line + 16, 8, 4'hf, 4'hf, 0);
      bench::later_writes_required[first] = 1;
      bench::later_writes_required[second] = 2;
      bench::queue_write(line, bench::random_line(), {bench::random32(), bench::random32()}, 0);
      bench::queue_write(line, bench::random_line(), {bench::random32(), bench::random32()}, 0);
      wait_idle(4000);
      if (bench::reads[second].accept_cycle != bench::reads[first].accept_cycle + 1 ||
          u_request.last_write_cycle != bench::reads[first].accept_cycle + 3)
        bench::error("reads and writes of one line not accepted on consecutive cycles");
    end
    register_write(REG_FIXED_DELAY, 32'd0);

    // write with no byte enabled
    bench::queue_write(100, bench::random_line(), '0, 0);
    void'(bench::queue_read(64 * 100, 16, 4'hf, 4'hf, 0));
    wait_idle(4000);

    // neighbouring slices with opposite data
    for (int line = 0; line < 32; line++)
      bench::queue_write(line, (line % 2 == 0) ? '1 : '0, '1, 0);
    wait_idle(4000);
    for (int line = 0; line < 31; line++) begin
      void'(bench::queue_read(64 * line, 16, 4'hf, 4'hf, 0));
      void'(bench::queue_read(64 * (line + 1) + 4 * bench::random_range(0, 15), 1, 4'hf, 4'h0, 0));
    end
    void'(bench::queue_read(0, 128, 4'hf, 4'hf, 0));
    void'(bench::queue_read(64 * 7 + 32, 64, 4'hf, 4'hf, 0));
    void'(bench::queue_read(64 * 15 + 60, 2, 4'hf, 4'hf, 0));
    wait_idle(4000);

    // one-slot completion followed at once by the next of the same read
    write_ctrl(1'b1, 128, 128, 1'b0);
    void'(bench::queue_read(32'h4c, 64, 4'hf, 4'hf, 0));
    wait_idle(4000);
    for (int offset = 3; offset < 16; offset++)
      void'(bench::queue_random_read(64 * (2 * bench::random_range(0, 400) + 1) + 4 * offset,
                                     bench::random_range(20, 96), 0));
    wait_idle(4000);
    write_ctrl(1'b1, 256, 64, 1'b0);
    for (int offset = 0; offset < 16; offset++)
      void'(bench::queue_random_read(64 * bench::random_range(0, 1000) + 4 * offset,
                                     bench::random_range(17, 80), 0));
    wait_idle(4000);
  endtask

  // Each read is delayed by exactly its programmed delay.
  task automatic check_delay(int address, bit random_mode, int fixed, int mask);
    int latency;
    int tag;
    int delay;
    isolated_read(address, 16, latency, tag);
    delay = random_mode ? int'(bench::reads[tag].lfsr[11:0] & 12'(mask)) : fixed;
    if (latency != 11 + delay)
      bench::error($sformatf("read with %s delay %0d: latency %0d, expected %0d",
                             random_mode ? "random" : "fixed", delay, latency, 11 + delay));
  endtask

  bit status_feed_on;
  bit status_feed_writes;

  // Writes every fourth cycle keep only the write pipeline busy, and one-slot
  // reads every eighth cycle keep at most one read outstanding with the
  // return path busy between them, so STATUS.idle must read 0 throughout.
  task automatic status_while_busy(bit writes);
    logic [31:0] value;
    status_feed_on = 1'b1;
    status_feed_writes = writes;
    fork
      while (status_feed_on) begin
        if (bench::pending() < 2) begin
          if (status_feed_writes)
            bench::queue_write(bench::random_range(0, 1023), bench::random_line(),
                               bench::random_byte_enables(), 3);
          else
            void'(bench::queue_read(64 * bench::random_range(0, 1023) + 16, 8, 4'hf, 4'hf, 7));
        end
        @(posedge clk_core);
      end
    join_none
    wait_cycles(40);
    for (int i = 0; i < 16; i++) begin
      register_read(REG_STATUS, value);
      if (value[8] || value[5:0] > 6'd1)
        bench::error($sformatf("STATUS %h with %s every %0d cycles", value,
                               writes ? "a write" : "a read", writes ? 4 : 8));
    end
    status_feed_on = 1'b0;
    wait_idle(4000);
  endtask

  // reads held by a long delay
  task automatic status_outstanding(int reads);
    logic [31:0] value;
    register_write(REG_FIXED_DELAY, 32'd1500);
    for (int i = 0; i < reads; i++)
      void'(bench::queue_random_read(64 * bench::random_range(0, 1023), bench::random_range(1, 32), 0));
    wait_cycles(100);
    register_read(REG_STATUS, value);
    if (value != 32'(reads))
      bench::error($sformatf("STATUS %h with %0d reads held by their delay", value, reads));
    register_write(REG_FIXED_DELAY, 32'd0);
    wait_idle(4000);
  endtask

  // Register access while idle and under traffic
  task automatic test_registers();
    logic [31:0] value;

    fill_memory();

    // reset values, read-back, unmapped and read-only
    register_expect(REG_CTRL, 32'h1);
    register_expect(REG_COMPLETER, 32'h0);
    register_expect(REG_FIXED_DELAY, 32'h0);
    register_expect(REG_DELAY_MASK, 32'h0);
    register_expect(REG_LFSR_SEED, 32'h1);
    register_expect(REG_STATUS, 32'h100);
    register_expect(8'h24, 32'h0);
    register_expect(8'hfc, 32'h0);
    register_write(8'h24, 32'hffff_ffff);
    register_expect(8'h24, 32'h0);
    register_write(REG_COMPLETER, 32'hffff_a5c3);
    register_expect(REG_COMPLETER, 32'h0000_a5c3);
    register_write(REG_FIXED_DELAY, 32'hffff_fabc);
    register_expect(REG_FIXED_DELAY, 32'h0000_0abc);
    register_write(REG_DELAY_MASK, 32'hffff_f5a5);
    register_expect(REG_DELAY_MASK, 32'h0000_05a5);
    register_write(REG_CTRL, 32'hffff_fffe);
    register_expect(REG_CTRL, 32'h0000_001e);
    register_write(REG_READS, 32'h1234_5678);
    register_write(REG_STATUS, 32'h0000_003f);
    register_write(REG_LFSR_SEED, 32'h0000_0000);
    register_expect(REG_LFSR_SEED, 32'h1);
    register_write(REG_CTRL, bench::ctrl_value(1'b1, 128, 64, 1'b0));
    register_write(REG_FIXED_DELAY, 32'h0);
    register_write(REG_DELAY_MASK, 32'h0);
    write_completer(16'h0000);

    status_while_busy(1'b1);
    status_while_busy(1'b0);
    status_outstanding(11);

    // fixed delay
    check_delay(64 * 20 + 36, 1'b0, 0, 0);
    register_write(REG_FIXED_DELAY, 32'd37);
    check_delay(64 * 21 + 36, 1'b0, 37, 0);

    // pseudo-random delay, with the LFSR stepping in fixed mode too
    register_write(REG_LFSR_SEED, 32'h0000_1d2b);
    register_expect(REG_LFSR_SEED, 32'h0000_1d2b);
    check_delay(64 * 22 + 8, 1'b0, 37, 0);
    register_write(REG_FIXED_DELAY, 32'h0);
    write_ctrl(1'b1, 128, 64, 1'b1);
    register_write(REG_DELAY_MASK, 32'h3f);
    for (int i = 0; i < 8; i++)
      check_delay(64 * (30 + i) + 8, 1'b1, 0, 32'h3f);
    register_write(REG_LFSR_SEED, 32'h0000_0000);
    for (int i = 0; i < 4; i++)
      check_delay(64 * (40 + i) + 8, 1'b1, 0, 32'h3f);
    register_write(REG_DELAY_MASK, 32'h0);

    // changes under traffic
    start_traffic(0, 1024, 30, 512, 1);
    write_ctrl(1'b1, 512, 128, 1'b0);
    wait_cycles(300);
    write_completer(16'h5a01);
    wait_cycles(200);
    write_ctrl(1'b1, 256, 64, 1'b0);
    register_write(REG_FIXED_DELAY, 32'd9);
    wait_cycles(200);
    write_completer(16'hc3a7);
    write_ctrl(1'b1, 128, 128, 1'b1);
    register_write(REG_DELAY_MASK, 32'h1f);
    wait_cycles(300);
    write_ctrl(1'b1, 512, 64, 1'b0);
    register_write(REG_FIXED_DELAY, 32'd0);
    wait_cycles(200);

    // disable holds the request port while outstanding reads complete
    write_ctrl(1'b0, 512, 64, 1'b0);
    for (int i = 0; i < 2000 && (i < 200 || bench::outstanding_reads > 0); i++) begin
      @(posedge clk_core);
      if (req_ready)
        bench::error("req_ready high while CTRL.enable is 0");
    end
    if (bench::outstanding_reads > 0)
      bench::error($sformatf("%0d reads still outstanding while disabled", bench::outstanding_reads));
    write_ctrl(1'b1, 512, 64, 1'b0);
    wait_cycles(300);
    stop_traffic();

    register_read(REG_CTRL, value);
    if (value != bench::ctrl_value(1'b1, 512, 64, 1'b0))
      bench::error($sformatf("CTRL reads %h at the end", value));
  endtask

  // ===========================================================================
  // Reference model cases
  // ===========================================================================

  localparam int CASE_REQUESTS = 2048;
  localparam int CASE_BEATS    = 4096;

  logic [703:0] case_requests [CASE_REQUESTS];
  logic [543:0] case_beats [CASE_BEATS];
  int           case_expected [1024][$];
  bit           case_active;
  int           case_tag;

  initial case_active = 1'b0;

  // Beats of one tag in the model's order
  always @(posedge clk_core) begin
    if (case_active && rst_core_n && cpl_valid) begin
      if (cpl_sop)
        case_tag = int'({cpl_data[23], cpl_data[19], cpl_data[79:72]});
      if (case_expected[case_tag].size() == 0) begin
        bench::error($sformatf("beat of tag %0d beyond the model's", case_tag));
      end else begin
        logic [543:0] expected;
        expected = case_beats[case_expected[case_tag].pop_front()];
        if (cpl_keep != expected[531:516] || cpl_eop != expected[513] || cpl_sop != expected[512] ||
            cpl_data != expected[511:0])
          bench::error($sformatf("tag %0d beat keep %h sop %0d eop %0d data %h, model %h %0d %0d %h",
                                 case_tag, cpl_keep, cpl_sop, cpl_eop, cpl_data, expected[531:516],
                                 expected[512], expected[513], expected[511:0]));
      end
    end
  end

  task automatic run_case(string name);
    int requests;
    int beats;

    // An all-ones record marks the end of what the file held.
    for (int i = 0; i < CASE_REQUESTS; i++)
      case_requests[i] = '1;
    for (int i = 0; i < CASE_BEATS; i++)
      case_beats[i] = '1;
    $readmemh({"tests/cases/", name, ".req.hex"}, case_requests);
    $readmemh({"tests/cases/", name, ".cpl.hex"}, case_beats);
    requests = 0;
    while (requests < CASE_REQUESTS && case_requests[requests] != '1)
      requests++;
    beats = 0;
    while (beats < CASE_BEATS && case_beats[beats] != '1) begin
      case_expected[case_beats[beats][541:532]].push_back(beats);
      beats++;
    end
    if (requests == 0 || beats == 0) begin
      bench::error($sformatf("case %s: no records read", name));
      return;
    end

    case_active = 1'b1;
    for (int i = 0; i < requests; i++) begin
      logic [703:0] record;
      request_item  item;
      record = case_requests[i];
      while (bench::pending() > 16)
        @(posedge clk_core);
      case (record[3:0])
        4'd0: begin
          item = '0;
          item.address = record[19:6];
          item.length = record[29:20];
          item.first_be = record[35:32];
          item.last_be = record[39:36];
          item.tag = record[49:40];
          item.requester = record[67:52];
          item.traffic_class = record[70:68];
          item.attributes = record[74:72];
          bench::queue_item(item);
        end
        4'd1: bench::queue_write(int'(record[19:10]), record[703:192], record[191:128], 0);
        4'd2: begin
          wait_idle(20000);
          write_ctrl_fields(1'b1, (record[79:76] == 0) ? 128 : (record[79:76] == 1) ? 256 : 512,
                            record[77:76], (record[80]) ? 128 : 64, 1'b0);
          write_completer(record[99:84]);
        end
        default: bench::error($sformatf("case %s record %0d has kind %0d", name, i, record[3:0]));
      endcase
    end
    wait_idle(20000);
    case_active = 1'b0;

    for (int t = 0; t < 1024; t++) begin
      if (case_expected[t].size() != 0) begin
        bench::error($sformatf("case %s: %0d beats of tag %0d never came", name,
                               case_expected[t].size(), t));
        case_expected[t].delete();
      end
    end
    $display("case %s: %0d requests, %0d beats", name, requests, beats);
  endtask

  // Every line that a case reads is written by the case first, so the
  // cases run on the memory as power-up left it.
  task automatic test_cases();
    run_case("byte_enables");
    run_case("offsets");
    run_case("sweep");
    run_case("ordering");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic run_test(string test);
    case (test)
      "workload":       test_workload();
      "latency":        test_latency();
      "offsets":        test_offsets();
      "reorder":        test_reorder();
      "credits":        test_credits();
      "pass_limit":     test_pass_limit();
      "scaled_credits": test_scaled_credits();
      "table_full":     test_table_full();
      "core_reset":     test_core_reset();
      "reset_edge":     test_reset_edge();
      "same_row":       test_same_row();
      "registers":      test_registers();
      "cases":          test_cases();
      default:          bench::error($sformatf("unknown test %s", test));
    endcase
  endtask

  // Tests joined by '+' run one after the other in the order given.
  function automatic void split_tests(string list, ref string names [$]);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == "+") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  initial begin
    string test;
    string tests [$];
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bench::initialize(seed);
    traffic_on = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    split_tests(test, tests);

    start_up();
    foreach (tests[i]) begin
      run_test(tests[i]);
      check_counters();
    end

    $display("FIGURE cycles %0d", cycle);
    if (bench::error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", bench::error_count);
    $finish;
  end

endmodule
