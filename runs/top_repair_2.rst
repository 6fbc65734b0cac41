================================================
Top repair round, bounded to the routed wires
================================================

Cause
=====

The repair round of the first ``make signoff`` (top repair 1) inserted
7,885 buffers into the routed top for its slew violations, legalized some
of them 165 um from their nets, and its incremental global route of 13,410
nets did not end. The round was rewritten and tried on top route 19's
routed database and extraction, outside the flow, at 6 and 4 threads.

Top repair 2: sizing, hold buffers and four router rounds
==========================================================

The round kept setup repair by sizing (no buffering, no cloning), hold
buffers capped at 0.5% of the cells, and no slew repair. It changed 11
cells (2 sized up, 1 swapped to SLVT, 8 hold buffers) with a largest
legalization move of 1.7 um, and 29 nets lost their wires. Setup was met
with margin (+8.2 ps after the 5 ps margin) and the global route of the 29
nets took seconds. The detailed router then stopped in its pin access:

.. code-block:: text

   [ERROR DRT-1231] Pin u_wr_fanout.g_half\[0\].half_data\[507\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_read_sched.u_table.entry\[15\].rest\[10\]$_DFF_P_/SE does not have access point
   Error: top_eco.tcl, 112 DRT-1231

Neither flip-flop was changed, neither scan-enable net was among the 29,
and the two cells stand at (35.7, 233.8) and (54.6, 208.2) um, 20 um and
more from every changed cell (x = 78 to 166 um). The full detailed route of
top route 19 found access to both pins. The router's access search on an
already routed database fails on pins that it reached in the full route,
so a repair that needs any wire routed again cannot be relied on.

Top repair 3: threshold-voltage swaps
=====================================

The round now repairs setup by threshold-voltage swaps alone
(``repair_timing -sequence vt_swap``). In the kit an LVT cell and its SLVT
twin have the same outline and pins and differ only in their implant
layer, so no wire is routed again. A guard stops the stage if any cell was
added, removed, moved or given another outline. The resizer crashed in the
global router's callback on the first swap (signal 11 in
``grt::GlobalRouter::addDirtyNet``) until the swaps were wrapped in an
incremental global route.

=========================  ==============  ==============
Figure (top route 19)      Extracted       After the swaps
=========================  ==============  ==============
Setup at SS                -10.5 ps        +8.2 ps
Setup TNS                  -19.8 ps        0
Hold at FF                 +1.4 ps         +1.4 ps
Cells swapped              --              2
Run time                   --              1.5 min
=========================  ==============  ==============

The guard was seen failing once: the same script with ``-sequence
sizeup`` sized two cells up and stopped with ``repair round changed the
outline or place of _30068_``.

Hold and slew are no longer repaired after detailed route. They are
repaired before it, in the route stage, and whatever the extraction finds
beyond that stays as a miss of the sign-off run.
