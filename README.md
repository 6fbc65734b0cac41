# Suricate-CPL

Suricate-CPL is the memory-emulating completer of a PCIe Gen5 x16 protocol
exerciser. It takes decoded memory writes and tagged memory reads on a
512-bit request stream, keeps 64 KB in eight hardened slices of eight 128x64
two-port register files each, and returns CplD TLPs on a 512-bit completion
stream at up to one 64-byte beat per cycle. It is built on ASAP7 at the
long-life grade with a 941 ps core clock (1.0627 GHz). The specification is
in `doc/` (the plan with floorplan and clocking, the interface, the
integration notes, the settings record and the plan review).

![Top of floorplan revision 2 with amendment A as routed (top route 33, commit f5f25f5's flow, 1,552 router violations left in the band west of the keep-out; slices as abstracts; drawn by flow/tcl/layout_image.tcl from its final database)](runs/img/suricate_cpl_routed.png)

The signed-off slice, routed (slice route 26, commit d9c47cf's flow), is in
`runs/img/cpl_slice_routed.png`, and the top as placed (top placement 45,
commit f5f25f5's flow, drawn by the placement stage) in
`runs/img/suricate_cpl_placed_rev2.png`. `make images` draws both levels
from their final databases.

The RTL, the testbench and both levels are at full size. The table depth is
16, set from the first synthesis count. The RTL is frozen at commit b50bc96,
and from there on an RTL change needs a reason from a report, a review or a
failing test, given in its commit. Commit e043e06 mends two faults of the
top's RTL, each shown by a test that fails on the RTL before it: a read
whose completion did not fit could be passed by younger reads without
bound (`+test=pass_limit`, interface specification, section 7), and a read
cut by a register-domain reset loaded `csr_rdata` (`+test=reset_edge`).
The slice is signed off; the top is not.

### Floorplan

The flow builds floorplan revision 2 (specification, section 6, and plan
review rows 42 to 47) with its amendment A (plan review rows 48 to 53).
Every slice stands against the band, four above and four below, so no top
signal crosses a slice. The slice is 44.064 x 156.6 um (6,900 um2, 53.12% at
the floorplan) with its register files in two stacks of four along the long
edges. Amendment A puts the write data and byte enables of the upper two
files of each stack (288 pins) on the slice's long edges beside those files,
and the top brings their lines up and down its channels with repeater rows.
The top is 220.644 x 416.88 um (91,982 um2, ratio 1.89), with an 87.48 um
band and a centre channel of 11.988 um that also carries the north wires.

The top's placement targets a density of 0.50 with one free site on each
side of every cell, because the timing-driven placement raises its own
target by the buffers that it keeps (`runs/top_place_34.rst`). The
registers whose places the plan derives are held in areas of the band by
query (`flow/tcl/band_order.tcl`, specification, section 6.3), because a
small change of the netlist let the placer reverse their order at the
keep-out (`runs/top_place_40.rst`). The floorplan check judges each group's
place, and each of its band-order items fails on the placement that came
before it (`runs/top_place_41.rst` to `runs/top_place_43.rst`).

### Latest top run (top route 33)

Top route 33 is the top of commit f5f25f5's flow with the flow's own
settings, on slice route 26's views (`runs/top_place_44.rst`). Its
placement spreads each held register group evenly over its whole area, in
columns stepped across their width, which relieved the three places where
top route 31's router stalled. Its stages ran with the commands that make
runs, the placement to the detailed route from a copy of the scripts that
differs from that commit only in comments; `make top-final`, `make
signoff-top`, `make handoff-top` and the project's checks of the top then
ran on it in `build/`.

| Stage | Result |
|---|---|
| placement (5 threads) | +81.6 ps setup on estimated wires, trial global route 910 overflow |
| clock tree | 4,041 hold buffers, +17.3 ps setup at SS, +9.4 ps hold at FF |
| route stage | no overflow; 4,434 repair buffers; +12.4 ps setup, 42 hold buffers |
| detailed route (14 threads, 13 rounds, 1 h 36 min) | 62,546 violations after the first round, 1,552 after the last |
| repair round | 34 threshold-voltage swaps |

Its whole `signoff run` ends in SIGNOFF OPEN with 25 checks passing, every
miss standing in `signoff/pending`: setup +5.1 ps at SS and hold +2.6 ps
in the sign-off command, IR drop passing; still open are the router's
last violations, 156 DRC markers in 11 rules beyond a stock block's in the
deck's windows, 155 LVS shorts, and 888 data pins over 90 ps at SS (worst
179.0 ps, at the band's west end). Of the project's checks, the scan shift
(25 chains), the SLVT share and the routed floorplan check (54 items) pass;
the trunk share (88.4%), the clock transition at SS (2 pins over, worst
61.0 ps), the whole-die short-edge spacing (311 markers) and the flat
timing fail. Flat timing across both levels misses setup at SS by 21.5 ps
on 93 paths into the slices, which the sign-off command, timing the slice
by its Liberty view, finds met, and hold at FF by 0.1 ps on one path.
The hand-off checks of the top's Liberty models find 54 (SS) and 64 (TT)
of 4,080 arcs outside their bar; the FF check was stopped before it
ended. The router's violations stand at the band's west end (x = 0
to 10 um, y = 220 to 242 um) and beside the west slot boundary (x = 60
to 80 um).

| Check | Top route 25 | Top route 31 | Top route 33 |
|---|---|---|---|
| Setup at SS, extracted (sign-off) | -4.7 ps | +5.7 ps | +5.1 ps |
| Hold at FF, extracted (sign-off) | +0.7 ps | +4.6 ps | +2.6 ps |
| Router violations | 1,174 | 2,161 | 1,552 |
| DRC beyond a stock block's | 139 in 12 rules | 257 in 8 rules | 156 in 11 rules |
| LVS | 130 shorts | 196 shorts | 155 shorts |
| Data transition at SS (90 ps) | 1,294 over, 169.0 ps | 494 over, 149.1 ps | 888 over, 179.0 ps |
| Flat setup at SS across both levels | not recorded here | +2.8 ps | -21.5 ps on 93 endpoints |
| Flat hold at FF across both levels | +0.7 ps | -1.6 ps | -0.1 ps |
| Flat clock skew at SS (100 ps) | 84.7 ps | 81.6 ps | 65.4 ps |
| Top trunk share on M6 and M7 (95%) | 88.3% | 86.2% | 88.4% |
| Clock pins at SS (60 ps) | not measured | 6 over, 73.3 ps | 2 over, 61.0 ps |
| Whole-die short-edge spacing | not run | 349 markers | 311 markers |

Top route 32 (commit d96122c's flow, the same spread without the step and
with the west return register east of its slot boundary alone) ended with
4,230 router violations and was taken no further than its GDS.

### Previous top run (top route 31)

Top route 31 is the top built by `make -k signoff-top handoff` on commit
2a09afb's flow with the flow's own settings, on slice route 26's views
(`runs/top_place_43.rst`). Both levels were then built again from a clean
build folder on a new machine by `make signoff` at commit 13769dc (the
same flow), and that build repeated every figure below, the router's
count after each of its 13 rounds included. The placement holds
the table and scheduler west of slot 2's half-register area, where the
densest bins of top route 30 stood. The stages gave:

| Stage | Result |
|---|---|
| placement (5 threads) | +33.7 ps setup on estimated wires, trial global route 981 overflow, band peak 74% per 10 x 11 um bin |
| clock tree | 3,558 hold buffers, no clock net over 55 ps, +31.8 ps setup |
| route stage | no overflow after 2 extra rounds; 4,542 repair buffers; +10.5 ps setup, +10.0 ps hold; 2 clock nets over 55 ps (worst 64.3 ps) |
| detailed route (14 threads, 13 rounds, 2 h 39 min) | 53,023 violations after the first round, 2,161 after the last (top route 25: 1,158 after 12) |
| repair round | 45 threshold-voltage swaps, setup at SS from -19.0 to +5.7 ps on the extracted wires |

Its whole `signoff run` (the rebuild's) ends in SIGNOFF OPEN with 25 checks
passing, every miss standing in `signoff/pending`. Setup
and hold are met in both modes at SS, TT and FF on the extracted wires
(setup +5.7 ps at SS, hold +4.6 ps at FF), every clock pin is within
41.5 ps at TT, every port register within its skew, and IR drop is 0.64%
on VDD and 0.77% on VSS against the top's 2%. Still open are the router's
2,098 violations (501 shorts in the trace of the wires), 257 DRC markers in 8 rules beyond a stock block's
and 196 LVS shorts there (none joins VDD to VSS), and 494 data pins over
90 ps at SS (worst 149.1 ps). The project's flat timing across both
levels finds hold 1.6 ps short at FF on 5 paths out of the slices. The
project's other checks on this run pass (scan shift through all 25 chains
of the top and both of the slice, the four-state reset run, the slice
reset edge, the SLVT share and the routed floorplan check), except the
clock trunk share and the clock transition at SS. The router's violations
stand mostly in three small places west of the keep-out: over the table's
read multiplexers at x = 110 to 120 um, at x = 30 to 50 um where the held areas of the west return and merge
registers and of the realign registers overlap, and at the west end of
the register port's area. None stands at the keep-out.

The sign-off command reads the top's DRC in 194 of its 966 windows of
10 um, and the kit's deck that it runs leaves out every M1 to M3 spacing
marker beside an edge of 36 nm or less and never reports offset V1 to V3
cuts (`runs/short_edge_spacing.rst`). The project's own check
`make short-edge-spacing` therefore measures those rows over the whole
die of each level, leaving out the rows that the installed flow's own
routed example block breaks too. The slice passes. The top has 349
markers, each within 0.05 um of one of the router's last violations:
gaps under 18 nm on M1 (14), M2 (60), M3 (138) and between V3 cuts (1),
tip-to-tip gaps under 31 nm on M2 (85) and M3 (50), and one offset V3 pair
under 27 nm.

The figures of the previous top (top route 25, commit d8616f1's flow,
previous RTL) against this run:

| Check | Top route 25 | Top route 31 |
|---|---|---|
| Setup at SS, extracted | -4.7 ps on one endpoint | +5.7 ps |
| Hold at FF, extracted | +0.7 ps | +4.6 ps |
| Clock pins at TT (60 ps) | within 51.5 ps | within 41.5 ps |
| Skew at port registers, SS | passes | passes (29.0 ps against 47.05 ps) |
| Router violations | 1,174 | 2,098 |
| DRC beyond a stock block's | 139 markers in 12 rules | 257 markers in 8 rules |
| LVS | 130 shorts | 196 shorts |
| Data transition at SS (90 ps) | 1,294 pins over, worst 169.0 ps | 494 pins over, worst 149.1 ps |
| Flat hold at FF across both levels | +0.7 ps | -1.6 ps on 5 endpoints |
| Flat clock skew at SS (100 ps) | 84.7 ps | 81.6 ps |
| Signal shapes on M1 to M5 in the keep-out | 15 | 0 |
| Whole-die short-edge spacing beyond a stock block's rows | not run | 349 markers |

### Earlier runs

Top route 25 was the first whole `signoff run` of the top of amendment A,
on the RTL before commit e043e06. Top routes 28 to 30, on the mended RTL,
are recorded in `runs/top_place_40.rst` to `runs/top_place_42.rst`: the
first reversed the band's order at the keep-out (17,368 router violations
after 7 rounds), and the other two ended in their detailed route when
their builds were stopped. The last full `make signoff` from an empty
build folder ran at commit 13769dc on a new machine and took 5 hours
38 minutes, of which the top's detailed route took about 2 hours; it ends
with its expected failures (the top's open items below). The one before
it ran on floorplan revision 1 (`runs/make_signoff_2.rst`, commit adc0774,
4 hours 34 minutes). Six mutants survive at the two levels. Each
is listed with the reason no port can see it in the specification's
verification section.

## Targets and results

The table compares the specification's targets with the latest results. The
commit column names the commit whose sources gave the figure. Rows that
name top route 31 are that run's; top route 33's figures are in the
section on the latest top run.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Completion rate, sustained workload | at least 95 beats per 100 cycles | 97.2 | bench `+test=workload` (`signoff run` of top route 31) | 2a09afb |
| Read latency, isolated read | at most 12 cycles | 11 (every start offset) | bench `+test=latency+offsets` (`signoff run` of top route 31) | 2a09afb |
| Bench and coverage | all runs pass, 90% lines and branches | 12 runs pass at both levels; 100% lines and branches (top 619 and 238, slice 45 and 22) | `signoff run --only lock,design,bench,coverage` (clean-clone `.ci/run`) | d9c47cf |
| Mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 20 of 20; top 27 of 30 and 20 of 20; the six survivors are equivalent (specification, section 13.2) | `signoff run --only mutants` (clean-clone `.ci/run`) | d9c47cf |
| Core clock 941 ps at SS, placed, slice | WNS at least -47 ps (5%) at placement | +61.1 ps, TNS 0 (floorplan revision 1) | slice placement 3 | ca103f4 |
| Core clock 941 ps at SS, placed, top | WNS at least -47 ps (5%) at placement | +33.7 ps, TNS 0; trial global route 981 overflow | top placement 43 | 2a09afb |
| Hold after the top's tree | not negative | +8.8 ps at FF after 3,558 hold buffers; setup +31.8 ps (estimate) | top tree 29 | 2a09afb |
| Outlines and slice utilization | die at most 92,000 um2, about twice as tall as wide; slice at 53% | die 220.644 x 416.88 um (91,982 um2, ratio 1.89), slice 44.064 x 156.6 um (6,900 um2, 53.12% at the floorplan) | top placement 33, slice route 24 (`signoff run` goals) | d9257dc, bff8ab8 |
| Routing | no overflow before detailed routing; no router violation | slice: no overflow, no router violation after 10 rounds; top: no overflow at the route stage after 2 extra rounds, 2,098 router violations after 13 rounds, in three places west of the keep-out | slice route 26, top route 31 | d9c47cf, 2a09afb |
| Channels at the top | at most 12 um | 8.06 to 11.95 um over the 24 slice sides, the widest at the centre channel | top route 31 (`scripts/check_floorplan.py`) | 2a09afb |
| Keep-out, 30 x 30 um at (W - W/3, H/2) | no cells, no M1 to M5 routing | no cell and no signal shape on M1 to M5 inside; no top wire over a slice | top route 31 (`scripts/check_floorplan.py`) | 2a09afb |
| SLVT share | at most 32% of cells | final databases: slice 18.1% of 12,406 cells (slice route 26), top 3.9% of 57,149 cells (top route 31) | `scripts/slvt_share.py` (`make slvt-share`) | d9c47cf, 2a09afb |
| Maximum transition | 90 ps data, 60 ps clock at SS | slice: no data pin over, worst 87.8 ps at SS; clock pins within 54.0 ps at SS (30.1 ps at TT) (slice route 26); top: 494 data pins over at SS (worst 149.1 ps); clock pins within 41.5 ps at TT, 6 over 60 ps at SS (worst 73.3 ps) (top route 31) | `signoff run`, `scripts/clock_transition.tcl` (`make clock-transition`) | d9c47cf, 2a09afb |
| Routed slice, extracted | setup and hold not negative | setup +1.6 ps at SS; hold +4.9 ps; no router violation after 10 rounds; SIGNOFF PASS | slice route 26, `signoff run` | d9c47cf |
| Routed top, extracted | setup and hold not negative | setup +5.7 ps at SS after 45 VT swaps, hold +4.6 ps at FF, both modes; flat across both levels at SS setup +2.8 ps, hold +27.8 ps, at FF hold -1.6 ps on 5 endpoints out of the slices | top route 31 on slice route 26 (`signoff run`, `scripts/flat_timing.tcl`) | 2a09afb |
| Slice DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC pass; LVS pass (7 items); whole-die short-edge spacing pass | slice route 26, `signoff run`, `scripts/short_edge_spacing.py` | d9c47cf, a219184 |
| Top DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC 257 markers in 8 rules beyond a stock block's in the deck's 194 of 966 windows, at the router's last violations; whole-die short-edge spacing 349 markers there (gaps under 18 nm on M1 to M3 and V3); LVS 196 shorts there (none VDD to VSS), no open | top route 31, `signoff run`, `scripts/short_edge_spacing.py` | 2a09afb, a219184 |
| Slice IR drop | 1% share | VDD 0.82%, VSS 0.78% | slice route 26, `signoff run` | d9c47cf |
| Top IR drop | 2% share | VDD 0.64%, VSS 0.77% | top route 31, `signoff run` | 2a09afb |
| Clock skew, insertion delay, trunk layers | 100 ps, 600 ps, 95% on M5/M6 and M6/M7 | flat across both levels: skew 81.6 ps at SS (late arrivals 445.1 to 526.8 ps) and 61.9 ps at FF, insertion 526.8 ps; trunk share 91.1% slice (slice route 26), 86.2% top | top route 31 on slice route 26 (`scripts/flat_timing.tcl`, `scripts/clock_tree.py`), slice route 26 | 2a09afb, d9c47cf |
| Cells | about 20,000 a slice, 18,000 top | 12,406 a slice (slice route 26), 57,149 top (top route 31), fill, decap and taps excluded, about 156,400 in all | slice route 26, top route 31 | d9c47cf, 2a09afb |

The run names refer to the run table in `runs/runs.rst`, whose records give
the tool's own lines. Timing before routing rests on estimated parasitics
and on the register file's typical-only view, so it is an estimate.

The slice's whole `signoff run` on slice route 26 ends in SIGNOFF PASS
(29 checks pass). The top's on top route 31 ends in SIGNOFF FAIL, and each
miss stands in `signoff/pending`. `runs/signoff.csv` holds the figures that
the sign-off command's record check compares with. The top's are still
those of floorplan revision 1, and they are recorded again from the first
top of amendment A without router violations.

## Open items

Each miss stands in `signoff/pending` with its figure, keyed to the items
that it names.

- The top of amendment A is not signed off. Top route 33 (commit f5f25f5's
  flow) meets setup and hold in the sign-off command, but its router left
  1,552 violations after the flow's 13 rounds (top route 25: 1,174), so
  routing, DRC (156 markers in 11 rules), LVS (155 shorts) and the
  short-edge spacing (311 markers) stay open. The violations stand at the
  band's west end, where the realign and output registers share 31 um with
  the request registers and the stream inputs' hold buffers, and beside the
  west slot boundary (`runs/top_place_44.rst`). Against top route 31 the
  flat setup at SS (-21.5 ps into the slices) and the data transition
  (888 pins over, worst 179.0 ps) are worse. These are the next placement
  work.
- The sign-off command's DRC does not serve the whole die: it samples the
  top's windows, and its deck drops the M1 to M3 spacing markers beside
  short edges and the V1 to V3 offset-cut markers (a `tool:` row in
  `signoff/pending`). `make short-edge-spacing` stands in for those rows
  over the whole die; on top route 31 it finds 349 markers, all at the
  router's last violations, so they go with the routing work above.
- Data transition: 494 pins over 90 ps at SS (worst 149.1 ps, a repeater
  input), against 1,294 in top route 25.
- Clock transition: the sign-off command judges clock pins at TT only, and
  the timer does not apply the SDC's clock limit, so `make clock-transition`
  checks every clock pin at SS and the tree and route stages size clock
  drivers to 55 ps (settings record, section 2). The slice passes (slice
  route 26, 54.0 ps). Top route 31 has 6 clock pins over 60 ps at SS, the
  worst 73.3 ps at the inputs of the west return register's leaf buffers
  (route stage estimate: 2 nets over 55 ps, worst 64.3 ps).
- Trunk share: slice 91.1% of 1,334 um on M5 and M6 (slice route 26), top
  86.2% of 8,641 um on M6 and M7 (top route 31), against 95%.
- Flat timing across both levels (top route 31 on slice route 26): hold
  misses by 1.6 ps at FF on 5 paths from the slices' `ret_` registers to
  the west return register (first from slice 1's `ret_data[253]`), which
  the sign-off command, timing the slice by its Liberty view, finds met by
  4.6 ps. Setup, hold at SS, skew and insertion delay pass.
- Hand-off: on slice route 26 the LEF and GDS agree and every net is
  annotated, but the Liberty model misses the 1% or 0.5 ps bar on
  clock-to-output (up to 11.0 ps optimistic at SS), because
  `write_timing_model` leaves out the level's own output wire
  (`runs/handoff_checks.rst`). On top route 31 the top's LEF and GDS
  agree, every net is annotated at the three corners, and its Liberty models
  miss the bar on 50 (SS), 62 (TT) and 64 (FF) of 4,080 arcs, all on the
  scan ports and the resets (none on clock-to-output).
- The slice's earliest input arrival at `wr_` and `rd_` is 80 ps. The top's
  tree stage inserts 3,558 hold buffers (top tree 29). Of the 3,633 hold
  buffers after top route 31's route stage, 1,689 stand west of
  x = 20 um, where the stream inputs enter, and add to the density of the
  band's west end.
- Two of six earlier runs of the top's tree stage stopped in
  `repair_design` on tool faults (ORD-2018, and a segmentation fault in the
  timer's network) after the scan reorder removes idle buffers by odb, so a
  rebuild of the top can stop there. Top trees 13 to 20 and 24 to 29
  passed it.
- The cell total (about 156,400 with both levels routed, fill, decap and
  taps excluded) is below the requirements' estimate of about 180,000;
  nothing is added to reach a size.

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
run, the slice reset run, the SLVT share, the short-edge spacing check on
its drawn cases, and the early sign-off of the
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
| `make scan-shift-slice`, `make scan-shift-top`, `make reset-fourstate`, `make slice-reset-edge`, `make slvt-share`, `make routed-floorplan`, `make clock-tree`, `make clock-transition`, `make flat-timing`, `make short-edge-spacing` | the project's own checks (`make own-checks` runs them all) |
| `make short-edge-spacing-cases` | the short-edge spacing check on its drawn cases, which must fail with exactly their markers (in `make ci`) |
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
| KLayout with `$PYTHON_EXE` | the GDS stage (ORFS's `def2stream.py` and `generate_klayout_tech.py`) and the short-edge spacing check |
| Icarus Verilog | the four-state reset run |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation model of the register file `fakeregfile_128x64` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, case generator and Murphi models |
| `tests/cases/` | cases generated by the reference model, and the drawn spacing cases |
| `flow/` | SDC by level and mode, synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design files that `signoff` reads |
| `doc/` | specification, interface, integration notes, settings record and plan review |
| `runs/` | run table, run records and layout pictures |
