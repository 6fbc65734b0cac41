===========================================
Slice, power strap at the east column's end
===========================================

Cause
=====

Slice route 7's whole sign-off run reads a VSS drop of 7.09 mV (1.01%)
against the slice's 1% share. The worst nodes are in the last 0.6 um of
the east logic column's rows, where the clock buffers of register files 6
and 7 sit beside the macros' pins:

==============================================  ================  =======
Node                                            Place (um)        Drop
==============================================  ================  =======
``clkbuf_g_sram_7_u_sram_u_regfile5970`` VSS    (76.19, 76.14)    7.09 mV
``clkbuf_g_sram_6_u_sram_u_regfile5969`` VSS    (76.19, 42.66)    5.59 mV
register file 6, VSS pin                        (82.00, 27.12)    5.49 mV
==============================================  ================  =======

The rows of the east column run from x 53.08 to 76.73 um. The M5 pattern
(pairs every 5.4 um) puts its last pair inside them at x 71.52 um, and its
next at 76.92 um, over the macros' halo, where there is no rail to take a
via. The cells at the row end draw their current along 5.2 um of M1 and M2
rail. The west column's ends have a pair 0.46 and 1.59 um inside.

Trials on the routed database
=============================

The grid of slice route 7's final database was built again with each
pattern and the drop read by ``signoff run --only ir``. The signal wires
were left as routed, so these runs judge the grid alone.

==============================================  ========  ========
M5 pattern                                      VDD       VSS
==============================================  ========  ========
Pairs every 5.4 um, as built                    0.98%     1.01%
Pairs every 4.32 um (slice route 8)             0.79%     0.73%
Pattern moved 0.52 um west (offset 5.18 um)     0.94%     0.91%
As built, one pair 0.2 um inside the east end   0.82%     0.78%
==============================================  ========  ========

With the moved pattern the west stack gets one pair instead of two, and
register file 0's own pins become the worst nodes. The added pair leaves
the register files' pins as the worst nodes (6.7 mV VDD at file 6).

Slice route 9
=============

``slice_pdn.tcl`` was given a rule that adds a pair 0.2 um inside any
logic column end that has no pair of the pattern within half a pitch. It
added one pair, at x 76.222 um. The slice was built by ``make`` from its
floorplan in a build folder of its own (slice stages at 4 threads). Global
route ended without overflow, with the same demand per layer as slice
route 7 (M5 25.3% against 26.2%). The detailed route did not converge:

=====  =============  =============
Round  Slice route 7  Slice route 9
=====  =============  =============
0              6,491          9,305
3                625          2,329
8                119          1,425
10                92          1,166
=====  =============  =============

It was stopped in round 11. The pair's via stacks stand in every row
between the east column and the pins of register files 6 and 7, across
every wire that reaches those pins on M2 to M4, and the new violations
start from round 0. No route report was written per round, so where they
lay was not mapped.

Result
======

The slice flow is unchanged, and its VSS drop stays open at 1.0121%. Three
grids have been tried: slice route 7's, pairs every 4.32 um (slice route
8), and a pair at the column end (slice route 9). Each grid that brings the
drop within 1% adds via stacks among the register files' pin wires, and
neither slice route 8 nor 9 routed clean. The trial commit is on branch
``slice9``.
