# Suricate-CPL

Suricate-CPL is the memory-emulating completer of a PCIe Gen5 x16 protocol
exerciser. It takes decoded memory writes and tagged memory reads on a
512-bit request stream, keeps 64 KB in eight hardened slices of eight 128x64
two-port register files each, and returns CplD TLPs on a 512-bit completion
stream at up to one 64-byte beat per cycle. It is built on ASAP7 at the
long-life grade with a 941 ps core clock (1.0627 GHz). The specification is
in `doc/` (the plan with floorplan and clocking, the interface, the
integration notes, the settings record and the plan review).

![Routed top (second make signoff, commit adc0774, 1,768 router violations left)](runs/img/suricate_cpl_routed.png)

The routed slice (slice route 11) is in `runs/img/cpl_slice_routed.png`.
`make images` draws both pictures from the final databases.

The RTL, the testbench and both levels are at full size. The table depth is
16, set from the first synthesis count. The design is not signed off.

`make signoff` has run from a clean checkout to its end
(`runs/make_signoff_2.rst`), at commit adc0774 in an empty build folder,
in 4 hours 34 minutes. The slice repeated slice route 7 (SIGNOFF OPEN, ir
and electrical open). The top's detailed route stopped at its cap of 13
rounds with 1,768 violations, the repair round met setup by 5
threshold-voltage swaps (+6.2 ps at SS; hold +1.8 ps at FF), and the top's
whole `signoff run` ends in SIGNOFF FAIL: the macros and slack checks now
pass but for their pending rows, the parasitics check fails on 9 nets whose
wires the repair round lost, and routing, drc, lvs, clocks (56 pins over
60 ps at TT), electrical (4,013 slews at SS) and levels are open. The IR
drop is 1.21% against the top's 2%. Of the project's own checks, the scan
shift through the slice's 2 and the top's 24 chains, the four-state reset
run, the slice reset edge and the SLVT share pass. The routed floorplan
check fails on the 9 unrouted nets, the clock trunk share is 93.7% and
88.5% against 95%, and flat timing meets setup and hold (+6.2 ps at SS,
+1.8 ps at FF) but misses the skew limit at SS by 2.1 ps. The lost wires
are fixed in the repair round since (commit d39f496), and the fix was run
on that routed database, but the top has not been signed off with it.

The slice in the flow is now slice route 11 (`runs/slice_route_11.rst`,
commit 4f34c33). Each register file's clock buffer stands on the nearest
M5 ground strap instead of at the file's pins, and the route stage scales
the wire capacitance by 1.1. It routes clean, its drop is 0.82% on VDD and
0.78% on VSS, within the 1% share, and its whole `signoff run` ends in
SIGNOFF OPEN with 27 checks passing: only electrical is open, with 5 slews
of 93.8 to 96.7 ps at SS on one scan-enable net along the pin edge. The top
has not been built on this slice.

The top's repair round on the routed database swaps cells between their
LVT and SLVT twins for setup and does nothing else, so every routed wire
stays (`runs/top_repair_2.rst`). A round that sized cells and added hold
buffers stopped the detailed router in its pin access, and the earlier
round that buffered for slew never ended, so hold and slew are repaired
before detailed routing only.

The register port's and scan's north wires (272 ps without a repeater)
now get rows for their repeaters in the centre channel and the north edge
channel (specification, section 6.6), reviewed against the requirements
and plan before they were built (plan review rows 39 to 41). The change is
in the flow at commit 2252c9e and has run through the top's route stage on
slice route 7's views (`runs/top_route_22.rst`): no overflow, and the north
outputs at 11 ps on the estimate against 245 ps without the rows. Its
detailed route, extraction and sign-off have not run.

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
| Maximum transition | 90 ps data, 60 ps clock | slice: 5 at SS, TT and FF on one scan-enable net, worst 96.7 ps at SS; clock pins within 60 ps; top: 4,013 pins at SS (worst 356.4 ps at `csr_rdata[19]`; 1,189 on the far slices' write lines, 60 north wires), 56 clock pins over 60 ps at TT (worst 101.9 ps) | slice route 11, second make signoff `signoff run` | 4f34c33, adc0774 |
| Routing | no overflow before detailed routing | slice 0; top 0 | slice route 11, second make signoff | 4f34c33, adc0774 |
| Routed slice, extracted | setup and hold not negative | setup +21.6 ps at SS; hold +4.0 ps at FF; no router violation | slice route 11, `signoff run` | 4f34c33 |
| Routed top, extracted | setup and hold not negative | setup +6.2 ps at SS after 5 VT swaps (-41.6 ps before); hold +1.8 ps at FF; 1,768 router violations left after 13 rounds, 9 nets opened by the repair round; flat across both levels at SS setup +6.2 ps (into the slices +65.2 ps), at FF hold +1.8 ps | second make signoff (`signoff run`, `scripts/flat_timing.tcl`) | adc0774 |
| Slice DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC pass; LVS pass (7 items) | slice route 11, `signoff run` | 4f34c33 |
| Top DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC: 11 rules beyond a stock block's (194 markers), all at the router's last violations; LVS 189 shorts from those violations and the 9 open nets | second make signoff, `signoff run` | adc0774 |
| Slice IR drop | 1% share | VDD 0.82%, VSS 0.78% | slice route 11, `signoff run` | 4f34c33 |
| Top IR drop | 2% share | 1.21% | second make signoff, `signoff run` | adc0774 |
| Clock skew, insertion delay, trunk layers | 100 ps, 600 ps, 95% on M5/M6 and M6/M7 | flat across both levels: skew 102.1 ps at SS (late arrivals 366.7 to 468.8 ps) and 83.5 ps at FF, insertion 468.8 ps; trunk share 93.7% slice, 88.5% top | second make signoff (`scripts/flat_timing.tcl`, `scripts/clock_tree.py`) | adc0774 |
| Cells | about 20,000 a slice, 18,000 top | 13,122 a slice routed (slice route 7), 45,341 top routed (top route 19), fill, decap and taps excluded, about 150,300 in all | slice route 7, top route 19 | d4f7031, abd5fb2 |

The run names refer to the run table in `runs/runs.rst`, whose records give
the tool's own lines. Timing before routing rests on estimated parasitics
and on the register file's typical-only view, so it is an estimate.

The slice's whole `signoff run` on slice route 11 ends in SIGNOFF OPEN
(27 checks pass; electrical open), with the open check listed in
`signoff/pending`, and the figures of both levels' latest whole runs are
recorded in `runs/signoff.csv`. The top's whole `signoff run` in the
second `make signoff` ends in SIGNOFF FAIL, with routing, drc, lvs, clocks,
electrical and levels open, each in `signoff/pending`.

## Open items

- The slice has 5 slew violations at SS, TT and FF, all on one scan-enable
  net along its pin edge (`net5929`, 16 loads, 93.8 to 96.7 ps at SS), whose
  45 um of wire run mostly on M2 and M3 (slice route 11).
- The clock trunk share on the permitted layers is 93.7% in the slice and
  89.1% at the top (slice route 7, top route 19) against 95%
  (`scripts/clock_tree.py`). The rest are the short runs on M2 to M5 where
  each trunk net reaches its buffers' pins.
- The top's detailed route does not converge within its cap of 13 rounds:
  1,768 violations in the second `make signoff`, 1,363 in top route 19, at
  the band's edges below the centre channel and beside the keep-out. The
  DRC findings beyond a stock block's and the LVS shorts are these
  violations.
- The top has 4,013 slew violations at SS and 56 clock pins over 60 ps at
  TT. 1,189 are the far slices' write lines, whose drivers the route stage
  now sizes (1,687 before), 60 are the north wires and `clk_csr`, for which
  the repeater rows are now in the flow but not yet routed, and the rest are
  the band's own nets, whose extracted capacitance exceeds the route stage's
  estimate.
- The repair round of the second `make signoff` left 9 nets without their
  wires (the parasitics check fails and LVS and routing find 9 opens). The
  round is fixed and was run on that routed database, but no top has been
  signed off with the fix.
- The repeater rows for the north wires have run through the top's route
  stage only, and on slice route 7's views. Their detailed route,
  extraction and sign-off, and the top built on slice route 11, are the
  next run.
- Two of six earlier runs of the top's tree stage stopped in
  `repair_design` on tool faults (ORD-2018, and a segmentation fault in the
  timer's network) after the scan reorder removes idle buffers by odb.
  Removing them with `remove_buffers`, or in the route stage, met other
  tool errors (EST-0104, GRT-0183), so a rebuild of the top can stop there.
  Top trees 13 to 20 passed.
- The cell total, about 150,300 with both levels routed, is below the
  requirements' estimate of about 180,000; nothing is added to reach a
  size.

## Hand-off

`make slice-views` and `make top-views` write each level's LEF abstract and
a Liberty model per corner (SS, TT and FF, each in a session of its own)
from its final database and extraction. The final databases, netlists,
SPEF, DEF and GDS are in `build/<level>/final.*`, the constraints by mode in
`flow/`, and the derate, transition and trunk-layer settings are recorded
in `doc/settings.rst`. The top's views of the second `make signoff` come
from a database that is not signed off.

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
