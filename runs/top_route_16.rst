=====================================================
Top, centred grid, north buffers and repair round
=====================================================

Causes read from top route 15
=============================

Top route 15 was the first routed top. Its sign-off run and flat timing
gave four misses that the layout explains.

Static drop at the slices. VDD dropped 4.39% and VSS 3.94% against the
top's 2% share, both at the slices. The drop analysis takes each slice's
current (60.9 mW, 87 mA) at the middle of its M6 pins. Its current file
shows that current running 7 to 9 um along the slice's M6 pins to the
nearest M7 strap, then 9 um along M8 to the nearest M9 pin:

::

   M6  147.1680 286.0170  M6  156.0800 286.0170   1.950e-03
   M7  156.0800 287.5000  M8  155.8460 287.5000   1.904e-03

Slew at the north outputs. The register port's output buffers stood on
the band's lower edge (``output1289`` at y = 174.96 um for ``csr_rdata[6]``,
whose pin is at y = 420.05 um), so their wires crossed the band and then
175 um of M7. The placer sees the same wire length for a port buffer
anywhere between its pin and its driver.

Slew elsewhere. Extraction read 4,808 pins over 90 ps at SS where the
route stage's estimate on global-route parasitics had left none; 3,326 of
them lay between 90 and 130 ps.

Skew across both levels. Flat timing gave 139.4 ps (330.7 to 470.2 ps).
The top's own registers spread over 87.6 ps, and the slices arrived up to
65 ps apart, although the tree stage had balanced their clock pins within
18 ps on placement parasitics. The extracted arrivals at each slice's own
root buffer, against the band buffer that drives it, were:

=====  =====================  ==================  ==================
Slice  Place                  Band buffer out     Slice root out
=====  =====================  ==================  ==================
0      west, near             145.7 ps            184.4 ps
1      west, far              146.6 ps            225.3 ps
4      east, near             179.4 ps            218.1 ps
5      east, far              159.0 ps            238.6 ps
7      east, far              159.1 ps            247.8 ps
=====  =====================  ==================  ==================

A far slice's pin ends 95 um of unbuffered wire over the near slice, and
its slow edge there delays the slice's root buffer, which the slice view's
fixed insertion leaves out (23 ps beyond the estimate). The east column's
buffer stands beside the keep-out and came 20 ps later than estimated.

Slice zero rule and slice route 6
=================================

Every gate-level run of the top stopped at time 1000 on the slice's
zero-rule assertion (top route 15), which was guarded by ``rst_n`` alone.
``rst_n`` comes from the top's reset synchronizer and is unknown until the
top's reset reaches it. The assertion is now checked from the first reset
on, as the column return register's is, and the top's gate-level runs
pass (24 of 24, ``signoff run --only gatesim``, on top route 15's final
netlist).

The first form of the guard, a ``reset_seen`` register beside the
assertion, changed the synthesized slice from 7,581 to 7,490 cells. The
difference is not dead logic (no cell without a load in either netlist),
but a different mapping throughout, and with it came a different
placement. Its detailed route (slice route 6) stalled:

=====  =============  =============
Round  Slice route 5  Slice route 6
=====  =============  =============
0              6,123          8,600
1              1,890          3,945
2              1,559          3,592
3                513          2,231
5                263          1,940
8                154          1,521
9                160          1,509
=====  =============  =============

Slice route 6 was stopped in round 10. Synthesis now reads the unguarded
form of the assertion and simulation the guarded one (``ifdef
SYNTHESIS``), which gives a synthesized database byte for byte equal to
slice route 5's. The flow's floorplan, grid, scan, placement and tree
stages were run again from it (``make slice-place slice-cts``, 8 threads,
as for slice route 5), and slice route 5's routed, final and view files
were then taken into the build in place of a second 24-round detailed
route. Of the 13,654 cells of the new tree database, 11,420 stand in slice
route 5's routed database with the same cell and place; the others were
moved (2,007) or resized (226) by the route stage's repair and
legalization, or removed by it (1). The slice views' LEF equals the one
written from the new placement.

Changes
=======

* Power grid: the M7 straps over a slice belong to the slice's own grid,
  with a pair 0.4 um either side of its centre line, the M9 pins stand five
  to the column pitch with a pair 1.2 um either side of each column's
  centre line, and M8 runs at 10.8 um. On top route 15's routed database
  (grid replaced, same cells and currents), sign-off's drop analysis gave:

  =======================================================  ========  ========
  Grid                                                     VDD       VSS
  =======================================================  ========  ========
  Top route 15 as built                                    4.39%     3.94%
  One M7 pair per slice at its centre line, nothing else   3.80%     3.97%
  M7 and M9 pairs at the centre lines                      2.21%     2.22%
  As above, M8 at 10.8 um                                  1.21%     0.95%
  M7 on a 23.868 um core pitch instead of the slice grid   1.69%     1.18%
  =======================================================  ========  ========

* North port buffers are placed in the band's top row under their pins
  after global placement (107 buffers).
* Cells stand 2.16 um clear of the keep-out on every side.
* The route stage repairs with a slew margin of 35% and a setup margin of
  20 ps.
* The tree stage balances each slice's branch with the far-slice and
  east-column corrections added.
* A repair round on extracted wires follows the detailed route (the
  ``top-eco`` stage): the routed top is extracted in a session of its own,
  repaired for slew, setup and hold with small margins, the unchanged
  cells are locked while new and resized ones are legalized, the changed
  nets lose their wires, and the detailed router routes them again.
* The detailed router stops after 24 rounds instead of 64.

A trial of the repair round on top route 15's routed database found 5,305
slew violations and inserted 6,120 buffers (maximum legalization move
167.7 um), which shows that the round is meant for the few misses left
after a route stage with margins, not for that database.
