==============================================
Top, first detailed route on the 64.8 um band
==============================================

Run
===

Top route 5 is the route stage of the flow (``make top-route``, 8 threads)
at commit d114295, on top tree 5 and the views of slice route 3. The stage
routes globally with no layer reserve on M2 to M7, repairs on the global
route's parasitics, routes incrementally, fills and then routes in detail
for up to 64 rounds. It was stopped in the detailed route after three
rounds, so no routed database was written.

Global route and repair
=======================

The global route again ended without overflow after six extra rounds in
12 minutes:

::

   [INFO GRT-0096] Final congestion report:
   M2             1028105        174855           17.01%             0 /  0 /  0
   M4              949082        241724           25.47%             0 /  0 /  0
   M6              650112        136625           21.02%             0 /  0 /  0
   M7             2101856        571587           27.19%             0 /  0 /  0
   Total          6921324       1802891           26.05%             0 /  0 /  0

The repair on the global route's parasitics found far more slew
violations than the tree stage had on its placement estimate (83):

::

   [INFO RSZ-0034] Found 1592 slew violations.
   [INFO RSZ-0038] Inserted 2386 buffers in 1589 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 196 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -2.964 |  -5.352 | u_req_in.rq_addr[13]$_DFF_P_/D
   final |       0 |       0 |            0 |    +0.0% |   9.062 |   0.000 | u_wr_fanout.g_half[3].half_data[482]$_DFF_P_/SI

The 2,386 buffers then had to be legalized in the band:

::

   total displacement      34149.1 u
   max displacement           21.5 u
   delta HPWL                    3 %

Detailed route
==============

The detailed router did not converge. Each round took 34 to 42 minutes:

=====  ==========  =========================================================
Round  Violations  Largest classes
=====  ==========  =========================================================
0         138,715  eolKeepOut M4 18,060, M2 11,181; shorts M4 11,319, M2 11,023
1         104,793  eolKeepOut M4 16,552, M2 9,348; shorts M4 10,319, M2 10,475
2         106,561  eolKeepOut M4 17,197, M2 9,558; shorts M4 10,201, M2 10,724
=====  ==========  =========================================================

The violations lie mostly on M2 and M4, the band's cell and horizontal
layers, while M6 and M7 fell by half after round 0. The likely cause is
the missing reserve: the global route fills the band's tracks to its own
capacity, and the detailed router loses tracks there to end-of-line and
cut rules.
The run was stopped after round 2.

Top tree 6
==========

Slice route 5 changed the slice's views, so the tree stage ran again on
them (``make top-cts``, commit cad1878). Its figures on the placement
estimate equal those of tree 5: setup +54.1 ps at SS, hold +25.5 ps at SS
and +5.9 ps at FF, and hold repair stopped at its buffer limit:

::

   [INFO RSZ-0032] Inserted 4043 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   hold repair stopped: RSZ-0060

Reserve trials
==============

Three trials ran outside the flow, on top tree 6 and the flow's scripts
with one setting or step changed, and were judged at the global route.

=============================================  ==========================================
Trial                                          Result
=============================================  ==========================================
Route stage, reserve 0.15 on M2 to M6          310 overflow after 50 rounds (293 on M6),
(top route 6)                                  wire 1,325,470 um; GRT-0116, stopped
Route stage, reserve 0.05 on M2 to M6          no overflow after 22 rounds in 26 min,
(top route 7)                                  wire 1,161,593 um
Tree stage, repair on a global route estimate  repair_design stopped with EST-0104
                                               (inconsistent parasitics state)
=============================================  ==========================================

So the band takes a 5% reserve but not 15%. Top route 7 was in its repair
when the runs were stopped, so its detailed route, the test of the
reserve, has not run. The 2,386 repair buffers also point at the tree
stage's placement estimate, which reads the band's long wires far shorter
than the global route does; moving that repair onto a global route
estimate needs the parasitics state set up again after the route, which
the trial did not do.

Not done
========

No routed database, GDS, extraction, flat timing or sign-off run of the top.
The location of the violations was not mapped, because the router writes
its report only at the end.
