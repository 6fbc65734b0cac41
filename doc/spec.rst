==========================
Suricate-CPL specification
==========================

.. sectnum::
   :depth: 2

Design
======

Suricate-CPL is the memory-emulating completer of a PCIe Gen5 x16 protocol
exerciser. It takes decoded memory writes and tagged memory reads from the
transaction layer on a 512-bit valid/ready stream, holds 64 KB of memory, and
returns read data as CplD TLPs on a 512-bit completion stream at up to one
64-byte beat per core cycle. It is built on ASAP7 at the long-life grade with a
941 ps core clock (1.0627 GHz).

The design has two hardened levels. The slice (``cpl_slice``) holds 8 KB in
eight 128x64 two-port masked SRAMs and is placed eight times. The top
(``suricate_cpl``) holds the request input, the outstanding-read table, the
scheduler, the write fan-out, the return merge, header insertion and the
register port. The ports, formats and ordering rules seen from outside are
given in the Suricate-CPL interface specification.

Address map
-----------

Memory is interleaved by 64-byte line across the eight slices. The byte
address A[15:0] inside the 64 KB window is split as follows.

=========  =======================================
Bits       Use
=========  =======================================
A[15:9]    row inside the slice (128 rows)
A[8:6]     slice s
A[5:2]     DW inside the line
A[1:0]     byte inside the DW
=========  =======================================

SRAM k of a slice holds bytes 8k to 8k+7 of each of the slice's 128 lines, so
data bit b of SRAM k is bit 64k+b of the line. Each byte enable drives eight
mask bits, so a write with byte enables needs no read-modify-write.

Slices 0 to 3 form the west column of the return path and slices 4 to 7 the
east column. Slices 2k and 2k+1 form a column half of the write and command
path and share slot k of the floorplan, slice 2k above the band and slice
2k+1 below it (section 6.2).

Read path
---------

A read is written into the outstanding-read table, which has ``TABLE_DEPTH``
entries. The parameter may be set from 16 to 32 and is 16 as built (section
5). Each entry counts down its programmed delay and is then released. The
scheduler continues the completion it has started, or else picks the oldest
released entry whose next completion fits the available credits, and issues
one line per cycle. A large completion can therefore wait while smaller ones
fit, but the oldest released entry waits for only 32 of them. A pass
counter counts the starts of other entries while the oldest released entry
waits, and at 32 it holds every
other entry out of the pick until that entry has started, so the returned
credits build up for it. The held entry is the oldest waiting entry of the
previous cycle, registered, so the pass limit adds one gate to the request
and nothing to the age pick. In the cycle after a start the fit bits keep room for one more
completion (32 data credits and one header credit), because the started
completion's need is not yet counted. An entry that fits the exact count but
not that room is marked unsure, and while an unsure entry is released the
scheduler waits one cycle rather than let a younger entry pass it. The age order is kept in a matrix over all entries. A completion starts
only when the credits for the whole TLP are available, and it is then issued
without a gap. An entry sits out the pick in the cycle after it ends a
completion, while the fields of its next completion are computed.

Each slice reads the line, replaces the bytes that a write to the same row
commits in the same cycle, rotates the line to the completion's DW alignment
and returns it. Only one slice returns a line in a cycle, and ``ret_data`` is
zero in every cycle in which ``ret_valid`` is low, so the top merges the
return buses by OR with no select. The top ORs the four slices of a column into
a column return register and the two columns into the merge register. The
realign stage joins consecutive rotated lines into beats, inserts the 3-DW
header into the first beat of each TLP and drives the completion stream.

Write path
----------

Writes go from the request register through a fan-out register and a
column-half register to the slice, where the SRAMs write them four edges after
acceptance. A read reads its first line five edges after acceptance at the
earliest, so every write accepted before a read is in memory when the read
takes place.

Read pipeline
=============

Stage budget
------------

Every stage has one 941 ps cycle. The budget below is taken at SS (0.63 V,
100 C) with the late cell derate of 1.092. Flip-flop figures are for
SDFHx1_ASAP7_75t_L from the kit's SS Liberty at 40 ps clock and 80 ps data
transition and a 6 fF load. They are estimates until placed timing replaces
them.

==================================================  ======
Item                                                ps
==================================================  ======
Clock period                                           941
Setup uncertainty                                      -28
Clock to Q, 95 ps x 1.092                             -104
Setup time                                             -30
Local skew allowance inside one level                  -30
Left for logic and wire inside one level               749
Further skew allowance across the slice boundary       -70
Left for logic and wire across the boundary            679
==================================================  ======

The SRAM view is typical only. Its 218 ps clock-to-data time takes a 10%
derate for the missing slow corner and the late cell derate of 1.092 on top,
which gives 218 x 1.10 x 1.092 = 262 ps. Its setup time of 50 ps becomes 60 ps
in the same way. Both figures rest on the typical-only model and are
estimates.

Pipeline
--------

Edge 0 is the rising edge of ``clk_core`` at which the request is accepted.
Each row names the register that loads at that edge, where it is placed, and
the path that ends there. Wire lengths are estimates of the longest wire of
each path, taken from the outline and the intended register places of
section 6.2.

====  ==========================================  ======================  ==============================================  =========
Edge  Register                                    Place                   Path into the register                          Wire (um)
====  ==========================================  ======================  ==============================================  =========
0     request register                            band, west end          port, 376 ps input delay, 507 ps left                  40
1     table entry written, delay loaded           band, centre            entry select and write                                110
2     issue register, line command, descriptor    band, centre            pick loop, see `Pick loop`_                            20
3     column-half command register                band, in its slot       slice decode                                           80
4     slice input register ``rd_``                slice pin edge          band to slice pin, across the band edge               120
5     SRAM read                                   slice                   ``rd_`` to SRAM, 60 ps setup                          140
6     slice return register ``ret_``              slice pin edge          SRAM 262 ps, bypass, four-level rotation              140
7     column return register, OR of four slices   band, slot boundary     slice pin to band, OR4                                105
8     merge register, OR of two columns           band, west of centre    column register to merge                               90
9     realign and header register                 band, west end          merge register, merge input and tail register         150
10    completion output register ``cpl_``         band, west end          realign to output                                      20
====  ==========================================  ======================  ==============================================  =========

A value of 0 in the delay loaded at edge 1 releases the entry at once, so its
first pick is at edge 2. A delay of d moves the first pick to edge 2+d.

The return descriptor (slice, rotation, first and last beat, keep and header)
travels with each issued line from edge 2 to edge 9. The longest top wire
runs from the east column return register through the merge input to the
realign register (edge 9, about 150 um). The longest slice wires run between
the file farthest from the pin edge and the pin-edge strip (edges 5 and 6,
about 140 um), and are buffered in the logic column. At edge 6 they leave
about 590 ps after the SRAM's 262 ps for the bypass, the rotation and the
wire.

Edges 4 and 7 cross the slice boundary and take the 679 ps budget. At edge 4
the half register drives the same pin of both slices of its slot, across the
band. The wire is about 84 um in slots 0, 1 and 3, where the register stands
between the two slices, and up to about 120 um in slot 2, whose register
stands west of the keep-out. At edge 7 a pin at the far end of its slot is
about 50 um along the band and 40 um across it from its column return
register, with the pass around the keep-out added in the east column.

Slice port budgets
------------------

Every slice input goes to a register at the pin edge, and ``ret_`` comes from
a register at the pin edge, so most of the cycle at edges 4 and 7 is given to
the top's wire. The slice's ports are constrained as listed below, with
delays counted from the mean clock arrival at the slice's port registers
(``at_mean_arrival`` in the SDC). The top's port delays, given in the
Suricate-CPL integration notes, section 5, are counted in the same way from
the mean clock arrival at the top's port registers.

=====================  ===============  ==================================================
Ports                  External delay   Left inside the slice
=====================  ===============  ==================================================
``wr_``, ``rd_``       600 ps input     313 ps for the input buffer, wire and setup
``ret_``               600 ps output    313 ps for clock to Q, buffer and wire
``rst_n``              470 ps input     443 ps for the reset buffer tree and setup
=====================  ===============  ==================================================

The top then has 600 ps from its clock to a slice input pin, and 600 ps from a
slice output pin to its column return register, each including the top's
clock to Q or setup and the skew across the boundary.

The earliest arrival at ``wr_`` and ``rd_`` is 80 ps, and at ``rst_n``
30 ps. The column-half register's clock to Q at FF with no wire is only
31 ps, so the top holds these lines to 80 ps with hold buffers in the band,
as the hold arcs of the slice's timing views ask. The strip at the slice's
pin edge has no room for them. With the earliest arrival at 30 ps, the
slice's tree stage inserted 2,397 hold buffers, 884 of them at the foot of
the register file stacks, and the slice's route stage then overflowed there
(slice route 12). At 80 ps it inserted 1,209, and the route stage's global
route ended without overflow (slice route 13).

Every slice output has a port buffer of its own, which the placement's
repair sizes for the 25 fF of the slice's SDC (BUFx5 for most). Sized up
to BUFx12f or BUFx8 where the route stage's estimate at the port was over
75 ps, they left the strip too little room (slice routes 15 and 18), so
they keep the repaired size, and the slice's sign-off run must show
whether any port then reads over 90 ps after extraction. Revision 1 made
every one a BUFx12f, because the far slices' return pins stood at 90 to
180 ps at the end of about 80 um of M7 over the near slice, with no row for
a repeater (top route 15). In revision 2 every return line runs in the band,
where the top places its own repeaters, and 515 BUFx12f took a sixth of the
strip at the pin edge, which the tree stage filled to 93% (slice route 14).

Latency
-------

The output register loads the first beat at edge 10, and the link partner
samples it at edge 11. The read latency is therefore 11 cycles for any start
offset, with zero delay, no contention and credits available. The
requirement is 12, which leaves one stage spare for wire.

Issue slots and beat formation
------------------------------

A completion with a payload of P DW starting at DW offset o of its first line
uses max(lines, beats) issue slots, where lines = ceil((o + P) / 16) and
beats = ceil((3 + P) / 16). Beat k of a completion is formed in its slot k.
The slice rotates each line by rot = (3 - o) mod 16 lanes toward higher lanes,
so rotated line R_j holds line DW (i - rot) mod 16 in lane i.

For a start in DW 0 to 3, beat k takes lanes 0 to rot-1 from R_(k-1) and
lanes rot to 15 from R_k. When beat k is formed, R_k is in the merge register
and R_(k-1) has already left it, so the merge register and its input are not
enough. The realign stage keeps lanes 0 to 2 of the previous merge register in
a 96-bit tail register, which covers every case because rot is at most 3.
Beat 0 never uses the tail, because the header takes lanes 0 to 2. When the
payload starts in DW 0 to 2, the completion can need one more beat than
lines, and the scheduler then leaves its last slot without a line.

For a start in DW 4 to 15, beat k takes lanes 0 to rot-1 from R_k, which is
in the merge register, and lanes rot to 15 from R_(k+1), which is at the merge
register's input. A completion of this kind can have one more line than
beats. Its last slot then reads a line and forms no beat. The scheduler
drives keep, sop and eop zero for that slot, and ``cpl_valid`` is raised only
for a slot with a non-zero keep, so the stream is idle in that cycle.

The header goes into lanes 0 to 2 of beat 0, and every beat is masked by its
keep bits. The lane selects are decoded from the return descriptor one stage
ahead, at edge 8, so the realign itself is one AND-OR per bit. Beats follow
issue slots one for one, so TLPs never overlap and the beats of one TLP are
contiguous.

Return-path registers
---------------------

The return-path data registers (the slice's ``ret_`` register, the column
return registers, the merge register, and the realign stage's tail and beat
registers) have no reset and are clock-gated. The slice's ``ret_`` register,
the merge register and the beat register load zero unless their incoming
valid is set and the reset is not asserted. The column return and tail
registers load the register before them, which is zero from the first reset
edge on. Every one of these clock gates opens in a cycle with an incoming
line, in the cycle after it, and in reset. A register therefore clears in the
cycle after it carried a line, and two reset edges clear all of them. The
resampled reset that these registers take is low for as many edges as the
synchronizer output was low when sampled, so a reset input pulse shorter than
one cycle can reach them at one edge only. The column return and tail
registers, which clear at the second edge, would then keep a stale line for
the OR merge. The minimum reset width of the interface specification,
section 8, gives at least two edges.

The header registers of the return descriptor pipeline are neither reset nor
cleared, because their contents are used only with a first beat.

Pick loop
---------

The pick loop (oldest released entry, credit check, entry update) must close
in one cycle, because a pick is needed every cycle from the full table. Each
entry keeps the credit need and slot count of its next completion
precomputed. A fit bit per entry is computed against the registered available
credits in parallel with the age pick, so the loop holds the age pick, a
one-hot select of one bit and the enables. The loop is estimated at 750 ps
from clock to clock at SS with the derates for 32 entries, against 883 ps
(941 ps less the uncertainty and the local skew). SLVT cells may be used on
it.

Write pipeline
==============

The write pipeline is listed below with the same edge numbering.

====  ===============================================  ======================
Edge  Register                                         Place
====  ===============================================  ======================
0     request register                                 band, west end
1     fan-out register                                 band, west of centre
2     column-half register, four copies                band, in its slot
3     slice input register ``wr_``                     slice pin edge
4     SRAM write                                       slice
====  ===============================================  ======================

Each column-half register has one valid per slice, so only the addressed slice
writes. The write data crosses the centre channel once for the east column and
splits there into the copies of slots 2 and 3, the one of slot 2 west of the
keep-out.

A read accepted at edge k reads its first line at edge k+5 or later, so every
write accepted before it has been committed. A write accepted after the read
may be seen or not. When a row is read and written at the same edge, the SRAM
model returns X on the bits whose mask bit is set and stored data on the
others, and the slice bypass replaces exactly the enabled bytes with the new
data.

Memories
========

Every slice holds eight ``fakeregfile_128x64`` macros behind the wrapper
``cpl_sram_128x64``, 64 in all. Their main figures are listed below.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Size                            8.36 um x 33.6 um (280.9 um2)
Ports                           one read, one write with per-bit mask
Clocks                          read and write clocks, both on ``clk_core``
Signal pins                     west edge, M4
Supply pins                     M4 stripes across the macro width
Obstruction                     M1 to M4
Clock to read data              218 ps typical, 262 ps derated (estimate)
Setup and hold at inputs        50 ps typical
Liberty views                   typical only
==============================  ===============================================

The kit's Verilog model has other ports, so the project has its own model of
the macro. The 50 ps hold time at about 1,150 SRAM input pins per slice is
met at FF with delay cells, which are added after the clock tree and are not
in the counts of section 5.

Cell counts
===========

The first synthesis ran the ORFS yosys flow on ASAP7 with LVT and SLVT cells
at the WC corner, before scan insertion and repair. The top was synthesized
with the eight slices as black boxes, so its figures are its own logic. The
counts of that run and of later runs are listed below. Areas are standard
cells only. The placement, tree and route runs in the table were made on
revision 1 of the floorplan.

=====================  ===============================================  ======  ==========  ===========  ==========
Level                  Run                                              Cells   Flip-flops  Clock gates  Area (um2)
=====================  ===============================================  ======  ==========  ===========  ==========
Slice                  first synthesis                                   7,520       1,691            3       1,011
Slice                  scan swap, global placement with repair           8,565       1,691            3       1,356
Slice                  slice placement 3, 25 fF port loads               9,573       1,691            3       1,466
Top, 32 entries        first synthesis, slices as black boxes           34,179      11,584           87       5,422
Top, 16 entries        first synthesis, slices as black boxes           25,686       9,400           55       4,111
Top, 16 entries        top placement 7, band and repair buffers         36,937       9,378           55       5,976
Slice                  slice route 5, routed                            13,391       1,691            3       1,765
Top, 16 entries        top tree 5, after hold repair                    42,969       9,430           55       6,688
Top, 16 entries        top tree 10, 72.36 um band, after hold repair    43,207       9,430           55       6,778
=====================  ===============================================  ======  ==========  ===========  ==========

The slice's cell counts include its eight register files, and the top's
later counts its eight slices. Fill, decap and tap cells are not counted.
These counts replace the plan's estimates of 20,000 cells per slice and
18,000 for the top. At the first synthesis both levels together come to
about 86,000 cells (8 x 7,520 + 25,686). After routing and the top's clock
tree they come to about 150,000 (8 x 13,391 + 42,961), because repair,
hold buffers and the trees add 5,900 cells to each slice and 17,000 to the
top. The top's own cells are then 2.4 times the plan's 18,000 at the
smallest table depth, so the band grew to hold them (72.36 um by the end of
revision 1) rather than the depth being set from the count.

``TABLE_DEPTH`` moves the top's size most. The 16 entries between 32 and 16
take 8,493 cells, 2,184 flip-flops and 32 clock gates. The plan sets
``TABLE_DEPTH``, within 16 to 32, to the value whose first synthesis comes
nearest to 18,000 top cells. That value is 16, and it is the RTL default.
Full rate then holds only while 16 or fewer reads are outstanding, because
``req_ready`` drops when 16 reads are outstanding. The conditions for full
rate are given in the interface specification, section 9.

The band has 216.756 x 81.0 - 900 = 16,657 um2 outside the keep-out. The
top's 4,111 um2 becomes about 4,800 um2 with its 9,400 flip-flops at the size
of SDFHx1 (0.3645 um2 against 0.2916 um2 for DFFHQNx1), so the band is filled
to about 29% before repair and the clock tree (estimate). The measured
placements are listed below, with utilization taken over the area of the
band's rows.

===================================  ======  ===========  ===========  ===========
Run                                  Cells   Cells (um2)  Rows (um2)   Utilization
===================================  ======  ===========  ===========  ===========
top placement 26, 72.36 um band      34,565        5,752       13,878        41.4%
top placement 28, 81.0 um band       35,264        5,822       15,732        37.0%
===================================  ======  ===========  ===========  ===========

Both are after placement repair, before the clock tree. On the narrower band
of revision 1 (13,487 um2 of rows) the mean after the tree was 51% (top tree
10).

Floorplan
=========

This is revision 2 of the floorplan. Every slice stands against the band,
four side by side above it and four below it, so no signal of the top
crosses a slice. The slice outline is shaped for that arrangement, and the
die outline follows from it. Section 12 gives the reason for the revision.
All coordinates are in um from the lower left corner of the die or the
slice.

Slice outline
-------------

The slice is 816 sites by 580 rows (44.064 x 156.6 um), with the pin edge on
the south. The eight SRAMs stand in two stacks of four along the long edges,
with their pins facing the logic column between the stacks. Files 0 to 3 form
the west stack, placed MY so that their pins face east, and files 4 to 7 the
east stack, placed R0. Files 0 and 4 stand nearest the pin edge. The strip
between the pin edge and the stacks holds the registers of the slice's ports.
The sizes are listed below.

==========================================  =====================
Item                                        Value
==========================================  =====================
Outline                                     44.064 x 156.600 um
Core, inside a 1.08 um margin               41.904 x 154.440 um
Core area                                   6,471.7 um2
Stack, 4 x 33.6                             8.36 x 134.4 um
Logic column, 41.904 - 2 x 8.36             25.18 um
Pin-edge strip, 154.44 - 134.4              20.04 um
Lower edge of the stacks                    y = 21.12
==========================================  =====================

The slice keeps about the area of the revision 1 slice (87.264 x 78.840 um,
with four stacks of two at the far edge) in a shape 3.55 times as tall as
wide.

The utilization target of 53% is set and measured at the floorplan. It is the
standard-cell area of the synthesized netlist plus the eight SRAMs, over the
core area. The standard-cell area is the sum of the cell outlines, with every
flip-flop counted at the outline of its scan twin (DFFHQNx1 as SDFHx1),
because the scan swap comes after the floorplan. The floorplan script stops
if the result is more than one point from 53%. The figures of the floorplan
stage of revision 2, first slice placement, are listed below.

=======================================================  ===================
Item                                                     Value
=======================================================  ===================
Standard cells, flip-flops at their scan twin's outline  1,190.3 um2
SRAM, 8 x 8.36 x 33.6                                    2,247.2 um2
Utilization, 3,437.5 / 6,471.7                           53.12%
Pin-edge registers                                       1,107 (403.5 um2)
Share of the strip taken by the pin-edge registers       48.0%
=======================================================  ===================

The placed utilization is reported but not held to the target. After global
placement with repair, revision 2, first slice placement holds 11,457 cells,
and the tool reports 3,941 um2 with the SRAMs, 61% of the core.

The slice's 1,116 signal pins are placed in the groups below. The return
data of the west files and the write data of files 0 and 1 take the west
half of the pin edge, and those of the east files the east half, so that
each half's bits stand under their own files and, at the top, across the
band from the same bits of the other slice of the slot. The write data and
byte enables of the upper two files of each stack (2, 3, 6 and 7) stand on
M4 on the stack's long edge beside those files, and the top brings them up
the channel (amendment A, below). The other byte enables and the narrow
pins go on M4 on the long edges within the strip's height, each beside the
stack that it serves where it serves one. Pins of one layer stand at least
two tracks apart, because the top's stream pins did not route at one track
apart (top route 10).

=====================  ==============================================  =====  ======
Edge                   Pins                                            Count  Layers
=====================  ==============================================  =====  ======
South, west half       ``wr_data[127:0]``, ``ret_data[255:0]``           384  M3, M5
South, middle          ``clk_core``, at x = 22.044                         1  M5
South, east half       ``wr_data[383:256]``, ``ret_data[511:256]``       384  M3, M5
West, in the strip     ``wr_be[15:0]``, ``wr_valid``, ``wr_row``,         28  M4
                       ``rst_n``, ``scan_en``, ``scan_in[0]``,
                       ``scan_out[0]``
East, in the strip     ``wr_be[47:32]``, ``rd_``, ``ret_valid``,          31  M4
                       ``scan_in[1]``, ``scan_out[1]``
West, files 2 and 3    ``wr_data[255:128]``, ``wr_be[31:16]``            144  M4
East, files 6 and 7    ``wr_data[511:384]``, ``wr_be[63:48]``            144  M4
=====================  ==============================================  =====  ======

The halves of the south edge meet at x = 22.03, the long-edge pins of the
strip stand between y = 1.08 and 20.04, and those of the far files between
y = 89.40 and 154.44. The pin placer does not count a pin placed before it
and had put data pins one M5 track from the clock pin, so the two M5 tracks
on each side of the clock pin (x = 21.936 to 22.152) are kept free of other
pins.

The places for these pins are derived below from the kit's track pitches (M3
0.036 um, M4 and M5 0.048 um), with every second track taken. The slice
grid's eight M5 strap pairs cover seven M5 tracks each.

=============================================================  ======  =====
Edge and layer                                                 Places  Pins
=============================================================  ======  =====
South, M3, 1,224 tracks                                           612
South, M5, 918 tracks less 56 under the straps                    431
South, clock pin and the span kept free beside it                  -6      1
South, both layers, data pins                                   1,037    768
West and east in the strip, M4, 395 tracks on each                395     59
West and east beside files 2 and 3, M4, 1,355 tracks on each      677    288
=============================================================  ======  =====

The span beside the clock pin takes about three places on each layer, one of
them the clock pin's own. The south edge is therefore 74% used.

Every register whose D comes from an input port through at most one buffer,
or whose output reaches an output port through at most two buffers or
inverters, is a pin-edge register. Global placement puts each one in the
strip under its pin and holds it there while the rest of the logic is placed
around it. The registers of the south edge are taken in the order of their
pins and given the strip's 74 rows in turn, each centred on its pin, so that
the 1,024 of them spread over the whole strip at about half its area. The
registers of a long-edge pin in the strip stand side by side from that edge,
in the row of their pin. The registers of the far files' pins are left to
the placer, which puts them in the column beside those files. Slice route
22's placement placed 768 under the south edge and 51 at the long edges in
the strip.

``scan_en`` is built as a tree on the first placement, before the
timing-driven placement buffers it for itself. Its loads are split at the
median of the longer side of their box until a group holds at most 12 pins
within 12 um, and each group gets a BUFx4 at its centre, driven from the
buffer of the group above it. The tree's buffers are then placed with the
rest of the logic. Left to repair in revision 1, the net ended as one
BUFx16f driving 16 SE pins over 45 um along the pin edge, and five of them
stayed over 90 ps in the extracted slice (slice route 11). Revision 2, first
slice placement, built 534 BUFx4 over 1,694 loads.

Every wire between the strip and the near files, and the read data of
every file, cross the foot of the stacks (y = 21.12). The SRAMs obstruct
only M1 to M4, and a file's pins are 0.024 um M4 squares on its pin edge,
under an M4 obstruction from 0.1 um inward, so every file wire reaches its
pin from the logic column. M5 runs over the whole core, while M3 is left to
the column. The cut is derived below.

===============================================  ======
Layer at the foot of the stacks                  Tracks
===============================================  ======
M3 in the 25.18 um logic column                     699
M5 over the 41.904 um core, before straps           873
Both                                              1,572
===============================================  ======

With every data pin on the pin edge, as revision 2 first placed them, about
1,110 wires (512 write data, 64 byte enables, 512 read data and the control)
were to use 71% of the cut. The slice did not route so. The first
placement (slice placement 4) did not meet that budget. Its trial global
route overflowed on M3 and M5 between y = 20 and 60 um across the whole
width, 12,655 at the route stage's 10% reserve. About
1,450 to 1,525 nets crossed every cut of the logic column between y = 15 and
60 um, against about 1,500 tracks before the straps. Spreading the logic
and removing the rows at the foot moved the crossings without lowering
their count. Of the nets that crossed y = 30 um, 265 fed scan inputs. The
chains had been stitched on the first placement, before the pin-edge
registers were moved into the strip, so each chain crossed between the strip
and the column about 130 times, and every crossing took a vertical track at
the foot.

The slice's chains are therefore stitched after the pin-edge registers stand
in the strip, so that each chain passes through the strip once. That brought
the nets crossing y = 30 um from 1,513 to 1,322. About 1,300 nets must still
cross a cut of about 1,500 tracks, so the route stage and the placement's
trial route keep no reserve on the vertical layers M3 and M5, and 10% on the
others. The trials are listed below. WNS is at SS after repair, on the
placement estimate. The two overflow figures without a WNS were read from
congestion reports, which count overflow per congested cell rather than the
router's own total.

=================================  =======  ========  ===========  ===================  ========
Slice placement                    Density  WNS (ps)  Nets across  Reserve              Overflow
                                                      y = 30 um
=================================  =======  ========  ===========  ===================  ========
4, chains on the first placement   0.60     +55.3     1,513        10%                    12,655
4, same placement                  0.60               1,513        none                    1,957
5                                  0.45     +102.5    1,481        10%                    12,983
6                                  0.35     -154.1    1,525        10%                    26,768
7, no rows at the foot             0.60     -55.6     1,532        none                   11,323
8, chains after the strip          0.60     +85.2     1,322        10%                     4,700
8, same placement                  0.60               1,322        5%                        535
9, as 8                            0.60     +85.2     1,322        none on M3 and M5           0
=================================  =======  ========  ===========  ===================  ========

Slice placement 9 routed globally without overflow, but the detailed router
kept 22,234 violations after six rounds (slice route 20) and 12,832 after
five with fewer hold buffers (slice route 21). The routed wires between the
foot and y = 72 um used 92% of the column's M3 tracks and 88% of its M5
tracks, while M5 over the stacks stayed two thirds empty, and a global route
that held back 15% of the column's M3 overflowed.

Amendment A therefore takes the write data and byte enables of the upper two
files of each stack off the pin edge (the pin table above). Their input
registers stand in the column beside those files, where the placer also
puts the files' bypass registers and byte multiplexers, so none of their
wires crosses the lower column. The nets across the column's cuts, counted
from their pins, are listed below.

==========  =================  =================
Cut         Slice route 21     Slice route 22
            (pin edge only)    (amendment A)
==========  =================  =================
y = 21 um   1,265              983
y = 30 um   1,335              1,072
y = 50 um   1,233              882
y = 80 um   923                446
y = 110 um  409                322
==========  =================  =================

About 1,000 nets on about 1,570 tracks use 64% of the cut. The longest slice
wire still runs from the read data of the file farthest from the pin edge to
the strip, about 140 um, and is buffered in the logic column. Slice route 22 routed clean in its fourteenth round. The far
lines cost the top channel routes of up to about 209 um with repeaters
(section 6.6), and the plan's named alternative, revision 1 with a planned
share of the far-slice lines in channels, was not needed.

Die outline
-----------

The die holds the slices in four slots from west to east, with a band across
the full width at mid-height for all top logic. Each slot holds the two
slices of one column half, one above the band and one below it, and every
slice touches the band. Channels of 8.1 um separate the slots from each other
and the slices from the die edge, except the centre channel between slots 1
and 2, which is 11.988 um (222 sites) wide, because it carries the north
wires as well as the far files' write lines (section 6.6, plan review row
49). Sizes are whole sites (0.054 um) and rows (0.27 um), so the mirrored
slices stay on the row grid. With slice width w and height h, the die is
W = 4 x 8.1 + 11.988 + 4w = 44.388 + 176.256 = 220.644 um wide and
H = 2 x 8.1 + 2h + band = 16.2 + 313.2 + 87.48 = 416.88 um tall. Its area is
91,982 um2, within the 92,000 um2 goal, and its height is 1.89 times its
width. Before amendment A every channel was 8.1 um and the die 216.756 um
wide (88,957 um2).

The plan allows a band of 72 to 90 um (a die 401 to 419 um tall), whose
height the top's route sets. The band is 300 rows (81.0 um) tall, because the
cut beside the keep-out did not route at the 72.36 um (268 rows) that
revision 1 reached. On that band the cut has 2,805 tracks for 1,430 to 1,960
wires. The global route of top placement 26, at the route stage's 5%
reserve, still left 1,168 overflow there after 50 rounds (45 minutes), most
of it horizontal between x = 100 and 160 um. The placer had put both the
slot 2 half register (median x = 143.3 um) and the east return register
(134.0 um) above and below the keep-out. Top placement 27 placed the band
registers by script at the places that the plan intends for them. Spread
over every row of the band, each half register's bits then drew the write
fan-out bus across its whole slot, and the global route was stopped after
26 rounds in 70 minutes without converging. The script was not kept. Each
um of band height adds about 43 M2 and M4 tracks to the cut, so the 81.0 um
band adds about 370 of them, and with 113 more M6 tracks the cut has 3,290
(section 6.4). The global route of top placement 28 on that band ended
without overflow in 25 s. With amendment A the band is 324 rows
(87.48 um), the most that keeps the die within the area goal, because at
81.0 um the route stage's global route, after the tree's 5,003 hold
buffers, left 363 overflow at the band's lower edge beside the channel
between slots 0 and 1 (top tree 21). The placements are listed below.

=========================  =========  ==============  ================================
Top placement              Band (um)  Tracks beside   Global route, 5% reserve
                                      the keep-out
=========================  =========  ==============  ================================
26                         72.36      2,805           1,168 overflow after 50 rounds
27, registers by script    72.36      2,805           stopped after 26 rounds
28                         81.0       3,290           no overflow, 25 s
29, amendment A            81.0       3,290           659 overflow after 50 rounds
31, density 0.55           81.0       3,290           no overflow, 75 s
39, density 0.50, padding  87.48      3,570           no overflow, 4 min 50 s
=========================  =========  ==============  ================================

Top placement 29 is the first with amendment A's far lines in the channels.
Its full global route took 18 minutes and left 659 overflow, and the trial
route of three rounds left 15,371 (1,294 for top placement 28), nearly all
in the band's west half between x = 40 and 80 um, around the channel
between slots 0 and 1. The band's cells there doubled against top placement
28 (13,883 against 8,411 between x = 40 and 80 um): 1,681 of them are the
far lines' registers and repair buffers, and 2,319 more are synthesized
logic gates that the placer drew there with them. The placement's target
density was then lowered from 0.65 to 0.55, which spreads the band's west
half into its empty east, and the full global route of top placement 31
ended without overflow.

The timing-driven placement raises its own target by the area of the
buffers that it keeps, so 0.55 acted as 0.73 and still filled only the
band's west 100 um, at 85% to 96% after the tree. The detailed router
stalled there at about 90,000 violations (top route 24). The placement now
keeps one free site on each side of every cell, in global and detailed
placement, at a target of 0.50. The band then holds 50% to 65% west of the
keep-out, with its order from west to east kept, and the trial global route
leaves 127 overflow instead of 5,463 (top placement 39). Lower targets
without the kept buffers spread the logic over the whole band and failed
setup by up to 291 ps (``runs/top_place_34.rst``).

In revision 1 the band grew from 56.16 um at the RTL freeze to 72.36 um over
the top's routes (plan review rows 27 to 38).

The outlines are listed below with the run that first built each.

==========  ===========================  ============  ===================================
Outline     Width x height               Area          Run
==========  ===========================  ============  ===================================
Slice       44.064 x 156.600 um          6,900 um2     revision 2, first slice placement
Die         220.644 x 416.880 um         91,982 um2    top placement 33
==========  ===========================  ============  ===================================

Slice s stands in slot s[2:1] from the west, above the band when s[0] is 0
and below it when s[0] is 1. The upper slices are placed R0 with their pin
edge on the south, and the lower slices MX with their pin edge on the north,
so both slices of a slot have each pin at the same x. The slot pitch is
w + 8.1 = 52.164 um, and 56.052 um across the centre channel. The upper
slices stand on the band's top edge and the
lower slices end at its bottom edge. The placement is listed below.

=====  ====  ============  ======  ==================  ===========
Slice  Slot  Return path   Row     Lower left          Orientation
=====  ====  ============  ======  ==================  ===========
0      0     west column   upper   (8.1, 252.18)       R0
1      0     west column   lower   (8.1, 8.1)          MX
2      1     west column   upper   (60.264, 252.18)    R0
3      1     west column   lower   (60.264, 8.1)       MX
4      2     east column   upper   (116.316, 252.18)   R0
5      2     east column   lower   (116.316, 8.1)      MX
6      3     east column   upper   (168.480, 252.18)   R0
7      3     east column   lower   (168.480, 8.1)      MX
=====  ====  ============  ======  ==================  ===========

The macro placer snaps each corner so that the slice's pins fall on the top's
routing tracks. In top placement 28 the corners stood up to 0.072 um from the
table (slice 2 at (60.336, 245.712) and slice 1 at (8.064, 8.112), for
example), so a check of the corners must allow that much.

The band spans y = 164.70 to 252.18. The centre channel, between the west and
east columns, spans x = 104.328 to 116.316, and the channels within the
columns span x = 52.164 to 60.264 and x = 160.380 to 168.480. The edge
channels run along every die edge, including y = 0 to 8.1 and y = 408.78 to
416.88. Every channel but the centre one is 8.1 um wide, and all are within
the 12 um allowed for plain channels at the top.

Only the band keeps its rows, apart from the repeater rows of section 6.6,
and the rest of the die is a hard placement blockage. The band's rows stop
four rows (1.08 um) short of each edge, from y = 165.78 to 251.10, and a
placement blockage covers that strip, because the wires to the slices' pins,
about 1,040 on each pin edge, turn there. With cells up to the band's edge,
most of the detailed router's violations stood within 16 um of it in
revision 1 (top route 10).

The registers whose places the plan derives are held in the areas listed
below. After a first placement by wire length, the placement stage spreads
each group evenly over its area, in columns from west to east in the
group's own order by x and, within each column, in its order by y. Each
cell is stepped across its column's width, so that no two cells of a
column stand at one x. The stage then legalizes the band and fixes the
groups for the timing-driven placement, which places the rest of the band
around them. The groups are then free again for repair and legalization.
The floorplan check holds each group to its place in the placed and routed
databases. The other registers are left to the placer, and their intended
places are listed as well.

=========================================  =========================================  ==========================
Registers                                  Area held in placement                     Checked place
=========================================  =========================================  ==========================
column-half registers of slots 0, 1 and 3  the slot's width, full band height         in the slot +- 4.05 um
(write and command)
column-half register of slot 2             slot 2 west of the keep-out's placement    west of the keep-out
                                           blockage (x = 116.3 to 129.9 um)
west column return register                within 24 um of the channel between slots  within 24 um of it
                                           0 and 1 (x = 32.2 to 80.2 um)
east column return register                from the keep-out's placement blockage to  between the keep-out and
                                           the east edge of slot 3 (x = 164.3 to      slot 3's east edge
                                           212.5 um)
register port and its reset synchronizer   within 16 um of the centre channel's       within 20 um of it, upper
                                           middle, upper 24 um of the band            half of the band
core reset synchronizer                    within 10 um of ``rst_core_n``, west end   within 15 um of the pin
table, scheduler and credit counters       from 50 um west of the centre channel's    from 54.05 um west of it
                                           middle to slot 2's west edge, below the    to 4.05 um east of slot
                                           register port's area (x = 60.4 to          2's west edge
                                           116.4 um)
realign and output registers               from the band's west end to the merge      within 48.05 um of it
                                           register's area (x = 1.1 to 32.2 um)
merge register                             the west half of the west column return    within 24 um of the
                                           register's area (x = 32.2 to 56.2 um)      boundary
request registers                          not held                                   west end of the band
write fan-out register                     not held                                   west of the centre channel
=========================================  =========================================  ==========================

The register port stands under the centre channel because the north wires
and ``clk_csr`` reach the band there. The core reset synchronizer stands
beside its pin because it gates ``req_ready`` on the west edge. The east
return register's area reaches over slot 3, beyond the plan's place near the
slot boundary, because an area within 24 um of the boundary left about four
times the trial overflow beside the keep-out (plan review row 54). Left to the
placer on the mended RTL, the slot 2 half register went east of the keep-out
and the east return register west of it, and the trial global route
overflowed around the keep-out (``runs/top_place_41.rst``). Left free, the
table gathered over slot 1's half register and the west return register,
where the router kept most of its violations, and the realign and merge
registers spread along the band. Held within 20 um of the centre channel,
the table filled the band's passage west of the keep-out instead
(``runs/top_place_42.rst``). Held up to the keep-out, it shared slot 2's
half-register area, whose bins were the band's densest after the route
stage's repair and held most of the detailed router's violations (top
route 30). The merge register shares the west half of the west return
register's area, so that only the east column's 512 lines run along the
band to it. Groups that kept the placer's rows piled up where their areas
overlap, and the router left most of its last violations there (top route
31). With the west return register east of the boundary alone, all of
slot 0's return lines crossed the band under the channel, and the router
kept two thirds of its violations there (top route 32).

With these places, the write and command path sends only the fan-out bundle
(about 590 wires) along the band from one slot to another.

Keep-out
--------

A 30 um x 30 um keep-out for the die's aging and thermal monitor is centred at
x = W - W/3 and y = H/2. With the outline of section 6.2 this is
(147.096, 208.44), so the keep-out spans x = 132.096 to 162.096 and
y = 193.44 to 223.44. It lies in the band between slices 4 and 5, reaches
1.7 um into the channel between slots 2 and 3, and leaves 25.5 um of band
above and below it. It is a hard placement blockage, and the rows that cross
it are split at its edges, so it takes no cells. M1 to M5 are obstructed over
it, so it takes no signal routing on those layers. The power grid and signal
wires on M6 and M7 cross it.

The wires of slices 4 and 5 pass the keep-out above and below it on M2 and M4,
and over it on M6. The slot 2 half register is therefore held west of the
keep-out and the east return register east of it. With both registers
east of it, about 3,000 wires would cross the keep-out's cut, which would
then be 91% used on its 3,290 tracks (plan review row 44).

In revision 1 the nets that crossed the keep-out on M6 and M7 dropped to the
band at its edges, where the detailed router left a third of its last
violations among the cells (top route 15). A second placement blockage
2.16 um (8 rows) wider on every side, from x = 129.936 to 164.256 and
y = 191.28 to 225.60, keeps cells clear of those drops, and the rows are
split at its edges.

Routing capacity
----------------

The top's signals are routed on M2 to M7, and none of them crosses a slice.
Over each slice, M1 to M5 are closed by the slice's abstract, M6 by an
obstruction that the top's floorplan places over the slice, and M7 by an
obstruction that the power grid stage places after its straps are built, so
that the straps still cross every slice. The slice leaves M6 to its supply
pins, so any other user of the slice must reserve M6 over it the same way.
The top's signals therefore run in the band and the channels. M7 over the
slices carries only the straps that join the slices' M6 supply pins to the
M8 and M9 grid (section 9).

The figures below use the kit's pitches (M3 36 nm, M4 and M5 48 nm, M6 and M7
64 nm), six usable M2 tracks in every 0.27 um row, and the 81.0 um band that
the outline of section 6.2 had before amendment A. The 87.48 um band adds
about 280 M2 and M4 tracks to each cut across it. They are estimates. An M6 strap pair (two 0.288 um straps 0.096 um
apart, every 5.4 um) covers 11 M6 tracks, and only the tracks under the
straps are counted as lost.

==========================================================  ======  =================================
Route                                                       Tracks  Signals
==========================================================  ======  =================================
Beside the keep-out, M2 on 188 rows                          1,128
Beside the keep-out, M4 on 51.0 um                           1,062
Beside the keep-out, M6 on 81.0 um, less 15 strap pairs      1,100
Beside the keep-out, total                                   3,290  1,430 to 1,960
Slot boundary, M2 on 300 rows, M4 and M6 on 81.0 um          4,587  fan-out bundle (about 590),
                                                                    return lines, stream, merge and
                                                                    descriptor bits
Centre channel crossing, M4 and M6 on 81.0 um                2,787  about 1,160
Band edge, M3 and M5, per um                                    48  about 24 slice wires
Centre channel, M3, M5 and M7 on 8.1 um, before straps         519  124 north wires
==========================================================  ======  =================================

The 1,160 signals that cross the centre channel are the east write bundle
(587), the east column return (513) and the east command registers and
descriptors. The cut beside the keep-out carries 43% to 60% of its tracks,
depending on how far west the slot 2 half register stands. It is the
tightest point of the top and is where the first long-wire critical paths
are expected.

The placement stage ends with a trial global route of three rounds at the
placement's 25% reserve. Top placement 28 was also routed globally at the
route stage's 5% reserve with up to 50 rounds, before any clock tree. Both
results are listed below. The trial's overflow is horizontal for the most
part (1,224 of 1,294) and lies in the band. In its congestion report 40% of
it lies between x = 60 and 70 um, at the boundary of slots 0 and 1, and a
third between x = 130 and 160 um, beside the keep-out. The global route at
5% left none. The trial of top placement 26, on the 72.36 um band, had left
20,335.

=====  ===========  ==============  =============  ==============
Layer  Trial usage  Trial overflow  Global route   Global route
                                    usage          overflow
=====  ===========  ==============  =============  ==============
M2     27.04%                  465  21.63%                      0
M3     36.27%                   34  32.30%                      0
M4     33.08%                  540  28.46%                      0
M5     36.00%                    9  29.06%                      0
M6     34.08%                  220  24.39%                      0
M7     21.05%                   26  11.24%                      0
Total  31.36%                1,294  25.42%                      0
=====  ===========  ==============  =============  ==============

Pins
----

The slice's pins are given in section 6.1. The top's pins are placed by edge
as follows.

=====  ==============================================================  ======  ==========
Edge   Pins                                                            Count   Layers
=====  ==============================================================  ======  ==========
West   ``req_`` (643), ``cpl_`` (531), ``fc_`` (35)                     1,209   M4, M6
West   ``clk_core``, ``rst_core_n`` at mid-height                           2   M4, M6
North  ``csr_`` (73), ``clk_csr``, ``rst_csr_n``                           75   M5, M7
North  ``scan_`` (49)                                                      49   M5, M7
=====  ==============================================================  ======  ==========

The stream pins lie within the band's height (y = 164.70 to 252.18), which
gives 1,687 M4 and 1,265 M6 tracks for 1,211 pins, ``clk_core`` and
``rst_core_n`` included. The pins stand at least two tracks apart, which
leaves about 1,476 places for them. One track apart, the detailed router
left a cluster of violations beside them (top route 10). They are placed in
three groups, listed below, so that the request register and its hold
cells stand in the middle of the band's west end, away from the slices'
pin edges (top route 13 and 14 in the run records). ``clk_core`` enters at
y = 208.44, the die's mid-height.

====================  ==================================================================================  =====
Edge span (um)        Pins                                                                                Count
====================  ==================================================================================  =====
y = 164.70 to 188.44  ``cpl_data[255:0]``, ``cpl_keep[7:0]``                                                264
y = 188.44 to 228.44  ``req_``, ``fc_``, ``rst_core_n``                                                     679
y = 228.44 to 252.18  ``cpl_data[511:256]``, ``cpl_keep[15:8]``, ``cpl_valid``, ``cpl_sop``, ``cpl_eop``    267
====================  ==================================================================================  =====

The north pins sit within 5 um of the centre channel's middle (x = 103.378 to
113.378 um), where M5 and M7 have about 180 places at two tracks apart, and
their wires come down the channel to the band. Their buffers and repeaters
are placed as described in section 6.6.

Channel wires
-------------

Two groups of top wires leave the band along the channels. The 124 north
ports (``csr_``, ``clk_csr``, ``rst_csr_n`` and ``scan_``) are joined to the
band by about 165 um of wire down the centre channel. Without a repeater
that wire is too slow for the transition limits. In revision 1, the
extraction of top route 19 read 272 ps at the input of the ``clk_csr`` root
buffer (225 um from its pin) and up to 268 ps at the register port's outputs
(175 um) at SS, against 60 ps on clocks and 90 ps on data. The write pins of
each slice's far files (amendment A, section 6.1) stand on its long edges
89 to 155 um from the band, 288 a slice, and each of their lines runs up or
down the channel beside its pin from the column-half register in the band.
Each inner channel carries the lines of two facing stacks above the band
and two below it, 288 each way, and each edge channel 144 each way.

Every channel above and below the band, and the north edge channel under the
north pins, therefore carries rows for the repeaters of these wires, and
for no other cells. The rows are listed below.

=====================  ===================  ===================  =====
Area                   x (um)               y (um)               Rows
=====================  ===================  ===================  =====
North strip            95.364 to 125.280    409.86 to 415.80        22
Edge channels          1.080 to 7.020,      272.43 to 409.86      509
                       213.624 to 219.564   and 7.02 to 144.45    each
Inner channels         53.244 to 59.184,    272.43 to 409.86      509
                       161.460 to 167.400   and 7.02 to 144.45    each
Centre channel         105.408 to 115.236   272.43 to 409.86      509
                                            and 7.02 to 144.45    each
=====================  ===================  ===================  =====

The rows keep 1.08 um (four rows, twenty sites) from every slice edge. They
start 20 um from the band, so that the slices' wires that turn into the
band's corner there meet no cells, and reach into the edge channels at the
die's north and south edges. The rows take M1 and M2 rails from the core
grid, which pdngen joins to the grid above through the M6 straps that cross
each channel, and the grid check finds every shape connected.

Each far line gets a BUFx4 about every 45 um from its pin towards the band,
the lowest 20 to 45 um from the band's edge, two or three a line, about
5,280 in all. The column-half register of a far bit drives the lowest
repeaters of both slices of its half, about 60 um up and 60 um down from
mid-band, and the placement's repair buffers those segments. In top
placement 29 that took about three cells a line, 6,760 in the band around
the channels, and the global route overflowed in the band around the
channel between slots 0 and 1 until the placement's density was lowered
(section 6.2).

A placement blockage covers the rows in global placement, so the band's
logic stays in the band. The repeaters are then placed by script with the
blockage lifted and every other cell held. The repeaters of each row are
then moved west to abut the tap at the row's west end, because a cell
shares a tap's well only through abutting cells, and they are locked. Each
row is cut down to the sites that its own area's repeaters and taps take,
so that no later legalization can put another cell there. The repair steps
leave the nets between these cells alone. The cells are listed below.

==============================================  ===============================================  =============================
Net                                             Cells                                            Place
==============================================  ===============================================  =============================
Every north port with a load, but ``clk_csr``   its port buffer (BUFx12f on outputs)             north strip, under its pin
``csr_``, ``scan_`` and ``rst_csr_n`` nets      two BUFx8 between the port buffer and the band   column, y = 352.35 and 298.62
The same nets                                   a BUFx8 at the band's top row, which repair      band, under the channel
                                                can size and buffer towards the logic
``clk_csr``                                     three BUFx12 ahead of the tree, which the tree   north strip and column,
                                                stage builds from the last                       y = 352.35 and 298.62
==============================================  ===============================================  =============================

The repeaters stand at a third and two thirds of the way from the strip's
middle row (y = 406.35) to the band's top row (y = 244.62), so each wire is
cut into three pieces of about 54 um, plus at most 10 um along the strip.
Taken from the extracted figures above with the square of the length, 54 um
of that wire alone gives about 16 to 26 ps of transition. These are
estimates, to be replaced by the extraction of the first route with the
rows. The repeaters add about 50 ps to the ``clk_csr`` insertion delay and
about 100 ps to the register port's paths, against 4 ns port budgets in a
10 ns period. Top placement 28 placed 214 BUFx8 in the column, at
y = 352.35 and 298.62 um, and 107 in the band under the channel.

Clocking and reset
==================

Clocks
------

The clocks are listed below.

=============  ============  ============  =================================
Clock          ``func``      ``shift``     Use
=============  ============  ============  =================================
``clk_core``   941 ps        10 ns         core, slices and SRAMs
``clk_csr``    10 ns         10 ns         register port handshake
=============  ============  ============  =================================

``clk_csr`` is asynchronous to ``clk_core``. Setup uncertainty is 28 ps on
``clk_core`` and 300 ps on ``clk_csr``, and hold uncertainty is 10 ps on both.
Every crossing goes through ``cpl_sync`` or the qualified holding registers of
the register handshake, and is bounded by a maximum delay of one
``clk_core`` period without clock latency, with no hold check.

Clock tree
----------

Skew must stay within 100 ps across both levels, and insertion delay within
600 ps from the ``clk_core`` port. The targets for both levels together are
listed below.

=================================================  ==============  ==========
Part                                               Insertion (ps)  Skew (ps)
=================================================  ==============  ==========
Both levels, port to every register and SRAM       at most 580     70
=================================================  ==============  ==========

Revision 2 moves the distances on which the split between the levels rests.
The slice's farthest register stands about 177 um from its clock pin, against
121 um in revision 1, while the top's farthest slice clock pin comes closer,
about 227 um of band from the port against 278 um in revision 1, of which
95 um ran unbuffered over a near slice. The split is therefore set again from
the first trees of revision 2, within the targets above. The slice's tree of
revision 2 has been built, but no route of revision 2 has finished at either
level, and the top's tree has not been built yet. In revision 1 the slice
took at most 250 ps of insertion and 40 ps of skew, and the top at most
330 ps and 30 ps to the slice pins.

The slice's tree has no non-default rule, because every vertical track at the
foot of the register file stacks is needed. With the double-spacing rule, the
route stage's global route took the rule off one clock net at a time and
restarted its rounds after each, five times in 35 minutes (slice route 12).

The top's registers are clocked by the tree builder's tree, and the slices
by a spine of their own. A BUFx12 beside the ``clk_core`` port drives a spine
along the middle of the band (about y = 205.2) to one BUFx12 in each slot, at
the x of that slot's clock pins. Each slot's buffer drives one BUFx12 per
slice at the band edge, 1 um inside the band's rows, under the slice's clock
pin in the middle of its pin edge. Slot 2's clock pins stand at about
x = 134.5, over the keep-out's span, so its slot buffer falls on the keep-out
and is legalized beside it.

BUFx2 delay stages ahead of each slice's buffer bring the slice's registers,
taken at the mean of the shortest and longest clock path of its timing view,
to the median arrival at the top's registers at SS. Where even the slowest
slice comes later than that, BUFx12 stages at the root of the register tree
delay the top's registers to match. The arrivals come from placement
parasitics and are used as they are. In revision 1, flat timing on extracted
wires (top route 15) had found them 23 ps early at the far slices, whose pins
ended 95 um of unbuffered wire over the near slice, and 20 ps early in the
east column, whose buffer stood beside the keep-out, and the branches were
balanced with those corrections added. Revision 2 has no far slices and
drops both corrections. The builder also leaves a few registers alone on a
branch buffer's net, up to 35 ps ahead of the others, so each register more
than 15 ps ahead of the first percentile of the top's arrivals gets BUFx2
stages beside it.

The tree builder is not given the slice pins, because in revision 1 its
macro tree drove four slices from one leaf buffer over up to 174 um of
unbuffered wire. The builder is not obstruction aware, because it moved the
buffers of the register tree's east half, whose branch point lay on the
monitor keep-out, 90 um west of their sinks. Those buffers are legalized
beside the keep-out instead.

Once the tree is built, the top's scan chains are ordered again. The
flip-flops of one leaf buffer share one arrival within a picosecond, so
each leaf group is kept together, and the groups are taken in 10 ps windows
of clock arrival, latest window first, nearest group first. A hop then
reaches a later clock only between groups and by less than 10 ps, which
hold repair covers. Hold repair at the top may use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``).

Registers at the top's ports are clocked within 30 ps of the mean clock
arrival, from which the port delays of both levels are counted (section 2.3).
Clock trunks above the leaf buffers run on M5 and M6 in the slice and on M6
and M7 at the top. At least 95% of that trunk wire must lie on these layers
at each level. The maximum clock transition is 60 ps at SS.

Clock gating
------------

Clock gates are ``ICGx2_ASAP7_75t_L`` cells behind ``cpl_clock_gate``, with
``scan_en`` on the test enable. They gate the wide data registers by their
valid, one gate per register group.

Resets
------

``rst_core_n`` and ``rst_csr_n`` are asynchronous, active low, one per domain.
Each enters through ``cpl_reset_sync``, two flip-flops of its own domain that
assert asynchronously and release synchronously, followed by two plain
flip-flops that resample their output. All four are left out of the scan
chains. The synchronizer's output falls at any time in the cycle, and through
a reset buffer tree some flip-flops would take it at one edge and others at
the next, so that a write could reach a slice with half of its row cleared.
Every other flip-flop therefore takes the resampled reset, synchronously,
which asserts and releases at a clock edge and is timed on both edges like
any other register path. ASAP7 scan flip-flops have no asynchronous reset in
any case. The slices take the resampled core reset on ``rst_n``. Each reset input must be
held low for the minimum width given in the interface specification, section
8, so that the logic behind the synchronizer sees at least two reset edges
(section 2.6).

Only control flip-flops (valids, state, counters) are reset. Wide data
registers and the SRAM contents are not, except that the return-path data
registers clear in reset as section 2.6 gives. The valid of the ``fc_`` port
register is reset with the core, so a credit update sampled before a core
reset is never used after it. The core side of the register handshake has no
core reset, so that a core reset neither repeats nor drops a register access.

The port handshakes (``req_ready``, ``cpl_valid``, ``csr_ack``) are gated by
the synchronizer output of their own domain and by the resampled reset, so
each port stops in the cycle in which its reset asserts and reopens only when
the logic behind it has left reset. What a reset of each domain does at the ports is
given in the Suricate-CPL interface specification, section 8.

Scan
====

Scan is mux-D (SDFH) and is inserted by script. The scan ports are declared in
the RTL, with ``scan_out`` tied low until insertion. In ``shift`` mode
``scan_en`` is high, both clocks run at 10 ns and both resets are held
deasserted. The slice's chains are stitched on its placement once the
pin-edge registers stand in the strip (section 6.1). The chains are listed
below. The slice chains are those of the slice placement run, and the top
chains are estimated from its first synthesis with 16 table entries.

==============  ========================================  ===================
Port pair       Chain                                     Flip-flops
==============  ========================================  ===================
2s, 2s+1        the two chains of slice s (s = 0 to 7)    846 and 845
16 to 22        top, ``clk_core`` domain                  about 1,330 each
23              top, ``clk_csr`` domain                   about 60
==============  ========================================  ===================

No chain mixes clocks, and no chain exceeds 1,500 flip-flops.

Power grid
==========

The slice grid is M1 and M2 rails with M5 and M6 straps, and its supply pins
are on M6. The SRAM supply pins are M4 stripes across the macro, so the M5
straps are placed to put a VDD and a VSS strap over each 8.36 um stack. The
slice grid is the same in both revisions of the floorplan. The top grid is
M8 and M9 straps over the whole die, joined to the slice pins through M7,
with M1 and M2 rails and M5 and M6 straps in the band.

The drop analysis takes each slice's current at the middle of its M6 pins,
so the top's straps are placed around the slices' centre lines. No top
signal crosses a slice, so M7 over the slices carries supply alone, at half
the band's pitch, and is closed to signals once the grid is built (section
6.4). The table below gives the top's straps.

=====  ============  ==========  ====================================================
Layer  Width (um)    Pitch       Place
=====  ============  ==========  ====================================================
M5     0.12          5.4 um      band and channels
M6     0.288         5.4 um      band and channels, stopped at the slices
M7     0.544         21.6 um     band and channels
M7     0.544         10.8 um     over a slice, the slice's own grid, with one pair
                                 0.4 um either side of the slice's centre line
M8     1.6           10.8 um     whole die
M9     1.6           17.388 um   whole die, the pins; three pitches to the 52.164 um
                                 slot pitch, a pair 1.2 um either side of each
                                 slot's centre line
=====  ============  ==========  ====================================================

Each pair has VSS to the west or south of VDD, 0.256 um apart on M7 and
0.8 um apart on M8 and M9. In revision 1, with M7 and M9 on the 21.6 um
pitch, the nearest straps missed the slices' centre lines by 5 to 9 um, and
the drop at the slices was 4.39% on VDD and 3.94% on VSS (top route 15). On
the same routed database, with the straps centred on the slices and M8 at
10.8 um, the drop analysis gave 1.21% on VDD and 0.95% on VSS. Centring the
M7 and M9 straps alone gave 2.21% and 2.22%, and the remaining drop was then
in the M7 runs between a slice's M6 pins and the next M8 strap, which the
10.8 um M8 pitch shortens. No drop has been computed on revision 2 yet.

The drops of the two levels add, so the 3% static limit per rail is shared as
1% for the slice and 2% for the top. The drop is computed at the typical
corner (0.7 V), where these are 7 mV and 14 mV. Each SRAM is taken at 1.5 mW,
which is 12 mW (17 mA) per slice and 96 mW (137 mA) for the die before logic.

Timing settings
===============

The settings below apply at both levels.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Setup corner                       SS, 0.63 V, 100 C
Hold corners                       SS and FF, aging on clock paths
Late cell derate                   1.092 (5% OCV, 4% aging)
Early cell derate                  0.95
Net derates                        1.05 late, 0.95 early
SRAM late derate                   1.201 (10% typical-only, then 1.092)
SRAM early derate                  0.855 (10% typical-only, then 0.95)
Maximum transition                 90 ps data, 60 ps clock, at SS
Layers, slice                      M1 to M6
Layers, top                        M1 to M7, power on M8 and M9
Vt                                 LVT, SLVT at most 32% of cells per level
=================================  ==========================================

SLVT is used on the pick loop, the realign stage and the long-wire repeaters
of edges 4, 7 and 9.

Model-checking results
======================

Models
------

The order of reads and writes and the scheduler's table were checked before
the table and scheduler RTL by two Murphi models, which ``make model`` runs
with rumur. The message model holds the messages between the transaction
layer, the completer, the data link layer and the link partner, and a message
that a state does not expect is an error. The pipeline model holds the table,
the scheduler, the write pipeline and the return path cycle by cycle, from
edge 0 to edge 9 of section 2.2. Both are at the smallest size at which
requests collide: two reads on the same two lines, a write to one of them,
and a core reset. The Suricate-CPL model-checking record gives each run,
counterexample and omission in full.

Results
-------

Both models were run on 4 threads with ``make model``. Their figures are
listed below.

================  ==========  ===========  ======  ==========
Model             States      Rules fired  Time    Verdict
================  ==========  ===========  ======  ==========
message model     6,453,728   25,787,232   75 s    no error
pipeline model    5,929,717   23,179,324   67 s    no error
================  ==========  ===========  ======  ==========

The message model checks ownership (a completion only for an outstanding
tag), data (each line holds the last write accepted before the read, or a
later one), order (completions of a read in address order, byte count equal
to the rest of the read), credits, deadlock, and that every state can drain
the table. The pipeline model checks the same on the completion stream, and
also that the beats of one TLP are contiguous, that each beat part holds
exactly the line that the realign rule names, that no read enters a full
table, and that every return register is zero while its valid is low. Each
check that found a counterexample below was shown to fail on a wrong copy of
a model. The ownership and address-order checks and the pipeline model's
deadlock check were not shown failing.

Counterexamples
---------------

The counterexamples are listed below with their fixes, numbered as in the
model-checking record. Each becomes a testbench case.

====  ==============  ======================================================  ======================================================
No.   Model           Counterexample                                          Fix or outcome
====  ==============  ======================================================  ======================================================
3.1   pipeline        Return-path registers keep their power-up data          Return-path registers clear in reset, section 2.6.
                      through reset, because no valid opens their gates,      A change to the plan.
                      and the OR merge adds it to another slice's line.
3.2   pipeline        Without the empty slot, a one-line completion with      Confirms the slot rule of section 2.5.
                      two beats never forms its second beat.
3.3   pipeline        A ready that does not count the read in the request     The table's ready counts it.
                      register lets a third read into a full table.
3.4   pipeline        Without the bypass, a write accepted one cycle after    Confirms the write-first bypass of section 3.
                      a zero-delay read of its line makes the beat X.
3.5   both            A read that issues before an earlier write commits      Confirms the write and read timing of section 3.
                      returns the old data.
3.6   message         An update sent before a core reset and sampled after    The ``fc_`` port register is reset with the core,
                      it is taken as the first advertisement.                 section 7.4. A change to the plan.
3.7   message         An advertisement below one completion's data need       A condition on the link partner, given in the
                      deadlocks.                                              interface specification, section 4.
3.8   message         With a 2-bit data field, the gating rule passes a       The rule holds for the block, which needs at most 32
                      deficit of exactly half the field.                      data credits against 2,048 and 1 header credit
                                                                              against 128.
====  ==============  ======================================================  ======================================================

Decisions
---------

Writing the models fixed the choices below. Each is specified in the section
named with it.

1. The realign stage keeps lanes 0 to 2 of the previous merge register in a
   96-bit tail register (section 2.5).
2. The last slot of a completion that starts in DW 4 to 15 and has one more
   line than beats reads a line and forms no beat (section 2.5).
3. The scheduler stalls only for credits, for the empty slot and for the
   entry that sits out the cycle after it ends a completion. Write order needs
   no stall (sections 1.2 and 1.3).
4. The available-credit register is updated at the pick edge, and an update
   counts one cycle after the ``fc_`` port register captures it (interface
   specification, section 4).
5. A write accepted after a read may or may not be seen by it, line by line,
   and is atomic within its line, including through the bypass (interface
   specification, section 7).
6. At a core reset, the write in a slice's ``wr_`` register is still
   committed, and writes accepted in the three cycles before are lost
   (interface specification, section 8).
7. The link partner must advertise enough data credits for the largest
   completion, or infinite credits (interface specification, section 4).

Omissions
---------

The message model leaves out the data width, header fields and beats. It has
two tags, two lines, one pending write, MPS of one or two lines with RCB of
one line, a 2-bit header and a 3-bit data credit field, and one table entry
per tag, so it never meets a full table. The pipeline model reduces each beat
to its two parts and checks which line each comes from. DW rotation, keep
masks and header contents are left to the Python reference model. It has two
table entries, four request shapes, two slices of one column, 2 header and 2
data credits without infinite credits or modulo arithmetic, and the output
register folded into the realign register. Both models have one credit
field width, so the scaled widths are covered by the Python reference model
and the testbench only. The pipeline model picks the oldest entry that fits
and leaves out the pass limit, which ``+test=pass_limit`` covers. Neither
model covers the timing of the pick loop, and the core reset has not been
run in four-state simulation.

Changes to the plan
===================

The RTL, the models, the first synthesis and the top's routed runs changed
the reviewed plan in the points below. These changes were reviewed in the
same way as the plan, against the requirements and the plan, and for
floorplan revision 2 also against the measured figures of revision 1. The
findings and their fixes are given in the Suricate-CPL plan review.

=====================================  =================================================================
Change                                 Reason
=====================================  =================================================================
``TABLE_DEPTH`` is 16                  The first synthesis gives 25,686 top cells at 16 and 34,179 at 32.
                                       The plan's rule takes the value nearest 18,000 top cells. The effect
                                       on the rate is given in section 5.
96-bit tail register in the realign    A beat of a completion starting in DW 0 to 3 takes its low lanes
                                       from the previous line, which has left the merge register by then.
                                       The merge register and its input alone do not hold it.
Slot that forms no beat                A completion starting in DW 4 to 15 with one more line than beats
                                       reads its last line in a slot whose beat was formed already. The
                                       scheduler drives keep, sop and eop zero there, so ``cpl_valid``
                                       stays low.
Return-path registers clear in reset   Clearing in the cycle after a line leaves power-up data in
                                       registers that never carried a line, and the OR merge adds it to
                                       the first line of another slice (counterexample 3.1).
``fc_`` port register reset            An update sampled before a core reset would otherwise be taken as
                                       the partner's first advertisement after it (counterexample 3.6).
Resampled reset                        The synchronizer's output falls at any time in the cycle, so through
                                       the reset tree a write could enter a slice with part of its row
                                       cleared and write a row that no request addressed. Two plain
                                       flip-flops resample it, and the logic takes their output (section
                                       7.4). The reset now releases at the fourth edge, and the power-up
                                       reset spans four ``clk_csr`` edges.
Scaled credit fields                   An 8-bit header and a 12-bit data limit cannot carry the larger
                                       counts of scaled flow control. ``fc_cplh`` and ``fc_cpld`` carry
                                       12 and 16 bits, and ``fc_cplh_scale`` and ``fc_cpld_scale`` set the
                                       counter widths (interface specification, section 4).
Repeater rows in two channels          The north wires, about 175 um long in revision 1 of the floorplan,
                                       read up to 272 ps of transition without a repeater (section 6.6).
                                       Rows in the centre and north edge channels hold their repeaters and
                                       nothing else, and the north pins move to within 5 um of the centre
                                       channel's middle.
Floorplan revision 2                   In revision 1 two slices stood above and two below the band in each
                                       column, so the four far slices reached the band over a near slice on
                                       M7, the only top layer there. About 1,110 far-slice nets took about
                                       87% of the 1,279 free M7 tracks over each near slice, and the top's
                                       detailed route still left 1,300 to 1,800 violations after 13 rounds
                                       in three builds. With no row for a repeater on about 80 um of M7,
                                       1,189 far-slice write lines stayed over the 90 ps transition limit
                                       behind BUFx12f drivers. Revision 2 stands four slices side by side
                                       above the band and four below it, every one against it, so no top
                                       signal crosses a slice (section 6). The slice keeps its area, RTL
                                       and ports, and the top's RTL does not change.
Amendment A to floorplan revision 2    The slice at the revision 2 outline did not route: its logic column
                                       used 92% of its M3 and 88% of its M5 tracks above the foot of the
                                       stacks, and the detailed router kept 12,832 to 22,234 violations
                                       after five or six rounds (slice routes 20 and 21). The write pins
                                       of files 2, 3, 6 and 7 move to the long edges beside those files,
                                       their lines run in the top's channels with repeater rows, and the
                                       centre channel widens to 11.988 um (sections 6.1, 6.2 and 6.6).
                                       The slice then routes clean in ten rounds (slice route 23). No RTL
                                       changes.
=====================================  =================================================================

Verification
============

Slice check
-----------

The self-checking testbench drives the top's ports, and the slice's mutants
are judged by the same testbench with the slice in place. The slice's data,
timing and bypass reach the completion stream, but its ``ret_valid`` does
not, because the top forms every beat from the return descriptor and uses
the return valids only to open the clock gates of registers that load zero.
The ``core_reset`` run therefore ends by driving a ninth slice, outside the
top, at its own ports. Its ``ret_valid`` and ``ret_data`` are compared in
every cycle from its first reset edge with a model of the slice behaviour in
the Suricate-CPL interface specification, section 1.3. The traffic it is
given is listed below.

===================  =========================================================
Item                 Value
===================  =========================================================
Fill                 every row written whole, then 3,000 cycles of traffic
Accesses             a write in 40% and a read in 60% of cycles, random
                     rotation and byte enables, half of them on four rows
Resets               one in about 200 cycles, 1 to 6 edges long, with a read
                     and a write presented at every edge of the reset
Inputs               changed 100 ps after the edge, as the top's wires do
===================  =========================================================

The inputs are not changed at the edge itself, because in a zero-delay
simulation that races the gated clock of the write-line register. The run
fails if fewer than 8 resets or 20 same-edge bypasses take place. On the
design it returns 1,781 lines, with 41 bypasses and 22 resets.

Equivalent mutants
------------------

The mutants below survive the testbench and change nothing that a port of
either level can show. Each only opens a clock gate more often, reads an
SRAM in a cycle whose data is not used, or loads a register that is read
only together with a valid that the mutant leaves alone. Their cost is
power. The arguments assume the minimum reset widths of the interface
specification, section 8.

=========  =====================================  ==================================================
Level      Mutant                                 Reason no port can see it
=========  =====================================  ==================================================
top        ``cpl_realign``: ``tail_valid``        The tail register's gate stays open. It closes only
           stuck at 1                             after the tail has loaded the cleared merge
                                                  register, and the merge register is zero in every
                                                  cycle without a line, so the open gate loads the
                                                  zero that the closed one holds.
top        ``cpl_merge``: ``merge_valid``         The merge and tail gates stay open. The column
           stuck at 1                             registers are zero in every cycle without a line,
                                                  because the slices return zero while ``ret_valid``
                                                  is low, so the merge register loads the zero that
                                                  it would hold. Its zero-rule assertion is then
                                                  never armed, but it has nothing to find.
top        ``cpl_cmd_half`` for slices 4 and 5:   The half's row register takes every issued row
           ``half_hit`` stuck at 1 in the row     instead of zero. A slice uses ``rd_row`` only with
           select                                 ``rd_valid``, which the mutant leaves alone.
slice      ``cpl_sram_128x64`` of SRAMs 1 and 7:  The macro reads the registered row in every cycle.
           read enable stuck at 1                 The slice uses the macro's output only in the cycle
                                                  after a read, and that output comes from the same
                                                  row at the same edge as without the mutant.
slice      ``cpl_slice``: test enable of the      The write-line register loads in every cycle. Its
           write-line clock gate stuck at 1       row, enables and data are used only with
                                                  ``write_valid``, which is set only after an edge
                                                  at which ``wr_valid`` opened the gate anyway. The
                                                  mutant report names the net after the bypass gate,
                                                  because every gate takes ``scan_en``.
=========  =====================================  ==================================================
