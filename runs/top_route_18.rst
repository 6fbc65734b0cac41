=====================================================
Top, repair against extraction-calibrated capacitance
=====================================================

Cause read from top route 17
============================

Top route 17's extraction read 3,577 slew violations at SS on nets of the
top's own cells (1,679 more were the far slices' return lines), nine in ten
of them at 90 to 130 ps, on nets whose route stage had left every pin
under 81 ps. Most are driven by the route stage's BUFx3 and BUFx5
repeaters. The route stage's estimate (the platform's per-layer values on
the global route's wires) and the extraction were compared net by net,
from a parasitics file written by ``estimate_parasitics -global_routing``
on the route stage's database and the extraction of the routed one:

===========================  ======  ===================  ===================
Nets, by estimated wire cap  Count   Extracted/estimated  Extracted/estimated
                                     capacitance, median  capacitance, p90
===========================  ======  ===================  ===================
2 to 5 fF                     6,336  1.17                 1.38
5 to 10 fF                    5,022  1.25                 1.48
10 to 20 fF                   6,916  1.43                 1.78
over 20 fF                      188  1.32                 1.67
all over 2 fF                18,462  1.27 (total 1.37)    1.71
===========================  ======  ===================  ===================

The resistance agrees (median ratio 0.99, total 1.01). The estimate leaves
out the coupling between densely routed neighbours, which is largest on
the long wires of the band and of M7 over the near slices. One sampled
write line to far slice 5 (93 um, mostly M7) was estimated at 17.5 fF and
74 ps and extracted at 28.9 fF and 169 ps. The same comparison on slice
route 7 gives a median of 1.12 and a 90th percentile of 1.32, since the
slice's wires are short.

Changes
=======

* The route stage and the repair round scale the capacitance of M2 to M7,
  and of the placement estimate's average wire, by 1.4 (``corners.tcl``,
  ``scale_wire_capacitance``).
* The route stage first repairs slew on the placement's estimate, with
  every wire taken as M6, and legalizes the repeaters into the band. The
  repair on the global route's wires then takes what is left.

Top route 18
============

Top placement 22 and top tree 17 ran by ``make`` (``THREADS=14``) on slice
route 7's views. The top's synthesis gave the same database as before.
Placement 22 ended at WNS +87.4 ps after repair, hold +9.3 ps, with 37,058
cells and a band utilization of 48.3% (placement 21: +79.0 ps, 49.1%).
Tree 17 met setup (+29.0 ps at SS) and hold (+27.7 ps at SS, +9.5 ps at
FF) on the estimate after 4,037 hold buffers, where its repair reached its
buffer cap (RSZ-0060) with hold already met. Tree 16 had setup +1.5 ps.

The route stage with the scaled capacitance was run four times, each
stopped or failed before it wrote its database:

=======  =========================================  ==========  =========
Attempt  Repair                                     Violations  Repeaters
=======  =========================================  ==========  =========
a        global route's wires only                  4,470       7,751
b        placement estimate, average of all layers  6,891       11,254
c        placement estimate, M6 for every wire      3,285       5,785
d        as c, legalized, then global route's       3,285 and   5,785 and
         wires                                      3,226       5,264
=======  =========================================  ==========  =========

Attempt a repaired for an hour, because every repeater reroutes its nets
globally (``FastRouteCore::getOverflow2Dmaze`` under
``RepairDesign::makeRepeater`` in a stack sample), and was stopped by
mistake during its last legalization. Attempt b was stopped when its count showed, since
the average layer takes two and a half times M6's resistance for wires
that run mostly on M6 and M7. In attempt c the first pass left many
repeaters over the slices, where no row is, and the global route was
still in its 19th extra round against overflow when it was stopped. In
attempt d the repeaters were legalized into the band first. The global
route then ended without overflow after 10 extra rounds (10 min), but the
repair on its wires found 3,226 more violations, and legalization of the
11,111 new cells, each with a free site on both sides, failed:

::

   [INFO RSZ-0034] Found 3226 slew violations.
   [INFO RSZ-0038] Inserted 5264 buffers in 3130 nets.
   route stage: 11111 new cells
   [ERROR DPL-0036] Detailed placement failed.

Diagnosis
=========

One factor for every net over-repairs. The factor of 1.4 is the median of
the long nets, but over all nets above 2 fF the median is 1.27 and a tenth
of them extract at or below their estimate, so the repair buffers many
nets that extraction would pass. Top route 17's repair round, which reads
the extraction net by net, needed 6,003 buffers for 5,269 violations, and
1,679 of those violations belonged to the far slices' return lines that
slice route 7 removes. The route stage therefore keeps top route 17's
repair (the platform's values, 10% slew margin), and the repair round on
the extracted wires takes the rest. The round now scales the capacitance
of the nets it changes, which get an estimate. A factor for M7 alone, or
for long nets alone, was not tried.

Top route 19
============

Top route 19 is the route stage of top route 17 on placement 22 and tree
17 (slice route 7's views). Its repair found fewer nets to buffer than top
route 17's, since the far slices' return lines now have strong drivers,
and its global route ended without overflow:

::

   [INFO RSZ-0038] Inserted 2458 buffers in 1586 nets.
   route stage: 2529 new cells

=============================================  =============  =============
Item                                           Top route 17   Top route 19
=============================================  =============  =============
Route stage repeaters (nets)                   2,797 (1,791)  2,458 (1,586)
Far-slice nets on M7 over a near slice         4,063          3,969
Far-slice nets elsewhere (channels)            403            497
Band utilization, mean and peak per 10 um bin  58%, 95%       57%, 96%
Detailed route, round 0                        43,604         45,218
=============================================  =============  =============

Its detailed route ran at 14 threads with a cap of 12 rounds (the same
command line as top route 17). The counts after each round, against top
route 17's, were:

=====  ============  ============
Round  Top route 17  Top route 19
=====  ============  ============
0            43,604        45,218
1            18,905        19,336
2            18,065        19,026
3             7,278         8,194
4             5,051         6,230
6             3,698         4,610
8             3,000         3,784
9             2,677         3,311
10            1,905         2,270
11            1,465         1,760
=====  ============  ============

The router left 2% to 26% more violations than top route 17 in every
round. After round
10, 1,706 of its 2,270 violations stood within 20 um of the band's upper
edge below the centre channel (x 80 to 120 um) and 243 beside the
keep-out, as in top route 17
(counts per 10 um square, x and y in um):

::

     x:    80    90   100   110   120   130
   240      1    31     8   114     0     0
   230     28   514   495   515     2     0
   220     51    58    38    45    22    83
   190      0     0     0     2    64    74
   180      0     0    50     3     0     0

The stronger drivers of slice route 7 took fewer repeaters to the band's
edge, but not fewer violations at the channel foot, which points at the
far slices' wires themselves as the foot's load. Its last round was still running
when this record was written, so the routed database, its extraction and
its sign-off are not part of this record.

Wider channels (top route 20, trial)
====================================

Whether wider channels take the far slices' lines off M7 was tried in a
build folder of its own, with every channel at 11.88 um (44 rows, within
the 12 um limit) instead of 8.1 um. The die grows to 210.168 by 435.240
um. Placement 23 ended at WNS +77.6 ps and 46.1% band utilization, tree
18 at setup +1.1 ps and hold +9.9 ps at FF, and the route stage added
2,776 cells with no overflow after three extra rounds. The global router
still sent 3,958 of the 4,466 far-slice nets over the near slices on M7
(3,969 with 8.1 um channels), so the wider channels alone do not lower
the M7 demand. Their effect on the detailed route at the channel foot was
not measured, and the floorplan is unchanged.

Slice trial (slice route 8)
===========================

The slice's VSS drop (1.0121% against its 1% share) is at a register file
clock buffer in the far corner. On slice route 7's final database with
the grid built again, the drop was 1.0121% with M5 straps 5.4 um apart, as
in its sign-off run, and 0.73% (VSS) and 0.79% (VDD) with the straps
4.32 um apart. Slice route 8 ran both that grid and a route stage with
the capacitance scaled by 1.1 (the slice's own median ratio) in a build
folder of its own. Its repair inserted 709 buffers (518 in slice route 7),
and its detailed route did not converge:

=====  =============  =============
Round  Slice route 7  Slice route 8
=====  =============  =============
0              6,491          7,133
3                625          1,065
9                 92            664
15                 3            175
17                --            772
=====  =============  =============

It was stopped in round 18. The two changes were tried together, so their
shares of the loss are not known. The slice flow is unchanged, and its
drop stays open.

Correction
==========

The 1,679 slew violations at SS that this record gives as the far ends of
the far slices' return lines are input pins of the far slices, 1,423 on
``wr_data`` and 200 on ``wr_be``: the far ends of the write lines. The
return lines' far ends at the column return registers were 155 pins. The
reading of top route 17's slew report is in the top route 19 record
(``make_signoff_1.rst``).
