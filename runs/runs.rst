==========
Run table
==========

Each row is one run of the flow that decided something. Timing is at SS with
scan flip-flops, clock gates, the aging derate and uncertainty, on estimated
parasitics before routing. Hold is with ideal clocks. Overflow is from a trial
global route of the placement. Area is the slice's cells, taps and register
files, and the top's own standard cells.

=================  =====  =============  ========  ========  =========  ========  =======  ===========  ===================
Run                Level  Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area (um2)   Record
=================  =====  =============  ========  ========  =========  ========  =======  ===========  ===================
first synthesis    top    synthesis      --        --        --         --        --       4,111        first_synthesis.rst
first synthesis    slice  synthesis      --        --        --         --        --       3,258        first_synthesis.rst
slice placement 1  slice  global place   +133.8    0         -13.0      0         --       3,603        slice_place_1.rst
top placement 1    top    global place   -562.4    -907.2    -9.9       not run   --       6,571        top_place_1.rst
top placement 3    top    global place   -7.5      -7.5      -9.8       not run   --       7,897        top_place_1.rst
top placement 4    top    global place   -545.9    -113,659  -9.9       not run   --       9,724        top_place_1.rst
slice placement 2  slice  global place   +129.7    0         -12.8      69        --       3,643        top_place_1.rst
slice placement 3  slice  global place   +61.1     0         -12.5      51        --       3,713        slice_place_2.rst
top placement 5    top    global place   -46.5     -338.8    +9.2       512,479   --       6,447        top_place_2.rst
top placement 6    top    global place   +136.9    0         +9.7       394,773   --       6,016        top_place_3.rst
top placement 7    top    global place   +131.9    0         +9.7       15,948    --       5,976        top_place_4.rst
slice tree 1       slice  detail route   +39.4     0         +9.8       0         2        3,947        slice_cts_1.rst
top placement 8    top    global place   +54.7     0         +9.3       0         --       5,998        top_route_1.rst
top placement 9    top    global place   +47.8     0         +9.3       18,003    --       6,073        top_route_1.rst
top tree 1         top    clock tree     +19.3     0         -39.7      --        --       7,182        top_cts_1.rst
slice route 2      slice  GDS            -6.0      -9.7      -30.9      0         2        4,030        slice_route_2.rst
slice repair 1     slice  detail route   +11.6     --        +10.0      --        3,740    --           slice_eco_1.rst
top tree 2         top    clock tree     +51.8     0         -30.4      --        --       --           top_cts_2.rst
top tree 3         top    clock tree     +48.8     0         -8.8       --        --       --           top_cts_2.rst
slice route 3      slice  GDS            +4.4      0         +2.8       0         3        4,016        slice_route_3.rst
top route 2        top    global route   --        --        --         stopped   --       --           top_route_2.rst
top tree 4         top    clock tree     +10.2     0         +9.2       --        --       --           top_cts_3.rst
top route 3        top    global route   --        --        --         stopped   --       --           top_route_3.rst
top placement 10   top    global place   --        --        --         17,476    --       6,028        top_route_3.rst
top placement 11   top    global place   --        --        --         26,137    --       6,102        top_route_3.rst
top placement 12   top    global place   --        --        --         1,554     --       6,025        top_route_3.rst
top tree 5         top    clock tree     +54.1     0         +5.9       --        --       --           top_route_3.rst
top route 4        top    global route   +4.3      0         +5.2       0         --       --           top_route_3.rst
slice route 4      slice  detail route   -7.1      -7.1      +10.6      0         1        4,038        slice_route_4.rst
slice route 5      slice  GDS            +10.6     0         +4.5       0         1        4,044        slice_route_5.rst
slice repair 2     slice  detail route   +8.9      0         +4.7       --        1        4,046        slice_route_5.rst
top route 5        top    detail route   --        --        +9.1       0         106,561  --           top_route_5.rst
top tree 6         top    clock tree     +54.1     0         +5.9       --        --       --           top_route_5.rst
top route 6        top    global route   --        --        --         310       --       --           top_route_5.rst
top route 7        top    global route   --        --        --         0         --       --           top_route_5.rst
top placement 13   top    global place   +72.0     0         +9.7       --        --       --           top_route_8.rst
top tree 7         top    clock tree     --        --        --         --        --       --           top_route_8.rst
top placement 14   top    global place   +21.3     0         +9.1       --        --       --           top_route_8.rst
top tree 8         top    clock tree     +9.1      0         +9.6       --        --       7,030        top_route_8.rst
top route 8        top    global route   --        --        --         649       --       --           top_route_8.rst
top placement 15   top    global place   -124.7    -1,992.2  +9.3       --        --       --           top_route_8.rst
top tree 9         top    clock tree     +0.5      0         +6.9       --        --       7,382        top_route_8.rst
top placement 16   top    global place   +97.5     0         +9.3       --        --       --           top_route_8.rst
top tree 10        top    clock tree     +28.5     0         +9.8       --        --       6,778        top_route_8.rst
top route 10       top    detail route   --        --        --         0         3,980    --           top_route_8.rst
top placement 17   top    global place   +61.2     0         +9.6       --        --       --           top_route_8.rst
top tree 11        top    clock tree     --        --        --         --        --       --           top_route_8.rst
top tree 12        top    clock tree     +10.1     0         +2.6       --        --       6,887        top_route_8.rst
top route 11       top    global route   --        --        --         0         --       --           top_route_8.rst
top route 12       top    detail route   --        --        --         0         23,232   --           top_route_8.rst
top placement 18   top    global place   +73.3     0         +9.4       1         --       6,078        top_route_13.rst
top tree 13        top    clock tree     +30.0     0         +8.2       --        --       --           top_route_13.rst
top route 13       top    detail route   --        --        --         0         18,321   --           top_route_13.rst
top placement 19   top    global place   +87.8     0         +9.4       123       --       6,100        top_route_13.rst
top tree 14        top    clock tree     +27.2     0         +9.6       --        --       --           top_route_13.rst
top route 14       top    detail route   --        --        --         0         1,566    --           top_route_13.rst
top route 15       top    GDS            -29.2     -65.4     -0.05      0         1,286    7,191        top_route_13.rst
slice route 6      slice  detail route   --        --        --         0         1,509    --           top_route_16.rst
top placement 20   top    global place   +58.2     0         +9.5       --        --       6,152        top_route_16.rst
top tree 15        top    clock tree     +21.0     0         +8.3       --        --       6,820        top_route_16.rst
top route 16       top    detail route   +22.6     0         +10.0      0         4,838    --           top_route_16.rst
slice route 7      slice  GDS            +29.2     0         +2.7       0         0        4,093        top_route_17.rst
top placement 21   top    global place   +79.0     0         +9.3       --        --       6,097        top_route_17.rst
top tree 16        top    clock tree     +1.5      0         +9.1       --        --       --           top_route_17.rst
top route 17       top    GDS            -17.3     -33.3     +0.5       0         1,302    7,148        top_route_17.rst
top placement 22   top    global place   +87.4     0         +9.3       --        --       5,999        top_route_18.rst
top tree 17        top    clock tree     +29.0     0         +9.5       --        --       --           top_route_18.rst
top route 18       top    route stage    --        --        --         0         --       --           top_route_18.rst
top route 19       top    GDS            -10.5     -19.8     +1.4       0         1,363    7,062        make_signoff_1.rst
top placement 23   top    global place   +77.6     0         +9.3       --        --       6,075        top_route_18.rst
top tree 18        top    clock tree     +1.1      0         +9.9       --        --       --           top_route_18.rst
top route 20       top    global route   --        --        --         0         --       --           top_route_18.rst
slice route 8      slice  detail route   --        --        --         0         772      --           top_route_18.rst
top repair 1       top    repair round   --        --        --         --        --       --           make_signoff_1.rst
slice route 9      slice  detail route   --        --        --         0         1,166    --           slice_route_9.rst
slice route 10     slice  GDS            +0.0      0         +3.7       0         1        4,117        slice_route_10.rst
top placement 24   top    global place   +92.8     0         +9.3       --        --       --           make_signoff_1.rst
top tree 19        top    clock tree     +29.0     0         +27.7      --        --       --           make_signoff_1.rst
top route 21       top    GDS            +6.2      0         +1.8       0         1,768    7,202        make_signoff_2.rst
top repair 2       top    repair round   +8.2      0         +1.4       --        --       --           top_repair_2.rst
top repair 3       top    repair round   +8.2      0         +1.4       --        --       --           top_repair_2.rst
slice route 11     slice  GDS            +21.6     0         +4.0       0         0        4,124        slice_route_11.rst
top repair 4       top    repair round   +4.8      0         +1.8       --        --       --           make_signoff_2.rst
top placement 25   top    global place   +82.7     0         +9.5       --        --       6,057        top_route_22.rst
top tree 20        top    clock tree     +3.8      0         +28.6      --        --       --           top_route_22.rst
top route 22       top    route stage    --        --        --         0         --       --           top_route_22.rst
slice placement 4  slice  global place   +55.3     0         -7.6       12,655    --       3,941        slice_place_4.rst
slice placement 5  slice  global place   +102.5    0         -1.2       12,983    --       3,954        slice_place_4.rst
slice placement 6  slice  global place   -154.1    -586.8    -8.3       26,768    --       4,244        slice_place_4.rst
slice placement 7  slice  global place   -55.6     -605.6    -6.0       11,323    --       4,054        slice_place_4.rst
slice placement 8  slice  global place   +85.2     0         -6.9       4,700     --       3,915        slice_place_4.rst
slice placement 9  slice  global place   +85.2     0         -6.9       0         --       3,915        slice_place_4.rst
slice route 12     slice  route stage    --        --        --         15,312    --       --           slice_route_12.rst
slice route 13     slice  route stage    --        --        --         0         --       --           slice_route_12.rst
slice route 14     slice  route stage    --        --        --         22,367    --       --           slice_route_12.rst
slice route 15     slice  route stage    --        --        --         730       --       --           slice_route_12.rst
slice route 16     slice  global place   -65.3     -382.7    -7.1       --        --       --           slice_route_12.rst
slice route 17     slice  route stage    +20.6     0         -7.1       1,772     --       --           slice_route_12.rst
slice route 18     slice  route stage    --        --        --         297       --       --           slice_route_12.rst
slice route 19     slice  detail route   --        --        --         0         --       --           slice_route_12.rst
slice route 20     slice  detail route   --        --        --         0         22,234   --           slice_route_12.rst
top placement 26   top    global place   +97.2     0         +9.5       1,168     --       5,752        top_place_26.rst
top placement 27   top    global place   +102.7    0         +9.6       stopped   --       5,852        top_place_26.rst
top placement 28   top    global place   +106.0    0         +9.4       0         --       5,822        top_place_26.rst
slice route 21     slice  detail route   --        --        --         0         12,832   --           slice_route_21.rst
slice route 22     slice  detail route   --        --        --         0         0        3,932        slice_route_21.rst
slice route 23     slice  GDS            +29.0     0         +3.0       0         0        3,914        slice_route_21.rst
slice route 24     slice  sign-off       +30.4     0         +3.3       0         0        3,951        slice_route_21.rst
top placement 29   top    global place   +116.0    0         +9.8       15,371    --       6,648        top_place_29.rst
top placement 30   top    global place   +119.7    0         +9.8       22,408    --       7,253        top_place_29.rst
top placement 31   top    global place   +104.6    0         +9.3       6,217     --       6,641        top_place_29.rst
top placement 32   top    global place   +115.9    0         +9.7       10,723    --       6,650        top_place_29.rst
top tree 21        top    clock tree     +31.6     --        --         --        --       --           top_place_29.rst
top route 23       top    route stage    --        --        --         363       --       --           top_place_29.rst
top placement 33   top    global place   +105.1    0         +9.4       5,463     --       6,709        top_place_29.rst
top tree 24        top    clock tree     +29.7     --        +4.1       --        --       --           top_place_29.rst
top route 24       top    detail route   +14.3     --        --         0         95,238   --           top_place_29.rst
top placement 34   top    global place   -190.6    -36,665   +9.3       12,845    --       7,230        top_place_34.rst
top placement 35   top    global place   -290.9    -25,229   +9.5       19,317    --       7,252        top_place_34.rst
top placement 36   top    global place   -239.8    -23,179   +9.4       18,040    --       7,282        top_place_34.rst
top placement 37   top    global place   -327.2    -33,802   +9.6       27,836    --       7,468        top_place_34.rst
top placement 38   top    global place   +57.3     0         +9.9       2,325     --       6,752        top_place_34.rst
top placement 39   top    global place   +82.5     0         +9.5       127       --       6,664        top_place_34.rst
top tree 25        top    clock tree     +29.2     0         +9.1       --        --       --           top_place_34.rst
top route 25       top    sign-off       -4.7      -4.7      +0.7       0         1,174    7,547        top_place_34.rst
top route 26       top    route stage    +11.8     --        --         0         --       --           top_place_34.rst
top route 27       top    route stage    +11.8     --        --         0         --       --           top_place_34.rst
slice route 25     slice  sign-off       +30.4     0         +3.3       0         0        3,951        top_place_40.rst
slice route 26     slice  sign-off       +1.6      0         +4.9       0         0        4,005        top_place_40.rst
top placement 40   top    global place   +72.6     0         +9.7       5,818     --       7,203        top_place_40.rst
top tree 26        top    clock tree     +23.0     0         +4.0       --        --       --           top_place_40.rst
top route 28       top    sign-off       -11.2     -11.2     -9.2       0         17,368   7,948        top_place_40.rst
top placement 41   top    global place   +54.2     0         +10.1      4,040     --       7,345        top_place_41.rst
top tree 27        top    clock tree     +10.7     0         +9.2       --        --       --           top_place_41.rst
top route 29       top    detail route   +10.3     --        +10.0      0         5,283    --           top_place_41.rst
top placement 42   top    global place   +90.7     0         +10.1      818       --       7,372        top_place_42.rst
top tree 28        top    clock tree     +32.1     0         +9.2       --        --       --           top_place_42.rst
top route 30       top    detail route   +10.1     --        +10.0      0         10,415   --           top_place_42.rst
top placement 43   top    global place   +33.7     0         +10.4      981       --       7,400        top_place_43.rst
top tree 29        top    clock tree     +12.0     0         +8.8       --        --       --           top_place_43.rst
top route 31       top    sign-off       +5.7      0         +4.6       0         2,098    8,308        top_place_43.rst
top placement 44   top    global place   -72.1     -2,350.0  +10.0      2,829     --       7,638        top_place_44.rst
top tree 30        top    clock tree     -2.1      -5.5      +9.8       --        --       --           top_place_44.rst
top route 32       top    GDS            +5.1      0         +3.0       0         4,230    --           top_place_44.rst
top placement 45   top    global place   +81.6     0         +9.4       910       --       7,511        top_place_44.rst
top tree 31        top    clock tree     +17.3     0         +9.4       --        --       --           top_place_44.rst
top route 33       top    sign-off       +5.1      0         +2.6       0         1,552    8,459        top_place_44.rst
=================  =====  =============  ========  ========  =========  ========  =======  ===========  ===================

Slice placements 4 to 9, slice routes 12 to 20 and top placements 26 to 28
are floorplan revision 2. The overflow of slice placements 4 to 8 is their
trial global route at the route stage's 10% reserve, and that of slice
placement 9 the trial without a reserve on M3 and M5. Slice placements 5 to 7
ran outside the flow from slice placement 4's scan database. Slice routes 12
to 15 ended in their route stage: 12 after its global route ended with
overflow, 13 in the incremental global route after its repair, which had
not ended after 40 minutes, 14, 15 and 18 in the global route after the
repair, whose overflow their rows give, 16 at its placement, whose timing
its row gives, and 17 in its first global route. Slice route 17's timing is
its placement's. Slice route 19's global route after the repair ended without
overflow, and its detailed router stopped in its first round (DRT-0255).
Slice route 20's DRC figure is the router's count after its sixth round,
while it ran on. Slice route 21 was stopped after its fifth round, and its
DRC figure is the router's count then. Slice routes 22 to 24 and top
placements 29 to 32 are amendment A of revision 2, and top placements 31
and 32 ran outside the flow at densities of 0.55 and 0.60. Top tree 21's
WNS is after its repair on the placement estimate, and top route 23's
overflow is from its first global route, after which it stopped. Top
placement 33 has the 87.48 um band. Top route 24's WNS is after the route
stage's repair, on the global route's wires, and its DRC figure the
router's count after its third round, when it was stopped. Slice routes 23's
and 24's timing is their sign-off runs' at SS on extracted parasitics, and
their DRC figure the router's own count. Slice routes 21 to 23 ran at 7 or 8
threads as their record states. Top placement 26's overflow is from a full
global route at the route stage's 5% reserve, top placement 27's full global
route was stopped after 26 rounds, and top placements 27 and 28 ran outside
the flow on top placement 26's synthesis and slice views.

The slice's first clock tree run reached detailed routing and was stopped
with 2 router violations left; its timing is after the tree, before
routing, and its DRC figure is the router's own count. Top placement 8's
overflow is from a full global route without a layer reserve (the trial
route with the 0.25 reserve gave 16,441), and top placement 9 adds the
BUFx12f north port drivers. Top tree 1 was placed against the slice's
clock-tree views; its timing is after the tree and hold repair, with hold
at FF, and its area is the whole design less the eight slices. Slice
route 2 is timed with its extracted parasitics, hold at FF, and its DRC
figure is the router's own count. Slice repair 1 was stopped in its detailed route, so
its timing is the repair's own estimate before routing. Top trees 2 and 3
are timed after the tree and hold repair on estimated parasitics, with hold
at FF. Slice route 3 is timed like slice route 2. Top route 2 was stopped
in global routing with overflow left. Top tree 4 is timed like top trees 2
and 3. Slice route 6 was stopped in its round 10 and its DRC figure is the router's count after round 9. Top tree 15's hold is at FF. Top route 16's timing is the route stage's repair estimate on global-route parasitics, and its DRC figure is the router's count after round 11; it was stopped in round 12. Slice route 7 is timed like slice route 5, from its whole sign-off run. Top placement 21's area is its cells' area without taps. Top tree 16's hold is at FF. The tree stage's slack summary lists each group's hold slack before its setup slack, and top trees 13 and 15 had been entered with their hold slack at SS as WNS (+26.5 and +27.2 ps); their WNS is now read from the same logs (+30.0 and +21.0 ps). Top tree 14's log was not kept, so its figure could not be read again. Top tree 17's hold is at FF. Top route 18 failed in its route stage's legalization after a global route without overflow, and its four attempts are in its record. Top route 19's detailed route was run again by the first make signoff, with the same count in every round; it is timed from its whole sign-off run on the routed database without the repair round, hold at FF, and its DRC figure is the router's count after its last round. Top repair 1 is that make signoff's repair round, stopped in its incremental global route. Slice route 11 is timed from its whole sign-off run. Top route 21 was built again from a clean checkout by the second make signoff and carried to GDS; it is timed from that run's whole sign-off run, hold at FF, its DRC figure is the router's count after its last round, and its area is the top's own standard cells. Top repair 4 is that run's repair round, timed on its extraction with hold at FF; it left 9 nets without wires. Top placement 25, tree 20 and route 22 are the repeater rows for the north wires, built in a build folder of their own at 4 threads on slice route 7's views; tree 20's hold is at SS, and route 22 was judged at its global route. Top repairs 2 and 3 are repair rounds on top route 19's routed database outside the flow, timed on its extraction with the repair's own changes (hold at FF); repair 2 stopped in the detailed router's pin access. Slice route 9 was stopped in its detailed route round 11, and its DRC figure is the count after round 10. Slice route 10 is timed from its whole sign-off run, hold at FF. Top placement 24, tree 19 and route 21 are the top built again on the slice abstract whose obstructions cover the outline; tree 19's hold is at SS, and route 21 is now listed at GDS. Top placement 23, tree 18 and route 20 are a trial with 11.88 um channels in a build folder of its own. Slice route 8 is a trial of a denser M5 grid and a scaled route-stage capacitance, stopped in its detailed route round 18; its DRC figure is the count after round 17. Top route 17 is timed like top route 15, from its whole sign-off run on its routed database without the repair round, hold at FF; its DRC figure is the router's count after its last round. Top route 15 is timed with its extracted parasitics, hold at FF, with its router violations left, and its area is the top's own standard cells without fill. Top placements 10 to 12 are trials that were not kept (stream pins
within the band, a thinner band grid, and a 64.8 um band), and their
timing was not read. Top tree 5 is built on top placement 12 and timed
like top tree 4; top route 4 is its global route alone, timed on the
route's parasitics. Slice route 4 is a trial outside the flow; its setup
is from a partial sign-off run on extracted parasitics, its hold is the
route stage's estimate at FF, and its area is the design area that the
stage reports. Slice route 5 is timed like slice route 3, from its whole
sign-off run. Slice repair 2 is a repair round on slice route 5's final
database, outside the flow; it is timed on its own extraction, and its
worst slew rose from 119 to 356 ps. Top route 5 was stopped in its detailed route; its hold is the
route stage's repair estimate, and its DRC figure is the router's count
after its third round. Top tree 6 is the tree stage run again on slice route 5's
views (commit cad1878); it is timed like top tree 5 and gave the same
figures. Top routes 6 and 7 are trials of the route stage with a layer
reserve of 0.15 and 0.05, judged at their global route; route 6 stopped on
its overflow and route 7 was stopped in its repair. Top placements 13 to 17 and their trees and routes are trials of the
stage scripts outside the flow, with the band height and the placement
density changed; placements 13 to 15 are on the 64.8 um band and 16 and 17
on the 72.36 um band. Their timing is read like top tree 5's, with hold at
FF, and the tree's area is the design area less the eight slices. Top trees
7 and 11 stopped in their repair on tool faults. Top route 8 stopped on its
overflow after 50 rounds, and top route 11 stopped in its repair (GRT-0183)
after a global route without overflow. Top route 10's DRC figure is the
router's count after its round 9, when the record was written; top route
12's DRC figure is its count after round 2.
Top placements 34 to 38 are trials of the placement stage outside the flow
at 4 threads; top placement 39 is the flow's own run (14 threads), which
gave the same figures as its trial. Top route 25 is timed by its whole
sign-off run, with hold at FF, and its DRC figure is the router's count at
its cap of 12 rounds (the GDS has 139 markers in 12 rules beyond a stock
block's). Top route 26 stopped in
its route stage's legalization, and top route 27 is its route stage run
again on commit 31578f7; their WNS is the repair's estimate.
Slice routes 25 and 26 and top placement 40 onwards were built from an
empty build folder on a new machine. Slice route 26 ran in a folder of its
own beside the top's build, which used slice route 25's views. Top
placement 40's area is the design area less the eight slices, and top tree
26's hold is at FF on the estimate. Top route 28 is timed by its whole
sign-off run, with hold at FF; its detailed route was cut to 7 rounds.
Top placement 41 is the stage run from the committed scripts on 5 threads,
which repeated its trial exactly; the other trials of its record are not
in the table. Top tree 27's hold is at FF on the estimate. Top route 29's
WNS and hold are the route stage's repair estimate, and its DRC figure is
the router's count after its round 11; its build was ended in round 12.
Top placement 42 is the stage run from the committed scripts on 5 threads,
which repeated its trial; its other trials are not in the table. Top tree
28's hold is at FF on the estimate. Top route 30's WNS and hold are the
route stage's repair estimate, and its DRC figure is the router's count
after its round 10; its build was ended in round 11. Top placement 43 is
the stage run from the committed scripts on 5 threads. Top tree 29's hold
is at FF on the estimate. Top route 31 is timed by its whole sign-off run,
with hold at FF, and its DRC figure is the sign-off routing check's count
of the router's violations after the flow's 13 rounds.
