# Suricate-CPL

Suricate-CPL is the memory-emulating completer of a PCIe Gen5 x16 protocol
exerciser. It takes decoded memory writes and tagged memory reads on a
512-bit request stream, keeps 64 KB in eight hardened slices of eight 128x64
two-port register files each, and returns CplD TLPs on a 512-bit completion
stream at up to one 64-byte beat per cycle. It is built on ASAP7 at the
long-life grade with a 941 ps core clock (1.0627 GHz). The specification is
in `doc/` (the plan with floorplan and clocking, the interface, the
integration notes and the plan review).

![Routed top (top route 15, 1,286 router violations left)](runs/img/suricate_cpl_routed.png)

The routed slice (slice route 5) is in `runs/img/cpl_slice_routed.png` (`make images`).

The RTL, the testbench and both levels are at full size. The table depth is
16, set from the first synthesis count. The design is not signed off.

Both levels were rebuilt from an empty build folder. The slice, rebuilt by
`make` at commit 387b2c3, came out as slice route 5 again, and its whole
`signoff run` ends in SIGNOFF OPEN: 24 checks pass, and the three open ones (one router spacing
violation at a register file pin, 13 slew violations, VSS drop 1.0124%) are
listed in `signoff/pending`. Its DRC and LVS pass.

The top is routed for the first time, though not clean (top route 15,
`runs/top_route_13.rst`). Its stages through the global route ran with the
flow's scripts at commit f256126 beside the build folder and were taken
into it; its detailed route, final views and GDS ran by `make`. Its
stream pins now stand two tracks apart in three groups, with the request pins in the middle of the band's west
edge, and the band's rows stop 1.08 um short of its edges. Its detailed
route fell from 39,602 to 1,286 violations in eleven rounds, where top route
10 had 3,980 after ten, and was stopped there so that the top could be
extracted, streamed and judged. The remaining violations stand at the foot
of the centre channel and beside the keep-out's north and south edges.
After extraction, setup misses by 29.2 ps at SS (TNS -65.4 ps, from the
request register to a table entry's clock gate), hold is met at SS
(+16.6 ps) and misses by less than 0.05 ps at FF, on a database with those
router violations left. The scan shift through all 24 chains of both
routed levels passes.

A second build of the top (top route 16, `runs/top_route_16.rst`, flow at
commit e9d465f) carries the fixes that top route 15's reports called for:
a power grid with M7 and M9 strap pairs on every slice's centre line and M8
at 10.8 um, the north port buffers under their pins, cells 2.16 um clear of
the keep-out, slice clock branches balanced with corrections taken from
flat timing, lone early registers delayed, a wider slew margin in the
route stage and a repair round on extracted wires (`make top-eco`). On top
route 15's routed database the new grid reads 1.21% (VDD) and 0.95% (VSS)
of drop against the 2% share. Top route 16 reached its detailed route,
which had 5,944 violations after round 6, all but 270 of them on the write
bus's repeaters at the band's upper edge under the centre channel; it has no
final database, GDS or sign-off run yet, so the figures below for the
routed top remain top route 15's.

The slice's zero-rule assertion is now checked from the first reset on in
simulation, and every gate-level run of the top passes (24 of 24). Within
synthesis the guard remapped the whole slice and its detailed route
stalled (slice route 6), so synthesis reads the unguarded form and the
slice's database is slice route 5's, byte for byte at synthesis.

The RTL is frozen at commit b50bc96. From there on an RTL change needs a
reason from a report, a review or a failing test, given in its commit.

## Targets and results

The table compares the specification's targets with the latest results. The
commit column names the commit whose sources gave the figure.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Completion rate, sustained workload | at least 95 beats per 100 cycles | 97.2 | bench `+test=workload` | b50bc96 |
| Read latency, isolated read | at most 12 cycles | 11 (every start offset) | bench `+test=latency` | b50bc96 |
| Bench and coverage | all runs pass, 90% lines and branches | 12 runs pass at both levels; 100% lines and branches | `signoff run --only lock,design,bench,coverage` | b50bc96 |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 20 of 20 | `signoff run --only mutants` | b21e245 |
| Core clock 941 ps at SS, placed, slice | WNS at least -47 ps (5%) at placement | +61.1 ps, TNS 0 | slice placement 3 | ca103f4 |
| Core clock 941 ps at SS, placed, top | WNS at least -47 ps (5%) at placement | +58.2 ps, TNS 0 | top placement 20 | e9d465f |
| Hold after the top's tree | not negative | +22.7 ps at SS, +8.3 ps at FF after 3,606 hold cells; setup +27.2 ps (estimate) | top tree 15 | e9d465f |
| Slice utilization | 53% at the floorplan | 52.5% at the floorplan, 57% placed | slice placement 3 | ca103f4 |
| Outlines | about twice as tall as wide | die 198.828 x 420.120 um (2.11), slice 87.264 x 78.840 um | top placement 19, slice placement 3 | f256126 |
| Channels at the top | at most 12 um | 8.03 to 8.21 um | top route 15 (`scripts/check_floorplan.py`) | f256126 |
| Keep-out, 30 x 30 um at (W - W/3, H/2) | no cells, no M1 to M5 routing | no cells; M1 to M5 blocked, but 8 M2 shapes left inside by the unfinished detailed route | top route 15 (`scripts/check_floorplan.py`) | f256126 |
| SLVT share | at most 32% of cells | 23.8% slice (placement 3), 4.4% top (placement 19), 6.7% top routed | `scripts/slvt_share.py`, top route 15 database | f256126 |
| Maximum transition | 90 ps data, 60 ps clock | slice: 13 at SS in each mode, worst 119 ps at `place1894/A`; clock pins within 60 ps; top: 5,119 pins at SS (worst 486 ps at `csr_rdata[6]`), 86 clock pins over 60 ps at TT | slice route 5, top route 15 `signoff run` | cad1878, f256126 |
| Routing | no overflow before detailed routing | slice 0; top 0 | slice route 5, top route 16 | cad1878, e9d465f |
| Routed slice, extracted | setup and hold not negative | setup +10.6 ps at SS; hold +7.5 ps at SS and +4.5 ps at FF in both modes; 1 router violation (M3 spacing at a register file pin) | slice route 5, `signoff run` | cad1878 |
| Routed top, extracted | setup and hold not negative | setup -29.2 ps at SS (TNS -65.4 ps); hold +16.6 ps at SS, -0.0 ps at FF; 1,286 router violations left after 11 rounds; flat across both levels at FF, hold -1.8 ps into the slices | top route 15 (`top_final.tcl`, `scripts/flat_timing.tcl`) | f256126 |
| Slice DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC pass on 36 of 72 windows; LVS pass (7 items) | slice route 5, `signoff run` | cad1878 |
| Top DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC on 172 of 860 windows: 12 rules beyond a stock block's, at the router's last violations and the `clk_core` pin (since drawn 0.032 um tall, not yet rechecked); LVS 121 shorts from the router violations left | top route 15, `signoff run` | f256126 |
| Slice IR drop | 1% share | VSS 1.0124%, VDD 0.82% | slice route 5, `signoff run` | cad1878 |
| Top IR drop | 2% share | VDD 4.39%, VSS 3.94% at the slices' supply pins; 1.21% and 0.95% with the flow's new grid on the same routed database | top route 15, `signoff run --only ir` | f256126, 3a2273c |
| Clock skew, insertion delay, trunk layers | 100 ps, 600 ps, 95% on M5/M6 and M6/M7 | flat across both levels at SS: skew 139.4 ps (late arrivals 330.7 to 470.2 ps), insertion 470.2 ps; trunk share 93.5% slice, 90.7% top | slice route 5 and top route 15 (`scripts/flat_timing.tcl`, `scripts/clock_tree.py`) | f256126 |
| Cells | about 20,000 a slice, 18,000 top | 13,391 a slice routed, 46,600 top routed (fill, decap and taps excluded), about 153,700 in all | slice route 5, top route 15 | f256126 |

The run names refer to the run table in `runs/runs.rst`, whose records give
the tool's own lines. Timing before routing rests on estimated parasitics
and on the register file's typical-only view, so it is an estimate.

The slice's whole `signoff run` ends in SIGNOFF OPEN, with every open check
listed in `signoff/pending`, and its figures are recorded in
`runs/signoff.csv`. It was run again on slice route 5's files at commit
f9a0387 with the same verdict (25 checks pass; routing, ir and electrical
open). The top's whole `signoff run` on top route 15 (flow at
commit f256126, `--record`) ended in SIGNOFF FAIL, because 13 rows of the
pending list no longer had a failure under them; those rows are removed.
Its open checks were gatesim, routing, drc, lvs, slack, clocks,
electrical, ir and levels. Gatesim now passes (`--only gatesim` at commit
c526f1c, 24 of 24 runs) and its pending row is removed; the others stand in
`signoff/pending`. Structure and crossings failed in
that run for want of configuration entries (the unread `csr_wdata[31:16]`
and the register port's crossings), which the top's configuration now has;
`signoff run --only crossings,structure` then passes both.

## Open items

- The slice's router leaves one M3 spacing violation between a write data
  wire and the pin of register file 4 (slice route 5); the kit's DRC deck
  and LVS do not see it. A repair round on the routed slice with extracted
  parasitics routed to that same one violation, but the global route that
  gave its guides ran congested and detoured the rerouted nets (worst slew
  119 to 356 ps), so it is not in the flow (`runs/slice_route_5.rst`).
- The slice has 13 slew violations at SS in each mode (worst 119 ps on one
  net inside the logic column), left by wires that extraction reads longer
  than the route stage's estimate.
- The slice's VSS drop is 1.0124% against its 1% share, at a register
  file's clock buffer in the north-east corner.
- The slice's clock trunk wire is 93.5% on M5 and M6, against 95%: 84.3 um
  lies on M2 to M4 (`scripts/clock_tree.py` on slice route 5).
- The top's detailed route is not finished. Top route 15 was stopped after
  11 rounds with 1,286 violations, at the foot of the centre channel and
  beside the keep-out's north and south edges. Its shorts give the 121 LVS
  shorts and the 8 M2 shapes inside the keep-out. Top route 16 keeps cells
  clear of the keep-out, which left few violations there, but its route
  stage put 1,300 repeaters of the write bus at the foot of the centre
  channel (95% to 98% per bin), where 7,000 of its 17,445 violations after
  round 1 stood. The write bus crosses the channel there from the fan-out
  register to the east column, and needs room of its own or a copy of the
  line on the east side.
- The routed top misses setup by 29.2 ps at SS (4 endpoints, from the
  request register through the table's decode to a table entry's clock
  gate) and hold by 0.05 ps at FF at one endpoint.
- The routed top has 5,119 slew violations at SS. The worst are the
  register port and scan outputs (486 ps at `csr_rdata[6]`), which cross
  about 175 um of M7 over the centre channel with no row for a repeater; the
  rest are wires that extraction reads longer than the route stage's
  estimate. The north port buffers now stand under their pins, and the
  repair round on extracted wires (`make top-eco`) exists, but neither has
  reached a routed and extracted top yet. A trial of that round on top
  route 15's database inserted 6,120 buffers for 5,305 slew violations, so
  it is meant for the few misses left after the route stage. A slew margin
  of 35% in the route stage made repair_design run for 50 minutes without
  ending its first pass, and the stage now uses 20%.
- The top's static drop is 4.39% on VDD and 3.94% on VSS against its 2%
  share in top route 15's whole run. The drop analysis takes each slice's
  current at the middle of its M6 pins, which top route 15's M7 and M9
  straps missed by 5 to 9 um. The flow's grid now puts strap pairs on the
  slices' centre lines; on the same database it gave 1.21% and 0.95%, but
  no routed build has it yet.
- Across both levels the clock skew is 139.4 ps against 100 ps (top route
  15), and the top's trunk share on M6 and M7 is 90.7% against 95%. Flat
  timing put the far slices 23 ps and the east column 20 ps later than the
  tree stage's estimate, and two lone registers 17 to 25 ps ahead of all
  others. The tree stage now corrects both; on its estimate the slice pins
  lie within 15 ps and the top's registers within 85 ps (top tree 15), not
  yet confirmed on extracted wires. The trunk share counts the short runs
  on M2 to M5 where each trunk net reaches its buffers' pins.
- Two of six earlier runs of the top's tree stage stopped in
  `repair_design` on tool faults (ORD-2018, and a segmentation fault in the
  timer's network) after the scan reorder removes idle buffers by odb.
  Removing them with `remove_buffers`, or in the route stage, met other
  tool errors (EST-0104, GRT-0183), so a rebuild of the top can stop there.
  The two tree runs of this rebuild (top trees 13 and 14) passed.
- `make signoff` from a clean checkout has not been run as one command.
  Both levels were built in parts, and in the last build slice route 5's
  routed, final and view files were taken into the build after the stages
  before them were run again from the same synthesized database. The
  detailed router now stops after 24 rounds rather than 64, because its
  rounds took 3 to 9 minutes at about 1,500 violations.
- The cell total, about 153,700 with both levels routed, is below the requirements' estimate of about 180,000; nothing is
  added to reach a size.

## Building and testing

The test command is `.ci/run`, which installs what it needs and calls
`make -j 2 ci`: the bench and coverage of both levels, mutants of both
levels, the slice's flow through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the floorplan and scan target check on the placed
slice, the scan shift through the slice's two chains, the four-state reset
run, the slice reset run, the SLVT share, and the early sign-off of the
slice's placement and the top's synthesized netlist. The top is synthesized
and placed on the slice's early views, written from its placed database, so
CI needs no routed slice. The top's tree, routing and sign-off use the views
of the routed slice.

| Command | Result |
|---|---|
| `make ci` | the checks above |
| `make slice-place`, `make top-place` | each level through global placement in `build/` |
| `make slice-cts`, `make slice-route`, `make slice-final` | the slice's clock tree, routing, final database and GDS |
| `make slice-early-views`, `make slice-views` | the slice's LEF and Liberty views, from its placed and from its final database |
| `make top-cts`, `make top-groute`, `make top-route`, `make top-eco`, `make top-final` | the same stages of the top, with global and detailed routing as stages of their own, and a repair round on extracted wires before the final views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make scan-shift-slice`, `make scan-shift-top`, `make reset-fourstate`, `make slice-reset-edge`, `make slvt-share` | the project's own checks |
| `make model` | the two Murphi models (message and pipeline), outside CI |
| `make images` | the routed slice's picture in `runs/img/` |
| `make band-density` | the top band's cell utilization per 10 um bin, for each top stage built |

Every stage saves its database in `build/<level>/` and is rebuilt when the
content of one of its inputs changes.

## Tools

The project needs these installed tools. They are not part of the
repository.

| Tool | Use |
|---|---|
| `signoff` 1.6d | the project's sign-off: only its SIGNOFF PASS signs a level off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform | synthesis and the platform's views |
| OpenROAD, Yosys with `read_slang` | the project's own flow stages and synthesis |
| Verilator 5 | the testbench (run by `signoff`) |
| rumur | the Murphi models (`make model`), from Debian's package |
| Python 3 | the reference model, the case generator and the project's own checks |
| KLayout with `$PYTHON_EXE` | the GDS stage (ORFS's `def2stream.py` and `generate_klayout_tech.py`) |
| Icarus Verilog | the four-state reset run |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation model of the register file `fakeregfile_128x64` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, case generator and Murphi models |
| `tests/cases/` | cases generated by the reference model |
| `flow/` | SDC by level and mode, synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design files that `signoff` reads |
| `doc/` | specification, interface, integration notes and plan review |
| `runs/` | run table, run records and layout pictures |
