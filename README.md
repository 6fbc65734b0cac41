# Suricate-CPL

Suricate-CPL is the memory-emulating completer of a PCIe Gen5 x16 protocol
exerciser. It takes decoded memory writes and tagged memory reads on a
512-bit request stream, keeps 64 KB in eight hardened slices of eight 128x64
two-port register files each, and returns CplD TLPs on a 512-bit completion
stream at up to one 64-byte beat per cycle. It is built on ASAP7 at the
long-life grade with a 941 ps core clock (1.0627 GHz). The specification is
in `doc/` (the plan with floorplan and clocking, the interface, the
integration notes, the settings record and the plan review).

![Top of floorplan revision 2 with amendment A as routed (top route 25, commit d8616f1's flow, 1,174 router violations left; slices as abstracts; drawn by flow/tcl/layout_image.tcl from its final database)](runs/img/suricate_cpl_routed.png)

The signed-off slice, routed (slice route 24, commit 2a33548's flow), is in
`runs/img/cpl_slice_routed.png`, and the top as placed (top placement 39,
commit c8a538f) in `runs/img/suricate_cpl_placed_rev2.png`.
`make images` draws both levels from their final databases.

The RTL, the testbench and both levels are at full size. The table depth is
16, set from the first synthesis count. The RTL is frozen at commit b50bc96,
and from there on an RTL change needs a reason from a report, a review or a
failing test, given in its commit. The slice is signed off; the top is not.

### Floorplan revision 2 and its amendment A

The flow builds floorplan revision 2 (specification, section 6, and plan
review rows 42 to 47) with its amendment A (plan review rows 48 to 53).
Revision 1 stood two slices above and two below the band in each column, so
the far slices' 1,110 lines crossed the near slice on M7, the top's detailed
route kept 1,300 to 1,800 violations after 13 rounds in three builds, and
1,189 far-slice write lines stayed over the transition limit. In revision 2
every slice stands against the band, four above and four below, and no top
signal crosses a slice. The slice is 44.064 x 156.6 um (6,900 um2, 53.12% at
the floorplan) with its register files in two stacks of four along the long
edges.

With every data pin on the slice's pin edge, about 1,300 nets crossed the
foot of the stacks, the logic column's M3 and M5 were 92% and 88% used from
there to y = 72 um, and the detailed router kept 22,234 violations after six
rounds (slice route 20) and 12,832 after five with the register files
clocked from the root (slice route 21). Amendment A moves the write data and
byte enables of the upper two files of each stack (288 pins) to the slice's
long edges beside those files and brings their lines up and down the top's
channels with repeater rows, so about 1,000 nets cross the foot. The slice
then routes clean in ten rounds, and slice route 24 (commit bff8ab8's flow,
7 threads) is **SIGNOFF PASS** (`runs/slice_route_21.rst`): setup +30.4 ps at
SS, hold +3.3 ps, worst slew 89.7 ps, clock pins within 30.3 ps at TT, IR
drop 0.82% and 0.78% against 1%, DRC and LVS pass, 28 checks pass. The
project's scan shift and routed floorplan check pass on it; its clock trunk
share is 92.6% on M5 and M6 against 95%.

The top of amendment A is 220.644 x 416.88 um (91,982 um2, ratio 1.89), with
an 87.48 um band and a centre channel of 11.988 um that also carries the
north wires. At the placement density of 0.65, top placement 29 left 659 global-route
overflow after 50 rounds, nearly all in the band around the channel between
slots 0 and 1, where the band's cells nearly doubled with the far lines'
registers and repair buffers. At 0.55 (top placement 31, +104.6 ps) the
full global route ends clean in 75 s (`runs/top_place_29.rst`), and the
flow takes 0.55. After the tree's 5,003 hold buffers for the slices' 80 ps
input hold, the route stage's global route still left 363 overflow at the
band's lower edge beside that channel (top route 23), so the band grew
from 81 to 87.48 um, the most that the area goal allows (top placement
33).

On that band the detailed router stalled at about 95,000 violations (top
route 24): the timing-driven placement raises its own target density by
the buffers that it keeps, so 0.55 acted as 0.73 and packed the band's
west half to 85% to 96% while its east third stayed empty. The placement
now keeps one free site on each side of every cell at a target of 0.50
(top placement 39, commit c8a538f), which spreads the west half to 50% to
65% in its order, and the trial global route leaves 127 overflow instead of
5,463 (`runs/top_place_34.rst`). Top route 25 on it came down in every
detailed-route round, from 48,052 to 1,158 after its cap of 12 rounds, and
went on through the repair round, the final stage and a whole
`signoff run` (commit d8616f1's flow), the first of the top of amendment A.

### Whole run of the top of amendment A

Top route 25's `signoff run` ends in SIGNOFF FAIL with 18 checks passing.
Every clock pin is within 60 ps at TT (worst 51.5 ps), flat skew is 84.7 ps
at SS and 65.5 ps at FF, insertion 471.9 ps, every net has parasitics,
hold is +0.7 ps at FF, and setup misses by 4.7 ps at SS on one path from
the request register to the write counter. Open are the router's last
1,174 violations (about 530 among the outstanding-read table's entries,
about 510 at and over the keep-out) with 139 DRC markers in 12 rules and
130 shorts at them, 1,294 slews over 90 ps at SS, mostly in the band's west
half where those violations stand, and the top's trunk share of 88.3%. The
channels' repeater rows break the tap rule (5,604 cells) and LVS's well
check (3,226 wells), and one stray row segment took a filler whose rails
reach no strap, so the IR drop was not computed. The placement stage now
packs each row's repeaters against its tap and keeps each row to its own
area's cells; the top has not been rebuilt with that change.

### Latest whole runs (floorplan revision 1)

`make signoff` has run from a clean checkout to its end
(`runs/make_signoff_2.rst`), at commit adc0774 in an empty build folder,
in 4 hours 34 minutes, on floorplan revision 1. The slice repeated slice
route 7 (SIGNOFF OPEN, ir and electrical open), and the top's whole
`signoff run` ends in SIGNOFF FAIL: routing (1,768 router violations after
13 rounds), drc, lvs, parasitics (9 nets whose wires the repair round lost,
fixed in the flow since), clocks (56 pins over 60 ps at TT), electrical
(4,013 slews at SS) and levels open, IR drop 1.21% against the top's 2%.
Slice route 11 (commit 4f34c33) then ended SIGNOFF OPEN with only 5 slews
on one scan-enable net. Of the project's own checks, the scan shift, the
four-state reset run, the slice reset edge and the SLVT share pass; the
routed floorplan check fails on the 9 unrouted nets and on every revision 2
item, the clock trunk share is 93.7% and 88.5% against 95%, and flat timing
meets setup and hold (+6.2 ps at SS, +1.8 ps at FF) but misses the skew
limit at SS by 2.1 ps. The figures in the table below are of these runs
unless a row names revision 2.

Six mutants survive at the two levels. Each is listed with the reason no
port can see it in the specification's verification section.

## Targets and results

The table compares the specification's targets with the latest results. The
commit column names the commit whose sources gave the figure.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Completion rate, sustained workload | at least 95 beats per 100 cycles | 97.2 | bench `+test=workload` | e043e06 |
| Read latency, isolated read | at most 12 cycles | 11 (every start offset) | bench `+test=latency+offsets` | e043e06 |
| Bench and coverage | all runs pass, 90% lines and branches | 12 runs pass at both levels; 100% lines and branches (top 619 and 238, slice 45 and 22) | `signoff run --only lock,design,bench,coverage` (clean-clone `.ci/run`) | d9c47cf |
| Mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 20 of 20; top 27 of 30 and 20 of 20; the six survivors are equivalent (specification, section 13.2) | `signoff run --only mutants` (clean-clone `.ci/run`) | d9c47cf |
| Core clock 941 ps at SS, placed, slice | WNS at least -47 ps (5%) at placement | +61.1 ps, TNS 0 | slice placement 3 | ca103f4 |
| Core clock 941 ps at SS, placed, top | WNS at least -47 ps (5%) at placement | +87.4 ps, TNS 0 | top placement 22 | abd5fb2 |
| Hold after the top's tree | not negative | +27.7 ps at SS, +9.5 ps at FF after 4,037 hold cells; setup +29.0 ps (estimate) | top tree 17 | abd5fb2 |
| Slice utilization | 53% at the floorplan | 52.5% at the floorplan, 57% placed | slice placement 3 | ca103f4 |
| Outlines | about twice as tall as wide | die 198.828 x 420.120 um (2.11), slice 87.264 x 78.840 um | top placement 19, slice placement 3 | f256126 |
| Outlines, revision 2 with amendment A | die at most 92,000 um2, slice 6,750 to 7,020 um2 at 53% within one point | die 220.644 x 416.88 um (91,982 um2, ratio 1.89), slice 44.064 x 156.6 um (6,900 um2, 53.12% at the floorplan) | top placement 33, slice route 24 (`signoff run` goals) | d9257dc, bff8ab8 |
| Core clock 941 ps at SS, placed, revision 2 | WNS at least -47 ps (5%) at placement | top +82.5 ps, TNS 0 | top placement 39 | c8a538f |
| Routing, revision 2 with amendment A | no overflow before detailed routing; no router violation | slice: no overflow, no router violation after 10 rounds; top: no overflow at the route stage, 1,174 router violations after 12 rounds (48,052 after the first) | slice route 24, top route 25 | bff8ab8, d8616f1 |
| Channels at the top | at most 12 um | 8.1 um, and 11.988 um for the centre channel (amendment A) | top route 25 (`scripts/check_floorplan.py`) | d8616f1 |
| Keep-out, 30 x 30 um at (W - W/3, H/2) | no cells, no M1 to M5 routing | fails: no cells, but 15 signal shapes on M1 to M5 inside (the first `ret_data[3246]` on M5), among the router's last violations | top route 25 (`scripts/check_floorplan.py`) | d8616f1 |
| SLVT share | at most 32% of cells | 23.8% slice (placement 3 and slice route 7's placement), 6.1% top routed | `scripts/slvt_share.py`, top route 19 database | abd5fb2 |
| Maximum transition | 90 ps data, 60 ps clock | slice: none over, worst 89.7 ps at SS, clock pins within 30.3 ps at TT (slice route 24); top of amendment A: 1,294 pins over at SS (worst 169.0 ps), clock pins within 51.5 ps at TT | slice route 24, top route 25 `signoff run` | bff8ab8, d8616f1 |
| Routing | no overflow before detailed routing | slice 0; top 0 | slice route 11, second make signoff | 4f34c33, adc0774 |
| Routed slice, extracted | setup and hold not negative | setup +30.4 ps at SS; hold +3.3 ps; no router violation; SIGNOFF PASS | slice route 24, `signoff run` | bff8ab8 |
| Routed top, extracted | setup and hold not negative | amendment A: setup -4.7 ps at SS on one endpoint after 19 VT swaps (-42.0 ps before); hold +0.7 ps at FF; 1,174 router violations left after 12 rounds; flat across both levels at SS setup -4.7 ps (into the slices +28.8 ps), at FF hold +0.7 ps | top route 25 (`signoff run`, `scripts/flat_timing.tcl`) | d8616f1 |
| Slice DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC pass; LVS pass (7 items) | slice route 24, `signoff run` | bff8ab8 |
| Top DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | amendment A: DRC 12 rules beyond a stock block's (139 markers), at the router's last violations; LVS 130 shorts there, 2 opens at one filler, 3,226 wells of the channels' repeater rows without a tap | top route 25, `signoff run` | d8616f1 |
| Slice IR drop | 1% share | VDD 0.82%, VSS 0.78% | slice route 24, `signoff run` | bff8ab8 |
| Top IR drop | 2% share | not computed on top route 25 (VDD and VSS cut at one filler); 1.21% on revision 1 | top route 25, second make signoff | d8616f1, adc0774 |
| Clock skew, insertion delay, trunk layers | 100 ps, 600 ps, 95% on M5/M6 and M6/M7 | flat across both levels: skew 84.7 ps at SS (late arrivals 387.3 to 471.9 ps) and 65.5 ps at FF, insertion 471.9 ps; trunk share 92.6% slice (slice route 24), 88.3% top | top route 25 (`scripts/flat_timing.tcl`, `scripts/clock_tree.py`), slice route 24 | d8616f1, bff8ab8 |
| Cells | about 20,000 a slice, 18,000 top | 13,122 a slice routed (slice route 7), 45,341 top routed (top route 19), fill, decap and taps excluded, about 150,300 in all | slice route 7, top route 19 | d4f7031, abd5fb2 |

The run names refer to the run table in `runs/runs.rst`, whose records give
the tool's own lines. Timing before routing rests on estimated parasitics
and on the register file's typical-only view, so it is an estimate.

The slice's whole `signoff run` on slice route 24 ends in SIGNOFF PASS
(28 checks pass), and the figures of both levels' latest whole runs are
recorded in `runs/signoff.csv` (the top's from revision 1). The top's
whole `signoff run` on top route 25 ends in SIGNOFF FAIL, and each miss
stands in `signoff/pending`.

## Open items

- The top of amendment A is not signed off. Top route 25 (commit d8616f1's
  flow) leaves 1,174 router violations after the route stage's cap of 12
  rounds, about 530 among the outstanding-read table's entries at x = 70
  to 90 um and about 510 at and over the keep-out, with 139 DRC markers and
  130 LVS shorts at them. The router was still taking a fifth to a third
  off a round at its cap. A second detailed route on the routed database
  stopped on a pin without an access point (DRT-1231), and with that net's
  wire destroyed it began again at 2,156 and stood at 1,977 after seven
  rounds, so it was not kept (`runs/top_place_34.rst`).
- Setup misses by 4.7 ps at SS on one path (`u_req_in.wq_valid` to
  `u_csr.write_count[31]`), and 1,294 pins are over 90 ps at SS in the
  extracted top, mostly in the band's west half around the router's last
  violations. The route stage's repair read the platform's wire values,
  against which the extraction reads 1.08 to 1.55 times the capacitance
  per layer; it now takes the values fitted to top route 25's extraction
  (commit f5f3713, `make layer-rc-fit`). On them the route stage's repair
  found 939 slews where it had found 308, and inserted 1,375 buffers (top
  route 27, commit 31578f7's flow); that route had not ended at the time of
  this commit (`runs/top_place_34.rst`).
- The channels' repeater rows: 5,604 repeaters on wells without a tap and
  3,226 such wells in LVS, and one filler whose rails reach no strap, which
  keeps the IR drop from being computed. Fixed in the placement stage
  (commit e2aa86f: repeaters packed against the row's tap, each row kept to
  its own area), whose filled placement passes signoff's placement and grid
  checks; the top has not been routed with it.
- The slice's clock trunk share is 92.6% of 1,323 um on M5 and M6 (slice
  route 24), against 95%: about 98 um lie on M2 to M4, up to 11 um a net
  at the tree's buffers.
- The top's trunk share is 88.3% of 8,891.6 um on M6 and M7 (top route
  25), against 95%.
- The hand-off checks have not run on the amendment A databases. On the
  revision 1 databases they fail: the top's SPEF
  leaves 9 drivers unannotated (the same repair round), and the Liberty
  models miss the 1% or 0.5 ps bar on clock-to-output, up to 12.2 ps
  optimistic on the slice at 25 fF, because `write_timing_model` leaves out
  the level's own output wire (`runs/handoff_checks.rst`).
- The slice's earliest input arrival at `wr_` and `rd_` is 80 ps, which the
  top holds with 5,442 hold buffers in its band (top tree 25); flat hold
  into the slices is +1.9 ps at FF on top route 25.
- Two of six earlier runs of the top's tree stage stopped in
  `repair_design` on tool faults (ORD-2018, and a segmentation fault in the
  timer's network) after the scan reorder removes idle buffers by odb, so a
  rebuild of the top can stop there. Top trees 13 to 20 passed.
- The cell total, about 150,300 with both levels routed in revision 1, is
  below the requirements' estimate of about 180,000; nothing is added to
  reach a size.

## Hand-off

`make handoff`, which `make signoff` also runs, writes each level's GDS, LEF,
Liberty per corner (SS, TT and FF), SPEF, SDC by mode, routed database and
two netlists (logical and physical) into `build/handoff/<level>/` with a
manifest of sizes, checksums and the commit, and checks the LEF against the
GDS, the netlist with the SPEF at each corner, and each Liberty model
against the level's own timing (`runs/handoff_checks.rst`). The slice's
files are the very views that the top is built on. The derate, transition
and trunk-layer settings are recorded in `doc/settings.rst`, and the
integration notes in `doc/integration.rst` give the floorplan rules and
the caveats of the views. No hand-off of a signed-off database exists yet.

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
| `make signoff` | both levels to GDS, `signoff run` on each, the hand-off views, then the project's own checks |
| `make handoff` | each level's hand-off views with their manifest and checks in `build/handoff/` |
| `make scan-shift-slice`, `make scan-shift-top`, `make reset-fourstate`, `make slice-reset-edge`, `make slvt-share` | the project's own checks |
| `make model` | the two Murphi models (message and pipeline), outside CI |
| `make images` | each level's routed picture in `runs/img/` |
| `make band-density` | the top band's cell utilization per 10 um bin, for each top stage built |
| `make layer-rc-fit` | the routed top's wire capacitance per layer, fitted to its extraction (the route stage's values) |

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
