======================================
Top, repeater rows for the north wires
======================================

Cause
=====

The 124 north ports run about 175 um down the centre channel with no row
for a repeater. Top route 19's extraction reads 272 ps at the input of the
``clk_csr`` root buffer and up to 268 ps at the register port's outputs at
SS. The specification's section 6.6, reviewed against the requirements and
the plan (plan review rows 39 to 41), gives these wires rows of their own
in the centre channel and the north edge channel.

Trial
=====

The change was built on branch ``north`` in a build folder of its own,
from the synthesized top and slice stages of the second ``make signoff``
(commit adc0774), at 4 threads. Each step below was run and failed or
passed as stated.

=============================================  ===============================================
Step                                           Outcome
=============================================  ===============================================
Floorplan: rows in three areas, blocked        rows at x 84.456 to 114.372 (strip),
                                               96.444 to 102.384 (columns), as planned
Placement: 107 port buffers, 214 channel       repeaters placed and locked
repeaters, 107 band buffers, 3 clock
repeaters
Blockage kept over the placed repeaters        failed: check_placement counts 1,355 cells
                                               under the blockage as off the rows
Rows cut to the cells that they hold           placement check passes
Buffers of the north nets that the timing-     failed: 9 cells 100 um and more from the band;
driven placer left near the pins               each is now moved to the band's edge row
Tree stage repair                              failed: 14 long-wire buffers over the slices
                                               not legalized, because the legalizer now
                                               finds rows above the band; every cell outside
                                               the band is now moved to its edge first
Outputs' first channel piece                   122 ps at a channel repeater on the tree
                                               stage's estimate, since the driver stands
                                               up to 60 um along the band; outputs get a
                                               band buffer under the channel as inputs do
Route stage repair                             failed in its own legalization (11 cells);
                                               the repeater rows are taken away while it
                                               runs and put back after
Slice clock spine                              the spine took the band's edges from every
                                               row, and put the far upper slices' buffers
                                               on the band's lower edge (285 ps at their
                                               clock pins); it now reads the band's rows
=============================================  ===============================================

Result
======

With these fixes the change runs through the route stage without
overflow. The figures below are from the stages' own logs, and from a
placement-parasitics estimate of the routed guides at SS for the slews
(the same script on both databases). Both builds used slice route 7's
flow, at 4 threads for the trial and 14 for the second ``make signoff``.

=====================================  ========================  ========================
Figure                                 Second make signoff       Repeater rows trial
=====================================  ========================  ========================
Placement WNS, cells                   +87.4 ps, 37,058          +82.7 ps, 37,339
Tree stage setup / hold SS / hold FF   +29.0 / +27.7 / +9.5 ps   +3.8 / +28.6 / +9.7 ps
Tree stage slews (estimate)            105 pins, worst 160.7 ps  11 pins, worst 90.7 ps
                                       at ``clkbuf_0_clk_csr``
Route stage: buffers, hold, drivers    2,514, 87, 874            2,455, 59, 900
Global route overflow                  0                         0
Slews at SS on the estimate            1,463 pins, 58 on north   1,468 pins, 4 on north
                                       nets (245 ps at           nets, north outputs
                                       ``csr_rdata[5]``)         11 ps
=====================================  ========================  ========================

The rows take the north wires off the slew list on the estimate, and the
band's own figures stay about the same. The tree stage's setup fell to
+3.8 ps on a request-to-table path that does not touch the north nets,
and the route stage's repair met setup (+13.0 ps with its 10 ps margin).
The detailed route, extraction and sign-off of the trial were not run, so
the review rows stay open until they are. The change was taken into the
flow at the end of the trial; the placement stage was run again on the
final scripts, which only gather repeated steps into procedures.
