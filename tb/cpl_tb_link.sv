// ---------------------------------------------------------------------------
// cpl_tb_link.sv : link partner with completion credits
// ---------------------------------------------------------------------------
module cpl_tb_link
  import cpl_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  longint       cycle,

  input  logic         cpl_valid,
  input  logic         cpl_sop,
  input  logic [511:0] cpl_data,

  output logic         fc_valid,
  output logic [11:0]  fc_cplh,
  output logic [15:0]  fc_cpld,
  output logic [1:0]   fc_cplh_scale,
  output logic [1:0]   fc_cpld_scale,
  output logic         fc_cplh_inf,
  output logic         fc_cpld_inf
);

  timeunit 1ns;
  timeprecision 1ps;

  // A completion's first beat is sampled nine cycles after its issue slot,
  // and the pick in that slot sees only updates sampled at an earlier edge.
  localparam int PICK_LAG = 10;

  // Completions may pause this long with credits to spare and reads
  // outstanding, which covers an accepted read's latency and an update's use.
  localparam int STALL_CYCLES = 40;

  // partner buffer, set before a core reset
  int     header_allocation;
  int     data_allocation;
  bit     header_infinite;
  bit     data_infinite;
  int     header_scale;
  int     data_scale;
  int     drain_min;
  int     drain_max;
  int     update_period;
  int     update_interval;
  bit     drain_from_end;

  // advertisement after a core reset
  bit     automatic_updates;
  bit     single_update;
  int     first_update_edge;
  int     noise_edges;

  // update asked for by a test
  bit     manual_pending;
  longint manual_header;
  longint manual_data;
  bit     manual_header_infinite;
  bit     manual_data_infinite;

  // totals since the link came up
  longint header_received;
  longint data_received;
  longint header_allocated;
  longint data_allocated;
  longint header_driven;
  longint data_driven;
  bit     header_infinite_driven;
  bit     data_infinite_driven;
  int     header_scale_driven;
  int     data_scale_driven;
  bit     noise_driven;
  longint header_advertised;
  longint data_advertised;
  bit     header_infinite_advertised;
  bit     data_infinite_advertised;
  bit     link_up;
  int     since_update;
  int     edges_since_release;
  int     updates_sampled;
  longint first_update_cycle;
  int     header_peak;
  int     data_peak;

  // limits as the pick saw them
  longint sampled_cycle [$];
  longint sampled_header [$];
  longint sampled_data [$];
  bit     sampled_header_infinite [$];
  bit     sampled_data_infinite [$];
  longint header_at_pick;
  longint data_at_pick;
  bit     header_infinite_at_pick;
  bit     data_infinite_at_pick;

  // liveness
  bit     stall_check;
  int     stalled;

  longint drain_cycle [$];
  int     drain_credits [$];

  initial begin
    header_allocation = 0;
    data_allocation = 0;
    header_infinite = 1'b1;
    data_infinite = 1'b1;
    header_scale = 0;
    data_scale = 0;
    drain_min = 0;
    drain_max = 0;
    update_period = 8;
    update_interval = 1;
    drain_from_end = 1'b0;
    automatic_updates = 1'b1;
    single_update = 1'b0;
    first_update_edge = 6;
    noise_edges = 4;
    manual_pending = 1'b0;
    header_peak = 0;
    data_peak = 0;
    stall_check = 1'b0;
    stalled = 0;
    fc_valid = 1'b0;
    fc_cplh = '0;
    fc_cpld = '0;
    fc_cplh_scale = '0;
    fc_cpld_scale = '0;
    fc_cplh_inf = 1'b0;
    fc_cpld_inf = 1'b0;
    noise_driven = 1'b0;
    link_down();
  end

  // ===========================================================================
  // Configuration
  // ===========================================================================

  function automatic void configure(int headers, int data, bit infinite_headers, bit infinite_data,
                                    int drain_longest);
    header_allocation = headers;
    data_allocation = data;
    header_infinite = infinite_headers;
    data_infinite = infinite_data;
    header_scale = 0;
    data_scale = 0;
    drain_min = 0;
    drain_max = drain_longest;
    drain_from_end = 1'b0;
    update_period = 8;
    update_interval = 1;
    header_peak = 0;
    data_peak = 0;
    automatic_updates = 1'b1;
    single_update = 1'b0;
    first_update_edge = 6;
    noise_edges = 4;
  endfunction

  // Scales hold from the first update after a core reset to the next reset.
  // Limits are rounded down to the scale factor, so a buffer must exceed the
  // largest need by the factor less one, or a completion can wait for good.
  function automatic void configure_scale(int headers, int data);
    header_scale = headers;
    data_scale = data;
  endfunction

  // Slow partner: each completion is held drain_shortest to drain_longest
  // cycles, and updates go out at most every interval cycles.
  function automatic void configure_drain(int drain_shortest, int drain_longest, int interval);
    drain_min = drain_shortest;
    drain_max = drain_longest;
    update_interval = interval;
  endfunction

  // Partner that frees each TLP's credits a fixed number of cycles after its
  // last beat and sends its limits in every cycle
  function automatic void configure_return(int cycles);
    drain_min = cycles;
    drain_max = cycles;
    drain_from_end = 1'b1;
    update_interval = 1;
    update_period = 1;
  endfunction

  // The first update after the reset is sampled at edge first_edge after
  // rst_core_n rises, with noise at the edges before it up to noise_until.
  // A single partner never updates again.
  function automatic void configure_start(int first_edge, int noise_until, bit single);
    first_update_edge = first_edge;
    noise_edges = noise_until;
    single_update = single;
  endfunction

  // Only updates asked for by the test are sent.
  function automatic void manual_mode();
    automatic_updates = 1'b0;
  endfunction

  // Limits are totals since the link came up, so the test counts in the
  // partner's own units and the ports carry them modulo the counter width.
  function automatic void request_update(longint headers, longint data, bit infinite_headers,
                                         bit infinite_data);
    manual_header = headers;
    manual_data = data;
    manual_header_infinite = infinite_headers;
    manual_data_infinite = infinite_data;
    manual_pending = 1'b1;
  endfunction

  // ===========================================================================
  // Scaled flow control
  // ===========================================================================

  function automatic int header_width(int scale);
    return (scale == 3) ? 12 : (scale == 2) ? 10 : 8;
  endfunction

  function automatic int data_width(int scale);
    return header_width(scale) + 4;
  endfunction

  // An UpdateFC field counts in units of the scale factor, so the limit
  // that the data link layer drives is a multiple of it.
  function automatic longint scaled_limit(longint credits, int scale);
    longint factor;
    factor = (scale == 3) ? 16 : (scale == 2) ? 4 : 1;
    return (credits / factor) * factor;
  endfunction

  // Bits at and above the counter width carry noise.
  function automatic logic [15:0] limit_field(longint credits, int width);
    logic [15:0] noise;
    logic [15:0] mask;
    noise = 16'(bench::random32());
    mask = 16'((64'd1 << width) - 1);
    return (16'(credits) & mask) | (noise & ~mask);
  endfunction

  // (limit - (consumed + need)) mod 2^n <= 2^(n-1)
  function automatic bit within_limit(longint limit, longint consumed, int width);
    longint modulus;
    modulus = longint'(1) << width;
    return ((limit - consumed) % modulus + modulus) % modulus <= modulus / 2;
  endfunction

  // Flow control restarts with the core, so the design holds no credit
  // until the first update after the reset.
  function automatic void link_down();
    header_received = 0;
    data_received = 0;
    header_allocated = header_allocation;
    data_allocated = data_allocation;
    header_driven = 0;
    data_driven = 0;
    header_infinite_driven = 1'b0;
    data_infinite_driven = 1'b0;
    header_scale_driven = 0;
    data_scale_driven = 0;
    header_advertised = 0;
    data_advertised = 0;
    header_infinite_advertised = 1'b0;
    data_infinite_advertised = 1'b0;
    header_at_pick = 0;
    data_at_pick = 0;
    header_infinite_at_pick = 1'b0;
    data_infinite_at_pick = 1'b0;
    sampled_cycle.delete();
    sampled_header.delete();
    sampled_data.delete();
    sampled_header_infinite.delete();
    sampled_data_infinite.delete();
    link_up = 1'b0;
    since_update = 0;
    edges_since_release = 0;
    updates_sampled = 0;
    first_update_cycle = -1;
    stalled = 0;
    drain_cycle.delete();
    drain_credits.delete();
  endfunction

  // updates the design must ignore
  task automatic drive_noise();
    fc_valid <= 1'b1;
    fc_cplh <= 12'(bench::random32());
    fc_cpld <= 16'(bench::random32());
    fc_cplh_scale <= 2'(bench::random32());
    fc_cpld_scale <= 2'(bench::random32());
    fc_cplh_inf <= 1'b1;
    fc_cpld_inf <= 1'b1;
    noise_driven = 1'b1;
  endtask

  task automatic drive_update(longint headers, longint data, bit infinite_headers,
                              bit infinite_data);
    headers = scaled_limit(headers, header_scale);
    data = scaled_limit(data, data_scale);
    fc_valid <= 1'b1;
    fc_cplh <= infinite_headers ? 12'(bench::random32())
                                : 12'(limit_field(headers, header_width(header_scale)));
    fc_cpld <= infinite_data ? 16'(bench::random32()) : limit_field(data, data_width(data_scale));
    fc_cplh_scale <= 2'(header_scale);
    fc_cpld_scale <= 2'(data_scale);
    fc_cplh_inf <= infinite_headers;
    fc_cpld_inf <= infinite_data;
    header_driven = headers;
    data_driven = data;
    header_infinite_driven = infinite_headers;
    data_infinite_driven = infinite_data;
    header_scale_driven = header_scale;
    data_scale_driven = data_scale;
    noise_driven = 1'b0;
    link_up = 1'b1;
    since_update = 0;
  endtask

  // ===========================================================================
  // Partner
  // ===========================================================================

  // The design must ignore updates while its core is in reset, so the
  // partner drives noise with both flags set then.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_down();
      drive_noise();
    end else begin
      edges_since_release++;

      // limits known to the pick of a completion sampled now
      while (sampled_cycle.size() > 0 && sampled_cycle[0] <= cycle - PICK_LAG) begin
        void'(sampled_cycle.pop_front());
        header_at_pick = sampled_header.pop_front();
        data_at_pick = sampled_data.pop_front();
        header_infinite_at_pick = sampled_header_infinite.pop_front();
        data_infinite_at_pick = sampled_data_infinite.pop_front();
      end

      // gating against what the design had sampled before this edge
      if (cpl_valid && cpl_sop) begin
        int length;
        int credits;
        int header_bits;
        int data_bits;
        longint release_cycle;
        length = (cpl_data[9:0] == 0) ? 1024 : int'(cpl_data[9:0]);
        credits = (length + 3) / 4;
        header_bits = header_width(header_scale_driven);
        data_bits = data_width(data_scale_driven);
        if (!header_infinite_at_pick && !within_limit(header_at_pick, header_received + 1, header_bits))
          bench::error($sformatf("completion breaks the header rule: limit %0d, %0d consumed, need 1, modulo 2^%0d",
                                 header_at_pick % (longint'(1) << header_bits),
                                 header_received % (longint'(1) << header_bits), header_bits));
        if (!data_infinite_at_pick && !within_limit(data_at_pick, data_received + credits, data_bits))
          bench::error($sformatf("completion breaks the data rule: limit %0d, %0d consumed, need %0d, modulo 2^%0d",
                                 data_at_pick % (longint'(1) << data_bits),
                                 data_received % (longint'(1) << data_bits), credits, data_bits));
        header_received++;
        data_received += credits;
        if (!header_infinite_advertised && header_received > header_advertised)
          bench::error($sformatf("completion beyond header credit limit (%0d received, %0d advertised)",
                                 header_received, header_advertised));
        if (!data_infinite_advertised && data_received > data_advertised)
          bench::error($sformatf("completion beyond data credit limit (%0d received, %0d advertised)",
                                 data_received, data_advertised));
        release_cycle = cycle + bench::random_range(drain_min, drain_max);
        // The beats of a TLP are contiguous, so its last beat follows from its length.
        if (drain_from_end)
          release_cycle += (3 + length + 15) / 16 - 1;
        if (drain_cycle.size() > 0 && release_cycle < drain_cycle[$])
          release_cycle = drain_cycle[$];
        drain_cycle.push_back(release_cycle);
        drain_credits.push_back(credits);
        if (int'(header_received - header_allocated) + header_allocation > header_peak)
          header_peak = int'(header_received - header_allocated) + header_allocation;
        if (int'(data_received - data_allocated) + data_allocation > data_peak)
          data_peak = int'(data_received - data_allocated) + data_allocation;
      end

      // update sampled at this edge
      if (fc_valid && !noise_driven) begin
        header_advertised = header_driven;
        data_advertised = data_driven;
        header_infinite_advertised = header_infinite_driven;
        data_infinite_advertised = data_infinite_driven;
        sampled_cycle.push_back(cycle);
        sampled_header.push_back(header_driven);
        sampled_data.push_back(data_driven);
        sampled_header_infinite.push_back(header_infinite_driven);
        sampled_data_infinite.push_back(data_infinite_driven);
        if (updates_sampled == 0)
          first_update_cycle = cycle;
        updates_sampled++;
      end

      // Completions stop for good only without credits.
      if (stall_check && link_up && !cpl_valid && bench::outstanding_reads > 0 &&
          (header_infinite_advertised || header_advertised - header_received >= 1) &&
          (data_infinite_advertised ||
           data_advertised - data_received >= bench::largest_need())) begin
        stalled++;
        if (stalled == STALL_CYCLES) begin
          bench::error($sformatf("no completion for %0d cycles with %0d reads outstanding, %0d header and %0d data credits free",
                                 stalled, bench::outstanding_reads, header_advertised - header_received,
                                 data_advertised - data_received));
        end
      end else begin
        stalled = 0;
      end

      // buffer drain
      while (drain_cycle.size() > 0 && drain_cycle[0] <= cycle) begin
        void'(drain_cycle.pop_front());
        header_allocated++;
        data_allocated += drain_credits.pop_front();
      end

      // next update, sampled at the following edge
      since_update++;
      if (manual_pending) begin
        drive_update(manual_header, manual_data, manual_header_infinite, manual_data_infinite);
        manual_pending = 1'b0;
      end else if (edges_since_release < noise_edges) begin
        drive_noise();
      end else if (!automatic_updates || (link_up && single_update) ||
                   (!link_up && edges_since_release + 1 < first_update_edge) ||
                   (link_up && since_update < update_interval)) begin
        fc_valid <= 1'b0;
        noise_driven = 1'b0;
      end else if (!link_up || scaled_limit(header_allocated, header_scale) != header_driven ||
                   scaled_limit(data_allocated, data_scale) != data_driven ||
                   since_update >= update_period) begin
        drive_update(header_allocated, data_allocated, header_infinite, data_infinite);
      end else begin
        fc_valid <= 1'b0;
        noise_driven = 1'b0;
      end
    end
  end

endmodule
