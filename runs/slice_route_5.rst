====================================================
Slice, routing with port buffers and a setup margin
====================================================

Run
===

Slice route 5 is the route stage from slice tree 1 with the changes of
slice route 4 and two more. It ran outside the flow's build folder, on the
same tree database as slice routes 3 and 4, and its final database was
streamed to GDS and judged by a whole ``signoff run``. Its script is now
``flow/tcl/slice_route.tcl`` (commit cad1878), which differs from the
trial's only in one comment, so the flow took the trial's routed database
and made the final database, GDS and views from it. The whole run below is
the flow's, at that commit. The top's tree 5 and route 5 were built on the
views of slice route 3 and have not been rebuilt on these.

Causes and changes
==================

Setup miss of route 4. The one endpoint that missed setup after extraction
(``hold_hit`` to the ``ret_data[331]`` register, -7.1 ps) runs through a
chain of six wire buffers across the logic column. Route 3 met it by 4.4 ps
and route 4 moved cells under the strap pair and added 300 hold buffers for
``scan_en``, and the extracted wires then read at least 7 ps more than the
estimate on that path. Setup repair and hold repair now keep 15 ps of setup
slack on the estimate.

Port buffers. ``rst_n``, ``scan_en`` and ``wr_valid`` met logic with no
buffer at the port. Each input whose net does not end on one buffer gets a
BUFx4 beside its pin before the global route, and ``repair_design`` then
sizes it with the rest:

::

   port buffer on rst_n
   port buffer on scan_en
   port buffer on wr_valid

The stage's own lines for the repair:

::

   [INFO RSZ-0034] Found 768 slew violations.
   [INFO RSZ-0038] Inserted 470 buffers in 696 nets.
   Return port drivers sized up: 46
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0046] Found 340 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 387 hold buffers.

The detailed route was down to one violation by round 21 and kept it to
the end (1 h 20 min on 6 threads). It is an M3 spacing between
``g_sram[4].u_sram.wr_data[50]`` and the register file's pin at
(46.27, 10.55), the same spot as in route 4.

Results
=======

The table compares the whole ``signoff run`` of slice route 3 with that of
route 5, both on extracted parasitics.

============================  ===============================  =================================
Figure                        Slice route 3                    Slice route 5
============================  ===============================  =================================
Router violations             3 (M4, near (50.0, 1.6))         1 (M3 spacing at an SRAM pin)
DRC (36 of 72 windows)        M4.AUX.3 (2), M4.S.1 (4)         pass
LVS                           short VSS to net7696             pass
Setup, func, SS               +4.4 ps                          +10.6 ps
Hold, func and shift          -34.4 ps in shift at SS          +7.5 ps at SS, +4.5 ps at FF
Slew violations, SS           23 func, 38 shift (107 ps)       13 in each mode (119 ps)
Ports without a buffer        rst_n, scan_en, wr_valid         none
VSS drop                      1.0124%                          1.0124%
Trunk share on M5 and M6      92.8%                            93.5%
============================  ===============================  =================================

The run ended in SIGNOFF FAIL, because the pending rows of the slack, DRC
and LVS checks no longer had anything under them, and its record check
compared the new hold figure with the recorded one. Its open checks were
routing (the one M3 spacing), electrical (the slews) and ir (VSS).

Repair round on the routed database
===================================

A repair stage was tried on route 5's final database, outside the flow: the
parasitics extracted in a session of their own replace the estimate, the
resizer repairs slew, setup and hold, new and moved cells are legalized, the
nets on them lose their wires, and the level is routed globally again for
guides before the detailed route. The repair itself was small:

::

   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0038] Inserted 12 buffers in 21 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 13 new cells, 223 moved or resized, 424 nets to route

Its detailed route went from 1,600 violations to one (the same M3 spacing
at ``g_sram[4]``) in 2 minutes a round. Extracted again, though, the worst
slew rose from 119 ps to 356 ps. The global route for guides overflowed
(GRT-0116) on the routed database, where the route stage's had not, so it
ran with congestion allowed, and the rerouted nets took long detours:
``net8791``, from ``wire8793`` to two B1 pins 15 um away, went
from 17 um of wire to 179 um. The round is not in the flow. An incremental
global route that keeps the other nets' guides is the next thing to try.

Not done
========

Thirteen slews remain at SS, the worst on the net from ``_06524_`` to
``place1894`` (119 ps) and four B1 pins at 97 ps. They are above the
repair's 25% margin on the estimate, so they come from wires that the
estimate reads short. The VSS drop and the trunk share are unchanged in
cause (see slice route 3). Flat timing with the top was not run on this
slice.
