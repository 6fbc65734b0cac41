# Suricate-CPL

Suricate-CPL is the memory-emulating completer of a PCIe Gen5 x16 protocol
exerciser. It takes decoded memory writes and tagged memory reads on a
512-bit request stream, keeps 64 KB in eight hardened slices of eight 128x64
two-port register files each, and returns CplD TLPs on a 512-bit completion
stream at up to one 64-byte beat per cycle. It is built on ASAP7 at the
long-life grade with a 941 ps core clock (1.0627 GHz). The specification is
in `doc/` (the plan with floorplan and clocking, the interface, the
integration notes and the plan review).

![Top level after global placement (top placement 16, 72.36 um band)](runs/img/suricate_cpl_placed.png)

The routed slice (slice route 5) is in `runs/img/cpl_slice_routed.png` (`make images`).

The RTL, the testbench and both levels are at full size. The table depth is
16, set from the first synthesis count. The design is not signed off. The
slice is routed, extracted and streamed to GDS (slice route 5), and its
whole `signoff run` at commit cad1878 ends in SIGNOFF OPEN: 24 checks pass,
and the three open ones (one router spacing violation at a register file
pin, 13 slew violations, VSS drop 1.0124%) are listed in `signoff/pending`.
Its DRC and LVS pass. `make signoff` from a clean checkout (commit 50077d4)
has rebuilt the slice once, to slice route 3, and ended its run in SIGNOFF
OPEN; its top part was stopped by hand at the tree stage. On the 64.8 um
band the top's detailed route stalled at about 105,000 violations, because
the cells that fitted its global route stood at 80% to 98% per 10 um bin
after the tree (top route 5). The band is now 72.36 um and the placement
density 0.65 (`runs/top_route_8.rst`). There the top's tree meets setup
(+28.5 ps) and hold (+9.8 ps at FF) on estimated parasitics, its global
route ends without overflow, and its detailed route fell from 48,683 to
3,980 violations in its first ten rounds (top route 10); it has not
finished. The top has no GDS, flat timing or whole
`signoff run` yet.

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
| Core clock 941 ps at SS, placed, top | WNS at least -47 ps (5%) at placement | +47.8 ps, TNS 0 | top placement 9 | 9fc0ece |
| Hold after the top's tree | not negative | +29.8 ps at SS, +9.8 ps at FF after 3,874 hold cells; setup +28.5 ps (estimate) | top tree 10 | ef7e834 |
| Slice utilization | 53% at the floorplan | 52.5% at the floorplan, 57% placed | slice placement 3 | ca103f4 |
| Outlines | about twice as tall as wide | die 198.828 x 420.120 um (2.11), slice 87.264 x 78.840 um | top placement 16, slice placement 3 | ef7e834 |
| Channels at the top | at most 12 um | 8.03 to 8.21 um | top placement 6 | d35fb20 |
| Keep-out, 30 x 30 um at (W - W/3, H/2) | no cells, no M1 to M5 routing | no cells; M1 to M5 blocked | top placement 6 | d35fb20 |
| SLVT share | at most 32% of cells | 23.8% slice (placement 3), 4.2% top (placement 9) | `scripts/slvt_share.py`, placement logs | 9fc0ece |
| Maximum transition | 90 ps data, 60 ps clock | slice: 13 at SS in each mode, worst 119 ps at `place1894/A`; clock pins within 60 ps; top: 1,592 found by the route stage's repair on global-route parasitics, repaired there, not yet extracted | slice route 5 `signoff run`, top route 5 | cad1878, 8d65132 |
| Routing | no overflow before detailed routing | slice 0; top 0 (72.36 um band) | slice route 5, top route 10 | cad1878, ef7e834 |
| Routed slice, extracted | setup and hold not negative | setup +10.6 ps at SS; hold +7.5 ps at SS and +4.5 ps at FF in both modes; 1 router violation (M3 spacing at a register file pin) | slice route 5, `signoff run` | cad1878 |
| Slice DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC pass on 36 of 72 windows; LVS pass (7 items) | slice route 5, `signoff run` | cad1878 |
| Slice IR drop | 1% share | VSS 1.0124%, VDD 0.82% | slice route 5, `signoff run` | cad1878 |
| Clock skew, insertion delay, trunk layers | 100 ps, 600 ps, 95% on M5/M6 and M6/M7 | routed slice: skew 54.5 ps over late arrivals at SS, insertion 265.2 ps, trunk share 93.5%; top tree 4: registers 338 to 415 ps, slice pins 156 to 174 ps at SS (estimate) | slice route 5 (`scripts/clock_tree.py`, `scripts/flat_timing.tcl`), top tree 4 | cad1878, 3159e64 |
| Cells | about 20,000 a slice, 18,000 top | 13,391 a slice routed, 43,207 top after its tree (fill, decap and taps excluded), about 150,000 in all | slice route 5, top tree 10 | cad1878, ef7e834 |

The run names refer to the run table in `runs/runs.rst`, whose records give
the tool's own lines. Timing before routing rests on estimated parasitics
and on the register file's typical-only view, so it is an estimate.

The slice's whole `signoff run` ends in SIGNOFF OPEN, with every open check
listed in `signoff/pending`, and its figures are recorded in
`runs/signoff.csv`. The top has no whole run.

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
- The top's tree (top tree 4) meets hold with the kit's delay cells and
  orders the scan chains by leaf groups in arrival windows, which halved
  the scan wire of tree 3 (`runs/top_cts_3.rst`). It leaves transition
  violations at the north ports (148 ps) and the `clk_csr` root (138 ps,
  from the north edge). A repeater on the north wires needs rows in the
  centre channel or near the north edge, which the floorplan does not
  have, and a 0.16 um M7 rule on those nets stopped the global router
  (GRT-0228).
- The top was re-floorplanned twice after the RTL freeze. On the 56.16 um
  band its global route did not converge (top route 3, `runs/top_route_3.rst`).
  On the 64.8 um band it routed globally only with the cells packed west
  of the keep-out, where the detailed route stalled (top route 5); spread
  over that band, the nets that pass the keep-out overflowed (top route 8,
  `runs/top_route_8.rst`). The band is now 72.36 um (die 198.828 x
  420.120 um) with a placement density of 0.65. Each change was reviewed
  against the requirements and the plan (plan review, rows 27 to 38). Until
  the top's detailed route is done it has no GDS, flat timing or whole
  `signoff run`; every check that needs them is listed in `signoff/pending`.
- Two of six runs of the top's tree stage stopped in `repair_design` on
  tool faults (ORD-2018, and a segmentation fault in the timer's network)
  after the scan reorder removes idle buffers by odb. Removing them with
  `remove_buffers`, or in the route stage, met other tool errors (EST-0104,
  GRT-0183), so a rebuild of the top can stop there.
- The top's chains are ordered again along its tree, so the scan shift
  through them reads the routed netlists of both levels and waits for the
  routed top. It passed on the placed netlists before the reorder.
- `make signoff` from a clean checkout has run for the slice only (see
  above); it now runs each level's `signoff run` as soon as that level's
  database exists, so a top that does not route no longer stops the
  slice's run.
- The slice's own zero-rule assertion is still guarded by `rst_n` alone and
  can trip in RTL runs from random start states; it waits for the slice's
  next synthesis.
- The cell total, about 150,000 after routing the slice and the top's
  tree, is below the requirements' estimate of about 180,000; nothing is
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
| `make top-cts`, `make top-groute`, `make top-route`, `make top-final` | the same stages of the top, with global and detailed routing as stages of their own |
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
