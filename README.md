# Suricate-CPL

Suricate-CPL is the memory-emulating completer of a PCIe Gen5 x16 protocol
exerciser. It takes decoded memory writes and tagged memory reads on a
512-bit request stream, keeps 64 KB in eight hardened slices of eight 128x64
two-port register files each, and returns CplD TLPs on a 512-bit completion
stream at up to one 64-byte beat per cycle. It is built on ASAP7 at the
long-life grade with a 941 ps core clock (1.0627 GHz). The specification is
in `doc/` (the plan with floorplan and clocking, the interface, the
integration notes, the settings record and the plan review).

![Routed top (top route 19, 1,363 router violations left)](runs/img/suricate_cpl_routed.png)

The routed slice (slice route 7) is in `runs/img/cpl_slice_routed.png`.
`make images` draws both pictures from the final databases.

The RTL, the testbench and both levels are at full size. The table depth is
16, set from the first synthesis count. The design is not signed off.

The slice is slice route 7 (`runs/top_route_17.rst`, slice stages at 4
threads). It routes clean, and its whole `signoff run` ends in SIGNOFF
OPEN: 26 checks pass, and the two open ones (8 slew violations at SS, worst
100.0 ps, and VSS drop 1.0121%) are listed in `signoff/pending`. The first
`make signoff` (below) ran the same sign-off again at commit abd5fb2 with
the same figures.

The top is top route 19 (`runs/make_signoff_1.rst`, flow at commit
abd5fb2, on slice route 7's views, 14 threads): placement 22, tree 17,
the route stage and a detailed route capped at 13 rounds, which left 1,363
violations at the centre channel's foot and beside the keep-out. Its final
database, GDS, hand-off views and whole `signoff run` were made from the
routed database by the final stage's script, run beside `make`, because
the repair round on extracted wires did not finish. That run ends in
SIGNOFF FAIL: 22 checks pass, the macros check fails because the slice
abstract that the top was placed on differs in its obstruction height
from the hand-off abstract (fixed in the slice's view script at commit
92adf4a, not yet built), and routing, drc, lvs, slack, clocks, electrical
and levels are open. Setup misses by 10.5 ps at SS at 2 endpoints, hold is
met, the scan shift through all 24 chains and the routed floorplan check
pass, and flat timing across both levels misses setup into the slices by
28.3 ps and the 100 ps skew by 2.2 ps at SS.

Of the top's 4,600 slew violations at SS, 1,687 are the far ends of the
write lines into the far slices, 92 um of M7 from BUFx5 drivers at the
band's edge. Earlier records took these pins for the far slices' return
lines, which led to slice route 7's BUFx12f return drivers; the reading is
corrected in the top route 19 record. The return lines' far ends are down
from 155 to 68 pins. 59 violations are the register port's north wires and
`clk_csr`, which cross 175 um with no row for a repeater, and the rest are
the top's own nets, whose extracted capacitance exceeds the route stage's
estimate through coupling (1.43 times on the median long net,
`runs/top_route_18.rst`).

`make signoff` ran once (`runs/make_signoff_1.rst`), in a build folder
whose stages through the top's global route were already built at the same
content stamps, so it was not a rebuild from a clean checkout. It repeated
the slice's sign-off and the top's detailed route count for count, then
stopped in the top's repair round: 7,885 buffers for the slews above, and
an incremental global route of 13,410 nets that ran 40 minutes on one
thread. It was stopped there, so the top's final stage, sign-off and the
project's own checks were not reached from `make`.

Slice trials, flow unchanged: a strap pair at the east column's end brings
the slice's drop to 0.78% on its routed database but stopped the detailed
route converging (slice route 9), and a route stage with the capacitance
scaled by 1.1 removes every slice slew violation but leaves one router
violation next to register file 2 and 0.04 ps of setup slack (slice route
10). Both trial commits are on branches of their own.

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
| Core clock 941 ps at SS, placed, top | WNS at least -47 ps (5%) at placement | +87.4 ps, TNS 0 | top placement 22 | abd5fb2 |
| Hold after the top's tree | not negative | +27.7 ps at SS, +9.5 ps at FF after 4,037 hold cells; setup +29.0 ps (estimate) | top tree 17 | abd5fb2 |
| Slice utilization | 53% at the floorplan | 52.5% at the floorplan, 57% placed | slice placement 3 | ca103f4 |
| Outlines | about twice as tall as wide | die 198.828 x 420.120 um (2.11), slice 87.264 x 78.840 um | top placement 19, slice placement 3 | f256126 |
| Channels at the top | at most 12 um | 8.03 to 8.21 um | top route 19 (`scripts/check_floorplan.py`) | abd5fb2 |
| Keep-out, 30 x 30 um at (W - W/3, H/2) | no cells, no M1 to M5 routing | no cells, no signal shape on M1 to M5 inside | top route 19 (`scripts/check_floorplan.py`) | abd5fb2 |
| SLVT share | at most 32% of cells | 23.8% slice (placement 3 and slice route 7's placement), 6.1% top routed | `scripts/slvt_share.py`, top route 19 database | abd5fb2 |
| Maximum transition | 90 ps data, 60 ps clock | slice: 8 at SS in each mode, worst 100.0 ps at `_06489_/A`, none at TT or FF; clock pins within 60 ps; top: 4,600 pins at SS (worst 272 ps at `clkbuf_0_clk_csr/A`, 1,687 of them at the far ends of the write lines into the far slices), 60 clock pins over 60 ps at TT | slice route 7, top route 19 `signoff run` | d4f7031, abd5fb2 |
| Routing | no overflow before detailed routing | slice 0; top 0 | slice route 7, top route 19 | d4f7031, abd5fb2 |
| Routed slice, extracted | setup and hold not negative | setup +29.2 ps at SS; hold +2.7 ps in both modes; no router violation | slice route 7, `signoff run` | d4f7031 |
| Routed top, extracted | setup and hold not negative | setup -10.5 ps at SS (2 endpoints, TNS -19.8 ps); hold met in both modes (+1.4 ps at FF); 1,363 router violations left after 13 rounds; flat across both levels at SS setup -28.3 ps into the slices, at FF hold -1.0 ps | top route 19 (`signoff run`, `scripts/flat_timing.tcl`) | abd5fb2 |
| Slice DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC pass on 36 of 72 windows; LVS pass (7 items) | slice route 7, `signoff run` | d4f7031 |
| Top DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC: 11 rules beyond a stock block's, all at the router's last violations; LVS 164 shorts from those violations | top route 19, `signoff run` | abd5fb2 |
| Slice IR drop | 1% share | VSS 1.0121%, VDD 0.98% | slice route 7, `signoff run` | d4f7031 |
| Top IR drop | 2% share | VDD 1.21%, VSS 0.95% | top route 19, `signoff run` | abd5fb2 |
| Clock skew, insertion delay, trunk layers | 100 ps, 600 ps, 95% on M5/M6 and M6/M7 | flat across both levels: skew 102.2 ps at SS (late arrivals 371.9 to 474.0 ps) and 87.0 ps at FF, insertion 474.0 ps; trunk share 93.7% slice (slice route 7), 89.1% top | top route 19 with slice route 7 (`scripts/flat_timing.tcl`, `scripts/clock_tree.py`) | abd5fb2 |
| Cells | about 20,000 a slice, 18,000 top | 13,122 a slice routed (slice route 7), 45,341 top routed (top route 19), fill, decap and taps excluded, about 150,300 in all | slice route 7, top route 19 | d4f7031, abd5fb2 |

The run names refer to the run table in `runs/runs.rst`, whose records give
the tool's own lines. Timing before routing rests on estimated parasitics
and on the register file's typical-only view, so it is an estimate.

The slice's whole `signoff run` on slice route 7 ends in SIGNOFF OPEN
(26 checks pass; ir and electrical open), with every open check listed in
`signoff/pending`, and its figures are recorded in `runs/signoff.csv`. The
top's whole `signoff run` on top route 19 ends in SIGNOFF FAIL on the
macros check, with routing, drc, lvs, slack, clocks, electrical and levels
open, each in `signoff/pending`.

## Open items

- The slice has 8 slew violations at SS in each mode (worst 100.0 ps at
  `_06489_/A`, slice route 7), none at TT or FF. A route stage with the
  capacitance scaled by 1.1 removes them but leaves one router violation
  and no setup margin (slice route 10), so it is not yet in the flow.
- The slice's VSS drop is 1.0121% against its 1% share, at register file
  7's clock buffer at the east column's end. Three grids have been tried
  (slice routes 7, 8 and 9); the two that meet the share on the routed
  database did not route clean.
- The slice's clock trunk wire is 93.7% on M5 and M6, and the top's 89.1%
  on M6 and M7, against 95% (`scripts/clock_tree.py`). The rest are the
  short runs on M2 to M5 where each trunk net reaches its buffers' pins.
- The top's detailed route is not finished. Top route 19 stopped at its cap
  of 13 rounds with 1,363 violations, at the band's edges below the centre
  channel and beside the keep-out. Its global route puts about 3,970 of the
  far slices' 4,466 nets on M7 over the near slices and the rest down the
  channels, whose foot is where the router stalls; channels widened to
  11.88 um did not move that split (top route 20). The DRC findings beyond
  a stock block's and the 164 LVS shorts are these violations.
- The top misses setup by 10.5 ps at SS (2 endpoints, from the request
  register to the register port's write counter), and flat timing misses
  setup into the slices by 28.3 ps (368 endpoints) and the skew limit by
  2.2 ps at SS, on a database with no repair on extracted wires.
- The top has 4,600 slew violations at SS and 60 clock pins over 60 ps at
  TT (worst 95.2 ps). The write lines into the far slices (1,687) need
  drivers sized for 92 um of M7, the register port's north wires and
  `clk_csr` (59) need a repeater or a stronger source, and the rest are the
  top's own nets. The repair round on extracted wires inserted 7,885
  buffers and did not finish its global route in 40 minutes, so it has
  never reached its detailed route. The route stage now sizes up the
  driver of every slice input above 63 ps on its estimate (commit
  073d2c3, 874 drivers in top route 21's route stage). Top route 21
  reached its detailed route without overflow, and that route (4,059
  violations after round 8, top route 19 3,784) had not ended when this
  was written.
- The top's macros check fails on top route 19, because the slice abstract
  it was placed on is not the hand-off abstract. The abstracts are now the
  same file, and the top has not been built on it.
- `make signoff` has run once, on a build folder with the stages through
  the top's global route already built, and stopped in the top's repair
  round. It has not been run from a clean checkout, which as the flow
  stands takes longer than one working day.
- Two of six earlier runs of the top's tree stage stopped in
  `repair_design` on tool faults (ORD-2018, and a segmentation fault in the
  timer's network) after the scan reorder removes idle buffers by odb.
  Removing them with `remove_buffers`, or in the route stage, met other
  tool errors (EST-0104, GRT-0183), so a rebuild of the top can stop there.
  Top trees 13 to 17 passed.
- The cell total, about 150,300 with both levels routed, is below the
  requirements' estimate of about 180,000; nothing is added to reach a
  size.

## Hand-off

`make slice-views` and `make top-views` write each level's LEF abstract and
a Liberty model per corner (SS, TT and FF, each in a session of its own)
from its final database and extraction. The final databases, netlists,
SPEF, DEF and GDS are in `build/<level>/final.*`, the constraints by mode in
`flow/`, and the derate, transition and trunk-layer settings are recorded
in `doc/settings.rst`. The top's views of top route 19 come from a database
that is not signed off.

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
| `make slice-early-views`, `make slice-views`, `make top-views` | the slice's LEF and Liberty views, from its placed and from its final database, and the top's from its final database |
| `make top-cts`, `make top-groute`, `make top-route`, `make top-eco`, `make top-final` | the same stages of the top, with global and detailed routing as stages of their own, and threshold-voltage swaps for setup on extracted wires before the final views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make scan-shift-slice`, `make scan-shift-top`, `make reset-fourstate`, `make slice-reset-edge`, `make slvt-share` | the project's own checks |
| `make model` | the two Murphi models (message and pipeline), outside CI |
| `make images` | each level's routed picture in `runs/img/` |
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
| `doc/` | specification, interface, integration notes, settings record and plan review |
| `runs/` | run table, run records and layout pictures |
