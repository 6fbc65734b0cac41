==================================================
First make signoff, and top route 19 to sign-off
==================================================

Make signoff
============

``make -j2 signoff`` ran at commit abd5fb2, which pins the top's stages to
14 threads and caps the top's detailed route at 12 rounds. It ran in the
build folder that already held slice route 7 and top route 19's stages
through global route, all at the content stamps of that commit, so make
started at the slice's sign-off and the top's detailed route. It is
therefore not the rebuild from a clean checkout that the target is for.

==========================  ===================================================
Step                        Result
==========================  ===================================================
Slice, whole ``signoff``    SIGNOFF OPEN: 26 checks pass, ir (VSS 1.0121%) and
                            electrical (8 slew violations at SS) open, the same
                            figures as slice route 7's own run
Top, detailed route         13 rounds, the same count as top route 19 in every
                            round that both ran (45,218 after round 0, 1,760
                            after round 11), and 1,363 after round 12
Top, extraction             written
Top, repair round           stopped in its incremental global route, see below
Top, final, GDS, sign-off   not reached
Own checks                  not reached
==========================  ===================================================

The repeat of top route 19's detailed route, count for count, shows that
the router gives the same result at a fixed thread count.

The repair round (``top_eco.tcl``) read the extraction and started from
setup -10.5 ps at SS (TNS -19.8 ps) and hold +1.4 ps at FF. It then
repaired slew and timing:

.. code-block:: text

   [INFO RSZ-0039] Resized 475 instances.
   [INFO RSZ-0038] Inserted 7885 buffers in 5102 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   max displacement          164.8 u
   repair round: 8372 new, resized or moved cells, 13410 nets routed again

Its incremental global route of the 13,410 nets then ran for 40 minutes on
one thread with no output, and the run was stopped 2 h 52 min after it
started, because the detailed route of those nets and the top's sign-off
could not end within the working day. The repair round, as written, has
never reached its detailed route on a routed top (top route 17's was also
stopped). The 7,885 buffers are the repair's answer to about 4,600 slew
violations whose wires cannot take a repeater where one is needed (below),
and legalization moved some of them up to 165 um from their nets.

Top route 19 to sign-off
========================

The final stage's script was then run on top route 19's routed database,
beside ``make``, followed by the GDS, the picture, the whole ``signoff run``
(8 jobs) and the project's own checks, as for top route 17.

=========================  =====================  =====================
Figure                     Top route 17           Top route 19
                           (slice route 5)        (slice route 7)
=========================  =====================  =====================
Router violations left     1,302                  1,363
Setup at SS, extracted     -17.3 ps, 3 endpoints  -10.5 ps, 2 endpoints
Hold at FF, extracted      +0.5 ps                +1.4 ps
Slew violations at SS      5,256                  4,600
Clock pins over 60 ps, TT  88                     60
LVS shorts                 128                    164
Macros check               pass                   fail (slice LEF)
Flat setup at SS           -17.3 ps               -28.3 ps, 368 endpoints
Flat hold at FF            -3.2 ps                -1.0 ps, 1 endpoint
Flat skew, SS / FF         81.6 / 76.9 ps         102.2 / 87.0 ps
Trunk share, top           89.4%                  89.1%
=========================  =====================  =====================

The routed floorplan check and the scan shift through all 24 chains pass.
The top's hand-off views were written from this final database by ``make
top-views``. The SS model's latest clock-tree arc of ``clk_core`` reads
174.6 ps on the rise and 445.5 ps on the fall (top route 17's database gave
425.9 and 467.1 ps in a trial of the same script); the rise figure does
not match the flat timing's latest arrival and was not looked into.

Slew violations
---------------

Of the 4,600 pins over 90 ps at SS, 1,687 are input pins of the far slices
(1, 3, 5 and 7): 1,403 on ``wr_data`` and 204 on ``wr_be``. Their drivers
are the route stage's buffers at the band's edge, 954 of them BUFx5, and the
median wire from driver to pin is 92 um, mostly M7 over the near slice.
In top route 17's sign-off run the same group was 1,679 pins (1,423 on
``wr_data``, 200 on ``wr_be``), and its record, top route 18's and the
pending list took them for the far ends of the far slices' return lines.
They are the write lines into those slices. The return lines' far ends at
the column return registers were 155 pins in top route 17 and are 68 in
top route 19, and the 82 violations at the slices' own ``ret_data`` pins
in top route 17 are gone with slice route 7's BUFx12f drivers. 59 are the
register port's north wires and ``clk_csr``, whose root buffer input reads
272 ps after 175 um of unbuffered wire from its pin. The rest (about 2,850)
are the top's own nets in the band, where the extraction reads more
capacitance than the route stage's estimate.

Macros check
------------

.. code-block:: text

   fail lef/cpl_slice: 9 differences from the LEF that the layout was made
   with: the obstructions on LVTN, the obstructions on LVTP, ...

The top is placed on the abstract written from the placed slice and signed
off on the one written from the routed slice. Their obstructions were the
slice's occupied area, which reaches 77.783 um in the placed slice and
77.867 um in the routed one. The abstract's obstructions now cover the
whole outline (commit 92adf4a), so both abstracts are the same file; the
top has not been built on it yet.

Top route 21
============

The abstract change and the sized slice input drivers (commit 073d2c3)
were built by ``make top-groute`` and ``make top-route`` in ``build/``. The
top's synthesis, placement and tree ran again on the new abstract:
placement WNS +92.8 ps after repair, tree setup +29.0 ps and hold +27.7 ps
at SS after 4,037 hold buffers. The route stage found 1,626 slew
violations on the global route's estimate (top route 19: 1,587), inserted
2,514 buffers in 1,623 nets and 87 hold buffers, sized up 874 slice input
drivers to BUFx12f, and legalized its 2,601 new cells within 19.2 um. The
global route has no overflow (27.7% of the resources used). The detailed
route started at the same level as top route 19's:

=====  ============  ============
Round  Top route 19  Top route 21
=====  ============  ============
0            45,218        46,624
1            19,336        20,081
2            19,026        18,930
3             8,194         8,003
4             6,230         6,152
5             5,228         5,118
6             4,610         4,729
7             4,086         4,427
8             3,784         4,059
=====  ============  ============

From round 6 it falls more slowly than top route 19's. Its later rounds,
extraction and sign-off had not run when this record was written.

Result and next steps
=====================

``make signoff`` has run once, on a build folder with its early stages
already built, and did not reach the top's final database. The top is not
signed off. The next changes, in order:

* The write lines to the far slices get drivers sized for 92 um of M7 at
  the band's edge, as the slice's return drivers are.
* The repair round is held to what it can route: it must not move a new
  buffer far from its net, and its global route must end within the day.
* The register port's north wires, ``clk_csr`` among them, need a
  repeater on the way or a stronger source.
* A clean-checkout ``make signoff`` is then run, and runs past one
  working day as the flow stands (top global route 1 h 50 min, detailed
  route 2 h 5 min, sign-off about 1 h).
