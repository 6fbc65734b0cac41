=====================================================
Top, placement density and a 72.36 um band
=====================================================

Cause
=====

Top route 5 stalled in its detailed route at about 105,000 violations, mostly
shorts and end-of-line on M2 and M4 in the band. The band utilization map of
its tree (``make band-density`` on top tree 6, 10 um bins, fill and tap
cells left out) shows why. The band's mean was 58%, but the cells were packed
into its west two thirds, and the band east of the keep-out was almost empty:

::

   band utilization per 10 um bin, percent (y in um)
     230    7  75  71  80  81  92  87  80  68  76  96  98  82  87  61  67  29  13  13   0
     220   83  73  61  71  76  89  94  71  68  77  94  86  83  76  52  27  11   3   2   0
     210   94  83  65  71  75  78  67  45  55  73  76  87   .   .   .  13  13   1   3   0
     200   84  71  54  54  62  82  63  55  55  62  84  80   .   .   .  16   1   4   4   0
     190   97  94  90  74  71  82  79  57  53  65  74  92   .   .  31   8   2   2   3   0
     180   74  73  64  61  80  78  80  70  73  73  88  97  88  76  60  40  11   7   7   0
     170    6  84  76  70  75  87  77  57  75  74  79  94  82  78  79  74  24  18  18   0
   band utilization mean: 58%, peak: 98%

The placement's target density of 0.75 applies before repair, the tree and
its hold cells, which add about 40% to the cells' area where they stand.

Trials
======

Each trial ran the flow's stage scripts outside the flow, with one setting
changed, at 7 threads. Timing is at SS on the placement estimate. The tree's
area is the design area less the eight slices.

================  ======  =======  =========  ===========================================  =================================
Run               Band    Density  Setup      Tree                                         Global route
================  ======  =======  =========  ===========================================  =================================
top placement 13  64.8    0.60     +72.0      top tree 7 stopped in repair_design          not run
                                              (ORD-2018)
top placement 14  64.8    0.50     +21.3      top tree 8: setup +9.1, hold +26.6 / +9.6,   top route 8: 649 overflow after
                                              7,030 um2                                    50 rounds (GRT-0116)
top placement 15  64.8    0.55     -124.7     top tree 9: setup +0.5, hold +28.4 / +6.9    top route 9: stopped in its
                                                                                           extra rounds
top placement 16  72.36   0.65     +97.5      top tree 10: setup +28.5, hold +29.8 /       top route 10: no overflow after
                                              +9.8, 6,778 um2                              3 extra rounds (6 min 41 s)
top placement 17  72.36   0.55     +61.2      top tree 11 stopped in repair_design         see below
                                              (segmentation fault)
================  ======  =======  =========  ===========================================  =================================

Hold is at SS and FF after the tree's hold repair.

On the 64.8 um band, a density of 0.50 spread the cells over the whole band
(58% mean after the tree, mostly 45% to 75% per bin), but the global route
then overflowed. A five-round global route of top tree 8 put the overflow
(2,373, of which 1,593 on M6) at x = 110 to 140 um over the whole band's
height and over the slices next to it, which is the keep-out's x range. The
cells east of the keep-out brought more nets through the strips beside it,
where only M6 passes over the keep-out. So the 64.8 um band routes globally
only when its cells are packed west of the keep-out, and it then cannot be
routed in detail.

The 72.36 um band (268 rows, die 198.828 x 420.120 um) gives the strips
beside the keep-out 21.18 um each and 13 M6 strap pitches. The change was
reviewed against the requirements and the plan before it was taken (plan
review rows 33 to 38). At 0.65 its tree has a 51% mean and 96% only in the
bins at the west end, beside the stream pins, where the input ports' hold
cells stand:

::

     240    1  28  29  43  40  62  56  46  31  60  69  62  59  61  32  22   9   3   3   0
     230   23  50  64  52  74  71  52  52  42  64  79  83  68  77  58  43   9   5   3   2
     220   95  80  67  61  54  67  64  64  60  72  79  70  69  73  48  31  21  10   4   4
     210   83  79  64  66  63  64  69  56  50  60  72  73   .   .   .  22  24  10   6   1
     200   94  88  82  78  70  67  68  56  57  61  69  76   .   .   .  16  11  12   4   2
     190   96  95  85  73  65  72  67  61  55  62  71  73  73  69  51  31  20   4   3   1
     180   78  82  75  58  81  83  73  68  61  66  84  82  76  81  60  52  31   6   7   1
     170    4  50  45  46  50  59  57  54  57  57  62  61  52  44  35  25  12   5   6   0
   band utilization mean: 51%, peak: 96%

Tool faults
===========

Two of the six tree runs stopped in the ``repair_design`` that follows the
tree, with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm`` (top
tree 7) and with a segmentation fault in ``sta::dbNetwork::findFlatDbNet``
(top tree 11). Both follow the scan chain reorder, which destroys the
buffers that the new order leaves without a load by odb while timing is
loaded. Removing them with ``remove_buffers`` instead stopped with
``EST-0104`` (inconsistent parasitics state). Top tree 12 left them in
place and passed (setup +10.1, hold +27.7 / +2.6), but its route stage,
which removed them after reading the database, stopped in ``repair_design``
with ``[ERROR GRT-0183] Net net22121: heap underflow during 3D maze
routing`` on a signal net between two repair buffers (top route 11). The
flow keeps the reorder as it was, and these faults stand as a risk of a
rebuild.

Top route 10
============

The route stage's repair on the global route's parasitics found 1,561 slew
violations and added 2,372 buffers, and 51 hold buffers for 50 endpoints.
No setup violation was found. Legalization moved cells by 8,865 um in all
and at most 11.5 um.

The detailed route ran at 8 threads, each round in 19 to 25 minutes at
first. Its violations fell by half every one or two rounds up to round 4
and by 8% to 14% a round after it, against no fall after
round 1 on the 64.8 um band (top route 5):

=====  ============  =============
Round  Top route 5   Top route 10
=====  ============  =============
0           138,715         48,683
1           104,793         24,581
2           106,561         23,748
3                --         10,500
4                --          7,276
5                --          6,325
6                --          5,506
7                --          5,084
8                --          4,452
9                --          3,980
=====  ============  =============

The router's report after round 3, counted per 10 um bin, puts the rest in
two places (10,500 in all; end-of-line keep-out 4,187, shorts 2,984, on M2
to M4 mostly):

::

       x:   0    10    20    30    40    50    60    70    80    90   100   110   120   130   140
   220      0     1     2     0     1     1    67   130     2     0    11     0    12    94    15
   210    197    37     0    45    37    59    56    28    13     1     0     1     2   172    59
   200    219    96     9    44    84   106    48    52    32    11     0     0     3    87    54
   190    101     2     1     0    87   150   211  1038   288    40   177    28   121    40     5
   180   1129     0     0     2    16    87   228  1000   826   470   773    33     4     0     0
   170      0     0     0     0     1     0     6    86   260   848   423    21     0     0     0

The first is the west edge beside the stream pins, which stand one track
apart on M4 and M6. The band's 72.36 um now has room for them two tracks
apart (1,318 slots for 1,211 pins). The second is the band's south half
from x = 60 to 110 um, under the lower west slice's pin edge and the foot of
the centre channel, where the route stage's repair buffers stand at the
band's edge (89% to 100% per bin after that repair) and the write and
return buses meet the slice pins.

The run was still in round 10 when the record was written, so no routed
database, GDS, extraction or sign-off run of the top exists yet. The flow's
build holds top route 10's databases through its global route
(``groute.odb``), and ``make top-route`` runs its detailed route again.

Top route 12
============

The route stage on top tree 12 (0.55, idle buffers left in place) ended
without the GRT-0183 stop: its global route had no overflow after 4 extra
rounds, and its repair found 2,044 slew violations and added 3,264
buffers. Its band reads 56% on average after that repair, with the same
hot spots at the band's edges under the centre channel (89% to 101%) and
at the west end (92% to 94%). Its detailed route was started beside top
route 10 to compare the two densities. It gave 48,411, 23,328 and 23,232
violations after rounds 0 to 2, the same as top route 10 within 1%, so the
lower density does not help the detailed route by itself.
