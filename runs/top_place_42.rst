===================================================================
Top placement 42 to top route 30: table, merge and realign held too
===================================================================

Cause
=====

Top route 29 held the column registers, the register port and the core
reset synchronizer in the plan's order, and the router's violations left
the keep-out. They gathered instead between x = 70 and 80 um: the router's
report after round 11 lists 4,628 markers, 2,720 of them in that strip,
most at y = 210 to 230 um. The table, scheduler, merge and realign
registers were still left to the placer. The table stood at its densest
there, over slot 1's half register and the west return register, and the
merge and realign registers were spread from x = 20 to 170 um (route stage
database of top route 29):

.. code-block:: text

   cell area per 10 um of x (um2), top route 29 after its route stage
   x (um)               30   40   50   60   70   80   90  100  110  120
   u_read_sched.u_table 37  107   53   26  117  125   74   33    6   52
   u_ret_path.u_merge   22    9   22   22    2    9   23   12   29    4
   u_ret_path.u_realign 11   18   14   18    2    7   13   15   40   13

The trial global route of top placement 41 had 1,420 of its 4,040 overflow
west of x = 100 um, 864 of it between x = 70 and 80 um, so the trial route
marks the same place as the detailed router.

The floorplan check now judges three more groups. On top placement 41's
database it fails all three:

.. code-block:: text

   FAIL  table and scheduler           scheduler 752 of 2277 away, mean x 81.5
   FAIL  realign and output registers  realign and output 422 of 1292 away, mean x 48.8
   FAIL  merge register                merge 318 of 514 away, mean x 79.3

Trials
======

Each trial is the placement stage on the same scan database as top
placement 41's, with the groups added to ``flow/tcl/band_order.tcl``,
judged by its trial global route. Setup is after the stage's repair on
estimated wires. The overflow is split at x = 100 um.

====================================================  =======  ========  ======  =======  ========
Groups held besides those of top placement 41         Threads  Overflow  West    East     Setup
====================================================  =======  ========  ======  =======  ========
none (top placement 41)                               5        4,040     1,420   2,620    +54.2 ps
table within 20 um of the centre channel              5        23,207    443     22,764   -46.2 ps
as above, realign and output at the west end, merge   5        12,779    624     12,155   +23.6 ps
with the west return register
table within 20 um of the channel, realign and        5        18,597    671     17,926   -19.6 ps
output at the west end
table from 50 um west of the channel to the           5        818       505     313      +90.7 ps
keep-out, realign, output and merge as above
the same                                              4        818       505     313      +90.7 ps
table from 35 um west of the channel                  5        4,436     815     3,621    +25.5 ps
table from 55 um west of the channel                  5        894       630     264      +87.3 ps
table from 50 um west of the channel, nothing else    5        1,405     262     1,143    +55.7 ps
====================================================  =======  ========  ======  =======  ========

The table has 2,277 cells, the largest group in the band. Held within
20 um of the channel it shared x = 116 to 130 um with slot 2's half
register and the register port, and the passage west of the keep-out
overflowed. Spread from 50 or 55 um west of the channel to the keep-out,
it stands at about a third of the density it had at x = 70 to 90 um, and
both regions of the trial route improve. Unlike top placement 41's trials,
the result did not move with the thread count (4 and 5 gave the same
database figures).

Fix
===

The flow holds the table, scheduler and credit counters from 50 um west of
the centre channel's middle to the keep-out's placement blockage (x = 60.4
to 129.9 um), the realign and output registers within 44 um of the band's
west end, and the merge register in the west return register's area
(specification, section 6.3). The stage run from the committed scripts
repeated the trial (818 overflow, +90.7 ps, 46,825 cells, cell area
7,009 um2). The floorplan check passes it:

.. code-block:: text

   PASS  table and scheduler           scheduler 0 of 2277 away, mean x 95.2
   PASS  realign and output registers  realign and output 0 of 1292 away, mean x 23.0
   PASS  merge register                merge 0 of 514 away, mean x 56.1

Top tree 28
===========

The tree stage's clock sizing found no net over 55 ps (worst clock pin
51.3 ps). The stage's repair inserted 3,541 hold buffers (top tree 27:
4,116) and ended at +32.1 ps setup at SS and +9.2 ps hold at FF on the
estimate.

Top route 30
============

The route stage's global route ended without overflow after four extra
rounds (33.62% usage). Its repair found 2,305 slews on the fitted wire
values (top route 29: 2,758) and inserted 4,120 buffers, took setup from
-87.8 to +10.1 ps with 8 more buffers and 78 cells sized or swapped, and
inserted 52 hold buffers (+10.0 ps). The clock sizing left 2 nets over
55 ps on the global route's wires, the worst 64.2 ps at the east return
register's clock gate (top route 29: 15 nets, 88.3 ps).

The detailed route runs the flow's 13 rounds. Its counts against the
earlier tops are listed below.

============  ==============  ==============  ==============
Round         Top route 25    Top route 29    Top route 30
============  ==============  ==============  ==============
first         48,052          64,554          62,267
1             27,684          37,553          36,423
2             27,064          38,325          37,421
3             10,025          20,070          23,292
4             6,963           16,083          20,516
5                             13,581          18,502
6                             12,100          17,107
7                             11,116          15,956
8                             10,081          14,762
9                             8,853           13,840
10                            6,626           10,415
11                            5,283
12            1,158
============  ==============  ==============  ==============

Top route 30's build was ended in round 11 (its log's last line is
``Completing 20% with 10415 violations``), so it has no routed database,
no repair round and no sign-off run.

Although the trial overflow fell from 4,040 to 818, the router does worse
than on top placement 41 from round 3 on. After round 3 its markers stand
at x = 30 to 70 um and 90 to 120 um, and they follow the cells' density
after the route stage's repair, not the trial route's overflow. Per 10 um
by 11 um bin of the band, the 22,958 markers of round 3's report inside
the band fall as below against the bin's utilization, 93% of them in the
52 bins above 60%.

=================  ======  =======  ===============  ===================
Utilization        Bins    Markers  Markers a bin    Markers, worst bin
=================  ======  =======  ===============  ===================
below 40%          97      501      5                198
40% to 60%         21      1,014    48               339
60% to 70%         22      5,253    239              1,706
70% to 80%         22      8,528    388              2,122
80% and above      8       7,662    958              2,527
=================  ======  =======  ===============  ===================

The densest bins are at x = 110 to 130 um, where the table's area
overlapped slot 2's half register (13.6 um wide) and the register port.
From placement to the route stage the number of bins above 60% grew from
28 to 52 (top placement 41 to top route 29: 16 to 58), since the tree's
3,541 hold buffers and the route stage's 4,120 repair buffers are placed
beside their nets. About 1,970 um2 of the band's 7,600 um2 are repeaters
of long wires.

=========================================  ====  =========  =========  =========  ========
Placement                                  Peak  Bins over  Bins over  Trial      Setup
                                                 60%        70%        overflow
=========================================  ====  =========  =========  =========  ========
top placement 41                           79%   16         2          4,040      +54.2 ps
top placement 42                           84%   28         10         818        +90.7 ps
trial: table area ending at slot 2's west  74%   30         4          1,020      +112.3 ps
edge (x = 116.4 um)
=========================================  ====  =========  =========  =========  ========

Placement 41's trials that held the return registers in narrower areas or
not at all had peaks of 69% to 72% and 5 to 7 bins over 60%, with trial
overflow of 15,790 to 16,432 beside the keep-out. Top route 29 showed that
the router clears the keep-out's wires where the cells are sparse, so the
trial overflow at the placement's 25% reserve did not judge these
placements, and the flow's choice of top placement 41 and 42 by it was
not sound. The utilization of the band after the route stage is the
measure that the router's counts follow.
