==============================================
Top placements 34 to 39: the band's west half
==============================================

Cause
=====

Top route 24's detailed router stalled at 90,000 to 110,000 violations in
the band between x = 30 and 70 um (``runs/top_place_29.rst``). Its placement
(top placement 33) had asked for a target density of 0.55, but the
timing-driven placement keeps the buffers of its virtual repair and raises
its own target by their area:

.. code-block:: text

   [INFO GPL-0110] Timing-driven: new target density: 0.6111756
   [INFO GPL-0110] Timing-driven: new target density: 0.7339539

The band as a whole was 34% used, but the placer filled only the west
100 um at that target and left the band east of the keep-out nearly empty.
With the tree's hold buffers, the 10 um bins between x = 0 and 100 um stood
at 60% to 97%, and the east third at 0% to 6% (``make band-density``).
The trial global route of top placement 33 had put all of its 5,463
overflow there too, 5,082 of it horizontal, between x = 30 and 70 um. The
net count across the vertical line x = 55 um is 3,671 (placed pins), on
about 5,400 horizontal tracks of M2, M4 and M6 in the 87.48 um band.

Trials
======

Placements 34 to 38 ran the placement stage of commit 8ff5147 outside the
flow at 4 threads, with the target density, the placer's keeping of the
timing-driven buffers and the cells' padding changed. Each was judged by
the stage's own reports: setup after repair, the trial global route of
three rounds at the placement's 25% reserve, and where its overflow stood.

=============  =======  =======  ==============  ========  ========  ==================
Top placement  Density  Padding  Timing-driven   WNS (ps)  Trial     Overflow at
                        (sites)  buffers kept              overflow
=============  =======  =======  ==============  ========  ========  ==================
33 (flow)      0.55     0        yes             +105.1    5,463     x = 30 to 70 um
34             0.35     0        no              -190.6    12,845    keep-out
35             0.40     0        no              -290.9    19,317    x = 130 to 170 um
36             0.45     0        no              -239.8    18,040    keep-out
37             0.55     1        yes             -327.2    27,836    x = 130 to 200 um
38             0.55     2        yes             +57.3     2,325     x = 130 to 170 um
39             0.50     1        yes             +82.5     127       none above 30
=============  =======  =======  ==============  ========  ========  ==================

Without the kept buffers (34 to 36) the placer spread the band's logic
over the whole width, the register port block went to the east edge
(x = 215 um) while its request counters stayed at the west one, and the
``rq_read_valid`` to ``read_count`` paths failed by up to 291 ps. The cells
that spread east of the keep-out also brought the slices' return lines past
it, and the overflow moved there. Padding of one site on each side at 0.55
(37) did the same. Padding of one site at 0.50 (39) kept the band's order
from west to east and spread its west half evenly:

.. code-block:: text

   band utilization per 10 um bin, percent (y in um), top placement 39
     230   56  54  45  14  39  58  59  59  47  50  57  61  56  64  60  43  38   5   4   2   5  14
     210   59  51  44  36  58  54  53  57  49  53  63  54  69   .   .   .  40  18   4   0   5  16
     190   61  60  49  42  64  56  52  55  56  55  54  58  58   .   .   .  37  19   8   7   7  18
   band utilization mean: 32%, peak: 69%

The results are not smooth in these settings: 37 differs from 39 only in
the density, and failed where 39 passed. The flow takes 39's settings
(commit c8a538f): target density 0.50, one site of padding on each side in
global and detailed placement. The flow's own placement stage (14 threads)
gave the same figures as the 4-thread trial: 43,231 cells, +82.5 ps,
127 trial overflow.

Top tree 25 and top route 25
============================

Top tree 25 (commit c8a538f's flow, 14 threads, slice route 24's views)
inserted 5,442 hold buffers for 4,995 endpoints and ended at +29.2 ps setup
at SS and +9.1 ps hold at FF on the placement estimate. The clock reaches
the slices' clock pins at 153.9 ps and the band's latest flip-flop at
424.4 ps at SS. The band's bins then stand at 50% to 76% between x = 20
and 130 um, and at 85% to 93% in the first 10 um from the west edge, where
1,194 of the hold buffers stand, 674 of them in chains from the
request stream's input ports.

Its route stage (top route 25) routed globally without overflow in 4
minutes 50 seconds:

.. code-block:: text

   Total          6780041       2125200           31.34%             0 /  0 /  0

Its repair on the routed wires inserted 441 buffers for 308 slews and 56
hold buffers, sized up 235 slice input drivers, and ended at +11.6 ps setup
on the global route's wires.

Its detailed route (14 threads, the stage's cap of 12 rounds after the
first) came down in every round, unlike top route 24's, and
stopped at its cap with 1,158 left:

============  ==============  ==============  ==========================
Round         Top route 24    Top route 25    Top route 21 (revision 1)
============  ==============  ==============  ==========================
first         111,402         48,052          46,624
1             91,667          27,684
2             95,238          27,064
3             stopped         10,025
4                             6,963
8                             3,744           4,059
10                            2,167
11                            1,421
12                            1,158
============  ==============  ==============  ==========================

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short               73      7     79      2     51      0     17      1     31     10     90
   eolKeepOut         123      0     90      0    118      0     51      0     42      0     27
   [INFO DRT-0199]   Number of violations = 1174.

The last 1,174 markers stand at four spots. About 530 are in the band at
x = 70 to 90 um and y = 205 to 230 um, among the outstanding-read table's
entries, where the nets in the markers are mostly the table's buffered
select nets (BUFx3 and BUFx5 driving 12 to 16 loads), the entries' own
registers, the slices' return data and the table's gated clocks. About 260
stand at the keep-out's west edge (x = 130 to 140 um), and about 250 over
the keep-out itself, shorts and cut spacing on M6 and M7 among the write
lines to slot 3 and the return lines of slices 6 and 7 that cross it
beside the grid's straps. The rest are below the band's middle at x = 60
to 90 um. Setup at the route stage's estimate after the route was
+31.9 ps at SS, hold +9.9 ps at FF.

Further rounds on the routed database
=====================================

A stage that ran the detailed router again on the routed database, for 12
more rounds, stopped in its first round:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ret_path.g_column\[0\].u_col_return.column_data\[275\]$_DFF_P_/SE does not have access point

The pin's net was not changed after the route. A trial outside the flow
(12 threads) then destroyed that net's wire and ran the router again. It
went through, but it took the routed wires up at 2,156 violations after
its first round, not at 1,158, and came down slowly from there: 2,135,
2,124, 2,059, 2,014, 1,999 and 1,977 after seven rounds, when it was
stopped. Going on from the routed database does not finish the route, so
the stage was not kept. A route of 24 rounds from the route stage's
database was started outside the flow to see whether the first route
converges with more rounds, but it ran beside the other trials, reached
only its second round, and was stopped.

Sign-off run on top route 25
============================

The routed database went on through extraction, the repair round, the
final stage, the views and a whole ``signoff run`` (commit d8616f1's flow;
the repair round's first try stopped when the resizer sized one buffer up
and swapped the pins of another, which that commit bars). It is the first
whole run of the top of amendment A:

.. code-block:: text

   SIGNOFF FAIL suricate_cpl (not signed off): 18 passed; failed: placement, grid, ir,
   parasitics, slack, clocks, levels, record; open: routing, drc, lvs, electrical

``parasitics``, ``clocks`` and ``levels`` failed only on their pending rows
of revision 1, which nothing fails under any more. The figures:

==========================  ============================  =====================================
Item                        Top route 25                  Second make signoff (revision 1)
==========================  ============================  =====================================
Router violations           1,174 after 12 rounds         1,768 after 13 rounds
DRC beyond a stock block    12 rules, 139 markers         11 rules, 194 markers
Setup at SS, extracted      -4.7 ps, one endpoint         +6.2 ps (flat)
Hold at FF                  +0.7 ps                       +1.8 ps (flat)
Slews over 90 ps, SS        1,294 pins                    4,013 pins
Worst clock pin slew, TT    51.5 ps                       101.9 ps
Flat skew at SS             84.7 ps                       102.1 ps
Insertion at SS             471.9 ps                      468.8 ps
Trunk share, top            88.3% of 8,891.6 um           88.5% of 9,821.1 um
Nets without parasitics     0                             9
==========================  ============================  =====================================

Every clock pin is within 60 ps at TT, the flat skew is within 100 ps,
and every net is annotated. Three new misses come from the channels'
repeater rows. The placement stage cuts each row down to its cells, so
that no later legalization can put another cell there, and a repeater
that stood apart in its row then shared no well with the taps at the
row's ends: 5,604 cells fail the tap rule, and LVS finds 3,226 n-wells
without a tap. The same cut kept, in every row, the cells of all five
channel areas at its height, so each row was laid five times over, and one
stray segment at the centre channel's west edge took a filler whose rails
reach no strap. That cuts VDD and VSS in two, and the drop was not
computed.

The placement stage now packs each row's repeaters against the tap at its
west end, with no padding beside them, and cuts each row to its own
area's repeaters and taps (commit e2aa86f). Cells that global placement
left in a repeater area had also been counted into the rows before they
were moved into the band, which is how the stray segment came about. The
stage with the change gave the same band as top placement 39 (43,231 cells,
+82.5 ps):

.. code-block:: text

   repeater row cells packed against their taps: 5604
   check: every cell on a row, none in the keep-out, only buffers in the repeater rows

Filled outside the flow and given to ``signoff run --only placement,grid``
as the top's database, it passes both checks (4 of 4 and 7 of 7 items).
LVS's well check and the drop need a routed top and were not run on it.

The slews are the route stage's estimate against extraction, as in
revision 1, now without the far-slice lines. The setup miss is one path
from the request register's valid bit to the write counter at the
register port's block, which stands at the band's centre.

Wire capacitance per layer
==========================

The slews above come from the route stage's repair, which estimates the
wires with the platform's capacitance per layer. A least-squares fit of
each signal net's extracted capacitance to its routed length per layer,
over the 22,308 nets of 20 um or more in top route 25
(``scripts/layer_rc_fit.py``), gives:

.. code-block:: text

   M2  0.2002 fF/um  platform 0.1845  ratio 1.08  wire     84781 um
   M3  0.1875 fF/um  platform 0.1540  ratio 1.22  wire    381699 um
   M4  0.2235 fF/um  platform 0.1894  ratio 1.18  wire    166904 um
   M5  0.2070 fF/um  platform 0.1716  ratio 1.21  wire    212952 um
   M6  0.2356 fF/um  platform 0.1761  ratio 1.34  wire    100191 um
   M7  0.2282 fF/um  platform 0.1470  ratio 1.55  wire    104356 um
   extracted over fitted, per net: median 1.04, 10th percentile 0.84, 90th 1.13

A first fit outside the flow, over the 19,359 of these nets whose
escaped names it matched, gave the same values within 0.003 fF/um. On the
platform's values it read the extraction at 1.27 times the estimate on the
median net (1.01 to 1.41 from the 10th to the 90th percentile), and its
fit of the resistance, with the vias, agreed with the platform's values
within 15% on M3 to M7. The route stage now takes the
fitted capacitance (commit f5f3713). The top has not been routed on it.

Top route 26
============

The top was built again on the repeater rows' change and the fitted
wire values (commit f5f3713's flow, 14 threads). Placement and tree gave
top placement 39's and top tree 25's figures (+82.5 ps, 43,231 cells;
+29.2 ps after the tree), and the route stage's global route ended
without overflow (31.44% usage against 31.34%). On the fitted values its
repair found 939 slews where top route 25's found 308, and took setup from
-94.1 to +11.8 ps:

.. code-block:: text

   [INFO RSZ-0034] Found 939 slew violations.
   [INFO RSZ-0038] Inserted 1375 buffers in 861 nets.
   [INFO RSZ-0032] Inserted 69 hold buffers.
   slice input drivers sized up: 796

The stage then stopped in its legalization:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (304).
   [WARNING DPL-0005] Overlap check failed (188).
   [ERROR DPL-0033] detailed placement checks failed.

The drivers of slice inputs above 63 ps are sized up to BUFx12f in place.
That threshold was set for 1.43 times the platform's capacitance, so on
the fitted values it took 796 drivers. The far lines' last repeaters drive
slice inputs too, and they are locked and now packed in their rows, where
a wider cell overlaps its neighbours and reaches past the row's end; that
was taken as the cause, and was not read from the failed database, which
the stage did not write. The threshold is now 80 ps,
the limit over the 90th percentile of extracted to fitted capacitance, and
locked drivers are left as they are (commit 31578f7). The route stage was
started again on that commit (top route 27). Its repair was the same up to
the drivers, of which it sized 18 up, and its legalization passed:

.. code-block:: text

   slice input drivers sized up: 18
   route stage: 1452 new cells
   check: every supply pin connected

Its detailed route was running when this record was written. Its first
rounds followed top route 25's:

=====  ==============  ==============
Round  Top route 25    Top route 27
=====  ==============  ==============
first  48,052          46,792
1      27,684          27,630
2      27,064          26,562
3      10,025          10,381
=====  ==============  ==============

Not checked
===========

The hand-off checks did not run on these databases. The top has not been
routed with the repeater rows' change.
