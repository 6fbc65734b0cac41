==================================================
Top placements 29 to 33: far lines in the channels
==================================================

Cause
=====

Amendment A of floorplan revision 2 puts the write pins of each slice's far
register files on its long edges, 89 to 155 um from the band, so 2,304 top
nets leave the band along the channels between the slices. The top flow
widens the centre channel to 11.988 um (plan review row 49), gives every
channel rows for repeaters 20 um from the band onwards, and puts a BUFx4
about every 45 um on each far line, from its pin towards the band. Both
placements ran on branch farpins at 7 threads, on the early views of slice
route 22's placement.

Top placement 29
================

Top placement 29 (commit 563f63e) built the die at 220.644 x 410.4 um
(90,552 um2) with an 81 um band:

.. code-block:: text

   far files' write lines: 2304 pins, 5280 BUFx4 in the channels
   far lines held from repair: 5280
   worst slack max 116.0
   worst slack min 9.8
   cells 43119, SLVT 1313 (3.0%), cell area 6648 um2, band rows 18128 um2, band utilization 36.7%

Its trial global route of three rounds left 15,371 overflow, against 1,294
for top placement 28, and a full global route at the route stage's 5%
reserve (outside the flow) left 659 after 50 rounds in 18 minutes, where
top placement 28's had ended clean in 25 s:

.. code-block:: text

   M2             1180720        263957           22.36%             7 /  0 / 62
   M4             1125137        311940           27.72%             8 /  0 / 88
   M6              756301        162249           21.45%             3 /  1 / 276
   M7              878128        158538           18.05%             1 /  4 / 227
   Total          6524009       2111062           32.36%            19 /  9 / 659

The trial's overflow stood in the band between x = 40 and 80 um, around
the channel between slots 0 and 1, and 13,949 of the 15,371 was
horizontal. The nets in
its congested cells were mostly repair buffers' nets, the slices' return
data, synthesized logic and the write fan-out bus, not the far lines
themselves. The band's cells in that span nearly doubled:

=====================================  =================  =================
Cells in the band, x = 40 to 80 um     Top placement 28   Top placement 29
=====================================  =================  =================
all                                    8,411              13,883
far lines' registers and buffers       --                 1,681
repair buffers                         2,634              2,658
synthesized gates                      4,173              6,492
outstanding-read table                 884                1,237
=====================================  =================  =================

Each far line's band segment, from its column-half register at mid-band to
the lowest channel repeaters about 60 um up and down, took about three
cells (6,760 over all channels).

Top placement 30
================

Top placement 30 gave each far line's root net a BUFx12f at its driver.
The timing-driven placement had already split the nets, so 2,304 BUFx12f
were added rather than 1,152, the band's cell area rose from 6,648 to
7,253 um2, and the trial route's overflow rose to 22,408. The change was
taken out again.

Top placements 31 and 32
========================

The placement's target density was 0.65. Top placements 31 and 32 (commit
a512b00's flow with the density changed, 6 threads, outside the flow) took
0.55 and 0.60, so that the band's west half spreads east, where it was
empty. The full global route then ended clean:

=============  =======  ========  ============  =======================
Top placement  Density  WNS (ps)  Trial         Full global route
                                  overflow
=============  =======  ========  ============  =======================
29             0.65     +116.0    15,371        659 after 50 rounds
32             0.60     +115.9    10,723        0, 3 minutes
31             0.55     +104.6    6,217         0, 75 s
=============  =======  ========  ============  =======================

The flow takes 0.55 (commit b397b94).

Top trees 21 to 24 and top route 24
===================================

Top tree 21 (commit b397b94, 14 threads, on slice route 24's views) built
the tree on top placement 31 and repaired hold at FF and SS. The slices'
inputs take their earliest arrival as 80 ps, so the band carries their
hold buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 5148 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5003 hold buffers.

Setup stayed at +31.6 ps on ``clk_core`` after the repair. The route
stage's first global route (top route 23) then left 363 overflow, on M6
(188) and M7 (162), all in the band's lower edge at x = 60 to 80 um,
beside the channel between slots 0 and 1, and the stage stopped there
(GRT-0116).

The band was then raised to 324 rows (87.48 um), the most that keeps the
die within 92,000 um2 (220.644 x 416.88 um, 91,982 um2). Top placement 33 on
it is at +105.1 ps with 5,463 trial overflow. Its tree stage stopped twice
with a segmentation fault in repair_design:

.. code-block:: text

   2# odb::dbITerm::getInst() const
   3# sta::Network::isTopLevelPort(sta::Pin const*) const
   4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
   5# rsz::RepairDesign::repairDriver(...)

The scan reorder had deleted 85 buffers that it left without a load, by odb
in top tree 22 and through the timer's network in top tree 23; top tree 21
had deleted 3. A trial without the deletion ran through (4,666 hold
buffers). The top now deletes them at the end of its tree stage, after the
last repair (top tree 24), and the slice at once, as before, which gives
the same slice tree database.

Top tree 24 (commit dfb0552's flow) deleted the 86 idle buffers at its end
and ran through: 4,666 hold buffers, setup +29.7 ps at SS and hold +4.1 ps
at SS after its repair, on the placement estimate. The clock reaches the
slices' clock pins at 154.1 ps and the band's latest flip-flop at 418.4 ps
at SS. Its route stage (top route 24) routed globally without overflow
after ten extra rounds (7 minutes 40 s), and its repair on the routed wires
inserted 497 buffers for 340 slews and 32 hold buffers, sized up 252 slice
input drivers, and took setup from -41.5 ps to +14.3 ps:

.. code-block:: text

   Total          6780447       2168878           31.99%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 497 buffers in 327 nets.
   [INFO RSZ-0032] Inserted 32 hold buffers.

Its detailed route (14 threads, capped at 12 rounds) started at 111,402
violations after its first round, against 39,602 to 44,488 for the routes
of revision 1, 91,667 after its second and 95,238 after its third, when it
was stopped as not converging:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   9073    811   6574    220   7136    368   3796    205   3169    298   2071
   eolKeepOut           0  10552      0   8260      0  13685      0   6522      0   3230      0    927

Of the 46,748 markers in its first round report, 46,010 stand in the band,
and about 31,000 between x = 40 and 60 um, where the far lines of the two
stacks that face the channel between slots 0 and 1 cross the band among the
west slots' return and write logic. The same cut beside the channel between
slots 2 and 3, in the sparser east half, holds about 500. The global
route's congestion report showed this spot first (top placement 29 and top
route 23).

Not checked
===========

None of these placements was routed. The cause of the doubled cell count at
x = 40 to 80 um is read from cell names and not from the placer's timing
weights. The band height, the register places and the channel repeater
spacing were not varied.
