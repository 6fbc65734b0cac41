==========================
Suricate-CPL plan review
==========================

.. sectnum::
   :depth: 1

Review of the plan
==================

The plan was checked before design work by working concrete cases through it
and recomputing its budgets. Nine faults were shown, each with a failing case,
and the plan was fixed. The table below gives each fault with its severity,
the fix now in the plan, the test or run that covers it, and the result of
that test or run.

The testbench has twelve runs: ``+test=workload``,
``+test=latency+offsets`` (the latency test and then the offsets test in one
simulation), ``+test=reorder``, ``+test=credits``, ``+test=scaled_credits``,
``+test=pass_limit``, ``+test=table_full``, ``+test=core_reset``,
``+test=reset_edge``, ``+test=same_row``, ``+test=registers`` and
``+test=cases``. The register resets of the former ``+test=csr_reset`` run are
the first part of ``+test=reset_edge``. All twelve pass on the RTL at
``TABLE_DEPTH`` 16 in ``signoff run --only lock,design,bench``, with 97.2
completion beats per 100 cycles and an 11-cycle read latency, and the Run
column gives those results. The results of rows 1 to 17
were first taken with the ten runs of commit 932d69a.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 20 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 1
     - A 64-byte read at 0x10 needs line 0x40 for lane 15 of its first beat,
       so a realign that reads only the merge register samples the first beat
       at edge 12. A 64-DW read at 0x10 with MPS 128 and RCB 64 puts the last
       beat of one TLP and the first of the next in the same cycle (834 of
       2,048 offset and length cases).
     - serious
     - The realign stage reads the merge register and its input, every beat is
       formed in its own issue slot, and a completion takes max(lines, beats)
       slots.
     - ``+test=offsets`` (all 16 start offsets, TLP contiguity),
       ``+test=latency`` (isolated reads from every DW offset), the pipeline
       model (slot rule)
     - ``offsets`` PASS. ``latency`` PASS, 11 cycles. Pipeline model run, no
       error (5,929,717 states, 67 s).
   * - 2
     - With the return registers gated by their valid, slice 0 still holds
       line 0x00 when slice 1 returns line 0x40, and the OR merge gives both.
     - serious
     - ``ret_data`` is zero whenever ``ret_valid`` is low, and each return
       register clears in the cycle after it carried a line.
     - zero-rule assertions in the RTL at every slice's ``ret_`` register,
       the column return registers and the merge register, with
       ``+test=workload``, ``+test=offsets`` and ``+test=same_row``
       (multi-line reads across consecutive slices)
     - ``workload`` PASS, 97.3 completion beats per 100 cycles. ``offsets``
       and ``same_row`` PASS. The assertions hold in every run, and they fire
       on a copy of the RTL with the slice's zero load removed.
   * - 3
     - A read reading at edge k+5 meets a write with ``req_be`` = 0xF accepted
       at k+1. A whole-row X model leaves bytes 4 to 63 unknown, while the
       bypass restores only bytes 0 to 3.
     - serious
     - The SRAM model returns X only on bits whose mask bit is set, and the
       bypass replaces exactly those bytes.
     - ``+test=same_row`` (old or new data per byte), four-state Icarus run
     - ``same_row`` PASS. Four-state run not yet run.
   * - 4
     - After a core reset alone, a partner whose limit has reached 3264 sends
       it again, and (3264 - 32) mod 4096 > 2048 blocks every completion. A
       smaller limit lets the block overrun a 64-credit buffer.
     - serious
     - ``rst_core_n`` is asserted only with the link's flow-control reset, so
       the first ``fc_valid`` after it carries the initial credits, infinite
       flags included.
     - ``+test=core_reset`` (link model re-advertises, gating checked from the
       new limits), ``+test=credits``
     - ``core_reset`` and ``credits`` PASS.
   * - 5
     - A 9-beat completion cut by a core reset after beat 3 leaves the transmit
       path with a fragment and no end.
     - serious
     - The transaction and link layers are reset with the core and discard the
       fragment. ``cpl_valid`` drops in the cycle in which the reset asserts.
     - ``+test=core_reset`` (reset mid-TLP, next beat after the reset has
       ``cpl_sop``)
     - ``core_reset`` PASS.
   * - 6
     - With one return register per slice, the top's pipeline needs about
       12,800 flip-flops, 4,660 um2 at the scan flip-flop's size, against
       2,700 um2 assumed for all 18,000 top cells.
     - serious
     - Four slices of a column are ORed before registering, the band is 56 um,
       the table and scheduler sit at its centre, and the top estimate is
       restated from a flip-flop count (about 9,700).
     - cell count of the first synthesis with ``TABLE_DEPTH`` set from it, and
       the placed band's utilization
     - First synthesis run, 25,686 top cells and 9,400 flip-flops at
       ``TABLE_DEPTH`` 16, which is set. Placed band not yet run.
   * - 7
     - The pick loop as first listed (grant, a 32:1 select and a 12-bit
       compare in series) takes about 1,074 ps at SS with the derates.
     - serious
     - A fit bit per entry against the registered available credits is
       computed in parallel with the age pick, so the loop selects one bit.
       SLVT is allowed on it.
     - placed timing at SS on the pick loop
     - Not yet run.
   * - 8
     - With MPS and RCB at 128, a 256-byte read at 0x4C needs the fields of
       its second completion one cycle after the first.
     - minor
     - An entry sits out the pick in the cycle after it ends a completion.
     - ``+test=same_row`` (this read as a directed case), ``+test=offsets``,
       the pipeline model
     - ``same_row`` and ``offsets`` PASS. Pipeline model run, no error.
   * - 9
     - A synchronously asserted reset leaves ``req_ready`` high for the
       synchronizer's two cycles, so a beat is accepted as the core reset
       takes hold.
     - minor
     - The reset synchronizers assert asynchronously, and the port handshakes
       are gated by them.
     - ``+test=core_reset`` and ``+test=reset_edge`` (no transfer while in
       reset, an access in the first cycle after)
     - ``core_reset`` and ``reset_edge`` PASS.

Review of the plan changes
==========================

The changes to the plan in the Suricate-CPL specification, section 12, were
reviewed in the same way, against the requirements and the plan alone. Eight
faults were shown. The table below gives them in the same form as the first,
numbered on from it. The severity is that before the fix and, where the fix
lowers it, after. The fixes are in the specification, the interface
specification and the integration notes, except the SRAM derate, which is
pending in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 24 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 10
     - A ``rst_core_n`` pulse shorter than one cycle ends just before a clock
       edge. The synchronizer output falls at once but reaches the
       flip-flops through the reset tree too late for that edge, and it rises
       after the next one, so the logic takes the reset at one edge only. The
       column return and tail registers clear at the second reset edge, so
       they keep a stale line and the OR merge adds it to the next line.
     - serious, minor after the fix
     - ``rst_core_n`` and ``rst_csr_n`` are held low for at least 4 cycles of
       their own clock, with the clock running (interface specification,
       section 8, and integration notes, section 4).
     - ``+test=core_reset``, which holds ``rst_core_n`` low for 4 cycles in
       two of its resets and for 5 to 41 cycles in the others.
       ``+test=reset_edge`` and the power-up reset hold ``rst_csr_n`` low for
       five ``clk_csr`` edges, and the bench fails any reset shorter than 4
       cycles of its clock.
     - ``core_reset`` and ``reset_edge`` PASS.
   * - 11
     - A partner with infinite credits advertises once, at link-up. After a
       core reset alone the ``fc_`` port register and the credit state are
       zero, no update follows, and no completion is ever issued.
     - serious, minor after the fix
     - The first ``fc_valid`` that the block samples after a core reset must
       carry the partner's current advertisement. ``rst_core_n`` is asserted
       only with the link's flow-control reset, after which flow-control
       initialization runs again and the partner advertises its initial
       credits anew, infinite flags included. A core reset without it is
       outside the specification. The update must be sampled at the sixth
       ``clk_core`` edge after ``rst_core_n`` rises or later (the fourth
       before the change of row 24) (interface
       specification, sections 4 and 8, and integration notes, section 4).
     - ``+test=core_reset`` and ``+test=credits``. The link model restarts
       its flow control at every core reset, drives random updates with both
       infinite flags set while ``rst_core_n`` is low, and then advertises
       from the first edge at which ``rst_core_n`` is high, on every change
       and every 8 cycles.
       ``+test=credits`` resets the core before each phase, and three phases
       advertise infinite header, data or both.
       ``+test=credits`` also has five phases in which the partner
       advertises exactly once after a core reset, at the earliest edge that
       the rule allows or at a random later edge, and then stays silent (finite, largest legal,
       infinite, and infinite data only).
     - ``core_reset`` and ``credits`` PASS, the single-advertisement phases
       included.
   * - 12
     - The specification counts the slice's port delays from the mean clock
       arrival but does not say where the top's are counted from. Counted
       from the clock port instead, a budget moves by the top's insertion
       delay of up to 580 ps, more than the 376 ps request budget.
     - minor
     - The top's port delays count from the mean clock arrival at the port
       registers (``at_mean_arrival`` in the SDC), as the slice's do
       (specification, sections 2.3 and 7.2).
     - the SDC of both levels, and the port budget checks of sign-off
     - Both levels' SDC use ``at_mean_arrival`` for every port budget. The
       port budget checks have not run yet.
   * - 13
     - The plan's SRAM derate of 10% with aging on top reads as
       1.10 x 1.092 = 1.201 on the late side, while the constraints use
       1.10 x 1.04 = 1.144.
     - minor
     - Pending in the constraints. 1.201 will be used, the more pessimistic
       reading, which costs about 12 ps on SRAM read paths that have over
       300 ps of slack at placement. The specification states 1.201
       (sections 2.1 and 10).
     - slice timing at placement and sign-off with 1.201
     - Not run with 1.201. The slice placement at 1.144 has over 300 ps of
       slack on its SRAM read paths.
   * - 14
     - The 53% slice utilization has no stated point of measurement. The
       placed slice is at 55.2%, and the 1,179.7 um2 of the floorplan cannot
       be derived from the synthesis area of section 5 with the flip-flops
       at scan size (1,011 + 1,691 x 0.0729 = 1,134 um2).
     - minor
     - The target is set and measured at the floorplan, as the synthesized
       standard-cell area with flip-flops at scan size plus the SRAMs, over
       the core. The placed figure is reported. 1,179.7 um2 is the floorplan
       script's sum of the netlist's cell outlines, with every flip-flop at
       its scan twin's (specification, section 6.1).
     - the floorplan and scan target check on the slice
     - PASS, 52.5% at the floorplan (1,180 + 2,247 um2 over 6,526 um2),
       55.2% placed.
   * - 15
     - The plan puts each column's return and column-half registers in the
       band under the column's centre. The east column's centre,
       x = 147.10 um, lies inside the keep-out (x = 117.55 to 147.55 um).
     - minor
     - The east column's return and column-half registers take the band east
       of the keep-out, x = 147.55 to 198.8 um, and the keep-out is a hard
       placement blockage (specification, sections 6.2 and 6.3).
     - the floorplan and scan target check on the top (keep-out position,
       blockage and free of instances), and the top placement
     - The top floorplan makes the keep-out a hard blockage with M1 to M5
       obstructed, and the check passes on it. On a first top placement the
       check fails with 409 instances inside the keep-out. Open.
   * - 16
     - The capacity table gives every M7 track over a near slice to the
       far-slice buses, although M7 also carries the power connection and
       the clock trunks, and counts M2 across the band at 36 nm, although a
       0.27 um row has 6 usable M2 tracks.
     - minor
     - The table counts M7 less its straps, names the clock trunks, lets the
       far-slice bundles use the centre and edge channels, and counts M2 at
       6 tracks per row, with the strap widths and pitches of the power grid
       script (specification, section 6.4).
     - global routing of the top
     - Not run yet.
   * - 17
     - The figure of 95 beats per 100 cycles names no workload. At
       ``TABLE_DEPTH`` 16, 64-byte reads at a delay of d cycles keep full rate
       while (d + 6) / 2 <= 16, and a short read that starts in DW 4 to
       15 and crosses a line takes 2 slots for 1 beat.
     - minor
     - The interface specification, section 9, defines the sustained
       workload and gives both costs.
     - ``+test=workload``
     - PASS, 97.3 completion beats per 100 cycles.

The review also worked the cases below through the changed plan and found
them sound.

- With ``TABLE_DEPTH`` 16, a 17th read waits at ``req_ready``, so at most 16
  reads are outstanding.
- The tail register holds the lanes that the realign needs for every start
  offset from DW 0 to 15.
- Back-to-back completions form every beat in its own issue slot, so TLPs
  neither overlap nor leave gaps.
- The slot that reads a line and forms no beat leaves ``cpl_valid`` low and
  delays no later beat.
- The read latency is 11 cycles for every start offset.
- A core reset of normal width clears every return-path register.
- An ``fc_`` update sampled just before or during a core reset is never used
  after it.
- A write accepted before a read is committed before the read's first line is
  read.
- The stage budgets of 749 ps inside a level and 679 ps across the slice
  boundary add up.
- The slice and die outlines follow from the synthesized areas and the
  floorplan rules.
- The pin counts of both levels fit the tracks of their edges.
- The clock insertion and skew budgets and the IR-drop shares of the two
  levels add up to the specification's limits.
- The 8-bit header and 12-bit data credit fields cover the block's largest
  need under modulo gating.

Second review of the plan
=========================

A second reading of the plan against the requirements, without any run,
gave the two cases below. Both held, and the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 24 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 18
     - A write to row 0x55 is about to enter a slice's input register when
       ``rst_core_n`` falls just before a clock edge. The synchronizer output
       falls at once and reaches the flip-flops through the reset tree at
       different times, so at that edge some row bits take the reset and
       load 0 while ``wr_valid`` loads 1. The next edge writes the line to
       row 0x15, which no request addressed, although a core reset keeps
       the memory. RTL simulation resets every flip-flop at the same edge,
       and timing analysis cannot relate the asynchronous fall to the clock.
     - serious
     - Two plain flip-flops resample the synchronizer output, and every
       other flip-flop, the slices' included, takes their output, which
       asserts and releases at a clock edge and is timed on both edges. The
       synchronizer output, ANDed with the resampled reset, closes the ports
       at once and reopens them when both are released (specification,
       section 7.4, interface specification, section 8).
     - ``+test=reset_edge``, with an assertion at every slice's ``rst_n``
       port that it changes only at a rising edge of ``clk_core``; the
       reset paths in the timing checks of both levels
     - ``reset_edge`` PASS (24 core and 8 register resets at random
       offsets, 10 writes lost at t-3, 12 kept at t-4). The slice reset run
       (``make slice-reset-edge``) PASS, and FAIL with 56 slice errors when
       the logic takes the synchronizer output directly.
   * - 19
     - A Gen5 partner advertises 256 completion header credits with scale
       factor 4, which the link carries as 64 and the scale. With an 8-bit
       ``fc_cplh`` and no scale, a raw field lets the block send 64
       completions, after which the limit rises by 16 for every 64 freed
       and the block stops for good after 85. The true count of 256 reads
       as 0 in 8 bits, and no completion ever starts. Data credits have the
       same fault.
     - serious
     - ``fc_cplh`` and ``fc_cpld`` carry 12 and 16 bits in credits, and
       ``fc_cplh_scale`` and ``fc_cpld_scale`` set the counter widths of
       scaled flow control, 8 to 12 bits for headers and 12 to 16 for data
       (interface specification, section 4).
     - ``+test=scaled_credits``, the credit tests of the reference model
     - ``scaled_credits`` PASS (3,930 completions at scale 2 and 5,752 at
       scale 3, counters wrapped). On the previous RTL the 256 header
       credits read as 0 and no completion starts.

Review of the reset and credit changes
======================================

The two changes above were reviewed in the same way as the plan, against
the requirements and the plan alone. Seven faults were shown, and each was
fixed as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 24 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 20
     - At power-up, ``rst_core_n`` rises at 4 ns and ``rst_csr_n`` at 41 ns,
       both low over one ``clk_csr`` edge as the rule asked. The core leaves
       reset at about 8.7 ns, but the register logic takes the resampled
       reset only at 22 ns, so the core side of the handshake follows a
       request register that still holds its power-up value and can perform
       an access from the unreset holding registers.
     - serious
     - At power-up both resets are held low together over four rising edges
       of ``clk_csr``, so the register logic is reset and the cleared
       request has crossed before the core leaves reset (interface
       specification, section 8).
     - the power-up reset of the testbench and of the four-state reset run
     - four-state reset run PASS, with 6 ``clk_csr`` edges of power-up
       reset. Random start states in the gate-level runs first tripped the
       return-path zero assertions, which now count from the first reset.
   * - 21
     - The logic first takes the reset at the third edge after the reset
       input falls (the fourth when the fall is close to the first), not at
       the second or third as the text said, which moves edge t and the
       writes that survive.
     - minor
     - The text gives the third or fourth edge (interface specification,
       section 8).
     - ``+test=reset_edge``, which checks memory after each reset against
       the rule relative to edge t
     - ``reset_edge`` PASS.
   * - 22
     - ``rst_csr_n`` falls and ``csr_ack`` drops at once, but the register
       logic takes the reset two edges later. A ``csr_req`` raised in
       between is sampled and performed by the core, and the reset then
       returns the handshake to idle without an acknowledge.
     - minor
     - A register access starts only while the port is open, the same
       condition that gates ``csr_ack`` (interface specification, section
       8).
     - ``+test=reset_edge``, which holds the register resets of the former
       ``csr_reset`` run
     - ``reset_edge`` PASS.
   * - 23
     - The slice's ``rst_n`` was listed with the inputs that go to a pin-edge
       register. A slice built that way takes the reset one edge after the
       top and writes a line that the interface specification calls lost.
     - minor
     - ``rst_n`` goes straight to the slice's reset tree (interface
       specification, section 1.2).
     - the slice's timing of ``rst_n`` (470 ps outside, 443 ps inside)
     - The routed slice's sign-off timing has no ``rst_n`` path among its
       misses at SS, TT or FF.
   * - 24
     - Row 11 asked for the first credit update at the fourth edge after
       ``rst_core_n`` rises. That edge is now inside the reset, so a single
       advertisement there is dropped and no completion is ever issued.
     - minor
     - The first update is sampled at the sixth edge or later, and the
       single-advertisement phases of ``+test=credits`` use exactly that
       edge.
     - ``+test=credits``
     - ``credits`` PASS, first update at the sixth edge.
   * - 25
     - The west pin count of 1,197 in the pin budget did not follow the
       wider credit port.
     - minor
     - 1,211 pins with ``clk_core`` and ``rst_core_n`` (specification,
       section 6.6), on 1,667 M4 and 1,250 M6 tracks.
     - the floorplan and scan target check on the top (pin sides)
     - Not run yet on the top's new placement.
   * - 26
     - Neither change was listed with the changes to the plan, and the
       model omissions did not say that the scaled widths are left out.
     - minor
     - Both are listed in the specification, section 12, and the omissions
       name the scaled widths.
     - none (documents)
     - Done.

Review of a taller band
=======================

The top's global route did not converge on the 56.16 um band (top route 3).
A change to a 64.8 um band, with the die 412.56 um tall and the stream pins
within the band's height, was reviewed against the requirements and the plan
alone before it was made. One serious and five minor faults were shown. The
serious one asked for a full global route without overflow before the change,
which the 64.8 um band then gave, so the change was made at that height.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 24 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 27
     - About 1,200 nets (the write fan-out to the east column and that
       column's return bus) pass the keep-out's x range. At 64.8 um the band
       has 725 M4 tracks in the two strips beside the keep-out and 1,012 M6
       tracks, 1,303 after a 0.25 reserve, so the nets take 92% before the
       band's M6 straps, the clock trunk and the east slices' pins that land
       beside the keep-out. A 90% share needs at least 65.9 um.
     - serious
     - Size the band from this count (70.2 um gives 83%, 72.36 um 80%),
       count the M6 tracks that the grid and the trunk take, and accept the
       change only after a full global route with no overflow.
     - a full global route of the top's tree on the new band
     - The placement trial at 64.8 um gave 1,554 overflow after three
       rounds (18,003 at 56.16 um). The full global route of the tree on
       it ended with no overflow after 7 rounds in 11 minutes (top route 4),
       with setup +4.3 ps at SS and hold +5.2 ps at FF on its estimate.
   * - 28
     - The east column's return register sits under the column centre
       (x = 147.1 um), which lies within the keep-out's x range, so it moves
       east of the keep-out and is 166 um from a far slice, more than the
       plan's 160 um longest wire.
     - minor
     - Place the register east of the keep-out at mid-height and time the
       slice-to-column stage against 166 um.
     - the top's routed timing
     - Open.
   * - 29
     - 1,199 stream pins fit 64.8 um only at one track apart (2,362 M4 and
       M6 slots); at two tracks they are 18 short.
     - minor
     - The pin script keeps one-track spacing, which it sets now.
     - the floorplan check (pin sides)
     - Top placement 12 placed all 1,211 west pins within the band on M4
       and M6 at one-track spacing, and the floorplan check passed (stream
       pins 1,211 of 1,211 on the west edge).
   * - 30
     - The band utilization of the two trial placements (61.4% and 51.8%)
       does not scale with the band height for the same cells (53.2%), so
       the two overflow figures may not be on the same netlist.
     - minor
     - Compare both floorplans on one netlist.
     - the placement trials
     - The proposal quoted another trial's 61.4%. The trial with the pins
       within the band had 6,028 um2 of cells on 9,942 um2 of rows (60.6%),
       and the 64.8 um trial 6,025 um2 on 11,641 um2 (51.8%), so both are
       on netlists of the same size.
   * - 31
     - The top's own cells, about 42,700 after the tree, are above the
       plan's 18,000, and a band that grows for them does not follow the
       plan's rule of setting ``TABLE_DEPTH`` from the count.
     - minor
     - The depth is already 16, the smallest allowed, and does not change
       the nets of row 27. The count and the decision are stated with the
       change.
     - the specification's cell counts
     - The specification's cell counts now list top tree 5 (42,969 cells,
       the eight slices included) and slice route 5 (13,391), and say that
       the band, not the depth, was changed for them.
   * - 32
     - At the measured slice width of 87.264 um the near slice has 1,363 M7
       tracks (1,022 after a 0.25 reserve), not the plan's 1,650, for about
       1,120 far-slice signals.
     - minor
     - Correct the figure and count how the far slices' signals split
       between M7 over the near slice and the channels.
     - the top's global route (M7 overflow)
     - Open.

Review of a 72.36 um band
=========================

On the 64.8 um band the top's detailed route did not converge at a placement
density of 0.75 (top route 5), and at 0.50 the global route ended with 649
overflow beside the keep-out (top route 8). A change to a 72.36 um band
(268 rows, die 198.828 x 420.120 um) with a lower placement density was
reviewed against the requirements and the plan alone before it was taken
into the flow. Two serious and four minor faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 24 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 33
     - The top's cells grow by about 1.39 from global placement to the end
       of the tree stage, so a target density of 0.65 gives about 91% in
       the densest bins, close to the 80% to 98% that stalled the detailed
       router, and packs the cells into 55% of the band, as 0.75 did on the
       64.8 um band.
     - serious
     - Hold the target so that the densest bins after the tree stay at a
       share that is shown to route, or pad the cells for the growth.
     - the band utilization map after the tree and a detailed route of the
       chosen placement
     - At 0.65 (top tree 10) the band's mean after the tree is 51%, with
       94% to 96% in four bins at the west end beside the stream pins and
       50% to 87% elsewhere west of the keep-out. 0.55 stopped in the tree
       stage on a tool fault (top tree 11). Open until the detailed route
       converges.
   * - 34
     - A placement trial cannot show the failure, since the 0.75 placement
       routed globally without overflow and failed only in detailed
       routing.
     - serious
     - Accept a density only after a global route without overflow and a
       detailed route that converges.
     - the chosen placement's detailed route
     - Top route 10 ended its global route without overflow, and its
       detailed route fell from 48,683 to 3,980 violations in ten rounds.
       Open until it converges.
   * - 35
     - The quoted track shares (92%, 83%, 80%) do not follow from the
       specification's own track table, and the 0.50 trial overflowed from
       x = 110 um, west of the keep-out's edge at 117.55 um, so no count
       yet predicts whether the band routes.
     - minor
     - Restate the routing capacity at 72.36 um and judge it by the global
       route's congestion report over the keep-out's x range.
     - the chosen run's congestion report
     - The routing capacity is restated at 72.36 um in the specification
       (2,805 tracks with M2). Top route 10 ended its global route without
       overflow after three extra rounds.
   * - 36
     - The band's area outside the keep-out is 198.828 x 72.36 - 900 =
       13,487 um2, not 13,330 um2.
     - minor
     - Correct the figure where the band is derived.
     - the floorplan check's utilization
     - Corrected in the specification. The floorplan check has not run on
       the new outline.
   * - 37
     - The die outline, the upper slices' positions, the upper row channel
       and the keep-out's y span all change, so the specification's outline
       table and floorplan section no longer hold.
     - minor
     - Restate the outline and the coordinates in the specification.
     - the floorplan and scan target check on the new outline
     - The specification's outline table, slice positions, channels and
       keep-out are restated. The floorplan check has not run on the new
       outline.
   * - 38
     - The east column's return register must sit east of the keep-out, so
       the wire from a ret\_ pin at the west end of slice 5 or 7 is about
       167 um (163 um on the 64.8 um band), above the 160 um of the
       pipeline table.
     - minor
     - Recompute the wire column of edges 4, 7 and 9 from the new outline.
     - flat timing at SS of the ret\_ paths of slices 5 and 7
     - Open.

Review of the repeater rows
===========================

The repeater rows for the north wires (specification, section 6.6) change
the floorplan, and were reviewed in the same way, against the requirements
and the plan alone, before they were built. Three faults were shown. The
fixes are in the specification's section 6.6 as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 24 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 39
     - With the rows' blockage lifted after global placement, the repair,
       tree and hold steps that follow legalize their own buffers into the
       nearest free row. A repair buffer on a slice 1 return line at
       (70, 290) is 26.4 um from the column and 44.8 um from the band's top
       row, so it lands in the column, and the far nets that come down the
       channel put theirs straight into the rows (872 um2 of rows for
       22 um2 of repeaters). CI stops while the rows are still blocked.
     - serious
     - The repeaters are placed with the blockage lifted and every other
       cell held, then locked, and the rows are cut down to the sites that
       they and the taps take, so no later legalization finds a free site
       there. (A blockage kept over the rows fails the placement check,
       which counts the cells under it as off the rows.)
     - the placement stage's check that outside the band only locked
       north-wire buffers and taps stand
     - Open.
   * - 40
     - The column ran through the upper row channel's crossing with the
       centre channel, and 123 BUFx8 at y = 331 take about 16 rows up to
       the pin edges of slices 1 and 5, where the far slices' nets turn
       from the row channel into the centre channel, with 246 pin drops in
       5.94 x 4.3 um.
     - serious
     - No rows from y = 321.84 to 336.42 (the row channel and twelve rows
       each side). Two BUFx8 per data net at y = 359 and 302, beside the
       clock's.
     - the first top route with the rows, its markers and overflow around
       (99.4, 329) against top route 19
     - Open.
   * - 41
     - The 40 ps estimate at 90 um came from the clock's 225 um base (the
       data wires give 71 ps at 90 um), and a pin at x = 59.4 um with its
       port buffer under it had a 124 um piece (135 ps on the same
       scaling).
     - minor
     - Pins within 5 um of the channel's middle, the strip 30 um wide under
       them, and three pieces of about 57 um (17 to 29 ps estimated).
     - the SS transition of the 124 north nets in the first extraction
       with the rows
     - Open.

Review of floorplan revision 2
==============================

In revision 1 of the floorplan two slices stood above and two below the band
in each column, so the far slices reached the band over a near slice on M7,
the only top layer free there. About 1,110 far-slice nets took 87% of the
1,279 free M7 tracks over each near slice, the detailed route kept 1,300 to
1,800 violations below the centre channel after 13 rounds in three builds,
and 1,189 far-slice write lines stayed over the transition limit with no row
for a repeater (second make signoff). Revision 2 (specification, section 6)
puts every slice against the band, four side by side above it and four
below it, each 44.064 x 156.6 um with its register files in two stacks of
four along the long edges. It was reviewed in the same way, against the
requirements, the plan and the measured figures of revision 1, before it was
built. Four serious and two minor faults were shown, and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 24 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 42
     - 1,116 pins on a 44 um pin edge on M3 and M5 are one pin every
       0.079 um on each layer, so at least 199 M5 pins stand on adjacent
       tracks, where the stream pins of top route 10 did not route at one
       track apart. At the 0.144 um spacing of revision 1 the edge holds
       611 pins and 505 are left over.
     - serious
     - Pins of one layer at least two tracks apart (about 611 M3 and 430 M5
       places after the straps) for the write data, the return data and the
       clock, and the byte enables and the narrow command, control and scan
       pins (91) on M4 on the two long edges within the strip's height.
     - the slice at the new outline routed clean on its own, with its pin
       placement figures, before the top is built on it
     - Slice route 19's placement: 1,025 pins on the south edge (M3 587,
       M5 438) and 91 on M4 on the long edges, every layer two tracks apart
       (floorplan check, pass). Its detailed route has not finished.
   * - 43
     - About 1,110 wires (write data, byte enables, read data and control)
       cross the foot of the register file stacks, where the logic column
       is 25.1 um wide (698 M3 tracks) and M5 runs over the core (872
       tracks): 71% used, against 35% on the 85 um cut of revision 1,
       whose slice still took about 20 router rounds.
     - serious
     - The cut is budgeted in the specification, and a clean route of the
       slice on its own gates the top. If it fails, the alternative is
       revision 1 with a planned share of the far-slice lines in channels of
       up to 12 um with repeater rows, reviewed before it is built.
     - the standalone slice route and its whole sign-off run
     - About 1,300 nets cross the cut, not 1,110: 265 scan chain crossings
       until the chains were stitched after the strip was placed, and the
       strip's hold and repair buffers. The global route ended without
       overflow before and after the route stage's repair from slice route
       19 on, with no reserve on M3 and M5 (slice placement records 4 to 9,
       slice routes 12 to 19). Its detailed route and sign-off run have not
       finished.
   * - 44
     - The keep-out stands between the third upper and third lower slot. With
       the east return and half registers east of it, every bit of slices 4
       and 6 (86% of their pins west of x = 150 um) crosses the keep-out's
       cut about 2.7 times: about 3,000 wires on the 2,790 tracks of a 72 um
       band (108%).
     - serious
     - The half register of that slot west of the keep-out and the east
       return register east of it, which brings the cut to 1,430 to 1,960
       wires (51 to 70%), and a band tall enough for it.
     - the top's global route congestion map at the keep-out and the
       detailed route's violation map there
     - Top placement 26 (72.36 um band): global route overflow 1,168
       beside the keep-out, with the placer's slot 2 half register and east
       return register above and below it. The registers placed by script as
       the fix states (top placement 27): the route did not converge and the
       script was not kept. An 81 um band (top placement 28): no overflow.
       The detailed route has not run.
   * - 45
     - With slices 0 and 1 side by side, each half's 596 write and command
       nets cross the gap between slots, 1,192 crossings a gap on top of the
       return lines and the stream, merge and descriptor bits (74 to 87% of
       4,080 tracks).
     - serious
     - Upper row 0, 2, 4, 6 and lower row 1, 3, 5, 7 from west to east, so
       the two slices of a half face each other across the band with each
       pin at the same x, and only the fan-out bundle runs between slots.
     - the top's global route congestion map at the slot boundaries
     - Top placement 28: global route without overflow over the whole band,
       slot boundaries included. The detailed route has not run.
   * - 46
     - A 44 x 156 um outline is 814.8 sites by 577.8 rows, off the placement
       grid, at 53.2% with the 1.08 um margin.
     - minor
     - 44.064 x 156.6 um (816 sites, 580 rows) at 53.1% of the scan
       netlist, and a die 216.756 um wide.
     - the floorplan check's utilization and grid items
     - The floorplan check on slice placement 9 and top placement 26:
       44.064 x 156.6 um on the grid, 6,900 um2, 53.12% at the floorplan,
       die 216.756 um wide. All pass.
   * - 47
     - The longest top wire of edge 9, from the east return register through
       the merge input to the realign register, is about 150 um, not the
       120 um of the budget. Revision 1 timed about 160 um on that edge.
     - minor
     - The budget row corrected to 150 um.
     - placed and routed timing at SS on edge 9
     - Open.

Review of amendment A to floorplan revision 2
=============================================

The slice at the revision 2 outline did not route: the detailed router
kept 22,234 violations after six rounds (slice route 20) and 12,832 after
five with the register files clocked from the root (slice route 21), and
the logic column used 92% of its M3 and 88% of its M5 tracks between the
foot of the stacks and y = 72 um. Amendment A (specification, section 6)
moves the write data and byte enables of register files 2, 3, 6 and 7 from
the pin edge to M4 on the slice's long edges beside those files, places
their input registers in the column beside them, and brings the lines from
the band up and down the channels between the slices, with repeater rows
there. It was reviewed in the same way, against the requirements, the plan
and those measured figures, before the flow took it up. Three serious and
three minor faults were shown, and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 24 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 48
     - A read meets a write to the same row of files 2 and 3 one cycle
       later. The bypass at edge 6 works from a copy of the write data,
       and with the bypass at the pin edge the copies of the 288 far bits
       cross every cut of the column again, which brings the foot back to
       about 1,313 nets.
     - serious
     - None in the floorplan. The placer puts the bypass registers and byte
       multiplexers of the far files beside those files, where their write
       registers now stand, so only the read data crosses the column.
     - cut counts of the routed standalone slice at y = 21, 50 and 80 um,
       and the same-cycle bench case of row 3
     - Slice route 22: 983, 882 and 446 nets across y = 21, 50 and 80 um
       (1,265, 1,233 and 923 in slice route 21).
   * - 49
     - The register port, its clock and the scan lines (about 119) come down
       the centre channel from the north edge. With the 288 far-file lines of
       the two facing stacks, 407 lines share the 519 tracks of an 8.1 um
       channel (78%) before the grid and the repeaters' via stacks.
     - serious
     - The centre channel is 222 sites (11.988 um) wide, about 770 tracks
       (53%). The die becomes 220.644 x 410.4 um (90,552 um2, 1.86 times as
       tall as wide), within the 92,000 um2 goal up to a band of about
       87.5 um.
     - the top's global route congestion map at the foot of the centre
       channel
     - Top route 24: global route without overflow, and about 330 of the
       detailed router's first-round markers around the centre channel's
       foot. The detailed route has not finished.
   * - 50
     - One column-half register drives the far pins of both slices of its
       half, so each far-file net spans the band as well as the channel:
       about 209 um from mid-band to the farthest pin, not 170 um, with
       about four repeaters a line. The channel between slots 2 and 3 meets
       the keep-out in the band, where M1 to M5 lose part of its width.
     - serious
     - The far bits of each half register stand at mid-band beside their
       channel (placement, since the lowest channel repeaters of both
       slices are their only loads). Channel repeaters every 45 um from each
       pin towards the band, the lowest 20 to 45 um from the band's edge.
       The 4/5 half's east far bits sit east of the keep-out, beside the
       channel they feed.
     - the top's congestion map at the foot of each channel and beside the
       keep-out, and routed timing of edge 2 to 3
     - Top placement 29: 659 global-route overflow around the channel
       between slots 0 and 1 at density 0.65, none at 0.55 (top placement
       31) and none in top route 24 on an 87.48 um band. Its detailed router
       then left about 31,000 of its first-round markers between x = 40 and
       60 um there, and about 500 at the channel between slots 2 and 3
       beside the keep-out. Not yet fixed; the routed timing of edge 2 to 3
       has not run.
   * - 51
     - A far ``wr_`` register two microns from its file's pins gives about
       43 ps from clock to output at FF, short of the file's 50 ps input hold
       time and the 10 ps uncertainty, on each of 256 data bits.
     - minor
     - The files keep their early clock (a BUFx12 at each stack's middle on
       the write clock gate's net, about 25 to 60 ps ahead of the
       flip-flops at SS), and hold repair puts its buffers beside the
       files, where they cross no cut.
     - the slice's hold repair and sign-off hold at FF
     - Slice route 23: 251 hold buffers in the tree stage.
   * - 52
     - The amendment kept 828 pins on the pin edge and the 75 narrow pins on
       M4 as well, 1,191 pins for the slice's 1,116.
     - minor
     - 769 pins on the pin edge (768 data bits and the clock), 59 on M4 in
       the strip's height and 288 beside the far files, 1,116 in all.
     - the floorplan check's pin items
     - Slice route 22's placement: south 769 (M3 354, M5 415), west 28,
       east 31 in the strip, 144 beside the far files on each long edge,
       two tracks apart. Pass.
   * - 53
     - The channel repeater rows have no supply in the plan, which gives
       the band alone its M1, M2, M5 and M6 grid.
     - minor
     - The core grid's M1 and M2 rails follow every row, the channels'
       included, and join the M6 straps that cross each channel through via
       stacks.
     - the grid check and the static drop of the top
     - Top placement 29's grid stage: rails and via stacks in every channel
       row, every VDD and VSS shape connected. The static drop has not run.

Review of the held band order
=============================

On the mended RTL the placer reversed the plan's order at the keep-out
(top placement 40). The placement stage now holds the column-half
registers, both column return registers, the register port and the core
reset synchronizer in areas of the band (specification, section 6.3). The
east return register's area runs from the keep-out's placement blockage to
the east edge of slot 3, wider than the plan's "near the slot boundary",
because the narrower area gave about four times the trial overflow beside
the keep-out (``runs/top_place_41.rst``). The change was reviewed in the
same way against the requirements and the plan, with the built outline
and top placement 41's group positions. No serious fault was shown, and
five minor ones are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 24 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 54
     - The east return register's area lies wholly east of the boundary of
       slots 2 and 3 (mean x 187.7 um, 23.3 um from it), so the plan's
       "near the slot boundary" no longer describes it, and the worst slice
       4 and 5 line to it grows from 72 to 96 um along the band (182.6 um
       Manhattan, about 392 ps at edge 7).
     - minor
     - The specification gives the held area and its reason. The edge 7
       budget of 600 ps covers the longer line.
     - routed timing at SS into the east return register
     - Met in top route 31's sign-off run (setup +5.7 ps at SS, worst of
       the design).
   * - 55
     - The realign register and the table and scheduler are not held, and
       the placer put them at x = 67.7 and 80.8 um, away from the west end
       and the centre. The edge 9 path meets the 150 um row only because the
       realign register moved east; at the west end it would be about
       192 um along the band.
     - minor
     - Since top placement 42 the flow holds the realign and output
       registers within 44 um of the band's west end, the merge register
       with the west return register and the table and scheduler from
       50 um west of the centre channel to slot 2's west edge. The edge 9 path
       then runs about 165 um along the band between the two groups' mean
       places (up to about 210 um), beyond the 150 um row, and is judged by
       routed timing.
     - routed timing at SS on edges 9 and 10
     - Met in top route 31's sign-off run (setup +5.7 ps at SS, worst of
       the design).
   * - 56
     - The write fan-out bundle (fan-out register at x = 19.2 um to the
       slot 3 half register, up to 193 um) and the core reset net (up to
       207 um) are longer than the plan's longest top wire of about 150 um,
       and each fan-out bit needs two or three repeaters.
     - minor
     - The repair buffers are counted in the top's cells after routing, and
       timing has more than 250 ps of slack on both by estimate.
     - routed timing at SS on edges 1 to 2 and on the reset net
     - Met in top route 31's sign-off run (setup +5.7 ps at SS, worst of
       the design).
   * - 57
     - The cut beside the keep-out carries 2,143 to 2,252 wires (slice 4
       and 5 lines to their registers, the fan-out bundle to slot 3 and the
       east return register's outputs), above the plan's 1,430 to 1,960.
     - minor
     - The band stays 87.48 um tall, where the cut has about 3,456 tracks
       (65%). It must not fall below about 82 um.
     - the top's global route congestion map beside the keep-out
     - Top route 29's route stage: global route without overflow after two
       extra rounds.
   * - 58
     - The built die is 220.644 um wide and 91,982 um2, outside the plan's
       216.8 um and 87,000 to 91,000 um2, and the farthest slice clock pin
       is about 234 um from the clock's entry, not 222 um. This comes from
       amendment A's wider centre channel, not from this change.
     - minor
     - The specification gives the built outline (section 6.2), which is
       within the 92,000 um2 goal and the 12 um channel limit. The tree
       stage sets each slice's delay from its measured arrival.
     - the floorplan check's die items and flat timing's skew and insertion
     - Die items pass on top placement 41 and top route 31. Flat skew
       81.6 ps at SS and insertion 526.8 ps pass (top route 31).

The review also found that ``req_ready`` depends on the table's occupancy,
launched about 92 um from its pin, which meets its 423 ps output budget
only while the launch clock's latency stays under about 290 ps. Routed
timing at SS on ``req_ready`` covers it.
