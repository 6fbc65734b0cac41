================================
Suricate-CPL integration notes
================================

.. sectnum::
   :depth: 2

Block outline
=============

``suricate_cpl`` is a hardened block of 220.644 um by 416.88 um (floorplan
revision 2 with its amendment A). Eight ``cpl_slice`` blocks of 44.064 um by 156.6 um stand inside
it in four slots from west to east, four side by side above an 87.48 um band
at mid-height and four below it, each against the band. The band spans
y = 164.70 to 252.18 from the block's lower left corner and holds all of the
block's own logic. The outline follows from the slice outline by the rule in
the Suricate-CPL specification, section 6.2. It is not final, because the top
of revision 2 is not routed yet.

Signal routing uses M1 to M7, and the power grid M8 and M9. The supply pins
are on M9. No signal of the block is routed over a slice. Over each slice, M1
to M5 are closed by the slice's abstract, M6 by an obstruction of the block's
own, and M7 by an obstruction placed after the power grid, so that M7 there
carries only the straps that join the slice's M6 supply pins to the M8 grid.
A design that uses the ``cpl_slice`` abstract on its own must reserve M6 over
it in the same way, because the abstract leaves M6 to the slice's supply
pins. The channels between the slices carry the block's wires to the
slices' long edges, with rows of repeaters in them, and no other cells.

The pins are placed by edge as follows.

=====  ==================================================================  =========
Edge   Pins                                                                Layers
=====  ==================================================================  =========
West   ``req_``, ``cpl_`` and ``fc_``, within y = 164.70 to 252.18         M4, M6
West   ``clk_core`` at y = 208.44, ``rst_core_n`` within 20 um of it       M4, M6
North  ``csr_``, ``clk_csr``, ``rst_csr_n`` and ``scan_``, within          M5, M7
       x = 105.322 to 115.322
=====  ==================================================================  =========

The transaction-layer streams and credit updates face west, so the block is
placed with its west edge toward the transaction layer.

Monitor keep-out
================

The block leaves a 30 um x 30 um square for the die's aging and thermal
monitor. It is centred at x = W - W/3 and y = H/2 from the block's lower left
corner, which is (147.096, 208.44) with the outline above, so it spans
x = 132.096 to 162.096 and y = 193.44 to 223.44, inside the band. The rules
inside it are listed below.

===========================  ==============================================
Item                         Inside the keep-out
===========================  ==============================================
Standard cells and macros    none of the block's
Signal routing, M1 to M5     none of the block's
Signal routing, M6 and M7    the block's wires cross it
Power grid                   the block's M8 and M9 straps cross it
===========================  ==============================================

The monitor can be placed there and wired on M1 to M5. It can take its supply
from the block's grid above it.

Clocks
======

The block's clocks are listed below.

=============  ========  =========  =====================  =====================
Clock          ``func``  ``shift``  Relation               Setup, hold uncert.
=============  ========  =========  =====================  =====================
``clk_core``   941 ps    10 ns      core                   28 ps, 10 ps
``clk_csr``    10 ns     10 ns      asynchronous to core   300 ps, 10 ps
=============  ========  =========  =====================  =====================

``clk_csr`` can stop between register accesses. Core traffic does not depend
on it. Both clocks must run while a reset is released, because every register other
than the reset synchronizers takes its reset synchronously. At power-up both
resets are asserted together with both clocks running, as the Suricate-CPL
interface specification, section 8 requires. In ``shift`` ``scan_en`` is high,
both clocks run at 10 ns, and both resets are held deasserted. No scan chain
mixes clocks, so the two clocks need no phase relation in ``shift``.

Resets and flow control
=======================

The integrator must keep the rules below, because the block relies on them.

- ``rst_core_n`` and ``rst_csr_n`` are each held low for at least 4 cycles of
  their own clock, with that clock running. A shorter pulse can leave a stale
  line in the block's return path.
- ``rst_core_n`` is asserted only together with the reset of the link's flow
  control (data link down) and of the transaction and link layers' transmit
  path. The data link layer then runs flow-control initialization again, the
  partner advertises its initial credits anew, and the transmit path discards
  a TLP cut by the reset. A core reset without a flow-control reset of the
  link is outside the specification. It would leave the credit state of the
  two sides apart, which blocks every completion (a partner with infinite
  credits that does not advertise again, or a high limit) or lets the block
  overrun the partner's buffer.
- The first ``fc_valid`` that the block samples after a core reset must carry
  the partner's current advertisement, infinite flags included. An update
  sampled while the core is still in reset is ignored, so it must come at the
  sixth ``clk_core`` edge after ``rst_core_n`` rises or later. Every later
  update carries the current credit limits and both flags. The partner
  advertises at least the data credits of the largest completion, or infinite
  data credits, as the Suricate-CPL interface specification, section 4
  requires.
- ``rst_csr_n`` can be asserted at any time. It does not disturb the core or
  traffic.
- The completion stream has no ready. The transmit path must take every beat,
  because credits are the block's only flow control.
- The transaction layer keeps each read within one 4 KB page, uses legal byte
  enables, and does not reuse a tag that is still outstanding.
- A register master waits for ``csr_ack`` and does not count cycles. An access
  made while the core is in reset waits for it.

What a reset of each domain does at the ports is given in the Suricate-CPL
interface specification, section 8.

Port budgets
============

The budgets below are counted from the mean clock arrival at the block's
port registers (``at_mean_arrival`` in the SDC). Every input goes to a
register near its pin, and every output comes from one, with only the reset
gating on ``req_ready``, ``cpl_valid`` and ``csr_ack``.

==============  ===========  ===========  ============  ==========================
Ports           Clock        Input delay  Output delay  Mode
==============  ===========  ===========  ============  ==========================
``req_``        clk_core     376 ps                     ``func``
``req_ready``   clk_core                  423 ps        ``func``
``cpl_``        clk_core                  423 ps        ``func``
``fc_``         clk_core     470 ps                     ``func``
``csr_``        clk_csr      4 ns         4 ns          ``func``
``scan_``       clk_core     4 ns         4 ns          ``shift``
==============  ===========  ===========  ============  ==========================

The minimum input and output delays are 0. ``req_ready`` faces the same
transaction-layer logic as the completion stream, so it takes the completion
stream's output budget.

Hand-off views
==============

``make handoff``, which ``make signoff`` also runs, writes the views below
for each level into ``build/handoff/<level>/`` from the level's final
database and extraction, with ``MANIFEST.tsv``, which lists every file with
its size, SHA-256 and source, and the commit it was built from.

=========================  ====================================================
File                       Content
=========================  ====================================================
``<level>.gds``            final layout
``<level>.lef``            abstract with pins and obstructions
``<level>_SS.lib``,        timing model per corner, one corner per session
``_TT.lib``, ``_FF.lib``
``<level>.logical.v``      netlist without taps, fill, decap or supply pins,
                           for simulation, equivalence and timing
``<level>.physical.v``     netlist with every cell and its supply pins, for LVS
                           and power
``<level>.spef``           extracted parasitics, one file for every corner
``<level>.func.sdc``,      constraints of each mode
``<level>.shift.sdc``
``<level>.odb``            routed OpenROAD database
=========================  ====================================================

The slice's GDS, LEF and Liberty files are copies of the very files that the
top is built and signed off on. The kit has one set of extraction rules, so
one SPEF serves SS, TT and FF. The Liberty models are written from
constraints without a driving cell, derates or uncertainty, so the
integrator applies its own. Their setup and hold arcs are scalars, and their
clock-to-output arcs leave out the delay of the block's own output wire,
which grows with the load (up to 12 ps at 25 fF on the slice). The
constraints read the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``,
which counts port delays from the mean clock arrival at the port registers,
so an integrator without that tool must replace the port delay lines. The
register file has no layout in the kit, so it is an empty cell in both GDS
files.

``make handoff`` also checks the views: the LEF against the GDS outline and
pins, the netlist read back with the SPEF at each corner with every net
annotated, and each Liberty model against the level's own timing on the
netlist and SPEF. The derates, transition limits and trunk-layer share are
in the Suricate-CPL settings record.

The die outline rests on the slice floorplan run and on the top's placement
runs, which set the band's height, and no other figure in this document is
measured yet. Measured results and the state of sign-off are kept
in the project's run records.
