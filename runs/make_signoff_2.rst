===========================================
Second make signoff, from a clean checkout
===========================================

Run
===

``make -j2 signoff`` ran at commit adc0774 in a fresh clone of the
repository with an empty build folder, so every stage of both levels was
built by ``make`` from committed files, at the flow's pinned thread counts
(slice 4, top 14). It started at 08:06, reached the project's own
checks at 12:25 and ended at 12:40 with exit status 2, since checks failed. A first start at commit 6d4e321 was stopped after ten
minutes, because its repair round had failed on top route 19's database
in a trial beside it (top repair 2), and the run was started again on the
round that replaced it.

====================================  =====  =======  ==========================================
Stage                                 Start  Minutes  Result
====================================  =====  =======  ==========================================
Slice synthesis to clock tree         08:06  4        7,581 cells from synthesis
Top synthesis to placement            08:10  8        WNS +87.4 ps on the estimate, 37,058 cells
Slice route, final, GDS and views     08:10  52       no router violation after 20 rounds
Slice ``signoff run``                 09:02  3        SIGNOFF OPEN: 26 pass, ir and electrical
                                                      open, as slice route 7
Top clock tree                        09:02  3        setup +29.0 ps, hold +27.7 ps SS, +9.5 ps FF
Top route stage                       09:05  29       no overflow, 2,514 buffers, 87 hold cells,
                                                      874 slice input drivers made BUFx12f
Top detailed route, 13 rounds         09:34  147      1,768 violations left
Extraction and repair round           12:03  2        setup -41.6 to +4.8 ps by 5 VT swaps
Final, GDS and hand-off views         12:06  4
Top ``signoff run``                   12:08  17       SIGNOFF FAIL, below
Own checks                            12:25  15       5 pass, 3 fail, below
====================================  =====  =======  ==========================================

The slice's stages repeated slice route 7's (the router's counts in every
round matched), and the top's through round 9 of the detailed route
repeated top route 21's, which the previous working day had stopped in
round 10. The router's counts by round were 46,624, 20,081, 18,930, 8,003,
6,152, 5,118, 4,729, 4,427, 4,059, 3,760, 2,632, 2,148 and 1,768; the last
three rounds took 22, 30 and 27 minutes. Top route 19 ended at 1,363.

Top sign-off
============

.. code-block:: text

   SIGNOFF FAIL suricate_cpl (not signed off): 20 passed; failed: macros,
   parasitics, slack, record; open: routing, drc, lvs, clocks, electrical,
   levels

==============  ==================================================================
Check           Finding
==============  ==================================================================
macros          passes on the abstract whose obstructions cover the outline; fails
                only because its pending row is no longer needed
slack           setup +6.2 ps at SS, hold +1.8 ps at FF; fails only on its pending
                row, which is no longer needed
parasitics      9 nets without parasitics; they are the nets of the 5 swapped cells
record          the setup figure moved from -17.3 ps (top route 17) to +6.2 ps
routing         1,755 violations in the router's own check, and 9 open nets
lvs             189 shorts at the router violations, and the same 9 open nets
drc             11 rules beyond a stock block's (194 markers), all at the router's
                last violations below the centre channel
clocks          56 of 9,430 clock pins over 60 ps at TT, worst 101.9 ps
electrical      4,013 pins over 90 ps at SS (1,840 TT, 1,269 FF), worst 356.4 ps
                at ``csr_rdata[19]``
ir              passes, 1.21% against the top's 2% share
levels          the slice's run is OPEN
==============  ==================================================================

The 9 open nets are the repair round's. The global router's callback
takes the routed wire off every net of a cell that the resizer swaps, and
the round wrapped its swaps in an incremental global route, so the 9 nets
of the 5 swapped cells lost their wires. On top route 19's database the
round had shown its timing and its outline guard, but the wires were not
counted. The round now detaches every net's wire for the swaps and
attaches it again after them, with a guard that stops the stage on any
routed net left without its wire (commit d39f496). On this run's routed
database it then gives the same 5 swaps and keeps every wire; with the
detach and attach taken out, the guard stopped the stage. This run's final
database keeps the 9 opens.

Of the 4,013 slews at SS, 1,189 are the far slices' write lines
(``wr_data`` and ``wr_be``; 1,687 far-slice input pins in top route 19,
before the route stage sized their drivers), 60 are the north wires and
``clk_csr``, 47 are other slice pins, and the rest are the band's own
nets.

Own checks
==========

==================================  ======  ===========================================================
Check                               Result  Figure
==================================  ======  ===========================================================
Scan shift, slice (2 chains)        pass    1,691 flip-flops, 0 mismatches
Scan shift, top (24 chains)         pass    22,950 flip-flops, 0 mismatches
Four-state reset run                pass    no control output unknown after reset
Slice reset edge                    pass
SLVT share                          pass    23.8% slice, 4.4% top (at most 32%)
Routed floorplan                    fail    every item passes but two, which find the 9 unrouted nets
Clock trunk share                   fail    93.7% slice, 88.5% top, against 95%
Flat timing, SS                     fail    setup +6.2 ps (into the slices +65.2 ps), hold +23.2 ps;
                                            skew 102.1 ps against 100 ps; 9 nets not annotated
Flat timing, FF                     fail    hold +1.8 ps (into the slices +3.4 ps), skew 83.5 ps;
                                            9 nets not annotated
==================================  ======  ===========================================================

Flat setup into the slices went from -28.3 ps (top route 19) to +65.2 ps,
and flat hold at FF from -1.0 to +1.8 ps. The flat skew at SS stays just
over the limit (102.1 ps, top route 19 102.2 ps), with the late arrivals
from 366.7 to 468.8 ps.

Result
======

This is the rebuild from a clean checkout that ``make signoff`` is for,
run once to its end. Neither level is signed off. The misses are listed
in the pending list with this run's figures, and the fix of the repair
round's lost wires is the first change that the next run carries.
