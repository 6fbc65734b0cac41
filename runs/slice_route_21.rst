=====================================================
Slice routes 21 to 23: register file clocks, far pins
=====================================================

Cause
=====

Slice route 20 was the first revision 2 slice to reach the detailed router,
and its first six rounds left 27,773 to 22,234 violations, against about
6,500 in revision 1's first round. The runs below read where they stood and
what took the tracks there.

Slice route 20's markers after its second round stood in the strip (about
11,000) and in the logic column from y = 20 to 75 um (about 14,000). The
column above y = 80 um and the register files were nearly clean. Most were
end-of-line keep-out rules, shorts and spacing on M3, then M2 and M4. The
routed wires between the foot of the stacks and y = 72 um, measured from the
database, use the tracks of each area as below.

=====================  ====  ====  ====  ====  ====
Area, y = 21 to 72 um  M2    M3    M4    M5    M6
=====================  ====  ====  ====  ====  ====
Logic column           24%   92%   31%   88%   7%
West stack             0%    0%    0%    31%   20%
East stack             0%    0%    0%    35%   22%
Strip, y = 0 to 20 um  20%   74%   63%   70%   44%
=====================  ====  ====  ====  ====  ====

The register file's pins are 0.024 um M4 squares on its pin edge with an M4
obstruction from 0.1 um inward, so every file wire reaches its pin from the
column, and M5 over the stacks stays two thirds empty.

Slice route 21
==============

The strip also held 832 of the slice's 1,222 hold buffers. Nearly all of
them delayed the write data to the register files, whose input hold time is
50 ps. The files were clocked from the write clock gate's net through a
BUFx12 at each stack's middle, 75 um above the tree's tap, and arrived at
115 to 120 ps at FF, after every flip-flop (106 to 112 ps). The tree stage
inserted 944 hold buffers for 577 endpoints.

Slice route 21 (commit 514222b, 8 threads) clocked the files from one BUFx12
beside the tree's root buffer, which drives the eight files' own buffers,
and ordered the scan chains along the tree (leaf nets in windows of
arrival, as at the top). The files then arrived at 81 to 119 ps at FF, and
the tree stage inserted 188 hold buffers. The chains alone had taken the
count to 699.

=====  ==============  ==============
Round  Slice route 20  Slice route 21
=====  ==============  ==============
0              27,773          19,577
1              26,200          16,159
2              28,199          16,836
3              24,602          13,615
4              22,985          12,832
=====  ==============  ==============

The run was stopped after its fifth round. After its second, 77% of the
markers stood in the column from y = 20 to 80 um. A trial from the same
tree that held back 15% of the column's M3 up to y = 80 um, to push wires
onto M5 over the stacks, ended its global route with overflow:

.. code-block:: text

   Total           809692        332554           41.07%             2 / 10 / 1466
   [ERROR GRT-0116] Global routing finished with congestion.

The nets that cross a horizontal cut of slice route 21's slice, counted from
their pins, are 1,265 at y = 21 um, 1,335 at y = 30 um, 1,233 at 50, 923 at
80 and 409 at 110. The column's vertical tracks are used up, and no setting
of the router frees them.

Slice route 22
==============

Amendment A of floorplan revision 2 (specification, section 6) moves the
write data and byte enables of files 2, 3, 6 and 7 (288 pins) from the pin
edge to the long edges beside those files. Their input registers stand in
the column beside the files, and the top brings the lines up the channels.
Slice route 22 built it on branch farpins (7 threads), with slice route
21's tree. The placement put 769 pins on the pin edge, 59 on M4 in the
strip's height and 144 beside the far files on each long edge (floorplan
check, pass). The nets across the cuts fell as listed below.

==========  ==============  ==============
Cut         Slice route 21  Slice route 22
==========  ==============  ==============
y = 21 um            1,265             983
y = 30 um            1,335           1,072
y = 50 um            1,233             882
y = 80 um              923             446
y = 110 um             409             322
==========  ==============  ==============

The bypass registers and byte multiplexers of the far files were placed
beside those files, so their copies of the write data do not cross the
column again. The global route used 26.6% of the resources after the
repair (36.5% in slice route 21), and the detailed router finished clean in
its fourteenth round:

.. code-block:: text

   7689 2723 2734 612 273 162 123 110 46 18 7 4 4 0

The single BUFx12 beside the root drove the eight files' buffers over up to
140 um of M5, and their inputs read 107 to 144 ps of transition on the
global route's wires, against 60 ps for clocks. The tree was not kept.

Slice route 23
==============

Slice route 23 clocks the files as before slice route 21, from the write
clock gate's net through a BUFx12 at each stack's middle, and keeps the
scan chains ordered along the tree. With the far files' registers beside
them, the flip-flops arrive later (247 to 280 ps at SS) and the files lead
them by 25 to 60 ps (217 to 223 ps), so the tree stage inserts 251 hold
buffers.

The detailed router finished clean in its tenth round:

.. code-block:: text

   7783 2588 2710 516 188 88 26 19 19 0

Slice route 23's ``make signoff-slice`` (commit 563f63e, with slice route
23's tree and route databases taken into the build) ended SIGNOFF FAIL: 27
checks passed, and electrical and record failed.

.. code-block:: text

   fail slew/func/SS: 16 pins over; worst ret_data[411] 0.09894 ns (at most 0.09), ret_data[150] 0.09776 ns (at most 0.09)
   fail cell_area_um2: 1632.3, recorded as 1844.2 (within 36.9)
   fail wire_length_um: 1.296e+05, recorded as 1.425e+05 (within 2.85e+03)

The record held revision 1's figures. The 16 slews were return ports,
driven by BUFx5 and BUFx6f at the SDC's 25 fF, and 117 ports read over
75 ps after extraction.

Slice route 24
==============

The route stage's repair saw the return ports' nets before the legalization
and the whole global route after it, which lengthen them: after the
detailed route the estimate came within 3 ps of extraction. A transition
limit of 70 ps and then 55 ps on the ports did not reach repair, which found
648 violations both times and sized nothing more. Slice route 24 (commit
bff8ab8) sizes the return drivers for 40 fF during the repair, and the
SDC's 25 fF is restored for the timing repair. Repair resized 522 cells
instead of 218, and the router finished clean in its tenth round:

.. code-block:: text

   7712 2712 2744 405 139 45 3 1 1 0

Its ``make signoff-slice`` passed every check but two. Electrical passed,
so its pending row (revision 1's scan-enable slews) failed as stale and was
removed, and the record still held revision 1's figures. The run after
both were brought up to date is in the table below.

Not checked
===========

Slice route 21 and the reserve trial ran outside the flow from its own
databases, and slice route 23's tree and route stages ran outside make from
the flow's scripts, with their databases taken into the build. The column's track use was measured on slice route 20's
routed wires, not on later runs. The trial with the M3 reserve is the only
reserve tried.
