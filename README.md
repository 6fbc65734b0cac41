# Suricate-CPL

Suricate-CPL is the memory-emulating completer of a PCIe Gen5 x16 protocol
exerciser. It takes decoded memory writes and tagged memory reads on a
512-bit request stream, keeps 64 KB in eight hardened slices of eight 128x64
two-port register files each, and returns CplD TLPs on a 512-bit completion
stream at up to one 64-byte beat per cycle. It is built on ASAP7 at the
long-life grade with a 941 ps core clock (1.0627 GHz). The specification is
in `doc/` (the plan with floorplan and clocking, the interface, the
integration notes, the settings record and the plan review).

![Top of floorplan revision 2 with amendment A as routed (top route 28, commit f868769's flow, 17,368 router violations left at and beside the keep-out; slices as abstracts; drawn by flow/tcl/layout_image.tcl from its final database)](runs/img/suricate_cpl_routed.png)

The signed-off slice, routed (slice route 26, commit d9c47cf's flow), is in
`runs/img/cpl_slice_routed.png`, and the top as placed (top placement 42,
commit e043e06's RTL and 54168ea's flow, band blocks held in their areas,
drawn by the placement stage) in `runs/img/suricate_cpl_placed_rev2.png`.
`make images` draws both levels from their final databases.

The RTL, the testbench and both levels are at full size. The table depth is
16, set from the first synthesis count. The RTL is frozen at commit b50bc96,
and from there on an RTL change needs a reason from a report, a review or a
failing test, given in its commit. Commit e043e06 mends two faults of the
top's RTL, each shown by a test that fails on the RTL before it: a read
whose completion did not fit could be passed by younger reads without
bound (`+test=pass_limit`, interface specification, section 7), and a read
cut by a register-domain reset loaded `csr_rdata` (`+test=reset_edge`).
The slice is signed off; the top is not.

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
7 threads) is **SIGNOFF PASS** (`runs/slice_route_21.rst`). Its clock pins
reached 67.2 ps at SS against the 60 ps limit, which the timer does not
apply to clock pins, so the slice's tree now feeds its register file
clocks through one more buffer and its tree and route stages size clock
drivers to that limit. Slice route 26 (commit d9c47cf's flow, 7 threads,
`runs/top_place_40.rst`) is **SIGNOFF PASS** with 29 checks: setup +1.6 ps
at SS, hold +4.9 ps, worst slew 87.8 ps, clock pins within 30.1 ps at TT
and 54.0 ps at SS, IR drop 0.82% and 0.78% against 1%, DRC and LVS pass.
The routed floorplan check passes on it; its clock trunk share is 91.1% on
M5 and M6 against 95%.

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

The top was then built again from an empty folder on the mended RTL (commit
e043e06). On the same settings its placement (top placement 40) reversed
the plan's order at the keep-out (slot 2's half register east of it, the
east return register west of it) and moved the register port and the core
reset synchronizer to the band's east edge, and top route 28 kept 17,368
router violations, nearly all beside the keep-out (`runs/top_place_40.rst`).
The placement stage now holds those groups in areas of the band by query
(commit 3bb6f11, `flow/tcl/band_order.tcl`, specification, section 6.3),
and the floorplan check judges their places (it fails top placement 40 on
four items). Ten trials showed that the overflow beside the keep-out moves
by a factor of four between nearby areas and thread counts, so the flow
takes the areas of the best trial (4,040 trial overflow) and pins the
placement to 5 threads; the stage run from the committed scripts repeated
that trial exactly (`runs/top_place_41.rst`). The slice clock spine is now
repeated between slots. A fresh review of the held areas found five minor
faults (plan review rows 54 to 58).

### Top routes 29 and 30 (held band order)

Top route 29 is the top built on commit 3bb6f11's flow with the flow's
settings (no settings on make's command line) on slice route 26's views,
from top placement 41. Its tree stage left no clock net over 55 ps, its
route stage's global route ended without overflow, and the detailed
router's markers left the keep-out, but 5,283 stayed after round 11 of
13, 2,720 of round 11's 4,628 between x = 70 and 80 um, where the table
stood at its densest over slot 1's half register and the west return
register. Its build was ended in round 12, so it has no routed database
and no sign-off run (`runs/top_place_41.rst`).

The placement now also holds the table and scheduler at the centre, the
realign and output registers at the west end and the merge register with
the west return register (commit 54168ea, `runs/top_place_42.rst`; the
floorplan check fails top placement 41 on these three items). Top
placement 42 ends at +90.7 ps with 818 trial overflow, its tree stage
leaves no clock net over 55 ps (3,541 hold buffers), and top route 30's
route stage ends without overflow at +10.1 ps setup and +10.0 ps hold with
2 clock nets over 55 ps (worst 64.2 ps; top route 29: 15, 88.3 ps). Its
detailed router, however, does worse than top route 29's from round 3 on
(23,292 after round 3 and 10,415 after round 10, against 20,070 and
6,626). Its markers follow the cells' density after the route stage: 93% of round 3's
stand in the 52 band bins over 60% utilization, the densest (up to 92%)
at x = 110 to 130 um, where the table's area overlapped slot 2's narrow
half-register area and the register port. The trial overflow at the
placement's reserve, by which top placements 41 and 42 were chosen, did
not judge this. Top route 30 was still in its detailed route at landing;
the rows of `signoff/pending` and the whole-run figures below are still
top route 28's.

### Whole run of the top of amendment A

Top route 28 (commit f868769's flow on slice route 25's views, the detailed
route cut to 7 rounds on make's command line so that the build ended
within the working day) ends its `signoff run` in SIGNOFF FAIL. The
channels' repeater rows now keep every well tapped, so the placement, grid
and IR checks pass (VDD 0.93%, VSS 0.77% against the top's 2%), and LVS
finds no well or open: what is left of LVS is 381 shorts at the router's
last violations, one of them VDD to VSS, with 2,122 DRC markers in 15
rules there. The
router left 17,368 violations, 16,768 of them at and beside the keep-out,
where the placement reversed the plan's register order. Every net has
parasitics, setup into and out of the slices is met, and at SS setup
misses by 11.2 ps on the core reset's path to `req_ready` and hold misses
by 9.2 ps at FF on 119 write data lines into the slices. 1,058 pins are
over 90 ps at SS, and 112 clock pins over 60 ps at TT (the sign-off
command's clocks check, which passed on top route 25). The new clock check
at SS finds 204 clock pins over 60 ps, the worst 258.8 ps at the end of
the `clk_csr` north wire: the slice spine, that wire and the table entries'
gated-clock leaves are limited by their wires, and sizing their drivers did
not bring them under the limit. The top's trunk share is 90.0%, flat skew
is 110.3 ps at SS against 100 ps, and flat hold into the slices is
-18.2 ps at FF. Each miss stands in `signoff/pending` under the items that
it names (`runs/top_place_40.rst`). Top route 25 (commit d8616f1's flow,
`runs/top_place_34.rst`) had 1,174 router violations and setup -4.7 ps on
the previous RTL.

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
| Core clock 941 ps at SS, placed, revision 2 | WNS at least -47 ps (5%) at placement | top +90.7 ps, TNS 0; trial global route 818 overflow (top placement 41: +54.2 ps, 4,040) | top placement 42 | e043e06, 54168ea |
| Routing, revision 2 with amendment A | no overflow before detailed routing; no router violation | slice: no overflow, no router violation after 10 rounds; top: no overflow at the route stage after 4 extra rounds; 10,415 router violations after round 10 of 13 (62,267 after the first), 93% of round 3's in band bins over 60% utilization (top route 29: 5,283 after round 11; top route 28: 17,368 after 7 rounds, at the keep-out) | slice route 26, top route 30 | d9c47cf, 54168ea |
| Channels at the top | at most 12 um | 8.1 um, and 11.988 um for the centre channel (amendment A) | top route 28 (`scripts/check_floorplan.py`) | f868769 |
| Keep-out, 30 x 30 um at (W - W/3, H/2) | no cells, no M1 to M5 routing | fails: no cells, but 40 signal shapes on M1 to M5 inside (the first `net41805` on M5), among the router's last violations | top route 28 (`scripts/check_floorplan.py`) | f868769 |
| SLVT share | at most 32% of cells | final databases: slice 18.1% of 12,406 cells (slice route 26; 19.4% in slice route 25), top 4.0% of 53,494 cells (top route 28) | `scripts/slvt_share.py` (`make slvt-share`) | d9c47cf, f868769 |
| Maximum transition | 90 ps data, 60 ps clock at SS | slice: no data pin over, worst 87.8 ps at SS; clock pins within 54.0 ps at SS (30.1 ps at TT) (slice route 26); top of amendment A: 1,058 data pins over at SS (worst 367.9 ps), 204 clock pins over 60 ps at SS (worst 258.8 ps) and 112 at TT (top route 28) | `signoff run`, `scripts/clock_transition.tcl` (`make clock-transition`) | d9c47cf, f868769 |
| Routing | no overflow before detailed routing | slice 0; top 0 | slice route 11, second make signoff | 4f34c33, adc0774 |
| Routed slice, extracted | setup and hold not negative | setup +1.6 ps at SS; hold +4.9 ps; no router violation after 10 rounds; SIGNOFF PASS | slice route 26, `signoff run` | d9c47cf |
| Routed top, extracted | setup and hold not negative | amendment A: setup -11.2 ps at SS on one output endpoint (core reset to `req_ready`) after 123 VT swaps (-49.8 ps before); hold -9.2 ps at FF on 119 write data lines into the slices; flat across both levels at SS setup +4.8 ps, hold +12.7 ps, at FF hold -18.2 ps on 286 endpoints into the slices | top route 28 on slice route 25 (`signoff run`, `scripts/flat_timing.tcl`) | f868769 |
| Slice DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | DRC pass; LVS pass (7 items) | slice route 26, `signoff run` | d9c47cf |
| Top DRC and LVS | no error beyond a stock block's; the database's nets in the GDS | amendment A: DRC 15 rules beyond a stock block's (2,122 markers), at the router's last violations; LVS 381 shorts there (one VDD to VSS), no open, every well tapped | top route 28, `signoff run` | f868769 |
| Slice IR drop | 1% share | VDD 0.82%, VSS 0.78% | slice route 26, `signoff run` | d9c47cf |
| Top IR drop | 2% share | VDD 0.93%, VSS 0.77% | top route 28, `signoff run` | f868769 |
| Clock skew, insertion delay, trunk layers | 100 ps, 600 ps, 95% on M5/M6 and M6/M7 | flat across both levels: skew 110.3 ps at SS (late arrivals 385.4 to 495.7 ps) and 89.6 ps at FF, insertion 495.7 ps; trunk share 91.1% slice (slice route 26), 90.0% top | top route 28 on slice route 25 (`scripts/flat_timing.tcl`, `scripts/clock_tree.py`), slice route 26 | f868769, d9c47cf |
| Cells | about 20,000 a slice, 18,000 top | 13,122 a slice routed (slice route 7), 45,341 top routed (top route 19), fill, decap and taps excluded, about 150,300 in all | slice route 7, top route 19 | d4f7031, abd5fb2 |

The run names refer to the run table in `runs/runs.rst`, whose records give
the tool's own lines. Timing before routing rests on estimated parasitics
and on the register file's typical-only view, so it is an estimate.

The slice's whole `signoff run` on slice route 26 ends in SIGNOFF PASS
(29 checks pass), and the figures of both levels' latest whole runs are
recorded in `runs/signoff.csv` (the top's from revision 1, to be recorded
again from the first top of amendment A without router violations). The
top's whole `signoff run` on top route 28 ends in SIGNOFF FAIL, and each
miss stands in `signoff/pending`.

## Open items

Each miss stands in `signoff/pending` with its figure, keyed to the items
that it names.

- The top of amendment A is not signed off. The placement holds the
  plan's order in the band (top placement 42), but top route 30's detailed
  router had 10,415 violations after round 10 of 13 at landing (top route
  29: 6,626 after round 10 and 5,283 after round 11; top route 25: 1,158
  after 12). The markers
  stand where the band's cells exceed 60% after the route stage's repair
  (the west two thirds of the band hold nearly all of its logic, and
  about 1,970 um2 of its 7,600 um2 of cells are repeaters). The next placement change must be judged
  by that utilization and by the detailed router's first rounds, not by the
  trial overflow; a trial with the table's area ending at slot 2's west
  edge lowers the placed peak from 84% to 74%
  (`runs/top_place_42.rst`). Top route 28 (commit f868769's flow, the
  detailed route cut to 7 rounds on make's command line) left 17,368
  violations, 381 LVS shorts (one VDD to VSS) and the misses in
  `signoff/pending`.
- Timing at the top (top route 28): setup -11.2 ps at SS from the core
  reset to `req_ready` and hold -9.2 ps at FF on 119 write data lines into the
  slices (signoff), flat hold -18.2 ps at FF into the slices and flat skew
  110.3 ps at SS against 100 ps; 1,058 data pins over 90 ps at SS.
- Clock transition: the sign-off command judges clock pins at TT only, and
  the timer does not apply the SDC's clock limit, so `make clock-transition`
  checks every clock pin at SS and the tree and route stages size clock
  drivers to 55 ps (settings record, section 2). The slice passes (slice
  route 26, 54.0 ps). Top route 28 reads 258.8 ps at the end of the
  `clk_csr` north wire and 204 pins over 60 ps, and 112 clock pins over
  60 ps at TT in the sign-off command's check. With the register port
  under the centre channel and the slice spine repeated, top route 30's
  tree stage left no clock net over 55 ps on the estimate, and on the
  route stage's global-route wires 2 nets stayed over 55 ps behind
  BUFx16f drivers (worst 64.2 ps at the east return register's clock
  gate; top route 29: 15 nets, 88.3 ps); its routed figures are not yet
  measured.
- Top route 28 stands on slice route 25's views (setup +30.4 ps, clock
  pins at 67.2 ps at SS); top routes 29 and 30 on slice route 26's, whose
  register files are clocked one buffer later.
- Trunk share: slice 91.1% of 1,334 um on M5 and M6 (slice route 26), top
  90.0% of 14,001 um on M6 and M7 (top route 28), against 95%.
- Hand-off: on slice route 26 the LEF and GDS agree and every net is
  annotated, but the Liberty model misses the 1% or 0.5 ps bar on
  clock-to-output (up to 11.0 ps optimistic at SS), because
  `write_timing_model` leaves out the level's own output wire
  (`runs/handoff_checks.rst`). The top's hand-off checks were not run on
  top route 28.
- The slice's earliest input arrival at `wr_` and `rd_` is 80 ps. The top's
  tree stage inserts 3,541 hold buffers (top tree 28), about half of them
  within 20 um of the west edge on the paths from the stream inputs, where
  they add to the density of the band's west end.
- Two of six earlier runs of the top's tree stage stopped in
  `repair_design` on tool faults (ORD-2018, and a segmentation fault in the
  timer's network) after the scan reorder removes idle buffers by odb, so a
  rebuild of the top can stop there. Top trees 13 to 20 passed it, and so
  did top trees 24 to 26.
- The cell total is below the requirements' estimate of about 180,000
  (about 150,300 with both levels routed in revision 1); nothing is added
  to reach a size.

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
| `make scan-shift-slice`, `make scan-shift-top`, `make reset-fourstate`, `make slice-reset-edge`, `make slvt-share`, `make routed-floorplan`, `make clock-tree`, `make clock-transition`, `make flat-timing` | the project's own checks (`make own-checks` runs them all) |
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
