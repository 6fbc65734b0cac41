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

Slice s sits in column s[2] (0 west, 1 east) and half s[1] (0 upper, 1 lower).
s[0] is 0 for the slice next to the band and 1 for the far one.

Read path
---------

A read is written into the outstanding-read table, which has ``TABLE_DEPTH``
entries. The parameter may be set from 16 to 32 and is 16 as built (section
5). Each entry counts down its programmed delay and is then released. The
scheduler continues the completion it has started, or else picks the oldest
released entry whose next completion fits the available credits, and issues
one line per cycle. A large completion can therefore wait while smaller ones
fit. In the cycle after a start the fit bits keep room for one more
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
the path that ends there. Wire lengths are estimates from the plan's first
outline (236 um x 460 um), which is larger than the outline of section 6.2.

====  ==========================================  ======================  ==============================================  =========
Edge  Register                                    Place                   Path into the register                          Wire (um)
====  ==========================================  ======================  ==============================================  =========
0     request register                            band, west end          port, 376 ps input delay, 507 ps left                  40
1     table entry written, delay loaded           band, centre            entry select and write                                110
2     issue register, line command, descriptor    band, centre            pick loop, see `Pick loop`_                            20
3     column-half command register                band, by column         slice decode                                           80
4     slice input register ``rd_``                slice pin edge          band to slice pin, over the near slice on M7          160
5     SRAM read                                   slice                   ``rd_`` to SRAM, 60 ps setup                           70
6     slice return register ``ret_``              slice pin edge          SRAM 262 ps, bypass, four-level rotation              100
7     column return register, OR of four slices   band, by column         slice pin to band, OR4                                160
8     merge register, OR of two columns           band, west of centre    column register to merge                               90
9     realign and header register                 band, west end          merge register, merge input and tail register         160
10    completion output register ``cpl_``         band, west end          realign to output                                      20
====  ==========================================  ======================  ==============================================  =========

A value of 0 in the delay loaded at edge 1 releases the entry at once, so its
first pick is at edge 2. A delay of d moves the first pick to edge 2+d.

The return descriptor (slice, rotation, first and last beat, keep and header)
travels with each issued line from edge 2 to edge 9. The longest wires are
the far slice to its column return register (edge 7) and the east column
register to the realign stage through the merge input (edge 9). Edges 4 and
7 cross the slice boundary and take the 679 ps budget.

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

Every slice output is driven by a BUFx12f. A far slice's return line runs
over about 80 um of M7 across the near slice, where the top has no row for
a repeater, and the output buffers that the repair had sized for the 25 fF
of the slice's SDC left its far end at 90 to 180 ps (top route 15).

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
2     column-half register, four copies                band, by column
3     slice input register ``wr_``                     slice pin edge
4     SRAM write                                       slice
====  ===============================================  ======================

Each column-half register has one valid per slice, so only the addressed slice
writes. The write data crosses the centre channel once for the east column and
splits into the two east copies on the east side.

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
counts of that run and of the slice placement run are listed below. Areas are
standard cells only.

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
smallest table depth, so the band grew to hold them (72.36 um) rather than
the depth being set from the count.

``TABLE_DEPTH`` moves the top's size most. The 16 entries between 32 and 16
take 8,493 cells, 2,184 flip-flops and 32 clock gates. The plan sets
``TABLE_DEPTH``, within 16 to 32, to the value whose first synthesis comes
nearest to 18,000 top cells. That value is 16, and it is the RTL default.
Full rate then holds only while 16 or fewer reads are outstanding, because
``req_ready`` drops when 16 reads are outstanding. The conditions for full
rate are given in the interface specification, section 9.

The band has 198.828 x 72.36 - 900 = 13,487 um2 outside the keep-out. The
top's 4,111 um2 becomes about 4,800 um2 with its 9,400 flip-flops at the size
of SDFHx1 (0.3645 um2 against 0.2916 um2 for DFFHQNx1), so the band is filled
to about 36% before repair and the clock tree (estimate). After the tree the
band's mean is 51% (top tree 10).

Floorplan
=========

The slice outline is sized from the slice's first synthesis, and the die
outline follows from the slice outline. All coordinates are in um from the
lower left corner of the die or the slice.

Slice outline
-------------

The slice utilization target of 53% is set and measured at the floorplan. It
is the standard-cell area of the synthesized netlist, with every flip-flop at
scan size, plus the eight SRAMs, over the core area. The slice floorplan
script takes the standard-cell area from the netlist in the database, as the
sum of the cell outlines (width x height), and counts every flip-flop at the
outline of its scan twin (DFFHQNx1 as SDFHx1), because the scan swap comes
after the floorplan. That sum is the 1,179.7 um2 below. It is not derived
from the synthesis report's area in section 5. The figures of the slice
floorplan run are listed below.

=====================================================  ====================
Item                                                   Value
=====================================================  ====================
Standard cells, flip-flops at scan twin's outline      1,179.7 um2
SRAM, 8 x 8.36 x 33.6                                  2,247.2 um2
Core area at 53%, 3,426.9 / 0.53                       6,466 um2
Pin-edge registers                                     1,118 (407.2 um2)
Core                                                   85.104 x 76.680 um
Outline, with a 1.08 um margin                         87.264 x 78.840 um
Logic column width                                     25.83 um
Pin-edge strip height                                  9.48 um
Utilization at the floorplan, 3,426.9 / 6,525.8        52.5%
=====================================================  ====================

The eight SRAMs stand in four stacks of two (8.36 um x 67.2 um) at the far
edge, so the stacks set the height of the logic columns between them. Each
logic column is flanked by two stacks whose pins face it, the west stack
being mirrored (MY). The strip along the pin edge holds the registers that
face the slice's ports, at the same density. The core width is the rest of
the area over the stack height, (6,466 - 768) / 67.2 = 84.8 um, rounded up on
the 0.432 um grid to 85.104 um. The core height is the stack plus the strip,
67.2 + 768 / 85.104 = 76.23 um, rounded up on the 1.08 um grid to 76.680 um.
Each logic column is then (85.104 - 4 x 8.36) / 2 = 25.83 um wide.

The placed utilization is reported but not held to the target. After the
scan swap and global placement with repair, the slice holds 8,565 cells in
1,356 um2, and its placed utilization is 55.2%.

Die outline
-----------

The die holds the slices in two columns of four, with 8.1 um channels between
slices and at the die edge, and a 72.36 um band across the full width at
mid-height for all top logic. The near slices touch the band. Both sizes are
whole sites (0.054 um) and rows (0.27 um), so the mirrored slices stay on the
row grid. With slice width w and height h, the die is W = 2w + 3 x 8.1 and
H = 4h + 4 x 8.1 + 72.36.

The slice outline of section 6.1 gives W = 2 x 87.264 + 24.3 = 198.8 um and
H = 4 x 78.840 + 32.4 + 72.36 = 420.12 um, a ratio of 2.11. This outline and
every coordinate below follow from the slice outline. The band was 56.16 um
(208 rows, die 403.920 um tall) at the RTL freeze. On it the top's global
route still overflowed after 45 rounds. A 64.8 um band (240 rows) routed
globally without overflow (top route 4 in the run records, plan review rows
27 to 32), but only with the cells packed into its west two thirds, where
the detailed router did not converge (top route 5). Spread over that band,
the cells' nets overflowed beside the keep-out (top route 8). The band is
now 72.36 um (268 rows, plan review rows 33 to 38).

The outlines are fixed at the RTL freeze as listed below, each with the run
that set it.

==========  ===========================  ============  ==========================
Outline     Width x height               Area          Set by
==========  ===========================  ============  ==========================
Slice       87.264 x 78.840 um           6,880 um2     slice placement 3
Die         198.828 x 420.120 um         83,532 um2    top placement 16
==========  ===========================  ============  ==========================

The slice placement is listed below. Upper slices are placed R0 with their pin
edge on the south, facing the band. Lower slices are placed MX with their pin
edge on the north.

=====  ======  =====  ======  ==================  ===========
Slice  Column  Half   Row     Lower left          Orientation
=====  ======  =====  ======  ==================  ===========
0      west    upper  near    (8.1, 246.24)       R0
1      west    upper  far     (8.1, 333.18)       R0
2      west    lower  near    (8.1, 95.04)        MX
3      west    lower  far     (8.1, 8.1)          MX
4      east    upper  near    (103.464, 246.24)   R0
5      east    upper  far     (103.464, 333.18)   R0
6      east    lower  near    (103.464, 95.04)    MX
7      east    lower  far     (103.464, 8.1)      MX
=====  ======  =====  ======  ==================  ===========

The band spans y = 173.88 to 246.24, the centre channel x = 95.364 to 103.464,
and the row channels y = 86.94 to 95.04 and y = 325.08 to 333.18. Every
channel is 8.1 um wide, within the 12 um allowed for plain channels at the
top.

The band's rows stop four rows (1.08 um) short of each edge, from y = 174.96
to 245.16, and a placement blockage covers the strip. The wires to the near
slices' pins and the far slices' nets that come down from M7 turn in this
strip, clear of cell pins. With cells up to the band's edge, most of the
detailed router's violations stood within 16 um of it (top route 10).
Within 20 um of the centre channel (x = 75.4 to 123.5) the rows stop twelve
rows (3.24 um) short of each edge. The west column's return pins end there,
and the far slices' nets that find no free M7 track over the near slice
come down the channel to its foot (top route 17).

The request, realign and output registers sit at the west end of the band, the
merge register and write fan-out west of the centre channel, and the table and
scheduler at the centre, close to all eight command registers. The west
column's return register and column-half registers sit in the band under
that column's centre. The east column's centre (x = 147.10) lies inside the
keep-out, so its return register and column-half registers are placed in the
band east of the keep-out, from x = 147.55 to 198.8.

Keep-out
--------

A 30 um x 30 um keep-out for the die's aging and thermal monitor is centred at
x = W - W/3 and y = H/2. With the outline of section 6.2 this is
(132.55, 210.06), so the keep-out spans x = 117.55 to 147.55 and y = 195.06 to
225.06. It lies in the band, 14.1 um east of the centre channel, and leaves
21.18 um of band above and below it. It is a hard placement blockage, and the
rows that cross it are split at its edges, so it takes no cells. M1 to M5 are
obstructed over it, so it takes no signal routing on those layers. The power
grid and signal wires on M6 and M7 cross it.

The nets that cross the keep-out on M6 and M7 drop to the band at its
edges, where the detailed router left a third of its last violations among
the cells (top route 15 in the run records). A second placement blockage
2.16 um (8 rows) wider on every side keeps cells clear of those drops, and
the rows are split at its edges.

Routing capacity
----------------

The far slices reach the band through the row channel and over the near slice
on M7, the only top layer above a slice. The slice's abstract obstructs M1 to
M5 over its whole area and leaves M6 to its supply pins. The top obstructs M6
over each placed slice itself, because OpenROAD's global router copies a
macro's obstruction on the layer below the top routing layer onto the top
layer, which would close M7 over every slice (top placement 7 in the run
records). Any other user of the slice must reserve M6 over it the same way. M7 also carries the top's power
straps, which join the slices' M6 supply pins to the M8 and M9 grid, and the
top's clock trunks. The far-slice bundles can also use the centre channel and
the edge channels. The east column's write data and return bus cross the
centre channel in the band, and pass the keep-out above and below it on M2
and M4, and over it on M6.

The figures below use the kit's pitches (M3 36 nm, M4 and M5 48 nm, M6 and
M7 64 nm), six usable M2 tracks in every 0.27 um row, and the outline of
section 6.2. They are estimates. The strap widths and pitches are set in the
power grid script (``flow/tcl/top_pdn.tcl``). An M7 strap pair (two 0.544 um
straps 0.256 um apart, every 21.6 um) covers 21 M7 tracks, an M6 pair (two
0.288 um straps 0.096 um apart, every 5.4 um) 11 M6 tracks, and an M5 pair
(two 0.12 um straps 0.072 um apart, every 5.4 um) 7 M5 tracks. Only the
tracks under the straps are counted as lost.

===============================================================  ======  ============================
Route                                                            Tracks  Signals
===============================================================  ======  ============================
M7 over a near slice, 1,363 less 4 strap pairs                    1,279  1,114 and clock trunks
M7 in the centre channel or an edge channel, 8.1 um                 126  part of the far bundles
Band at the keep-out, M4 on 42.36 um                                882
Band at the keep-out, M6 on 72.36 um, 1,130 less 13 strap pairs     987
Band at the keep-out, M4 and M6                                   1,869  1,160
Band at the keep-out, adding M2 on 156 rows                       2,805  1,160
Centre channel, M3, M5 and M7 on 8.1 um, 519 less straps            484  124 and part of the far
                                                                         bundles
===============================================================  ======  ============================

Over a near slice M7 has about 165 tracks to spare before the clock trunks,
whose share is known only after the clock tree is built. The centre and edge
channels add 126 M7 tracks each for the far-slice bundles.

The 1,160 signals that cross the centre channel are the east write bundle
(587), the east column return (513) and the east command registers and
descriptors. The pass at the keep-out is the tightest point of the top and is
where the first long-wire critical paths are expected.

Pins
----

The slice has all its signal pins on its band-facing edge, on M3 and M5. They
are counted below.

==============================  ======
Group                           Pins
==============================  ======
``clk_core``, ``rst_n``              2
``wr_``                            584
``rd_``                             12
``ret_``                           513
``scan_``                            5
Total                            1,116
==============================  ======

Over the 87.264 um edge on two layers this is one pin every 0.156 um per
layer. The floorplan script keeps the pins of one layer at least 0.144 um
apart, which is four M3 tracks or three M5 tracks.

The top's pins are placed by edge as follows.

=====  ==============================================================  ======  ==========
Edge   Pins                                                            Count   Layers
=====  ==============================================================  ======  ==========
West   ``req_`` (643), ``cpl_`` (531), ``fc_`` (35)                     1,209   M4, M6
West   ``clk_core``, ``rst_core_n`` at mid-height                           2   M4, M6
North  ``csr_`` (73), ``clk_csr``, ``rst_csr_n``                           75   M5, M7
North  ``scan_`` (49)                                                      49   M5, M7
=====  ==============================================================  ======  ==========

The stream pins lie within the band's height (y = 173.88 to 246.24), which
gives 1,507 M4 and 1,130 M6 tracks for 1,211 pins, ``clk_core`` and
``rst_core_n`` included. The pins stand at least two tracks apart, which
leaves about 1,318 places for them. One track apart, the detailed router
left a cluster of violations beside them (top route 10). They are placed in
three groups, listed below, so that the request register and its hold
cells stand in the middle of the band's west end, away from the slices'
pin edges (top route 13 and 14 in the run records).

====================  ==================================================================================  =====
Edge span (um)        Pins                                                                                Count
====================  ==================================================================================  =====
y = 173.88 to 190.06  ``cpl_data[255:0]``, ``cpl_keep[7:0]``                                                264
y = 190.06 to 230.06  ``req_``, ``fc_``, ``rst_core_n``                                                     679
y = 230.06 to 246.24  ``cpl_data[511:256]``, ``cpl_keep[15:8]``, ``cpl_valid``, ``cpl_sop``, ``cpl_eop``    267
====================  ==================================================================================  =====

The north pins sit within 5 um of the centre channel's middle (x = 94.414 to
104.414 um), where M5 and M7 have about 180 places at two tracks apart, and
their wires come down the channel to the band. Their buffers and repeaters
are placed as described in section 6.6.

North wires
-----------

The 124 north ports (``csr_``, ``clk_csr``, ``rst_csr_n`` and ``scan_``) are
joined to the band by about 175 um of wire down the centre channel. Without
a repeater that wire is too slow for the transition limits. The extraction
of top route 19 reads 272 ps at the input of the ``clk_csr`` root buffer
(225 um from its pin) and up to 268 ps at the register port's outputs (175
um) at SS, against 60 ps on clocks and 90 ps on data. The centre channel and
the north edge channel therefore carry rows for the repeaters of these
wires, and for no other cells. Both channels stay 8.1 um wide. The rows are
listed below.

================  ===================  ===================  =====
Area              x (um)               y (um)               Rows
================  ===================  ===================  =====
North strip       84.456 to 114.372    413.10 to 419.04        22
Upper column      96.444 to 102.384    336.42 to 413.10       284
Lower column      96.444 to 102.384    266.49 to 321.84       205
================  ===================  ===================  =====

The rows keep 1.08 um (four rows, twenty sites) from every slice edge. The
column starts 20 um above the band, like the band's foot clearance, and
stops twelve rows (3.24 um) short of the upper row channel on both sides,
so that the far slices' wires that come down the channel, or turn into it
from the row channel, meet no cells. The rows take M1 and M2 rails from the
core grid, whose M5 pair at x = 98.58 um runs the channel's length from the
band to the north strip, where M6 to M8 join it to the rest of the grid.

A placement blockage covers the rows in global placement, so the band's
logic stays in the band. The repeaters are then placed by script with the
blockage lifted and every other cell held, they are locked, and the rows
are cut down to the sites that they and the taps take, so that no later
legalization can put another cell there. The repair steps leave the nets
between these cells alone. The cells are listed below.

======================  ===============================================  ========================
Net                     Cells                                            Place
======================  ===============================================  ========================
Every north port        its port buffer (BUFx12f on outputs)             north strip, under its pin
that has a load, but
``clk_csr``
``csr_``, ``scan_``,    two BUFx8 between the port buffer and the band   columns, y = 359 and 302
``rst_csr_n``
Inputs of these         a BUFx8 that drives the band's logic, so that    band, under the channel
                        repair builds fan-out trees in the band
``clk_csr``             three BUFx12 ahead of the tree, which the        north strip and columns,
                        tree stage builds from the last                  y = 359 and 302
======================  ===============================================  ========================

Each wire is thus cut into three pieces of about 57 um between the strip
(y = 416) and the band's top row, plus at most 10 um along the strip. Taken
from the extracted figures above with the square of the length, 57 um of
that wire alone gives about 17 to 29 ps of transition. These are estimates,
to be replaced by the extraction of the first route with the rows. The
repeaters add about 50 ps to the ``clk_csr`` insertion delay and about 100
ps to the register port's paths, against 4 ns port budgets in a 10 ns
period.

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
600 ps from the ``clk_core`` port. The split between the levels is given
below.

=================================================  ==============  ==========
Part                                               Insertion (ps)  Skew (ps)
=================================================  ==============  ==========
Slice, clock pin to every register and SRAM        at most 250     40
Top, ``clk_core`` port to the eight slice pins     at most 330     30
Top registers, balanced to slice registers         at most 580     60
Both levels together                               at most 580     70
=================================================  ==============  ==========

The top's registers are clocked by the tree builder's tree, and the slices
by a spine of their own. A BUFx12 beside the ``clk_core`` port drives one
BUFx12 per slice at the band edge under the slice's clock pin. BUFx2 delay
stages ahead of each slice's buffer bring the slice's registers, taken at
the mean of the shortest and longest clock path of its timing view, to the
median arrival at the top's registers. Where even the slowest slice comes
later than that, delay stages at the root of the register tree delay the
top's registers to match. The arrivals come from placement parasitics,
which flat timing on extracted wires (top route 15) found 23 ps early at
the far slices and 20 ps early in the east column. A far slice's pin ends
95 um of unbuffered wire over the near slice, and the slow edge there
delays the slice's own root buffer, which its timing view's fixed
insertion leaves out. The east column's buffer stands beside the keep-out.
Each branch is balanced with these corrections added. The builder also
leaves a few registers alone on a branch buffer's net, up to 35 ps ahead
of the others, so each register more than 15 ps ahead of the first
percentile of the top's arrivals gets BUFx2 stages beside it. The tree builder is not given the slice pins,
because its macro tree drove four slices from one leaf buffer over up to
174 um of unbuffered wire. The builder is not obstruction aware, because it moved
the buffers of the register tree's east half, whose branch point lies on the
monitor keep-out, 90 um west of their sinks. Those buffers are legalized
beside the keep-out instead.

Once the tree is built, the top's scan chains are ordered again. The
flip-flops of one leaf buffer share one arrival within a picosecond, so
each leaf group is kept together, and the groups are taken in 10 ps windows
of clock arrival, latest window first, nearest group first. A hop then
reaches a later clock only between groups and by less than 10 ps, which
hold repair covers. Hold repair at the top may use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``).

Registers at the top's ports are clocked within 30 ps of the mean clock arrival, from
which the port delays of both levels are counted (section 2.3). Clock
trunks above the leaf buffers run on M5 and M6 in the slice and on M6 and M7
at the top. At least 95% of that trunk wire must lie on these layers at each
level. The maximum clock transition is 60 ps at SS.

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
deasserted. The chains are listed below. The slice chains are those of the
slice placement run, and the top chains are estimated from its first
synthesis with 16 table entries.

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
straps are placed to put a VDD and a VSS strap over every 8.36 um macro
column. The top grid is M8 and M9 straps over the whole die, joined to the
slice pins through M7, with M1 and M2 rails and M5 and M6 straps in the band.

The drop analysis takes each slice's current at the middle of its M6 pins,
so the top's straps are placed around the slices' centre lines. The table
below gives the top's straps.

=====  ============  ========  ======================================================
Layer  Width (um)    Pitch     Place
=====  ============  ========  ======================================================
M5     0.12          5.4 um    band and channels
M6     0.288         5.4 um    band and channels
M7     0.544         21.6 um   over a slice, the slice's own grid, with its second
                               pair 0.4 um either side of the slice's centre line;
                               elsewhere the core grid
M8     1.6           10.8 um   whole die
M9     1.6           19.094    whole die, the pins; five pitches to the 95.472 um
                               between the columns, a pair 1.2 um either side of each
                               column's centre line
=====  ============  ========  ======================================================

Each pair has VSS to the west or south of VDD, 0.256 um apart on M7 and
0.8 um apart on M8 and M9. With M7 and M9 on the 21.6 um pitch, the nearest
straps missed the slices' centre lines by 5 to 9 um, and the drop at the
slices was 4.39% on VDD and 3.94% on VSS (top route 15). On the same routed
database with the grid above, the drop analysis gave 1.21% on VDD and 0.95%
on VSS. Centring the M7 and M9 straps alone gave 2.21% and 2.22%, and the
remaining drop was then in the M7 runs between a slice's M6 pins and the next
M8 strap, which the 10.8 um M8 pitch shortens.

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
and the testbench only. Neither model covers the timing of
the pick loop, and the core reset has not been run in four-state simulation.

Changes to the plan
===================

The RTL, the models and the first synthesis changed the reviewed plan in the
points below. These changes were reviewed in the same way as the plan,
against the requirements and the plan alone, and the findings and their
fixes are given in the Suricate-CPL plan review.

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
Repeater rows in two channels          The north wires, about 175 um long, read up to 272 ps of transition
                                       without a repeater (section 6.6). Rows in the centre and north edge
                                       channels hold their repeaters and nothing else, and the north pins
                                       move to within 5 um of the centre channel's middle.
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
