==================================================
Top placements 29 to 32: far lines in the channels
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

Not checked
===========

None of these placements was routed. The cause of the doubled cell count at
x = 40 to 80 um is read from cell names and not from the placer's timing
weights. The band height, the register places and the channel repeater
spacing were not varied.
