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
