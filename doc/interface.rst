====================================
Suricate-CPL interface specification
====================================

.. sectnum::
   :depth: 2

Ports
=====

Every request, completion, credit and register port of ``suricate_cpl`` is
registered at the block's edge, apart from the gating of ``req_ready``,
``cpl_valid`` and ``csr_ack`` by the reset of their domain. The block has one
parameter, ``TABLE_DEPTH`` (16 to 32, default 16), which sets the number of
reads that can be outstanding.

suricate_cpl
------------

The top's ports are listed below. Signals of the request, completion and
credit interfaces are sampled or driven on the rising edge of ``clk_core``,
and those of the register port on the rising edge of ``clk_csr``.

==================  =======  ====  ===========  ==================================================
Name                Width    Dir   Clock        Description
==================  =======  ====  ===========  ==================================================
``clk_core``        1        in                 core clock, 941 ps
``rst_core_n``      1        in    async        core reset, active low
``clk_csr``         1        in                 register port clock, 10 ns
``rst_csr_n``       1        in    async        register port reset, active low
``req_valid``       1        in    clk_core     request valid
``req_ready``       1        out   clk_core     block can accept a request
``req_write``       1        in    clk_core     1 for a write, 0 for a read
``req_addr``        [15:2]   in    clk_core     read start DW, or write line in [15:6]
``req_len``         10       in    clk_core     read length in DW, 0 means 1024
``req_first_be``    4        in    clk_core     read first DW byte enables
``req_last_be``     4        in    clk_core     read last DW byte enables
``req_tag``         10       in    clk_core     read tag
``req_rid``         16       in    clk_core     read requester ID
``req_tc``          3        in    clk_core     read traffic class
``req_attr``        3        in    clk_core     read attributes, [2] ID-based ordering
``req_data``        512      in    clk_core     write line, byte n in bits [8n+7:8n]
``req_be``          64       in    clk_core     write byte enables, one per byte
``cpl_valid``       1        out   clk_core     completion beat valid
``cpl_sop``         1        out   clk_core     first beat of a TLP
``cpl_eop``         1        out   clk_core     last beat of a TLP
``cpl_keep``        16       out   clk_core     DW lane valid, one bit per lane
``cpl_data``        512      out   clk_core     beat, DW lane i in bits [32i+31:32i]
``fc_valid``        1        in    clk_core     credit update valid
``fc_cplh``         12       in    clk_core     completion header credit limit
``fc_cpld``         16       in    clk_core     completion data credit limit
``fc_cplh_scale``   2        in    clk_core     header flow-control scale (HdrScale)
``fc_cpld_scale``   2        in    clk_core     data flow-control scale (DataScale)
``fc_cplh_inf``     1        in    clk_core     header credits infinite
``fc_cpld_inf``     1        in    clk_core     data credits infinite
``csr_req``         1        in    clk_csr      register access request
``csr_write``       1        in    clk_csr      1 for a write, 0 for a read
``csr_addr``        [7:2]    in    clk_csr      register word address
``csr_wdata``       32       in    clk_csr      write data, [31:16] ignored
``csr_ack``         1        out   clk_csr      access done
``csr_rdata``       32       out   clk_csr      read data
``scan_en``         1        in                 scan shift enable, 0 in ``func``
``scan_in``         24       in                 scan chain inputs
``scan_out``        24       out                scan chain outputs
==================  =======  ====  ===========  ==================================================

Scan pairs 2s and 2s+1 carry the two chains of slice s. Pairs 16 to 22 carry
the top's ``clk_core`` chains and pair 23 its ``clk_csr`` chain.

cpl_slice
---------

The slice's ports are listed below. Every input but ``clk_core``, ``rst_n``
and ``scan_en`` goes to a register at the slice's pin edge, and ``ret_``
comes from a register at the pin edge. ``rst_n`` goes straight to the
slice's reset tree, so the slice takes the reset at the same edge as the top. All are
on ``clk_core``.

================  =======  ====  ==================================================
Name              Width    Dir   Description
================  =======  ====  ==================================================
``clk_core``      1        in    core clock
``rst_n``         1        in    synchronous reset, changes only after a rising edge
``wr_valid``      1        in    write this line
``wr_row``        7        in    row of the write
``wr_be``         64       in    byte enables of the write
``wr_data``       512      in    line to write, byte n in bits [8n+7:8n]
``rd_valid``      1        in    read this line
``rd_row``        7        in    row of the read
``rd_rot``        4        in    rotation of the returned line, in DW lanes
``ret_valid``     1        out   returned line valid
``ret_data``      512      out   rotated line, zero while ``ret_valid`` is low
``scan_en``       1        in    scan shift enable
``scan_in``       2        in    scan chain inputs
``scan_out``      2        out   scan chain outputs
================  =======  ====  ==================================================

Slice behaviour
---------------

A write sampled at edge t is written into the row at edge t+1. Only the bytes
whose ``wr_be`` bit is set change.

A read sampled at edge t reads the row at edge t+1 and drives ``ret_valid``
and ``ret_data`` after edge t+2. Lane j of ``ret_data`` holds DW
(j - ``rd_rot``) mod 16 of the line. ``ret_valid`` is high for exactly one
cycle per read, and ``ret_data`` is zero in every other cycle.

A read sampled at edge t sees a write sampled at edge t-1 or earlier, and does
not see a write sampled at edge t+1 or later. When both are sampled at edge
t, the row is read and written at the same edge, and the bytes enabled in the
write return the new data while the other bytes return the stored data.

The SRAM contents are not reset. ``rst_n`` clears ``ret_valid`` and the read
and write valids, and ``ret_data`` is zero from the first edge that samples
``rst_n`` low. A write sampled at the edge before that one is still written,
and a write presented while ``rst_n`` is low is not. A read whose line has
not been returned by that edge returns nothing, and neither does a read
presented while ``rst_n`` is low.

Request stream
==============

Handshake
---------

A request is transferred at a rising edge of ``clk_core`` at which
``req_valid`` and ``req_ready`` are both high. ``req_ready`` does not depend on
``req_valid`` or on the request's contents. It is high when the core is out of
reset, CTRL.enable is 1 and the table can take one more read, counting a read
held in the request register. Writes wait for it too.

A read counts as outstanding at every edge from the one that accepts it
through the one of the last issue slot of its last completion. That slot is
nine cycles before the partner samples the beat formed in it, or eight cycles
before the partner samples the last beat when the slot forms none. At most
``TABLE_DEPTH`` reads are outstanding. ``req_ready`` is sampled high no later
than the second edge after the first edge at which fewer than ``TABLE_DEPTH``
reads count, if enable is still set.

Read request
------------

A read is one beat with ``req_write`` low. ``req_addr`` is the start DW and
``req_len`` the length in DW, with 0 meaning 1024. ``req_first_be`` and
``req_last_be`` follow the PCI Express Base Specification, section 2.2.5.
For a 1-DW read ``req_last_be`` must be 0. ``req_tag``, ``req_rid``,
``req_tc`` and ``req_attr`` are copied into the completions. ``req_data`` and
``req_be`` are ignored.

The block does not check a request for legality. The transaction layer has
already decoded the BAR and keeps every read within one 4 KB page. Addresses
wrap at 64 KB, because the memory repeats every 64 KB.

Write request
-------------

A write is one beat per 64-byte line with ``req_write`` high. ``req_addr[15:6]``
is the line. ``req_data`` carries the data at its byte position in the line,
and each bit of ``req_be`` enables one byte. ``req_addr[5:2]`` and the read
fields are ignored. A write with no byte enabled is accepted and counted and
changes nothing.

Completion stream
=================

Beat format
-----------

The completion stream has no ready signal. The link partner's credits are its
only flow control, and the transmit path takes every beat. A TLP starts on a
new beat, with ``cpl_sop`` high, and carries its 3-DW CplD header in lanes 0
to 2. Payload DW p of the TLP is in lane (3+p) mod 16 of beat (3+p) div 16.
Payload bytes keep memory order, so memory byte 4d+b is bits [8b+7:8b] of
payload DW d. ``cpl_keep`` marks the valid lanes, which always run from lane 0
up, and the other lanes are zero. A one-beat TLP has ``cpl_sop`` and
``cpl_eop`` in the same beat.

The beats of one TLP are on consecutive cycles. ``cpl_valid`` can be low
between TLPs. ``cpl_sop``, ``cpl_eop``, ``cpl_keep`` and ``cpl_data`` are
meaningful only while ``cpl_valid`` is high.

The payload carries whole DWs from memory, so bytes that the first or last
byte enables leave out carry memory data too.

CplD header
-----------

The header DWs are the 32-bit values drawn in the PCI Express Base
Specification, section 2.2.9, with bit 31 of DW0 being Fmt[2]. Their fields
are listed below.

====  =======  =================  ===========================================
DW    Bits     Field              Value
====  =======  =================  ===========================================
0     31:29    Fmt                010 (3-DW header with data)
0     28:24    Type               01010 (completion)
0     23       T9                 tag bit 9
0     22:20    TC                 ``req_tc``
0     19       T8                 tag bit 8
0     18       Attr[2]            ``req_attr[2]``
0     17       LN                 0
0     16       TH                 0
0     15       TD                 0
0     14       EP                 0
0     13:12    Attr[1:0]          ``req_attr[1:0]``
0     11:10    AT                 00
0     9:0      Length             payload DW of this completion
1     31:16    Completer ID       COMPLETER register at issue
1     15:13    Status             000 (successful completion)
1     12       BCM                0
1     11:0     Byte Count         remaining bytes, 4096 encoded as 0
2     31:16    Requester ID       ``req_rid``
2     15:8     Tag[7:0]           ``req_tag[7:0]``
2     7        reserved           0
2     6:0      Lower Address      see below
====  =======  =================  ===========================================

Byte count and lower address
----------------------------

The Byte Count and Lower Address fields follow the PCI Express Base
Specification, section 2.3.1.1. For the first completion of a read, Byte
Count is the read's whole byte count. For each later completion it is the
byte count left, including the completion's own payload. The whole byte count
follows from the length and the byte enables as listed below, for a read of
length L DW.

=========================  =======================  ===================
First DW BE                Last DW BE               Byte count
=========================  =======================  ===================
1xx1                       0000 (L = 1)             4
01x1 or 1x10               0000 (L = 1)             3
0011, 0110 or 1100         0000 (L = 1)             2
0001, 0010, 0100, 1000     0000 (L = 1)             1
0000                       0000 (L = 1)             1
xxx1                       1xxx                     4L
xxx1                       01xx                     4L - 1
xxx1                       001x                     4L - 2
xxx1                       0001                     4L - 3
xx10                       1xxx                     4L - 1
xx10                       01xx                     4L - 2
xx10                       001x                     4L - 3
xx10                       0001                     4L - 4
x100                       1xxx                     4L - 2
x100                       01xx                     4L - 3
x100                       001x                     4L - 4
x100                       0001                     4L - 5
1000                       1xxx                     4L - 3
1000                       01xx                     4L - 4
1000                       001x                     4L - 5
1000                       0001                     4L - 6
=========================  =======================  ===================

For the first completion, Lower Address is bits [6:2] of the start DW address
with bits [1:0] taken from the first byte enables as listed below. For every
later completion it is bits [6:0] of the completion's start address, with bits
[1:0] zero.

===================  ================
First DW BE          Lower Address[1:0]
===================  ================
0000                 00
xxx1                 00
xx10                 01
x100                 10
1000                 11
===================  ================

A 1-DW read with no byte enabled is a zero-length read. It gets one CplD with
Length 1, Byte Count 1 and the memory DW as its payload, and it takes one data
credit.

Completion splitting
--------------------

A read is split at the read completion boundary (RCB) and the maximum payload
size (MPS) that were set when it was accepted. Each completion ends at the end
of the read or at the last RCB-aligned address not beyond its start plus MPS,
whichever comes first. Completions of one read leave in address order.
Completions of different reads can interleave at TLP boundaries.

The example reads are listed below. All byte enables are 1111 unless listed.

===  =================================  =====  =====
No.  Read                               MPS    RCB
===  =================================  =====  =====
1    16 DW at 0x010                     128    64
2    64 DW at 0x010                     128    64
3    64 DW at 0x04C                     128    128
4    64 DW at 0x04C                     128    64
5    1024 DW at 0x1000                  512    64
6    2 DW at 0x03C, BE 1100 and 0011    128    64
7    1 DW at 0x104, BE 0000             128    64
===  =================================  =====  =====

Their completions are listed below, each with its byte range, Length, Byte
Count and Lower Address.

===  ====  ===================  ======  ==========  =======
No.  Cpl   Bytes                Length  Byte Count  LA
===  ====  ===================  ======  ==========  =======
1    1     0x010 to 0x04F       16      64          0x10
2    1     0x010 to 0x07F       28      256         0x10
2    2     0x080 to 0x0FF       32      144         0x00
2    3     0x100 to 0x10F       4       16          0x00
3    1     0x04C to 0x07F       13      256         0x4C
3    2     0x080 to 0x0FF       32      204         0x00
3    3     0x100 to 0x14B       19      76          0x00
4    1     0x04C to 0x0BF       29      256         0x4C
4    2     0x0C0 to 0x13F       32      140         0x40
4    3     0x140 to 0x14B       3       12          0x40
5    1     0x1000 to 0x11FF     128     0 (4096)    0x00
5    2     0x1200 to 0x13FF     128     3584        0x00
5    8     0x1E00 to 0x1FFF     128     512         0x00
6    1     0x03C to 0x043       2       4           0x3E
7    1     0x104 to 0x107       1       1           0x04
===  ====  ===================  ======  ==========  =======

Completions 3 to 7 of read 5 follow the same pattern, with the Byte Count
falling by 512 each time.

Credit gating
=============

The block follows the completion credit rules of the PCI Express Base
Specification, section 2.6.1, including scaled flow control, whose header and
data scale factors are settled during flow-control initialization. It keeps a header and a data
credit limit, a header and a data consumed counter, the two scale factors and
two infinite flags. Every ``fc_valid`` loads both limits from ``fc_cplh`` and
``fc_cpld``, both scales from ``fc_cplh_scale`` and ``fc_cpld_scale``, and
both flags from ``fc_cplh_inf`` and ``fc_cpld_inf``. The limits are the
partner's credit limits in credits, not increments and not the scaled field of
the UpdateFC DLLP, so the data link layer multiplies that field by the scale
factor before it drives the port. The scales and flags must be driven on every
update.

The scale sets the counter width n, as the table below gives. Limit bits at
and above n are ignored.

=========  ============  =================  ===============
Scale      Factor        Header n (bits)    Data n (bits)
=========  ============  =================  ===============
0 or 1     1             8                  12
2          4             10                 14
3          16            12                 16
=========  ============  =================  ===============

A completion of P payload DW needs one header credit and ceil(P / 4) data
credits, one per 16 bytes. It can start when, for each credit type whose flag
is clear, (limit - (consumed + need)) mod 2^n is at most 2^(n-1). When it
starts, both consumed counters advance by its need, modulo 2^n. The credits
for the whole TLP are checked at its start, and the TLP is then sent without a
gap, so no partial TLP is ever sent.

For example, a partner that advertises 256 header credits with scale 2 sends
an HdrFC field of 64, and the data link layer drives ``fc_cplh`` = 256 and
``fc_cplh_scale`` = 2. The block can then start 256 completions before the
partner returns one, and each later update raises the limit modulo 1024.

A reset of the core sets the limits, consumed counters and flags to zero, so
no completion starts until the first update that the block samples after the
reset has released (section 8). That update must carry the partner's current
advertisement, infinite flags included. ``rst_core_n`` is asserted only
together with the reset of the link's flow control (data link down), after
which the data link layer runs flow-control initialization again and the
partner advertises its initial credits anew. A core reset without a
flow-control reset of the link is outside this specification. The scales and
flags do not change until the next core reset. An update is used for the pick no later
than the third ``clk_core`` edge after the edge that samples ``fc_valid``.

The partner must advertise at least MPS/16 data credits (MPS in bytes), or
infinite data credits. With a scale factor F the limit moves in steps of F,
and up to F - 1 returned credits can wait for the next step, so the partner
then needs MPS/16 + F - 1 data credits and F header credits. A completion waits until its whole need fits, and it
can need that many, so a smaller advertisement stops every completion of that
size.

For example, after an advertisement of 4 header credits and 64 data credits,
two 512-byte completions (32 data credits each) can start, and the third waits
for an update that raises the data limit to 96 or more.

Registers
=========

Register map
------------

The registers live in the core domain and are reached through the register
port. ``csr_addr`` is the word address, and the offsets below are byte
offsets. Unmapped addresses read 0 and ignore writes. Writes to read-only
registers are ignored, and unused bits read 0.

======  ===========  ======  ============  ============================================
Offset  Name         Access  Reset value   Content
======  ===========  ======  ============  ============================================
0x00    CTRL         RW      0x00000001    enable, MPS, RCB, delay mode
0x04    COMPLETER    RW      0x00000000    [15:0] completer ID
0x08    FIXED_DELAY  RW      0x00000000    [11:0] fixed delay in ``clk_core`` cycles
0x0C    DELAY_MASK   RW      0x00000000    [11:0] mask of the random delay
0x10    LFSR_SEED    RW      0x00000001    [15:0] seed, a write loads the LFSR
0x14    STATUS       RO      0x00000100    outstanding reads, idle
0x18    READS        RO      0x00000000    reads accepted, 32 bits, wraps
0x1C    WRITES       RO      0x00000000    writes accepted, 32 bits, wraps
0x20    CPLS         RO      0x00000000    completions started, 32 bits, wraps
======  ===========  ======  ============  ============================================

The fields of CTRL and STATUS are listed below.

===========  =====  =====  =====================================================
Register     Bits   Reset  Field
===========  =====  =====  =====================================================
CTRL         0      1      enable, 0 holds ``req_ready`` low
CTRL         2:1    0      MPS, 0 for 128 B, 1 for 256 B, 2 and 3 for 512 B
CTRL         3      0      RCB, 0 for 64 B, 1 for 128 B
CTRL         4      0      delay mode, 0 fixed, 1 pseudo-random
STATUS       5:0    0      reads outstanding
STATUS       8      1      idle, see below
===========  =====  =====  =====================================================

STATUS.outstanding is the count at one ``clk_core`` edge during the access.
Whether a read is counted at the edge of its acceptance and at the edge of
its last issue slot is free.

STATUS.idle is 1 when no read is outstanding, the read pipeline holds no line
or beat, the request register is empty, and no write is in the write pipeline
up to and including its SRAM write.

Read delay
----------

Each read waits its delay in the table before it can be picked. In fixed mode
the delay is FIXED_DELAY. In random mode it is L[11:0] AND DELAY_MASK, where L
is the LFSR value for that read. The first read after a reset or a write of
LFSR_SEED takes L = the seed, and the LFSR then advances once per accepted
read. It is the 16-bit Fibonacci LFSR x^16 + x^14 + x^13 + x^11 + 1, which
shifts toward bit 15 and takes L[15] XOR L[13] XOR L[12] XOR L[10] into bit
0. A seed of 0 is stored and loaded as 1, and LFSR_SEED reads back the
stored seed.

Register port handshake
=======================

The register port is a four-phase request and acknowledge handshake on
``clk_csr``. An access has four phases:

1. The master drives ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises
   ``csr_req``. It holds them until it sees ``csr_ack`` high.
2. The block performs the access in the core domain and raises ``csr_ack``.
   For a read, ``csr_rdata`` takes the read data in the cycle in which
   ``csr_ack`` rises.
3. The master lowers ``csr_req``.
4. The block lowers ``csr_ack``. The master can start the next access once it
   sees ``csr_ack`` low.

``csr_rdata`` changes only on reads. It holds the data of the last read
through every later write, until the next read is acknowledged. It has no
reset, so its value is undefined until the first read after power-up.

The table below shows one read as the port sees it, one column per
``clk_csr`` cycle. The crossing into the core domain and back takes four
``clk_csr`` cycles each way at the rated clocks, for every phase of the two
clocks. The master still waits for ``csr_ack`` rather than counting cycles.

=============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Cycle          0    1    2    3    4    5    6    7    8    9    10
=============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
``csr_req``    1    1    1    1    1    0    0    0    0    0    1
``csr_ack``    0    0    0    0    1    1    1    1    1    0    0
``csr_rdata``  P    P    P    P    D    D    D    D    D    D    D
=============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The master raises ``csr_req`` in cycle 0. The block samples it at the end of
cycle 0 and raises ``csr_ack`` in cycle 4 with the read data D, which
replaces the data P of the previous read. The master samples ``csr_ack`` at
the end of cycle 4 and lowers ``csr_req`` in cycle 5. ``csr_ack`` falls in
cycle 9, and the master starts the next access in cycle 10.

Ordering and conflicts
======================

The outcome of every case in which requests meet on one address or resource
is listed below. Where the order is free, the bench must accept any of the
outcomes given.

=======================================  ==================================================================
Case                                     Outcome
=======================================  ==================================================================
Write, then read of the same bytes       The read returns the written data.
Read, then write of the same bytes       Free. Each line of the read is read in one cycle, so it shows the
                                         memory after some number of the later writes, the same for every
                                         byte of the line. Each byte is old or new.
Two writes to the same line              Applied in acceptance order, so the later one wins per byte.
Row read and written at the same edge    Bypass. Enabled bytes return the new data, others the stored data.
Completions of one read                  In address order, never interleaved with each other.
Completions of different reads           Free across reads, interleaved only at TLP boundaries.
Reads with the same tag outstanding      Each read is completed on its own. The order between them is free.
Table full                               ``req_ready`` is low. Writes wait too.
Credits short                            The completion waits whole. The scheduler picks the oldest
                                         released read whose next completion fits, so a younger read can go
                                         first, up to the pass limit below. A TLP already started always
                                         finishes without a gap.
                                         In the cycle after a start the pick may wait one cycle
                                         instead, so that a read that fits the exact count is never
                                         passed by a younger one.
Delays                                   A read can be picked only after its delay. Among released reads
                                         the oldest by acceptance goes first, if it fits.
MPS or RCB changed                       Each read is split by the settings captured at its acceptance.
COMPLETER changed                        Taken when each completion is issued, so later completions of a
                                         read can carry the new ID.
Delay settings or seed changed           Used for reads accepted after the change.
CTRL.enable cleared                      Only ``req_ready`` is held low. Outstanding reads complete.
=======================================  ==================================================================

A register write takes effect in the core before ``csr_ack`` rises. A request
accepted after ``csr_ack`` rises sees the new value, and a request accepted
between the rise of ``csr_req`` and the rise of ``csr_ack`` can see either.

Under short credits the oldest waiting read (released, and not sending a
completion) can be passed by a younger read whose completion fits. Every
completion that starts while an older read waits is one pass. The count
starts again when the oldest waiting read starts a completion, or when no
read waits. After 32 passes no completion starts but that read's, from the
next cycle on, so the credits that the partner returns build up for it. A
read that was accepted earlier and is released in the meantime takes its
place, and the count goes on. With a partner that advertises as section 4
requires and returns the credits of the completions that it receives, the
oldest waiting read therefore starts its next completion after at most 32
completions of younger reads, once the credits of the completions started
before it have come back. A read behind it can be passed by up to 32 more
after each completion that an older read starts.

Resets
======

No port accepts a transfer while the logic behind it is in reset.
``req_ready`` and ``cpl_valid`` go low in the cycle in which ``rst_core_n``
asserts, and ``csr_ack`` goes low in the cycle in which ``rst_csr_n``
asserts. The logic behind the port takes the reset from two further
flip-flops after the synchronizer, so it sees the reset assert and release at
a clock edge. It first samples the reset at the third rising edge after the
reset input falls, or at the fourth when the fall comes close to the first, and every flip-flop of that domain, the slices'
included, samples it at the same edge. Each reset releases on the fourth
rising edge of its clock after the reset input is deasserted, or on the fifth
when the deassertion falls close to the first edge, and the ports reopen at
that edge.

``rst_core_n`` and ``rst_csr_n`` must each be held low for at least 4 cycles
of their own clock, with that clock running. A shorter pulse can reach the
logic at one edge only and leave a line in the return path.

At power-up both resets must be asserted together, with both clocks running,
for at least four rising edges of ``clk_csr``, and each for at least its
minimum width. The core side of the register handshake has no core reset.
The register logic takes its reset at the third of those edges, and the
cleared request reaches the core side while the core is still in reset.

A reset of the core alone does the following. Edge t is the first rising edge
of ``clk_core`` at which the core logic samples the reset.

- It empties the table and drops outstanding reads without completions.
- It cuts a TLP that is being sent. The transaction and link layers, which are
  reset with the core, discard the fragment. The first beat after the reset
  has ``cpl_sop`` high.
- It returns the credit limits, consumed counters and flags to zero.
  ``fc_valid`` is ignored while the core is in reset, up to and including the
  edge at which the reset releases, and an update sampled before edge t is
  discarded. The partner's first advertisement after the reset must therefore
  be sampled at the sixth rising edge of ``clk_core`` after ``rst_core_n`` is
  deasserted, or later.
- It returns every register to its reset value, including one written just
  before the reset.
- It keeps the memory. A write accepted at edge t-4 or earlier is in memory,
  which includes the write that is in a slice's ``wr_`` register at edge t.
  Writes accepted at edges t-3 to t-1 are lost. No write is done in part, and
  no row is written that no accepted write addressed.
- It leaves the register handshake running. An access that the core has
  performed before the reset completes normally. An access that reaches the
  core during the reset is performed in the first core cycle after it. Every
  access is acknowledged once, and ``csr_ack`` does not fall while
  ``csr_req`` is high.

A reset of the register domain alone returns the handshake to idle with
``csr_ack`` low and keeps the registers. The address and data holding
registers of the handshake have no reset, so an access in flight is done
whole or not at all. No access starts once ``rst_csr_n`` has fallen, so a
``csr_req`` raised in the cycles before the register logic takes the reset
waits for the handshake to leave reset. Core traffic goes on through it.

After either reset, ``req_ready``, ``cpl_valid``, ``cpl_sop``, ``cpl_eop``,
``cpl_keep`` and ``csr_ack`` are known. ``req_ready`` is high from the edge at
which the core reset releases, so a read presented in the first cycle after
the reset is accepted at the next edge. A register access started in the
first ``clk_csr`` cycle after the register-domain reset releases is served.

Performance
===========

The figures below are the ones the testbench measures.

===========================  =========  ====================================================
Figure                       Limit      Measured as
===========================  =========  ====================================================
``read_latency_cycles``      at most    ``clk_core`` cycles from the edge at which an
                             12         isolated read is accepted to the edge at which the
                                        partner samples its first beat, with zero delay
``cpl_beats_pct``            at least   completion beats per 100 ``clk_core`` cycles over
                             95         the sustained workload
===========================  =========  ====================================================

The sustained workload starts with the whole memory written. It then offers a
new request in every cycle over 1,500 requests, with MPS 256 B, RCB 64 B, a
programmed delay of zero (fixed mode) and infinite header and data credits. A
quarter of the requests are writes to random lines with random byte enables.
The reads start at random DW addresses, each within one 4 KB page, and are 1
to 256 DW long, about 15% of them 1 DW and about 46% of them 16 DW or
shorter. The figure counts beats and cycles from the 300th completion beat to
the cycle in which the last request is queued, so the table is full
throughout.

By design the latency is 11 cycles plus the read's delay for any start offset.
The peak rate is one beat per cycle. With credits to spare and more than one
released read waiting, ``cpl_valid`` is low only in the last issue slot of a
completion that has one more line than beats. The rate therefore falls below
one beat per cycle in the two cases below.

- A read that starts in DW 4 to 15 and crosses a line can have one more line
  than beats. A short read of this kind takes 2 issue slots for 1 beat.
- At most ``TABLE_DEPTH`` reads are outstanding (section 2.2). A stream of
  64-byte reads at a programmed delay of d cycles keeps full rate while
  (d + 6) / 2 <= ``TABLE_DEPTH``, which is d <= 26 at 16 entries.
