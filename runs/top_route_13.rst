=====================================================
Top, band edge rows and stream pin groups
=====================================================

Rebuild
=======

Both levels were built again from a clean build folder with ``make`` at
commit 387b2c3, at 8 threads. The slice came out as slice route 5 did:
placement WNS +61.1 ps, one router violation left after 24 rounds, setup
+10.6 ps and hold +4.5 ps at FF after extraction. Its whole ``signoff
run`` ended in SIGNOFF OPEN with the same three open checks (routing,
electrical, ir) and wrote the same figures to ``runs/signoff.csv``.

The first attempt stopped in the slice's synthesis:

::

   File "/opt/orfs/flow/scripts/mem_dump.py", line 112, in <module>
   json.decoder.JSONDecodeError: Expecting value: line 1 column 1 (char 0)
   make[1]: *** [Makefile:279: .../1_2_yosys.sdc] Error 2

OpenROAD-flow-scripts builds ``1_2_yosys.v`` and ``1_2_yosys.sdc`` by one
rule with two targets, so under ``make -j`` both ran synthesis at once and
one read the other's half-written ``mem.json``. Its make now runs serially
(``-j1`` in ``flow/flow.mk``), since ``make -j 2 ci`` could meet the same
race.

Top route 13
============

Top route 10 left its violations in two places, beside the stream pins,
which stood one track apart, and in the band's south half under the
slices' pin edge. Top placement 18 took two changes against them. The
band's rows stop four rows (1.08 um) short of each band edge, under a
placement blockage, and the stream pins stand two tracks apart. Placement
WNS was +73.3 ps, with the band at 47.1% of 12,897 um2 of rows. Top tree
13 met setup (+26.5 ps) and hold (+30.0 ps at SS, +8.2 ps at FF) on the
estimate with 4,107 hold buffers. The route stage's global route had no
overflow after 4 extra rounds, and its repair found 1,615 slew violations
and added 2,487 buffers and 142 hold buffers.

The detailed route ran at 14 threads, 6 min 41 s for round 0 (peak
11.2 GB). It fell more slowly than top route 10:

=====  =============  =============
Round  Top route 10   Top route 13
=====  =============  =============
0             48,683         58,702
1             24,581         36,846
2             23,748         36,606
3             10,500         22,824
4              7,276         19,844
5              6,325         18,321
=====  =============  =============

The report after round 3, counted per 10 um bin, puts three quarters of
them in the band's upper west corner (x = 0 to 30 um, y = 220 to 250 um):

::

     x:     0    10    20    30    40    50    60    70    80    90
   240     70  2654  2586     0     0     0     0     0     0    56
   230    240  4417  2425    10     0     1     6    74   278    43
   220    873  2109   385     0   288    27   224   550   870   156
   210     11    31     3    14   412   153  1212   324    86    11

Two tracks apart, the stream pins take the band's whole height, and the
pin placer put the request pins in its two corners (400 of them at y = 220
to 246 um) and the completion pins in the middle. The request register's
inputs need hold delay, because its flip-flops are clocked 58 ps after the
mean register arrival that the port budgets count from (368.3 against
309.8 ps at SS). In the 30 x 26 um corner stood 928 scan flip-flops of the
request and write fan-out registers, 964 HB4xp67 delay cells (631 of them
on ``req_data`` and 84 on ``req_be``) and about 1,500 buffers, below the
upper west slice's pin edge. The run was stopped after round 5.

Top route 14
============

Top placement 19 places the stream pins in three groups: the request,
credit and core reset pins in the band's middle 40 um (y = 190.06 to
230.06 um), and the completion pins at the band's ends, the lower half of
the beat below and the upper half above. The request register, its hold
cells and the write fan-out register then stand at the middle of the west
end, away from the slices' pin edges. After the tree (top tree 14) the
west end reads 91% to 93% per bin at y = 200 to 220 um, and the corners 44%
to 77%.

Placement WNS was +87.8 ps. Top tree 14 met setup (+27.2 ps) and hold
(+28.6 ps at SS, +9.6 ps at FF) on the estimate with 4,048 hold buffers.
