==============================================================
Top placement 43 to top route 31: table held west of slot 2
==============================================================

Cause
=====

Top route 30's detailed router kept its markers where the band's cells
exceeded 60% after the route stage's repair, and its densest bins (up to
92%) stood at x = 110 to 130 um, where the table's area reached over slot
2's 13.6 um half-register area to the keep-out (``runs/top_place_42.rst``).

Fix
===

The table, scheduler and credit counters are held from 50 um west of the
centre channel's middle to slot 2's west edge (x = 60.4 to 116.4 um,
commit 2a09afb). The floorplan check's item now ends at that edge plus the
slot tolerance (commit 8c4b5c3). It fails on top placement 42 and passes on
a placement trial of the committed configuration:

.. code-block:: text

   top placement 42
   FAIL  table and scheduler    scheduler 299 of 2277 away, mean x 95.2
   placement trial, table area ending at x = 116.35 um
   PASS  table and scheduler    scheduler 0 of 2277 away, mean x 88.3

Top placement 43 and top tree 29
================================

The stage run from the committed scripts on 5 threads is not the trial's
database: the trial had held the table twice, first up to the keep-out,
and the second spreading keeps a slightly different order of cells of
unequal width. The band's utilization per 10 x 11 um bin (cells less taps,
fill and decap) is measured on each database.

=====================================  ====  =========  =========  ========  ========
Database                               Peak  Bins over  Bins over  Trial     Setup
                                             60%        70%        overflow
=====================================  ====  =========  =========  ========  ========
top placement 42                       84%   28         10         818       +90.7 ps
trial, table ending at slot 2          74%   30         4          1,020     +112.3 ps
top placement 43                       74%   28         4          981       +33.7 ps
=====================================  ====  =========  =========  ========  ========

Top placement 43 has 46,976 cells and 7,037 um2 of cell area. Its tree
stage found no clock net over 55 ps (worst clock pin 51.4 ps), inserted
3,558 hold buffers and ended at +12.0 ps setup at SS and +8.8 ps hold at FF on the
estimate.

Top route 31
============

The route stage's global route ended without overflow after two extra
rounds (33.53% usage). The repair found 2,514 slews and inserted 4,542
buffers, took setup from -82.4 to +10.5 ps with 6 more buffers and 56
cells sized or swapped, and inserted 75 hold buffers (+10.0 ps). Two clock
nets stayed over 55 ps, the worst 64.3 ps at the east return register's
clock gate. The growth from placement to the route stage came back in the
same bins as before:

=====================================  ====  =========  =========  =============
Route stage database                   Peak  Bins over  Bins over  Area over 60%
                                             60%        70%        (um2)
=====================================  ====  =========  =========  =============
top route 29 (top placement 41)        90%   58         30         615
top route 31 (top placement 43)        83%   55         31         648
=====================================  ====  =========  =========  =============

After the route stage the band from x = 60 to 130 um stands at 68% to 83%
in its six middle rows, and the east third (x = 160 to 220 um) at 10% to
42%, since nearly all of the band's logic is planned west of the keep-out.

The detailed route ran the flow's 13 rounds on 14 threads in 2 h 39 min
and came down in every round. Against the earlier tops:

============  ==============  ==============  ==============  ==============
Round         Top route 25    Top route 29    Top route 30    Top route 31
============  ==============  ==============  ==============  ==============
first         48,052          64,554          62,267          53,023
1             27,684          37,553          36,423          27,810
2             27,064          38,325          37,421          27,261
3             10,025          20,070          23,292          14,232
4             6,963           16,083          20,516          11,367
5                             13,581          18,502          9,718
6                             12,100          17,107          8,594
7                             11,116          15,956          7,692
8                             10,081          14,762          6,702
9                             8,853           13,840          5,905
10                            6,626           10,415          4,156
11                            5,283                           2,930
12            1,158                                           2,161
============  ==============  ==============  ==============  ==============

The router's last report lists 1,870 markers (931 end-of-line keep-out,
536 shorts, 206 end-of-line spacing, 132 cut spacing, 65 rechecks), 623 on
M2, 552 on M4 and 368 on M3. None stands at the keep-out or east of
x = 130 um, and none outside the band. They gather in three places, each a
few um across, per 10 x 11 um bin of the band:

====================================  =======  ===============================================
Place                                 Markers  Cells there after the route stage
====================================  =======  ===============================================
x = 110 to 120 um, y = 187 to 198 um  573      the table's read multiplexers (AO22 and OAI22
                                               trees whose select nets drive 10 to 13 loads),
                                               at the east end of the table's area, 76%
x = 30 to 50 um, y = 165 to 198 um    588      the west return, merge and realign registers,
                                               whose held areas overlap from x = 32.2 to
                                               45.1 um (721 scan flip-flops), 67%
x = 90 to 100 um, y = 231 to 242 um   294      majority and adder cells at the west end of
                                               the register port's area, 67%
====================================  =======  ===============================================

The repair round on the extracted wires then swapped 45 cells to a faster
threshold voltage, which took setup at SS from -19.0 to +5.7 ps.

Sign-off run
============

``make -k signoff-top handoff`` went on through the final stage, the views
and the whole ``signoff run``, which ends as follows:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 494 pins over; worst place38051/A 0.1491 ns (at most 0.09)
   FAIL  slack        36 of 39 items passed
         fail pending/output_setup/func/SS: nothing fails under the pending row ...: remove the row
   OPEN  lvs          6 of 7 items passed
         fail shorts: 196 shorts: VDD to _00052_ to _01629_ to _01676_, VSS to _00280_ ...
   OPEN  routing      4 of 40 items passed
   FAIL  clocks       16 of 19 items passed
         fail pending/slew/func/TT: nothing fails under the pending row ...: remove the row
   OPEN  drc          3 of 11 items passed
   SIGNOFF FAIL suricate_cpl (not signed off): 23 passed; failed: slack, clocks;
         open: routing, drc, lvs, electrical, record

The slack and clocks checks fail only on pending rows of top route 28 whose
misses are gone, and those rows are removed. The project's own checks ran
on the same databases: the scan shift (25 chains of the top, 2 of the
slice), the four-state reset run, the slice reset edge, the SLVT share
(3.9% of 57,149 cells) and the routed floorplan check (54 items) pass, and
the trunk share, the clock transition at SS and the flat hold at FF fail. Against top route 25, the previous RTL's top, and
top route 28, the first top of the mended RTL:

=======================================  ================  ================  ================
Check                                    Top route 25      Top route 28      Top route 31
=======================================  ================  ================  ================
setup at SS, extracted                   -4.7 ps           -11.2 ps          +5.7 ps
hold at FF, extracted                    +0.7 ps           -9.2 ps           +4.6 ps
flat hold at FF across both levels       +0.7 ps           -18.2 ps          -1.6 ps
flat clock skew at SS (100 ps)           84.7 ps           110.3 ps          81.6 ps
clock pins at TT (60 ps)                 within 51.5 ps    112 over          within 41.5 ps
skew at port registers, SS               passes            52.7 ps           29.0 ps
router violations                        1,174             17,368            2,098
DRC beyond a stock block's               139 in 12 rules   2,122 in 15       257 in 8 rules
LVS                                      130 shorts        381 shorts        196 shorts
signal shapes in the keep-out            15                40                0
data transition at SS (90 ps)            1,294 over,       1,058 over,       494 over,
                                         169.0 ps          367.9 ps          149.1 ps
clock pins at SS (60 ps)                 not measured      204 over          6 over, 73.3 ps
top trunk share on M6 and M7 (95%)       88.3%             90.0%             86.2%
IR drop, VDD and VSS (2%)                not measured      0.93%, 0.77%      0.64%, 0.77%
=======================================  ================  ================  ================

The router's violations, the DRC markers and the LVS shorts stand mostly
in the three places listed above (their first entries are there), and none
of the LVS shorts joins VDD to VSS. The top is therefore still worse than top route 25 on the router's
count, the DRC markers, the LVS shorts and the flat hold at FF (by
2.3 ps, on 5 paths from the slices' return registers into the west return
register), and on the trunk share.
