======================================
Suricate-CPL long-life settings record
======================================

Suricate-CPL is built at the long-life grade: ten years of continuous
operation at 100 C junction. The grade is applied at build time by the
project's constraints and flow scripts, on top of the installed ASAP7 kit,
whose libraries, rule decks and extraction rules are used as installed. The
same settings are used by both levels, ``cpl_slice`` and ``suricate_cpl``, in
both modes, ``func`` and ``shift``.

1 Derates
=========

The derates below are set in each level's SDC (``flow/*.sdc``) and are read
by every stage that times the design and by the sign-off configuration.

=====================================  ==========  ============================
Setting                                Value       Basis
=====================================  ==========  ============================
Late cell delay                        1.092       5% OCV times 4% aging
Early cell delay                       0.95        5% OCV
Late net delay                         1.05        5% OCV
Early net delay                        0.95        5% OCV
Register file, late cell delay         1.201       10% for its typical-only
                                                   view, times 1.092
Register file, early cell delay        0.855       10% times 0.95
Setup corner                           SS          0.63 V, 100 C
Hold corners                           SS and FF   aging on the clock paths
Setup uncertainty                      28 ps       ``clk_core``
Setup uncertainty                      300 ps      ``clk_csr``
Hold uncertainty                       10 ps       both clocks
=====================================  ==========  ============================

The register file ``fakeregfile_128x64`` has a typical Liberty view only, so
every path that starts or ends at it is an estimate.

2 Transition limits
===================

The limits below are tighter than the kit's own limits. The table gives
where each is applied in the flow and where it is checked.

=====================================  ==========  ======  ===================================  ==================================
Setting                                Value       Corner  Applied                              Checked
=====================================  ==========  ======  ===================================  ==================================
Maximum transition, data               90 ps       SS      SDC, ``repair_design`` in each       ``signoff`` electrical check
                                                           stage
Maximum transition, clock              60 ps       SS      ``repair_clock_transition`` in the   ``make clock-transition``
                                                           tree and route stages (55 ps)
=====================================  ==========  ======  ===================================  ==================================

Each SDC also sets the clock limit by ``set_max_transition 60 -clock_path``,
the form that integration tools read. OpenSTA 3.1.0 and OpenROAD do not apply
that form, and hold clock pins to the 90 ps data limit, so no repair of the
timer sees the clock limit. The tree and route stages therefore apply it
with ``repair_clock_transition`` (``flow/tcl/clock_transition.tcl``). After
each parasitic estimate the driver of every clock net with a pin above
55 ps is sized up through BUFx4, BUFx8, BUFx12 and BUFx16f in its own
threshold voltage, and the cells are legalized afterwards. A driver locked
in a repeater row is left as it is. The sign-off command holds clock pins to
60 ps at the typical corner only. The limit at SS is checked by
``scripts/clock_transition.tcl``, which reads every pin of each level's clock
networks on the final netlist and SPEF, and fails on any pin above 60 ps and
on any clock net without parasitics.

The flow repairs against a margin below each limit (10% at the top's route
stage), because the extracted wires read more capacitance than the
estimates on which the repair runs. The top's route stage estimates its
wires with a capacitance per layer fitted to top route 25's extraction
(``make layer-rc-fit``, commit f5f3713), 1.08 to 1.55 times the platform's:

=====  ==============  ==============  =====
Layer  Fitted (fF/um)  Platform        Ratio
=====  ==============  ==============  =====
M2     0.2002          0.1845          1.08
M3     0.1875          0.1540          1.22
M4     0.2235          0.1894          1.18
M5     0.2070          0.1716          1.21
M6     0.2356          0.1761          1.34
M7     0.2282          0.1470          1.55
=====  ==============  ==============  =====

The top has not yet been routed and extracted on these values.

3 Clock trunk layers
====================

A clock trunk is every net of a clock tree, from the clock port to the leaf
buffers, that drives a buffer, an inverter or a clock gate. Trunks are
routed on M5 and M6 in the slice and on M6 and M7 at the top. The share of
trunk wire on those layers is measured on the routed database by
``scripts/clock_tree.py`` (``make clock-tree``). The table below gives the
latest measured figures: the slice of floorplan revision 2 with amendment A
(slice route 26, commit d9c47cf's flow) and the top of amendment A (top
route 28, commit f868769's flow, with 17,368 router violations left).

=============  ===============  ==============  ==========  ======  =========
Level          Run              Trunk wire      Permitted   Share   Limit
=============  ===============  ==============  ==========  ======  =========
cpl_slice      slice route 26   1,334.1 um      M5, M6      91.1%   95%
suricate_cpl   top route 28     14,000.6 um     M6, M7      90.0%   95%
=============  ===============  ==============  ==========  ======  =========

Neither level meets the 95% share. The wire off the permitted layers is the
short runs on M2 to M5 where each trunk net reaches its buffers' pins (up
to 10.9 um a net in slice route 24).
