================================================================
Slice, register file clock buffers on the strap and scaled wires
================================================================

Cause
=====

Slice route 7 leaves two misses in its whole sign-off run: a VSS drop of
1.0121% against the slice's 1% share, at the BUFx12 that clocks register
file 7, and 8 slew violations at SS. The clock tree stage placed each
register file's BUFx12 at the file's clock pins, so the east files' buffers
stood at the east column's row ends (x = 76.19 um), 5.2 um of M1 and M2 rail
past the column's last M5 strap (x = 71.52 um). Slice routes 8 and 9 added
M5 straps there, whose via stacks blocked the register files' pin wires.
Slice route 10 removed the slews with the route stage's capacitance scaled
by 1.1, but left one router violation.

Change
======

The tree stage now places each register file's clock buffer on the M5 VSS
strap nearest its clock pins that crosses a row there, so the grid is not
changed:

.. code-block:: text

   g_sram\[6\].u_sram.u_regfile clock buffer at x 71.580 um, pins at 77.836 um
   g_sram\[7\].u_sram.u_regfile clock buffer at x 71.580 um, pins at 77.836 um

The route stage keeps slice route 10's scale of 1.1. The slice was built by
``make`` from slice route 7's placement in a build folder of its own, at 4
threads, and signed off by a whole ``signoff run``.

Result
======

The repair inserted 638 buffers in 342 nets and 257 hold buffers. The
detailed route ended clean after 22 of its 25 rounds:

=====  =============  ==============  ==============
Round  Slice route 7  Slice route 10  Slice route 11
=====  =============  ==============  ==============
0              6,491           6,385           6,558
9                 92             145             228
13                16               1             113
19                 0               1               7
21                --               1               0
=====  =============  ==============  ==============

===========================  ==============  ==============  ==============
Figure (whole sign-off run)  Slice route 7   Slice route 10  Slice route 11
===========================  ==============  ==============  ==============
Router violations            0               1               0
VDD / VSS drop               0.98% / 1.01%   -- / 1.01%      0.82% / 0.78%
Slew violations at SS        8 (100.0 ps)    0 (88.2 ps)     5 (96.7 ps)
Setup at SS                  +29.2 ps        +0.04 ps        +21.6 ps
Hold                         +2.7 ps         +3.7 ps         +4.0 ps
Design area                  4,093 um2       4,117 um2       4,124 um2
===========================  ==============  ==============  ==============

The drop is within the share on both rails, so the ir check's only failure
is its pending row, which the run asks to remove. The five slews are the
scan-enable pins of ``ret_data`` flip-flops on one net (``net5929``, 16
loads along the pin edge between x = 49 and 65 um): its BUFx16f driver
leaves 26.7 ps, and the far pins read 93.8 to 96.7 ps at SS and up to
98.9 ps at FF, so the wire, not the driver, makes the slew. The route stage's
estimate did not see it. That net was not looked at further.

The clock tree and route changes are taken into the flow. The detailed
route needed 22 of its 25 rounds, so a later change to the slice may need a
higher cap.
