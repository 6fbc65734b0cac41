=====================================================================
Top placements 44 and 45 to top routes 32 and 33: held groups spread
=====================================================================

Cause
=====

Top route 31 left its last router violations, and with them its DRC
markers, LVS shorts and short-edge gaps, in three places of the band
(``runs/top_place_43.rst``). In each, held flip-flops stood piled at one
height. The band order spread each group over its area's width but kept
the placer's y, so groups whose areas overlap stacked up where the placer
had put them: 725 scan flip-flops of the west return, merge and realign
registers stood in 20 x 33 um at x = 30 to 50 um above slice 1's pin edge,
and the table's flip-flops and read multiplexers filled the scheduler's
east end under the register port's area. Signal pins per um2 of cell
row, in 5 um bins of the band, measured on the databases:

=================================  ========  ===========  ===========
Database                           Peak      Bins over    Bins over
                                             14 pins/um2  16 pins/um2
=================================  ========  ===========  ===========
top placement 43                   23.7      82           34
top route 31, route stage          24.6      142          66
=================================  ========  ===========  ===========

Top placement 44 (commit d96122c)
=================================

``hold_in_area`` spreads a group in columns over its area's width and
height, the columns in the group's order by x and each column in its order
by y, and a column under an excluded box ends below it. The scheduler's
columns end below the register port's area. The west return register takes
the east half of its 24 um reach (x = 56.2 to 80.2 um), the merge register
the west half, and realign and output run from the band's west end to the
merge area, so the three west groups no longer overlap. The floorplan
check passes on the placement. A trial with the scheduler over the port's
area (trial A) was run beside it. Both on 5 threads:

====================  =========  =========  =========  ========  ==========  =========
Placement             Peak       Bins over  Setup      Trial     Wire        Cells
                      pins/um2   16         after      overflow  length
                                          repair               (um)
====================  =========  =========  =========  ========  ==========  =========
top placement 43      23.7       34         +33.7 ps   981       1,437,986   46,976
trial A               19.6       13         -18.4 ps   5,067     1,568,202   47,578
top placement 44      17.0       3          -72.1 ps   2,829     1,529,171   49,132
====================  =========  =========  =========  ========  ==========  =========

The setup miss at placement runs from the request length register to the
credit fit registers. The tree stage inserted 3,848 hold buffers (top tree
29: 3,558) and ended at -2.1 ps setup. The route stage's global route
ended without overflow (35.96% usage, against 33.53%), its repair found
2,374 slews and inserted 4,296 buffers, and took setup from -179.7 to
+10.5 ps. Three clock nets stayed over 55 ps, the worst 66.3 ps at slot
3's half-register clock gate. On the route stage's database the band has
35 bins over 16 pins per um2 (top route 31: 66), and peaks at 19.3.

Top route 32
============

The detailed route ran the flow's 13 rounds on 14 threads, top route 33
(section below) included for comparison:

============  ==============  ==============  ==============
Round         Top route 31    Top route 32    Top route 33
============  ==============  ==============  ==============
first         53,023          68,380          62,546
1             27,810          43,455          34,781
2             27,261          46,845          35,840
3             14,232          23,240          14,075
4             11,367          17,465          9,155
5             9,718           14,417          7,485
6             8,594           12,819          6,368
7             7,692           11,530          5,584
8             6,702           10,231          4,423
9             5,905           8,796           3,842
10            4,156           6,145           2,519
11            2,930           4,925           1,879
12            2,161           4,230           1,552
============  ==============  ==============  ==============

The repair round swapped 83 cells to a faster threshold voltage and
ended at +5.1 ps setup at SS and +3.0 ps hold at FF on the extracted
wires. Top route 32 was taken to its GDS by ``make top-final``, and no
sign-off or own check was run on it.

The three places of top route 31 are not among its densest bins from the third round on. The
markers moved to one strip, x = 60 to 80 um over the whole band height,
which held 6,700 of the 10,231 markers after round 8:

.. code-block:: text

   x   60-70   y  209-220  1614
   x   60-70   y  198-209  1368
   x   60-70   y  176-187  1346
   x   60-70   y  220-231  1093
   x   60-70   y  187-198  892
   x   70-80   y  220-231  502

The cells there are no denser than in top route 31 (61% against 59% of
the rows at the route stage, 11.7 against 11.5 signal pins per um2). The
strip is where the west return register's new area begins, east of the
slot boundary at x = 56.2 um. All 1,024 return lines of slot 0's two
slices and the 512 lines from the return register to the merge register
now cross the band under the channel between slots 0 and 1, next to the
fan-out bundle and the far files' write lines that come down that channel.
In top route 31 the return register's area straddled the boundary, and
half of those lines ended west of it. Each column of a group also stood at
one x, so the flip-flops of a column (about 100 over the band's height)
put their pins on the same vertical tracks, although such columns stand
along the whole band and the strip is the only place that failed.

Top placement 45
================

The west return register takes its whole reach again (x = 32.2 to
80.2 um), shared with the merge register on its west half, so that slot
0's return lines end on both sides of the boundary as in top route 31, and
each cell is stepped across its column's width by the golden ratio, so
that no two cells of a column share an x. A placement with the whole reach
but without the step (trial C) was run first and stopped after its
placement:

====================  =========  =========  =========  ========  ==========  =========
Placement             Peak       Bins over  Setup      Trial     Wire        Cells
                      pins/um2   16         after      overflow  length
                                          repair               (um)
====================  =========  =========  =========  ========  ==========  =========
trial C               16.6       2          +64.3 ps   3,066     1,516,677   46,524
top placement 45      17.7       9          +81.6 ps   910       1,502,790   48,105
====================  =========  =========  =========  ========  ==========  =========

The placement is built from commit f5f25f5's scripts stage by stage with
the commands that make runs, from a copy of the scripts whose
``band_order.tcl`` differs from that commit only in comments. The tree
stage inserted 4,041 hold buffers and ended at +17.3 ps setup at SS and
+9.4 ps hold at FF. The route stage's global route ended without overflow
(35.50% usage), its repair found 2,453 slews and inserted 4,434 buffers,
took setup from -123.9 to +12.4 ps and inserted 42 hold buffers. Three
clock nets stayed over 55 ps.

Top route 33
============

The detailed route ran the flow's 13 rounds on 14 threads in 1 h 36 min
(table above) and ends with 1,552 violations, against 2,161 for top route
31 and 1,174 for top route 25. Its rounds from the fourth on stay below
top route 31's. The last report gathers them in two places:

.. code-block:: text

   markers 1552
   x    0-10   y  231-242  459
   x    0-10   y  220-231  227
   x   60-70   y  198-209  206
   x   60-70   y  176-187  107
   x   60-70   y  187-198  94

The first is the band's west end, where the realign and output registers
now stand in 31 um instead of 44 um beside the request registers and the
hold buffers of the stream inputs. The second is the strip at the slot
boundary that top route 32 left, at a fifth of its count.

Sign-off run
============

``make top-final``, ``make signoff-top``, ``make handoff-top`` and the
project's checks of the top ran on top route 33 in ``build/``. The repair
round swapped 34 cells. The sign-off command ends as follows:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  lvs          6 of 7 items passed
         fail shorts: 155 shorts: VDD to _03850_ to _05427_ to _09298_, ...
   OPEN  routing      4 of 38 items passed
   OPEN  drc          3 of 14 items passed
   OPEN  record       14 of 18 items passed
   SIGNOFF OPEN suricate_cpl (not signed off): 25 passed; open: routing, drc, lvs, electrical, record

====================================  ================  ================  ================
Check                                 Top route 25      Top route 31      Top route 33
====================================  ================  ================  ================
setup at SS, sign-off                 -4.7 ps           +5.7 ps           +5.1 ps
hold at FF, sign-off                  +0.7 ps           +4.6 ps           +2.6 ps
router violations                     1,174             2,161             1,552
DRC beyond a stock block's            139 in 12 rules   257 in 8 rules    156 in 11 rules
LVS                                   130 shorts        196 shorts        155 shorts
data transition at SS (90 ps)         1,294 over        494 over          888 over
flat setup at SS                      --                +2.8 ps           -21.5 ps
flat hold at FF                       +0.7 ps           -1.6 ps           -0.1 ps
top trunk share on M6 and M7          88.3%             86.2%             88.4%
clock pins at SS (60 ps)              not measured      6 over            2 over
short-edge spacing, whole die         not run           349 markers       311 markers
====================================  ================  ================  ================

The scan shift (25 chains), the SLVT share (3.5% of 58,757 cells) and the
routed floorplan check (54 items) pass. The hand-off checks of the
Liberty models find 54 (SS) and 64 (TT) of 4,080 arcs outside their bar;
the FF check was stopped before it ended. The router count, DRC, LVS,
trunk share, clock transition and short-edge figures are better than top
route 31's, and the router count, LVS and flat hold are still worse than
top route 25's. The flat setup and the data transition are worse than top
route 31's, their worst paths at the band's west end.
