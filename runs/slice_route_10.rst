==================================================
Slice, route-stage capacitance scaled by 1.1 alone
==================================================

Cause
=====

Slice route 7's whole sign-off run has 8 slew violations at SS, 92 to
100 ps, on short nets of the return path (worst ``_06489_/A`` 100.0 ps).
The route stage repairs slew with a 25% margin on the global route's
estimate, and the extraction of slice route 7 reads 1.12 times the
estimated capacitance on the median net (1.32 at the 90th percentile, top
route 18 record). Slice route 8 tried this scale together with a denser
M5 grid, and its detailed route did not converge, so the scale was tried
here alone.

Change
======

The slice route stage calls ``scale_wire_capacitance 1.1`` before its
repair, as the top's repair round does with 1.4. Nothing else changed; the
slice was built by ``make`` from slice route 7's tree (``cts.odb``) in a
build folder of its own, at 4 threads, and signed off by a whole
``signoff run``.

Result
======

The repair inserted 623 buffers in 336 nets and 231 hold buffers (slice
route 7: 518 buffers). The detailed route fell as fast as slice route 7's
and then stopped at one violation:

=====  =============  ==============
Round  Slice route 7  Slice route 10
=====  =============  ==============
0              6,491           6,385
3                625             531
9                 92             145
13                16               1
19                 0               1
23                --               1
=====  =============  ==============

============================  ==============  ==============
Figure (whole sign-off run)   Slice route 7   Slice route 10
============================  ==============  ==============
Slew violations at SS         8 (100.0 ps)    0 (88.2 ps)
Setup at SS                   +29.2 ps        +0.04 ps
Hold at FF                    +2.7 ps         +3.7 ps
Router violations             0               1
VSS drop                      1.0121%         1.0123%
Design area                   4,093 um2       4,117 um2
============================  ==============  ==============

.. code-block:: text

   fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt:
   inst:g_sram[2].u_sram.u_regfile and net7413 at 42.885 10.552 um

The violation is an M3 wire 8 nm from register file 2's lower edge. The
electrical check passes with nothing under its pending row, and the
routing check fails on that one spacing. Setup is met with no margin left
(``hold_hit`` to ``ret_data[83]``).

On slice route 10's routed database, the wires of ``net7413`` were
deleted and the detailed router run again for 8 rounds (outside the flow).
It rerouted the dirty regions (53, 46, 46, 9, 9, 1, 1, 1 violations) and
ended with the same net 8 nm below register file 2's edge at x 43.16 um,
so a reroute of the net alone does not clear it.

The slice flow is unchanged. The scale is the fix for the slews, once the
last violation is removed by a scripted repair on the routed database and
the setup margin is recovered. The trial commit is on branch ``slice10``.
