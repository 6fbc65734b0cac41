# Suricate-CPL

Suricate-CPL is the memory-emulating completer of a PCIe Gen5 x16 protocol
exerciser. It takes decoded memory writes and tagged memory reads on a
512-bit request stream, keeps 64 KB in eight hardened slices of eight 128x64
two-port register files each, and returns CplD TLPs on a 512-bit completion
stream at up to one 64-byte beat per cycle. It is built on ASAP7 at the
long-life grade with a 941 ps core clock (1.0627 GHz). The specification is
in `doc/` (the plan with floorplan and clocking, the interface, the
integration notes and the plan review).

![Routed top (top route 17, 1,302 router violations left)](runs/img/suricate_cpl_routed.png)

The routed slice (slice route 7) is in `runs/img/cpl_slice_routed.png` (`make images`).

The RTL, the testbench and both levels are at full size. The table depth is
16, set from the first synthesis count. The design is not signed off.

The slice's flow now makes every output buffer a BUFx12f, because the far
slices' return lines cross 80 um of the top's M7 with no row for a
repeater. That slice (slice route 7, `runs/top_route_17.rst`, built by
`make` in a build folder of its own at commit d4f7031, slice stages at 4
threads) routes clean, and its whole `signoff run` ends in SIGNOFF OPEN:
25 checks pass, and the two open ones (8 slew violations at SS, worst
100.0 ps, and VSS drop 1.0121%) are listed in `signoff/pending`. Its DRC
and LVS pass. `make slice-final slice-views` in `build/` at commit d8c809a
rebuilt it with the same detailed-route counts, final netlist and LEF. The
top's routed builds so far stand on slice route 5.

The routed top is top route 17 (`runs/top_route_17.rst`, flow at commit
0ff515f, on slice route 5's views). Its placement, tree, global route and
detailed route ran by `make` (`THREADS=14`, detailed route capped at 12
rounds on the command line). It carries the fixes that top route 15's
reports called for (top route 16, `runs/top_route_16.rst`): a power grid
with strap pairs on every slice's centre line, the north port buffers under
their pins, cells clear of the keep-out, slice clock branches balanced
with corrections taken from flat timing, and lone early registers
delayed. Top route 17 adds 12 free rows at the band's edges beside the
centre channel and a 10% slew margin in the route stage, since top route
16's 20% margin filled the channel's foot with repeaters and its detailed
route stalled there. Its detailed route ended with 1,302 violations at
the channel's foot and beside the keep-out. The repair round on extracted
wires (`make top-eco`) inserted 6,003 buffers for 5,256 slew violations and
was stopped before its detailed route, so the final database, GDS and
whole `signoff run` were made from the routed database by the final
stage's script, run beside `make`. That run ends in SIGNOFF FAIL only
because the drop check now passes under its pending row (removed since):
VDD 1.21% and VSS 0.95% against the 2% share. Setup misses by 17.3 ps at
SS at 3 endpoints, hold is met, and the clock skew across both levels is
81.6 ps at SS and 76.9 ps at FF, within 100 ps. The scan shift through all
24 chains and the routed floorplan check pass.

The global route of top route 17 puts 4,063 of the far slices' 4,466 nets
on M7 over the near slices, which is nearly full there, and the rest down
the channels, whose foot is where the router stalls. That demand is the
next change to the floorplan.

The top's extracted slew violations on its own nets come from coupling
that the route stage's estimate leaves out: net by net, top route 17's
extraction read 1.43 times the estimated capacitance on the median long
net and 1.27 times over all nets, with the same resistance
(`runs/top_route_18.rst`). A route stage that repaired against the
capacitance scaled by 1.4 for every net added 11,111 cells, which the band
could not hold (top route 18, on slice route 7, stopped in its route
stage). The route stage is back to top route 17's repair, and the repair
round on extracted wires, which sees each net's own figure, scales only
the nets that it changes. Top route 19, with that route stage on slice
route 7, buffered 1,586 nets (1,791 in top route 17) and reached its
detailed route without overflow. Its router left 2% to 26% more
violations than top route 17's in every round (1,760 after round 11,
against 1,465), again at the centre channel's foot and beside the keep-out, and
its last round had not ended when this was written, so the top has not
been routed and signed off on slice route 7.
Channels widened to 11.88 um (trial, top route 20) left the far slices'
lines on M7 over the near slices (3,958 of 4,466 nets, against 3,969), and
a slice grid with M5 straps 4.32 um apart, which brings the slice's drop
to 0.73% on its routed database, did not route clean together with a
scaled route-stage capacitance (slice route 8). The floorplan and both
grids are unchanged.

Six mutants survive at the two levels. Each is listed with the reason no
port can see it in the specification's verification section, and a check
of one slice at its own ports, run at the end of the core reset test,
kills three slice mutants that had survived (gate-level runs 24 of 24 at
both levels with it in place).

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
| Bench and coverage | all runs pass, 90% lines and branches | 12 runs pass at both levels; 100% lines and branches | `signoff run --only lock,design,bench,coverage` | a4ae81b |
| Mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 20 of 20; top 27 of 30 and 20 of 20; the six survivors are equivalent (specification, section 13.2) | `signoff run --only mutants` | a4ae81b |
| Core clock 941 ps at SS, placed, slice | WNS at least -47 ps (5%) at placement | +61.1 ps, TNS 0 | slice placement 3 | ca103f4 |
| Core clock 941 ps at SS, placed, top | WNS at least -47 ps (5%) at placement | +79.0 ps, TNS 0 | top placement 21 | 0ff515f |
| Hold after the top's tree | not negative | +27.0 ps at SS, +9.1 ps at FF after 3,698 hold cells; setup +1.5 ps (estimate) | top tree 16 | 0ff515f |
| Slice utilization | 53% at the floorplan | 52.5% at the floorplan, 57% placed | slice placement 3 | ca103f4 |
| Outlines | about twice as tall as wide | die 198.828 x 420.120 um (2.11), slice 87.264 x 78.840 um | top placement 19, slice placement 3 | f256126 |
| Channels at the top | at most 12 um | 8.03 to 8.21 um | top route 17 (`scripts/check_floorplan.py`) | 0ff515f |
| Keep-out, 30 x 30 um at (W - W/3, H/2) | no cells, no M1 to M5 routing | no cells, no signal shape on M1 to M5 inside | top route 17 (`scripts/check_floorplan.py`) | 0ff515f |
| SLVT share | at most 32% of cells | 23.8% slice (placement 3 and slice route 7's placement), 6.9% top routed | `scripts/slvt_share.py`, top route 17 database | 0ff515f |
| Maximum transition | 90 ps data, 60 ps clock | slice: 8 at SS in each mode, worst 100.0 ps at `_06489_/A`, none at TT or FF; clock pins within 60 ps; top: 5,256 pins at SS (worst 294 ps at `wire39210/A`, 1,679 of them at the far ends of the far slices' return lines), 88 clock pins over 60 ps at TT | slice route 7, top route 17 `signoff run` | d4f7031, 0ff515f |
| Routing | no overflow before detailed routing | slice 0; top 0 | slice route 7, top route 17 | d4f7031, 0ff515f |
| Routed slice, extracted | setup and hold not negative | setup +29.2 ps at SS; hold +2.7 ps in both modes; no router violation | slice route 7, `signoff run` | d4f7031 |
| Routed top, extracted | setup and hold not negative | setup -17.3 ps at SS (3 endpoints, TNS -33.3 ps); hold met in both modes (+0.5 ps at FF); 1,302 router violations left after 13 rounds; flat across both levels at FF, hold -3.2 ps into the slices | top route 17 (`signoff run`, `scripts/flat_timing.tcl`) | 0ff515f |
| Slice DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC pass on 36 of 72 windows; LVS pass (7 items) | slice route 7, `signoff run` | d4f7031 |
| Top DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC on 172 of 860 windows: 10 rules beyond a stock block's, all at the router's last violations; LVS 128 shorts from those violations | top route 17, `signoff run` | 0ff515f |
| Slice IR drop | 1% share | VSS 1.0121%, VDD 0.98% | slice route 7, `signoff run` | d4f7031 |
| Top IR drop | 2% share | VDD 1.21%, VSS 0.95% | top route 17, `signoff run` | 0ff515f |
| Clock skew, insertion delay, trunk layers | 100 ps, 600 ps, 95% on M5/M6 and M6/M7 | flat across both levels: skew 81.6 ps at SS (late arrivals 388.9 to 470.5 ps) and 76.9 ps at FF, insertion 470.5 ps; trunk share 93.7% slice (slice route 7), 89.4% top | top route 17 with slice route 5 (`scripts/flat_timing.tcl`, `scripts/clock_tree.py`), slice route 7 (`scripts/clock_tree.py`) | 0ff515f, d4f7031 |
| Cells | about 20,000 a slice, 18,000 top | 13,122 a slice routed (slice route 7), 46,098 top routed (top route 17), fill, decap and taps excluded, about 151,100 in all | slice route 7, top route 17 | d4f7031, 0ff515f |

The run names refer to the run table in `runs/runs.rst`, whose records give
the tool's own lines. Timing before routing rests on estimated parasitics
and on the register file's typical-only view, so it is an estimate.

The slice's whole `signoff run` on slice route 7 ends in SIGNOFF OPEN
(25 checks pass; ir and electrical open), with every open check listed in
`signoff/pending`, and its figures are recorded in `runs/signoff.csv`. The
top's whole `signoff run` on top route 17 (`--record`) ended in SIGNOFF
FAIL, because the drop check no longer failed under its pending row, which
is removed. Its open checks are routing, drc, lvs, slack, clocks,
electrical and levels, each in `signoff/pending`.

## Open items

- The slice has 8 slew violations at SS in each mode (worst 100.0 ps at
  `_06489_/A`, slice route 7), none at TT or FF, left by wires that
  extraction reads longer than the route stage's estimate.
- The slice's VSS drop is 1.0121% against its 1% share, at a register
  file's clock buffer in the north-east corner (slice routes 5 and 7).
- The slice's clock trunk wire is 93.7% on M5 and M6, against 95%
  (`scripts/clock_tree.py` on slice route 7).
- The top has not yet been routed on slice route 7, whose stronger output
  buffers are meant to bring the far slices' return lines within 90 ps at
  the band. Top route 18 (placement 22 +87.4 ps, tree 17 setup +29.0 ps
  and hold +9.5 ps at FF) stopped in its route stage.
- The top's detailed route is not finished. Top route 17 stopped at its cap
  of 12 rounds with 1,302 violations, at the band's edges below the centre
  channel and beside the keep-out. Its global route puts 4,063 of the far
  slices' 4,466 nets on M7 over the near slices, about 13.7 nets per um of
  pin edge against 15.6 tracks less the strap pairs, and sends the rest
  down the channels, whose foot also takes the west column's return pins.
  The DRC findings beyond a stock block's and the 128 LVS shorts are these
  violations. One M7 strap pair over each slice instead of four raised the
  drop to 2.33% on VDD (trial on top route 17's database), so the next
  change lowers that M7 demand by a planned share of the far slices'
  lines through the channels, or wider channels (up to 12 um).
- The routed top misses setup by 17.3 ps at SS (3 endpoints, from the
  request register to the register port's write counter), on a database
  with those router violations left and no repair on extracted wires.
- The routed top has 5,256 slew violations at SS. 1,679 are the far ends
  of the far slices' return lines, which the top cannot repair and slice
  route 7's drivers are meant to remove; the rest are the top's own long
  nets, whose extracted capacitance exceeds the route stage's estimate
  through coupling (1.43 times on the median long net). The repair
  round on extracted wires (`make top-eco`) inserted 6,003 buffers on top
  route 17 and was stopped before its detailed route, so `make top-final`
  has not run through it on a routed build.
- 88 clock pins of the top are over 60 ps at TT (worst 95.0 ps).
- The top's clock trunk share on M6 and M7 is 89.4% against 95%; the rest
  are the short runs on M2 to M5 where each trunk net reaches its
  buffers' pins. Flat timing at FF misses hold into the slices by 3.2 ps
  (14 endpoints), which the slices' views read as met.
- Two of six earlier runs of the top's tree stage stopped in
  `repair_design` on tool faults (ORD-2018, and a segmentation fault in the
  timer's network) after the scan reorder removes idle buffers by odb.
  Removing them with `remove_buffers`, or in the route stage, met other
  tool errors (EST-0104, GRT-0183), so a rebuild of the top can stop there.
  Top trees 13 to 16 passed.
- `make signoff` from a clean checkout has not been run as one command.
  Both levels were built in parts: slice route 7 in a build folder of its
  own, and top route 17 on slice route 5, with its final stage run beside
  `make` on the routed database. `make signoff` now rebuilds the top on
  slice route 7 and runs the repair round, neither of which has been run
  through to a final database. The detailed router stops after 24 rounds,
  and the top's rounds take up to 15 minutes at 14 threads.
- The cell total, about 151,100 with both levels routed, is below the requirements' estimate of about 180,000; nothing is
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
