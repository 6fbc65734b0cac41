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

Its route stage's global route had no overflow after 2 extra rounds
(3 min 10 s at 14 threads). The repair on the global route's parasitics
found 1,788 slew violations and added 2,825 buffers, and 116 hold buffers;
legalization moved a cell by 15.8 um at most. After that repair the band
reads 56% on average, and 91% to 99% per bin at the band's edges under
the centre channel (x = 90 to 110 um).

The detailed route at 14 threads fell faster than top route 10's in its
first rounds and then slowed, with rounds of 3 to 9 minutes:

=====  =============  =============  =============
Round  Top route 10   Top route 13   Top route 14
=====  =============  =============  =============
0             48,683         58,702         39,602
1             24,581         36,846         15,334
2             23,748         36,606         14,656
3             10,500         22,824          4,593
4              7,276         19,844          2,855
5              6,325         18,321          2,236
6              5,506             --          1,930
7              5,084             --          1,783
8              4,452             --          1,572
9              3,980             --          1,566
=====  =============  =============  =============

The report after round 9 (1,566; shorts 554, end-of-line keep-out 550)
has no violation left at the west end. They stand in two places:

::

     x:    90   100   110   120   130   140
   240    379    19     2     0     2     0
   230     70   265     0     0     0     0
   220      0     0   211   148   104    10
   190      0     0    63    49   143    13

The first is the foot of the centre channel on the band's upper edge,
where the register port and scan nets come down the channel and the
repair buffers stand at 95% to 99% per bin. The second is the band beside
the keep-out's north and south edges (y = 225.06 and 195.06 um), where the
nets that cross the keep-out on M6 and M7 come down to the band; 231 of
the violations are on M7. Round 9 took 8 min 56 s, and at 1% to 12% fewer
a round the 64-round run would not have ended in the time left, so it was
stopped in round 10.

Top route 15
============

The flow's detailed route was run again on top route 14's global route
(``make top-route TOP_ROUTE_ITERATIONS=10 THREADS=14``), so that the top
has a routed database, however dirty, to carry through extraction, GDS and
sign-off. It repeated top route 14's counts round for round and ended after
round 10 (rounds 0 to 10) with 1,286 violations in 68 minutes. ``make
top-final`` then wrote the final database, netlist, SPEF and GDS.

The routed top holds 46,600 standard cells (7,191 um2, 6.7% SLVT; fill,
decap and taps left out), so the design holds about 153,700 with the eight
slices of 13,391.

The figures below are from ``top_final.tcl``, the project's own checks and
the whole ``signoff run`` of the top, all on that database with its router
violations left.

=====================================  ==========================================
Figure                                 Top route 15
=====================================  ==========================================
Setup, func, SS                        -29.2 ps, 4 endpoints, TNS -65.4 ps
Hold, SS / FF                          +16.6 ps / -0.05 ps (one endpoint)
Slew over 90 ps, SS / TT / FF          5,119 / 2,454 / 1,576 pins
Worst slew                             486 ps at ``csr_rdata[6]``
Clock slew over 60 ps                  86 of 9,430 pins at TT (100.2 ps)
IR drop, VDD / VSS                     4.39% / 3.94% (top share 2%)
LVS                                    121 shorts
Flat timing at SS                      skew 139.4 ps, insertion 470.2 ps
Clock trunk on M6 and M7               90.7% of 9,844.5 um
Scan shift through both levels         24 chains, 22,950 flip-flops, pass
Routed floorplan                       8 M2 shapes inside the keep-out
=====================================  ==========================================

The worst setup path runs from the request register's read flag
(``u_req_in.rq_read_valid``) through the table's entry decode to the
enable of a table entry's clock gate. The worst slews are the register
port and scan outputs, which cross about 175 um of M7 over the centre
channel from their drivers in the band (the open item of top tree 4).
The drop is worst at the slices' supply pins (g_slice[4] at (147.2, 286.0)
and g_slice[7]), which reach the M8 and M9 straps through the sparse M7
straps. All 24 gate-level runs stop at the slice's own zero-rule
assertion at time 1000, which is guarded by ``rst_n`` alone and sees the
slice's random start state, so the top's netlists are not yet simulated
past reset.

Open after this run
===================

The detailed route has to finish. Its last violations stand at the foot of
the centre channel, where the north nets and their repair buffers meet the
band's edge, and beside the keep-out's edges. The slews need a repair on
extracted parasitics (an ECO stage on the routed database), the grid over
the slices needs more M7 straps or vias to the slices' M6 pins, and the
trunks need more of their length on M6 and M7.
