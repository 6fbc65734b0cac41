// ---------------------------------------------------------------------------
// cpl_sched.sv : completion pick and line issue
// ---------------------------------------------------------------------------
module cpl_sched #(
  parameter int DEPTH = 32
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [15:0]            cfg_completer_id,

  // table
  input  logic [DEPTH-1:0]       allocate,
  input  logic [DEPTH-1:0]       eligible,
  input  logic [DEPTH-1:0][13:0] entry_addr,
  input  logic [DEPTH-1:0][7:0]  entry_payload,
  input  logic [DEPTH-1:0][10:0] entry_rest,
  input  logic [DEPTH-1:0][12:0] entry_bytes,
  input  logic [DEPTH-1:0][1:0]  entry_lead,
  input  logic [DEPTH-1:0][1:0]  entry_mps,
  input  logic [DEPTH-1:0][3:0]  entry_extra_lines,
  input  logic [DEPTH-1:0][3:0]  entry_extra_beats,
  input  logic [DEPTH-1:0][5:0]  entry_need,
  input  logic [DEPTH-1:0][9:0]  entry_tag,
  input  logic [DEPTH-1:0][15:0] entry_rid,
  input  logic [DEPTH-1:0][2:0]  entry_tc,
  input  logic [DEPTH-1:0][2:0]  entry_attr,
  output logic [DEPTH-1:0]       take,
  output logic                   writeback,
  output logic [DEPTH-1:0]       writeback_entry,
  output logic [13:0]            active_addr,
  output logic [7:0]             active_payload,
  output logic [10:0]            active_rest,
  output logic [12:0]            active_bytes,
  output logic [1:0]             active_lead,
  output logic [1:0]             active_mps,

  // credits
  input  logic [DEPTH-1:0]       fit,
  input  logic [DEPTH-1:0]       fit_unsure,
  output logic                   start,
  output logic [5:0]             start_need,

  // issue register
  output logic                   iss_slot,
  output logic                   iss_line,
  output logic [2:0]             iss_slice,
  output logic [6:0]             iss_row,
  output logic [3:0]             iss_rot,
  output logic                   iss_sop,
  output logic                   iss_eop,
  output logic [15:0]            iss_keep,
  output logic [95:0]            iss_hdr,
  output logic                   st_cpl_started
);

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------
  logic             boundary;
  logic [DEPTH-1:0] request;
  logic [DEPTH-1:0] grant;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] held_entry;
  logic             hold;
  logic             unsure;

  assign request = eligible & fit & (held_entry | {DEPTH{~hold}});

  cpl_age_matrix #(
    .DEPTH (DEPTH)
  ) u_age (
    .clk_core (clk_core),
    .allocate (allocate),
    .request  (request),
    .waiting  (eligible),
    .grant    (grant),
    .oldest   (oldest)
  );

  assign unsure = |(eligible & fit_unsure);
  assign start  = boundary & |request & ~unsure;
  assign take   = grant & {DEPTH{boundary & ~unsure}};

  // ---------------------------------------------------------------------------
  // Pass limit
  // ---------------------------------------------------------------------------
  // A start by any other entry passes the oldest waiting entry. After
  // PASS_LIMIT passes only that entry may start, so that the credits which
  // the partner returns build up for it. The count restarts when the oldest
  // waiting entry starts or when no entry waits. The held entry is taken
  // from the previous cycle to keep the age pick out of the request.
  localparam int PASS_LIMIT = 32;

  logic [5:0] passes;
  logic [5:0] passes_next;
  logic       passed;

  assign passed = start & ~|(take & oldest);

  always_comb begin
    if (~|eligible | (start & ~passed)) begin
      passes_next = 6'd0;
    end else if (passed & (passes != 6'(PASS_LIMIT))) begin
      passes_next = passes + 6'd1;
    end else begin
      passes_next = passes;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      passes <= 6'd0;
      hold   <= 1'b0;
    end else begin
      passes <= passes_next;
      hold   <= passes_next == 6'(PASS_LIMIT);
    end
  end

  always_ff @(posedge clk_core) begin
    held_entry <= oldest;
  end

  // ---------------------------------------------------------------------------
  // Granted entry
  // ---------------------------------------------------------------------------
  logic [13:0] picked_addr;
  logic [7:0]  picked_payload;
  logic [10:0] picked_rest;
  logic [12:0] picked_bytes;
  logic [1:0]  picked_lead;
  logic [1:0]  picked_mps;
  logic [3:0]  picked_extra_lines;
  logic [3:0]  picked_extra_beats;
  logic [5:0]  picked_need;
  logic [9:0]  picked_tag;
  logic [15:0] picked_rid;
  logic [2:0]  picked_tc;
  logic [2:0]  picked_attr;

  always_comb begin
    picked_addr    = '0;
    picked_payload = '0;
    picked_rest    = '0;
    picked_bytes   = '0;
    picked_lead    = '0;
    picked_mps     = '0;
    picked_extra_lines = '0;
    picked_extra_beats = '0;
    picked_need    = '0;
    picked_tag     = '0;
    picked_rid     = '0;
    picked_tc      = '0;
    picked_attr    = '0;
    for (int i = 0; i < DEPTH; i++) begin
      picked_addr    = picked_addr    | (entry_addr[i]    & {14{grant[i]}});
      picked_payload = picked_payload | (entry_payload[i] & {8{grant[i]}});
      picked_rest    = picked_rest    | (entry_rest[i]    & {11{grant[i]}});
      picked_bytes   = picked_bytes   | (entry_bytes[i]   & {13{grant[i]}});
      picked_lead    = picked_lead    | (entry_lead[i]    & {2{grant[i]}});
      picked_mps     = picked_mps     | (entry_mps[i]     & {2{grant[i]}});
      picked_extra_lines = picked_extra_lines | (entry_extra_lines[i] & {4{grant[i]}});
      picked_extra_beats = picked_extra_beats | (entry_extra_beats[i] & {4{grant[i]}});
      picked_need    = picked_need    | (entry_need[i]    & {6{grant[i]}});
      picked_tag     = picked_tag     | (entry_tag[i]     & {10{grant[i]}});
      picked_rid     = picked_rid     | (entry_rid[i]     & {16{grant[i]}});
      picked_tc      = picked_tc      | (entry_tc[i]      & {3{grant[i]}});
      picked_attr    = picked_attr    | (entry_attr[i]    & {3{grant[i]}});
    end
  end

  assign start_need = picked_need;

  // header
  logic [31:0] header_dw0;
  logic [31:0] header_dw1;
  logic [31:0] header_dw2;

  assign header_dw0 = {3'b010, 5'b01010, picked_tag[9], picked_tc, picked_tag[8], picked_attr[2],
                       4'b0000, picked_attr[1:0], 2'b00, 2'b00, picked_payload};
  assign header_dw1 = {cfg_completer_id, 3'b000, 1'b0, picked_bytes[11:0]};
  assign header_dw2 = {picked_rid, picked_tag[7:0], 1'b0, picked_addr[4:0], picked_lead};

  // keep of the last beat, as a table so it adds no carry to the pick
  logic [3:0]  payload_low;
  logic [15:0] picked_last_keep;

  assign payload_low = picked_payload[3:0];

  always_comb begin
    case (payload_low)
      4'd0:    picked_last_keep = 16'h0007;
      4'd1:    picked_last_keep = 16'h000f;
      4'd2:    picked_last_keep = 16'h001f;
      4'd3:    picked_last_keep = 16'h003f;
      4'd4:    picked_last_keep = 16'h007f;
      4'd5:    picked_last_keep = 16'h00ff;
      4'd6:    picked_last_keep = 16'h01ff;
      4'd7:    picked_last_keep = 16'h03ff;
      4'd8:    picked_last_keep = 16'h07ff;
      4'd9:    picked_last_keep = 16'h0fff;
      4'd10:   picked_last_keep = 16'h1fff;
      4'd11:   picked_last_keep = 16'h3fff;
      4'd12:   picked_last_keep = 16'h7fff;
      4'd13:   picked_last_keep = 16'hffff;
      4'd14:   picked_last_keep = 16'h0001;
      default: picked_last_keep = 16'h0003;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Active completion
  // ---------------------------------------------------------------------------
  logic             active_clk;
  logic [DEPTH-1:0] owner;
  logic [15:0]      last_keep;

  cpl_clock_gate u_active_gate (
    .clk         (clk_core),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    owner          <= grant;
    active_addr    <= picked_addr;
    active_payload <= picked_payload;
    active_rest    <= picked_rest;
    active_bytes   <= picked_bytes;
    active_lead    <= picked_lead;
    active_mps     <= picked_mps;
    last_keep      <= picked_last_keep;
    iss_rot        <= 4'd3 - picked_addr[3:0];
    iss_hdr        <= {header_dw2, header_dw1, header_dw0};
  end

  // The entry is written back in the cycle after its completion ends, which
  // is also the cycle in which it sits out the pick.
  assign writeback       = boundary & iss_slot;
  assign writeback_entry = owner;

  // ---------------------------------------------------------------------------
  // Issue slots
  // ---------------------------------------------------------------------------
  logic [3:0]  lines_left;
  logic [3:0]  beats_left;
  logic [9:0]  picked_line;
  logic [9:0]  issued_line;
  logic [9:0]  slot_line;
  logic        slot_valid;
  logic        slot_line_valid;
  logic        slot_sop;
  logic        slot_eop;
  logic [15:0] slot_keep;
  logic [3:0]  lines_left_next;
  logic [3:0]  beats_left_next;
  logic        boundary_next;

  assign picked_line = picked_addr[13:4];

  always_comb begin
    if (boundary) begin
      slot_valid      = start;
      slot_line_valid = start;
      slot_sop        = start;
      slot_eop        = start & (picked_extra_beats == 4'd0);
      slot_line       = picked_line;
      if (!start) begin
        slot_keep = 16'd0;
      end else if (picked_extra_beats == 4'd0) begin
        slot_keep = picked_last_keep;
      end else begin
        slot_keep = 16'hffff;
      end
      lines_left_next = start ? picked_extra_lines : 4'd0;
      beats_left_next = start ? picked_extra_beats : 4'd0;
      boundary_next   = ~start | ((picked_extra_lines == 4'd0) & (picked_extra_beats == 4'd0));
    end else begin
      slot_valid      = 1'b1;
      slot_line_valid = lines_left != 4'd0;
      slot_sop        = 1'b0;
      slot_eop        = beats_left == 4'd1;
      slot_line       = issued_line + 10'd1;
      if (beats_left == 4'd0) begin
        slot_keep = 16'd0;
      end else if (beats_left == 4'd1) begin
        slot_keep = last_keep;
      end else begin
        slot_keep = 16'hffff;
      end
      lines_left_next = (lines_left == 4'd0) ? 4'd0 : lines_left - 4'd1;
      beats_left_next = (beats_left == 4'd0) ? 4'd0 : beats_left - 4'd1;
      boundary_next   = (lines_left <= 4'd1) & (beats_left <= 4'd1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      boundary   <= 1'b1;
      lines_left <= 4'd0;
      beats_left <= 4'd0;
      iss_slot   <= 1'b0;
      iss_line   <= 1'b0;
      iss_sop    <= 1'b0;
      iss_eop    <= 1'b0;
      iss_keep   <= 16'd0;
    end else begin
      boundary   <= boundary_next;
      lines_left <= lines_left_next;
      beats_left <= beats_left_next;
      iss_slot   <= slot_valid;
      iss_line   <= slot_line_valid;
      iss_sop    <= slot_sop;
      iss_eop    <= slot_eop;
      iss_keep   <= slot_keep;
    end
  end

  // line address
  always_ff @(posedge clk_core) begin
    iss_slice <= slot_line[2:0];
    iss_row   <= slot_line[9:3];
  end

  assign issued_line = {iss_row, iss_slice};

  assign st_cpl_started = iss_sop;

endmodule
