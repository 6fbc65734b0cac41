===================================================================
Top placement 40 to top route 28: pass limit and clock limit at SS
===================================================================

Cause
=====

Two faults of the top's RTL were mended (commit e043e06): the scheduler now
holds every other read out of the pick once the oldest released read has
been passed 32 times, and a read cut by a register-domain reset no longer
loads ``csr_rdata``. A new own check, ``make clock-transition``, reads every
clock pin of each level at SS against the 60 ps clock limit, which the
timer does not apply (settings record, section 2), and the tree and route
stages size clock drivers against it (commit f868769). Both levels were
built again from committed files in an empty build folder, on a new
machine, at the flow's thread counts (slice 7, top 14).

Slice routes 25 and 26
======================

Slice route 25 is the slice's flow of slice route 24 built again from an
empty folder. The router's counts by round were 6,921, 2,674, 2,730, 405,
139, 45, 3, 1, 1 and 0 (19 minutes 46 seconds), and its whole
``signoff run`` repeated slice route 24's figures exactly: SIGNOFF PASS,
setup +30.4 ps at SS, hold +3.3 ps, 29 checks. The new clock check failed
on it:

.. code-block:: text

   FAIL  worst clock pin transition          67.2 ps at clkbuf_g_sram_4_u_sram_u_regfile9034/Y   <= 60.0 ps
   FAIL  clock pins over the limit           10                                                  none

The ten pins are the eight register files' clock buffers and the two half
buffers above them. The half buffers stand at the middle of their stacks,
about 72 um of wire from the root net's driver, and sizing alone left
their inputs at 60.0 and 60.1 ps. Slice route 26 (commit d9c47cf) feeds
both half buffers from one BUFx12 halfway along that wire and sizes the
tree's drivers to 55 ps in the tree and route stages (8 drivers in the
tree stage, none in the route stage).

=============================  ==============  ==============
Figure                         Slice route 25  Slice route 26
=============================  ==============  ==============
``signoff run``                PASS, 29        PASS, 29
Setup at SS                    +30.4 ps        +1.6 ps
Hold                           +3.3 ps         +4.9 ps
Worst data slew at SS          89.7 ps         87.8 ps
Clock pins at TT (signoff)     30.3 ps         30.1 ps
Clock pins at SS (own check)   67.2 ps, 10     54.0 ps, 0
IR drop VDD, VSS               0.82%, 0.78%    0.82%, 0.78%
Router, first and last round   6,921, 0        7,446, 0
Trunk share on M5 and M6       92.6%           91.1%
SLVT share, final database     --              18.1%
=============================  ==============  ==============

The register files are now clocked about one buffer later, so the paths
from their read data to the return registers lost most of their setup
slack. Slice route 26 ran in a folder of its own beside the top's build,
which used slice route 25's views.

Top placement 40
================

The top's placement on the mended RTL (commit e043e06, 14 threads, the
flow's settings of top placement 39) gave +72.6 ps, but its trial global
route left 5,818 overflow where top placement 39's left 127, and the band's
cells spread over its whole width (``runs/img/suricate_cpl_placed_rev2.png``):

.. code-block:: text

   M2              964615        291195           30.19%             5 /  0 / 2026
   M4              952521        357735           37.56%             7 /  1 / 2170
   M6              605962        212972           35.15%             5 /  0 / 1062
   Total          5587481       2280490           40.81%            20 / 18 / 5818

The overflow stands at x = 120 to 180 um and y = 160 to 260 um, around the
keep-out. The placer put slot 2's half register east of the keep-out (mean
x 154.5 um, 282 of 586 cells east of x = 160 um) and the east column's
return register west of it (mean x 127.2 um), the reverse of the plan's
order (plan review row 12), so the lines of both cross the keep-out's cut.
The register port block went to the east edge (``u_csr`` at a mean x of
204.4 um). The mended RTL adds a second pick over the age matrix, a pass
counter and 16 flip-flops to the scheduler; the placement's response to
that change, like top placements 37 and 39's to a density step, is not
smooth.

Top tree 26
===========

The tree stage first stopped in its placement check (one overlap), because
the clock sizing had widened a repeater of the ``clk_csr`` north wire that
is locked in its packed row. Locked drivers are now skipped (commit
f868769). Run again, the sizing took 24 drivers to BUFx16f and left 20 nets
over 55 ps on the placement's estimate:

.. code-block:: text

   clock transition: csr_clock_repeater_0_net47499 still over, 185.5 ps at u_csr_bridge.u_hold_gate.u_icg/CLK, driven by BUFx12_ASAP7_75t_L
   clock transition: clknet_slice_spine still over, 119.3 ps at clkbuf_slice_slot_190524/A, driven by BUFx16f_ASAP7_75t_L
   clock transition: clknet_2_3__leaf_u_read_sched.u_table.entry\[2\].static_clk still over, 74.5 ps at u_read_sched.u_table.entry[2].rid[1]$_DFF_P_/CLK, driven by BUFx16f_ASAP7_75t_L
   clock transition: limit 55.0 ps, 1118 clock nets, 24 drivers sized in 1 rounds, 20 nets still over, 7.2 s

These are wires that sizing cannot mend: the ``clk_csr`` north wire, whose
repeaters in the centre channel stand too far apart for a clock, the slice
spine along the band (one net of about 200 um), and the leaf nets of the
table entries' gated clocks. After its repair the tree stage ended at
+23.0 ps setup at SS and +4.0 ps hold at FF on the estimate, with 4,729
hold buffers.

Top route 28
============

The route stage's global route needed 45 of its 50 extra rounds (about 50
minutes, where top route 25's ended in 5) and then ended without overflow,
at 34.20% usage against top route 25's 31.34%. Its repair found 1,361 slews
on the fitted wire values (top route 27: 939), inserted 2,046 buffers and
72 hold buffers, sized up 25 slice input drivers, and ended at +10.2 ps
setup and +10.0 ps hold on the global route's wires. On those wires the
clock sizing took 16 more drivers to BUFx16f and left 35 nets over 55 ps,
the worst 254.3 ps at the register port's hold gate at the end of the
``clk_csr`` north wire, which the placer put 100 um east of the centre
channel with the rest of the register port, and 163.4 ps on the slice
spine.

Its detailed route ran with ``TOP_ROUTE_ITERATIONS=6`` given on make's
command line (7 rounds instead of the flow's 13), because the flow's cap
would not have ended within the working day; a first start at the flow's
cap was stopped in its second round. The counts came down more slowly than
top route 25's:

============  ==============  ==============
Round         Top route 25    Top route 28
============  ==============  ==============
first         48,052          68,006
1             27,684          39,885
2             27,064          39,550
3             10,025          23,540
4             6,963           20,043
5                             18,350
6                             17,368
12            1,158
============  ==============  ==============

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1787    201   1305     41   1270     46    428     11    366     38    170
   eolKeepOut           0   1425      0   1586      0   2498      0   1001      0    533      0    172
   [INFO DRT-0199]   Number of violations = 17368.

Of the 17,368 markers, 16,768 stand between x = 120 and 180 um and y = 160
and 260 um, at and beside the keep-out, 6,513 of them in the 20 um square
at its south-west corner (x = 120 to 140, y = 180 to 200 um), where the
lines of slot 2's half register and of the east return register cross the
keep-out's cut in the reverse order. The route stage's estimate after the
route was +6.3 ps setup at SS.

Sign-off of top route 28
========================

The repair round's 123 threshold-voltage swaps took setup on the extracted
wires from -49.8 to +5.3 ps. The whole ``signoff run`` then gave:

.. code-block:: text

   SIGNOFF FAIL suricate_cpl (not signed off): 20 passed; failed: placement, grid, ir, clocks;
   open: routing, drc, lvs, slack, electrical, record

Placement, grid and IR failed only on their pending rows, which nothing
failed under any more: the packed repeater rows (commit e2aa86f) keep every
well tapped, and the drop is 0.93% on VDD and 0.77% on VSS against the
top's 2%. LVS finds no well and no open.

==============  ===============================================================
Check           Finding
==============  ===============================================================
routing         17,387 markers in 34 rules, 4,888 shorts in the wire trace
drc             2,122 markers in 15 rules beyond a stock block's
lvs             381 shorts, one of them VDD to VSS
slack           setup -11.2 ps at SS on ``u_core_reset.sync_n`` to
                ``req_ready``; hold -9.2 ps at FF on 119 write data lines
clocks          112 of 9,453 clock pins over 60 ps at TT (135.7 ps); one port
                register 52.7 ps from the mean against 47.05 ps
electrical      1,058 pins over 90 ps at SS, worst 367.9 ps
record          die, core and cell area and wire length moved with amendment A
==============  ===============================================================

The project's own checks on the same databases (the slice's are slice route
25's):

==================  =============================================================
Check               Result
==================  =============================================================
clock transition    slice 67.2 ps, 10 pins over; top 258.8 ps at
                    ``u_csr_bridge.u_hold_gate.u_icg/CLK``, 204 pins over
clock tree          trunk share slice 92.6%, top 90.0% of 14,000.6 um
routed floorplan    40 signal shapes in the keep-out, 5 shapes over a slice
SLVT share          slice 19.4%, top 4.0% of 53,494 cells
flat timing         SS setup +4.8 ps, hold +12.7 ps, skew 110.3 ps;
                    FF hold -18.2 ps on 286 endpoints into the slices
scan shift          25 chains pass
==================  =============================================================

Not run on these databases: the hand-off checks of the top. The four-state
reset and slice reset edge runs read the RTL and passed in the clean-clone
CI run of commit d9c47cf. The 6-round cap of the
detailed route was given on make's command line, so ``make`` at commit
f868769 routes the flow's 13 rounds and would not reproduce these figures
exactly.
