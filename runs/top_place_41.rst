=============================================================
Top placement 41 to top route 29: band order held by the flow
=============================================================

Cause
=====

Top placement 40 (the mended RTL of commit e043e06) left the band's order to
the placer, which reversed the plan's order at the keep-out: slot 2's half
register stood east of it (mean x 154.5 um) and the east return register
west of it (127.2 um), and the register port and core reset synchronizer
went to the band's east edge (x about 204 um). Its trial global route left
5,818 overflow around the keep-out, the route stage needed 45 extra global
route rounds, and top route 28 kept 17,368 router violations after 7
rounds, 16,768 of them at and beside the keep-out. The setup miss of top
route 28 (-11.2 ps) ran from the core reset synchronizer at the east edge to
``req_ready`` on the west edge.

The floorplan check now judges the places of those groups. On top
placement 40's database it fails all four new items:

.. code-block:: text

   FAIL  column half registers    slot 0 51 of 599 away, mean x 34.3, slot 1 160 of 599 away, mean x 92.2,
                                  slot 2 441 of 599 away, mean x 155.3, slot 3 15 of 599 away, mean x 190.2
   FAIL  column return registers  column 0 320 of 514 away, mean x 80.6, column 1 462 of 514 away, mean x 127.9
   FAIL  register port            257 of 259 away, mean x 203.9 (channel 110.4)
   FAIL  core reset synchronizer  4 of 4 away, mean x 205.6

Fix
===

``flow/tcl/band_order.tcl`` runs after the first global placement. It finds
each group by name, spreads its cells over the width of its area in their
order from west to east, legalizes the band and fixes the groups for the
timing-driven placement. The areas follow the plan (specification, section
6.3). The first two forms of the script failed:

- Moved to the nearest point of their areas and fixed while they overlapped,
  the groups made the timing-driven placement diverge: its wire length grew
  from 1.2e6 to 9e6 um at iteration 2,300 and its overflow stayed near 0.7.
  The run was stopped.
- Moved to the nearest point and legalized before being fixed, the groups
  stood in dense strips along their areas' edges, and the trial global route
  left 17,232 overflow along them.

Trials
======

Each trial is the placement stage on the same scan database, judged by its
trial global route (three rounds at the placement's 25% layer reserve).
Setup is after the stage's repair on estimated wires.

====================================================  =======  ========  ========
Trial                                                 Threads  Overflow  Setup
====================================================  =======  ========  ========
top placement 40, nothing held                        14       5,818     +72.6 ps
nearest point, plan areas (east return register       14       17,232    +97.3 ps
within 24 um east of the keep-out, west one within
12 um of its boundary)
spread, plan areas                                    5        16,432    +68.7 ps
spread, west return within 24 um, east return from    5        4,040     +54.2 ps
the keep-out to slot 3's east edge
spread, return registers free                         5        16,421    +72.4 ps
spread, west return within 12 um, east return to      7        15,790    +74.9 ps
slot 3's east edge
as above, half registers of slots 0, 1 and 3 free     7        6,192     +86.0 ps
band beside the keep-out blocked in placement         7        stopped   --
band beside the keep-out blocked in the floorplan,    7        16,189    +2.5 ps
areas of the 4,040 trial
as above, areas of the 6,192 trial                    7        13,651    -44.7 ps
====================================================  =======  ========  ========

The overflow of every trial stands between x = 130 and 170 um, over the
whole band height, where the slot 3 fan-out bundle, the return lines of
slices 4 and 5 and the east return register's outputs pass the keep-out. A
cut at x = 150 um is crossed by 2,559 nets in the 4,040 trial and by 2,807
in the 15,790 trial, against about 2,900 horizontal tracks there at the
placement's reserve, so small differences in where the placer puts the rest
of the band move the overflow by a factor of four. Emptying the band above
and below the keep-out did not help: the cells moved away from their nets
and setup fell by 50 to 120 ps. The blocked strips without split rows
stopped the detailed placement (DPL-0033, 96 cells off the rows).

The flow takes the areas of the 4,040 trial. Since the result moves with the
thread count, the placement stage runs on 5 threads (``TOP_PLACE_THREADS``).
The stage run again from the committed scripts on 5 threads repeated the
trial exactly (+54.2 ps, 4,040 overflow, 46,223 cells). Top placement 41 is
that database. The floorplan check passes it with 47 items:

.. code-block:: text

   PASS  column half registers    2396 cells in their slots
   PASS  column return registers  1028 cells at their slot boundaries
   PASS  register port            0 of 259 away, mean x 110.2 (channel 110.4)
   PASS  core reset synchronizer  0 of 4 away, mean x 6.1

Top tree 27
===========

The slice clock spine now has a BUFx12 halfway between each two slot
buffers, because as one 190 um net it kept 119.3 ps after sizing (top tree
26). With the register port under the centre channel, the ``clk_csr`` wire
no longer runs 95 um along the band to it. The tree stage's clock sizing
found no net over its 55 ps threshold:

.. code-block:: text

   clock transition: limit 55.0 ps, 1008 clock nets, 0 drivers sized in 0 rounds, 0 nets still over, 0.5 s
   clock transition: worst clock pin 52.4 ps at clkbuf_leaf_18_u_ret_path.u_realign.beat_clk/A

Top tree 26 had sized 24 drivers and left 20 nets over, up to 185.5 ps. The
stage's repair inserted 4,116 hold buffers and ended at +10.7 ps setup at SS
and +9.2 ps hold at FF on the estimate (top tree 26: +23.0 ps and +4.0 ps).

Top route 29
============

The route stage's global route ended without overflow after two extra
rounds (34.52% usage), where top route 28's needed 45. Its repair found
2,758 slews on the fitted wire values (top route 28: 1,361) and inserted
4,877 buffers, took setup from -98.8 to +10.3 ps with 40 more buffers and
86 threshold-voltage swaps, and inserted 87 hold buffers (+10.0 ps). The
clock sizing left 15 nets over 55 ps on the global route's wires, the worst
88.3 ps at a leaf buffer of the merge register's gated clock.

The detailed route runs the flow's 13 rounds. Its counts against the
earlier tops are listed below.

============  ==============  ==============  ==============
Round         Top route 25    Top route 28    Top route 29
============  ==============  ==============  ==============
first         48,052          68,006          64,554
1             27,684          39,885          37,553
2             27,064          39,550          38,325
3             10,025          23,540          20,070
4             6,963           20,043          16,083
5                             18,350          13,581
6                             17,368          12,100
7                                             11,116
8                                             10,081
9                                             8,853
10                                            6,626
11                                            5,283
12            1,158
============  ==============  ==============  ==============

The markers have left the keep-out. After round 6, 12,100 of them stood as
below, 10,975 between x = 40 and 90 um, around the west column return
register's area and the merge register (mean x 78.6 um) and the table
(mean x 80.8 um), which the placer put beside it. Only 854 stood between
x = 120 and 180 um.

.. code-block:: text

   x (um)      30    40     50     60     70    80   90  120  130  140  160  170
   markers     91   676  2,474  1,680  5,662   483  180  456   69    1  308   20

The build was ended during round 12 (the log's last line: ``Completing 50%
with 5107 violations``), so top route 29 has no routed database and no
sign-off run. The router's report after round 11 lists 4,628 markers, 2,720
of them between x = 70 and 80 um (most at y = 210 to 230 um), where the table
stood at its densest (``runs/top_place_42.rst``).
