==========================================================
Top, channel-foot clearance; slice, strong output drivers
==========================================================

Causes read from top routes 15 and 16
=====================================

Top route 16 was stopped in round 12 of its detailed route. Its counts
after rounds 7 to 11 were 5,732, 5,576, 5,416, 5,119 and 4,838, at 8 to 30
minutes a round, and after round 11 all but 200 of its violations stood
at the band's edges within 20 um of the centre channel:

::

     x:    80    90   100   110   120   130
   240   1297  1625     1     0     0     0
   230    163   876   612     4     0     0
   220      0     1     0     1    37    27
   190      0     0     0     0    39    90

The nets named in the violations of that area were traced through their
repeaters to a source and a sink in the route stage's database (x = 80
to 110 um, y = 230 to 250 um). Of 9,043 net references, about 3,500 are
slice 1's return lines (the far slice of the west column, on their way
to the column return register), about 950 are write lines to slices 4
and 5 and to the east column's half registers, and most of the rest are
the column return logic, the register port and scan. The route stage's 5,471 repeaters had filled the band's edges there
to 93% to 99% of the row area per 5 um bin.

Return lines of the far slices. The far slices drive their return lines
over 80 um of the top's M7 across the near slice, where the top has no row
for a repeater, and the slice sized their output buffers for the 25 fF
of its SDC (BUFx5 and BUFx6f for most). In top route 15's extraction,
1,629 of the 5,119 slew violations at SS were the far ends of these lines
(slices 1, 3, 5 and 7, 387 to 422 each), at 90 to 180 ps:

===========  ======
Slew (ps)    Pins
===========  ======
90 to 100       282
100 to 110      615
110 to 120      330
120 to 130      186
130 to 180      216
===========  ======

No repair at the top can meet these. The route stage's repair still put a
repeater at the band's edge on many of them.

M7 over the near slices. The global route of top route 17 sends 4,063 of
the 4,466 nets of the far slices across a near slice on M7 and the other
403 down the channels. A near slice is 87.3 um wide, 1,363 M7 tracks, of
which the grid's four strap pairs take about 90, and about 1,110 nets of
its far neighbour cross it, so M7 there is about 87% full on average and
nearly full over the slice's east fifth. Counted by the west edge of each M7
guide in 5 um steps of the slice's width and summed over the four near
slices:

::

   x (um)   0    5   10   15   20   25   30   35   40   45   50   55   60   65   70   75   80   85
   nets   223  202  240  228  174  218  249  250  203  261  253  240  196  217  266  276  306   61

The nets that do not fit go down the channel and turn at its foot, where
the west column's own return pins also end, so the foot takes both.

Changes
=======

* Floorplan: within 20 um of the centre channel the band keeps 12 rows
  (3.24 um) clear of cells at both edges, where it kept 4 rows.
* Route stage: slew margin 10% and setup margin 10 ps (20% and 20 ps in
  top route 16), and the cells that the stage adds keep one site free on
  each side while they are legalized.
* Slice: every output buffer is a BUFx12f, set after the placement's
  repair. Kept from change with ``set_dont_touch``, the buffer stopped the
  route stage's repair, which could not buffer the net into it
  (RSZ-3006), so it is left to the later repairs, which did not resize it.

Top route 17
============

Top placement 21, top tree 16 and the route stage ran by ``make`` on the
flow of this record, with slice route 5's views. Placement 21 ended at WNS
+79.0 ps after repair (+85.4 ps before), hold +9.3 ps, band utilization
49.1%. Tree 16 delayed one lone register and met setup (+1.5 ps at SS)
and hold (+27.0 ps at SS, +9.1 ps at FF) on the estimate after 3,698 hold
buffers. The route stage's repair left setup at +10.0 ps and hold at
+10.0 ps on the global route's parasitics. The route stage's global route had no
overflow, and its repair:

::

   [INFO RSZ-0034] Found 1798 slew violations.
   [INFO RSZ-0038] Inserted 2797 buffers in 1791 nets.
   route stage: 2859 new cells

The band still reached 86% to 99% per 5 um bin in the rows just below the
new clearance (y = 235 to 240 um, x = 90 to 115 um), and the detailed
router found its violations there.

The detailed route ran at 14 threads. A first run capped at 24 rounds was
stopped after round 4, because its later rounds would not have ended in
the session; the second, capped at 12 on the command line
(``TOP_ROUTE_ITERATIONS=12``), repeated its counts exactly and took
1 h 40 min:

=====  =============  =============  =============
Round  Top route 14   Top route 16   Top route 17
=====  =============  =============  =============
0             39,602         44,488         43,604
1             15,334         17,445         18,905
2             14,656         16,714         18,065
3              4,593          7,940          7,278
4              2,855          6,666          5,051
6              1,930          5,944          3,698
8              1,572          5,576          3,000
9              1,566          5,416          2,677
10                --          5,119          1,905
11                --          4,838          1,465
12                --             --          1,302
=====  =============  =============  =============

Its last 1,302 violations (528 end-of-line keep-out, 383 shorts, on M2 to
M4 for the most part) stand at the channel foot, now just below the new
clearance, and beside the keep-out:

::

     x:    80    90   100   110   120   130
   240      6    24     4     1     0     0
   230    152   700    65    54     0     0
   190      0     0    17     4    27    41
   180      1    49   114     6     0     0

On the global route's parasitics the routed top met setup (+6.9 ps at SS)
and hold (+30.4 ps at SS, +9.3 ps at FF), with 108 slew violations
(``csr_rdata[30]`` 261 ps at worst).

Repair round
============

The repair round (``top-eco``) read the extraction of the routed top:
setup -17.3 ps at SS (TNS -41.9 ps), hold +17.9 ps at SS and +0.5 ps at
FF, and 5,256 slew violations at SS (worst ``wire39210/A`` 294 ps). Of
those, 1,679 are again the far ends of the far slices' return lines
(slices 1, 3, 5 and 7, 392 to 469 each), which slice route 7's drivers
are meant to remove, and most of the rest are nets driven by the top's
BUFx3 and BUFx5 repeaters. The repair inserted 6,003 buffers, resized 355
cells and moved one by up to 169.2 um in legalization, and 11,659 nets
lost their wires:

::

   [INFO RSZ-0034] Found 5269 slew violations.
   [INFO RSZ-0038] Inserted 6003 buffers in 5242 nets.
   repair round: 6388 new, resized or moved cells, 11659 nets routed again

A detailed route of that many nets through the channel foot would not
have ended in the session, and a third of the repair works on lines that
no top cell can fix, so the round was stopped before its detailed route.
The final views, GDS and whole sign-off run of top route 17 are made from
its routed database without the repair round, by the final stage's script
run beside ``make`` (``make`` builds the final database from the repair
round's).

Sign-off of top route 17
========================

The whole ``signoff run`` of top route 17 (``--record``, slice route 5's
files beneath it) ended in SIGNOFF FAIL, only because the drop check no
longer failed under its pending row, which is now removed. Its open
checks are routing, drc, lvs, slack, clocks, electrical and levels. The
project's own scripts ran on the same databases:

==================================  ====================  ====================
Item                                Top route 15          Top route 17
==================================  ====================  ====================
Router violations left              1,286 (11 rounds)     1,302 (13 rounds)
Setup at SS, extracted              -29.2 ps, 4 ends      -17.3 ps, 3 ends
Hold at FF, extracted               -0.05 ps              +0.5 ps
Slew violations at SS               5,119                 5,256
Clock pins over 60 ps at TT         86                    88
Static drop VDD / VSS               4.39% / 3.94%         1.21% / 0.95%
DRC rules beyond a stock block's    12                    10
LVS shorts                          121                   128
Flat skew at SS / FF                139.4 / 110.1 ps      81.6 / 76.9 ps
Flat insertion delay at SS          470.2 ps              470.5 ps
Flat hold into the slices at FF     -1.8 ps               -3.2 ps
Trunk share on M6 and M7            90.7%                 89.4%
Routed floorplan check              8 M2 shapes in the    pass
                                    keep-out
Scan shift through all chains       pass                  pass
==================================  ====================  ====================

The grid of top route 16 holds the drop within the top's 2% share on a
routed build, and the clock corrections of the tree stage bring the skew
across both levels within 100 ps at both corners. The keep-out holds no
wire now, and the ``clk_core`` pin no longer breaks the M6 width rule. The
remaining DRC and LVS findings are the router's last violations.

Slice route 7
=============

Slice route 7 ran by ``make`` in a build folder of its own at 4 threads,
from the synthesized database of slice route 5. Its placement's repair was
followed by the swap of all 515 output buffers to BUFx12f, and the final
netlist still has 515 BUFx12f on the outputs. The route stage found 310
slew violations on the global route's parasitics and inserted 518
buffers, and its sizing of the return port drivers had nothing left to do
(``Return port drivers sized up: 0``). The detailed route ended clean
after 19 rounds (59 min):

=====  =============  =============
Round  Slice route 5  Slice route 7
=====  =============  =============
0              6,123          6,491
1              1,890          1,950
3                513            625
8                154            119
9                160             92
15                --              3
19                --              0
=====  =============  =============

The whole ``signoff run`` of slice route 7 (``-D slice_dir`` set to its
folder, ``--record``) ended in SIGNOFF OPEN:

=========================  ====================  ====================
Item                       Slice route 5         Slice route 7
=========================  ====================  ====================
Checks passed              24                    25
Router violations          1                     0
Slew at SS, each mode      13, worst 119 ps      8, worst 100.0 ps
Setup at SS                +10.6 ps              +29.2 ps
Hold                       +4.5 ps (FF)          +2.7 ps
VSS drop                   1.0124%               1.0121%
VDD drop                   0.82%                 0.98%
Cells (routed)             13,391                13,122
Trunk share, M5 and M6     93.5%                 93.7%
=========================  ====================  ====================

Its DRC (36 of 72 windows), LVS, gate-level runs (24 of 24), mutants and
equivalence pass. The flow now runs every slice stage at 4 threads
(``SLICE_THREADS``), because the detailed router's result depends on the
thread count.

The top has not been built on slice route 7. Its placement uses the
slice's placed views, which change with the stronger drivers.

Next
====

The far slices' return lines go with slice route 7. The rest of the
extracted slew violations, and the channel foot, come from the M7 over
the near slices, which is nearly full (about 13.7 far-slice nets per um of
the pin edge against 15.6 tracks less the straps). The nets that do not
fit there go down the channel and meet the west column's return pins at
its foot.

Fewer straps over the slices do not serve. With one M7 pair over each
slice, at its centre line, instead of four (top route 17's routed database
with its grid replaced, sign-off's ir check alone), the drop rose to
2.33% on VDD and 1.43% on VSS, over the top's 2% share, at the middle of
slice 2. The next change instead plans a share of each far slice's lines
through the channels, which have M3, M5 and M7 free, with room kept for
them at the band's edge, or widens the channels toward the 12 um that the
specification allows. Either changes the floorplan and is reviewed first.
It is judged at the global route and the first detailed rounds. The repair round on extracted wires is run again only when the
route stage leaves few misses.

Correction
==========

The 1,679 slew violations at SS that this record gives as the far ends of
the far slices' return lines are input pins of the far slices, 1,423 on
``wr_data`` and 200 on ``wr_be``: the far ends of the write lines. The
return lines' far ends at the column return registers were 155 pins. The
reading of top route 17's slew report is in the top route 19 record
(``make_signoff_1.rst``). Top route 15's report, whose 1,629 pins were
counted the same way, was not read again.
