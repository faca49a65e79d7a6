==========================
Pauraque-IFU specification
==========================

Pauraque-IFU is the instruction fetch and dispatch unit of a server core. Every cycle it fetches
eight RV64G instructions from a 32 KiB four-way instruction cache and dispatches up to six of them,
in program order, to four integer, four floating-point and two branch queue slots. It is built in
ASAP7 for 850 MHz, and the chip carries 96 of them, one per core.

The cache is split into eight banks, one per instruction slot of a line, so that eight consecutive
instructions can be read in one cycle even when they straddle two lines. Seven predecode bits are
made when a line is filled and stored beside each instruction. Dispatch takes the six oldest
decoded ops in order and stops at the first one that has no slot or no queue credit. All three
ideas follow the instruction cache unit of Power2, as described in "IBM Regains Performance Lead
with Power2" (Microprocessor Report, October 1993, section Instruction Dispatch).

What the unit shows at its ports and registers is specified in the interface specification. This
document explains how it works inside and how it is built.

Levels
======

The unit is built as three levels. The fetch slice is hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimated cells
     - Planned cells (routed, run 10)
     - Macros
     - Layers
   * - Fetch slice
     - ``ifu_slice``
     - ``u_slice0`` to ``u_slice3``
     - 19,000 each
     - 9,435 each
     - 4 ``fakeram_256x64``, 2 ``fakeram7_256x32``
     - M1 to M5
   * - Dispatch partition
     - ``ifu_dispatch``
     - ``u_dispatch``
     - 23,000
     - 16,047
     - none
     - M1 to M6
   * - Top
     - ``ifu_top``
     - the die
     - 11,000 of its own
     - 14,265 of its own
     - 4 ``fakeram7_128x64``
     - M1 to M7

M8 and M9 carry power only. The hand-off estimate was about 110,000 placed cells and 28 macros.
The one sizing parameter is ``BUFFER_ROWS`` in ``ifu_pkg``, the number of rows in each of the eight
buffer columns, with an accepted range of 6 to 12. It is set to 12. The first synthesis showed that
every value in the range places far below 110,000 cells, so 12 comes nearest. The logic maps to far
fewer cells than the estimate assumed, and the planned size is corrected to the routed design of
run 10, 68,052 cells (see Cell counts).

Clocks, resets and modes
========================

=============  ========================================  ==============================  ============================================
Clock          Source                                    Period                          Drives
=============  ========================================  ==============================  ============================================
``clk``        port ``clk``                              1.176 ns (func), 10 ns (shift)  every register of the slices and dispatch,
                                                                                         and the top's core logic
``axi_clk``    clock gate in ``ifu_axi_clock``           2.352 ns (func)                 the AXI4-Lite slave and its registers
=============  ========================================  ==============================  ============================================

``axi_clk`` passes every second pulse of ``clk``, so the two clocks are synchronous and nothing in
the unit is asynchronous. The gate's enable is a phase register that toggles on every ``clk`` edge
and is reset by ``rst_n``. The same register drives the ``axi_phase`` output, which is high in every
``clk`` cycle that ends with a rising edge of ``axi_clk``.

There are two resets, ``rst_n`` for the core and ``s_axi_aresetn`` for the AXI registers. Both are
active low and synchronous to their own clock, and only control registers are reset. Because the
phase register is in the core reset domain, ``axi_clk`` stops while ``rst_n`` is low, so no AXI
transfer can complete then. The AXI block is not reset by ``rst_n`` and its outputs hold. What a
reset of one domain alone does, and the order required at power-on, are given in the interface
specification, section Resets.

The modes are ``func`` and ``shift``. In ``shift`` the pins ``scan_en`` and ``test_mode`` are high
and ``clk`` runs at 100 MHz. The AXI clock gate takes ``test_mode`` on its test enable, so in shift
``axi_clk`` is ``clk`` and every chain shifts on one clock.

Cache organization
==================

A line is 32 bytes, eight instructions. The cache has 256 sets of four ways. Fetch addresses are
physical and 43 bits wide, and an address splits as follows.

=============  ====================================================
Bits           Use
=============  ====================================================
42:13          tag
12:5           set, which is also the row of every bank macro
4:2            slot within the line, which is also the bank number
1:0            not used
=============  ====================================================

Slot k of every line lives in bank k, and slice s holds banks 2s and 2s+1. A bank has three
macros. Two ``fakeram_256x64`` hold the instructions, one for ways 0 and 1 and one for ways 2 and 3.
One ``fakeram7_256x32`` holds, for each way, the seven predecode bits and a parity bit over all 39
bits. A stored slot is therefore 40 bits, and the way mux in the bank picks one of four 40-bit
words.

A tag entry is 32 bits: the tag, a valid bit and a parity bit. Tags of even sets (address bit 5
clear) are kept in two ``fakeram7_128x64``, those of odd sets in the other two, and each macro holds
two ways at row address bits 12:6. Keeping even and odd sets apart lets the tags of two neighbouring
lines be read in the same cycle. The exact bit layouts of the slot word, the predecode byte and the
tag entry are in the interface specification, section Stored words.

The macros have no write mask. A refill or tag write is therefore a read-modify-write of the row
that takes two cycles.

Fetch groups
============

A fetch group is the eight instructions that start at the fetch address A. Call the line of A
line L. Slots from A[4:2] up to 7 come from L and slots below A[4:2] come from the next line, L+1.
Bank k reads row index(L) when k is at least A[4:2] and row index(L+1) otherwise. The even and the
odd tag macros are read in the same cycle, one for L and one for L+1. A group with A[4:2] equal to
0 needs line L only. The next line after set 255 is set 0, with a carry into the tag.

Take a redirect to 0x1014 as an example. Line L is 0x1000 in set 0x80 and L+1 is 0x1020 in set
0x81. The offset A[4:2] is 5.

========  ==========  ==========  =============
Bank      Address     Line        Row
========  ==========  ==========  =============
5         0x1014      L           0x80
6         0x1018      L           0x80
7         0x101C      L           0x80
0         0x1020      L+1         0x81
1         0x1024      L+1         0x81
2 to 4    0x1028 on   L+1         0x81
========  ==========  ==========  =============

The even tag macros read row 0x40 for set 0x80 and the odd ones read row 0x40 for set 0x81. The
next sequential group starts at 0x1034, 32 bytes on, so the offset stays 5 and every group fills
all eight columns of the buffer.

Pipeline
========

We number the clock edges of a redirect from the edge that samples it. The work of each stage is
done in the cycle that ends at its edge.

====  ===========  ======================  ==========================================================================
Edge  Stage        Where                   Captured at this edge
====  ===========  ======================  ==========================================================================
0     redirect     top                     ``redir_addr`` into the fetch address register, and the one-cycle
                                           ``flush`` and ``flush_offset`` registers
1     address      top to slices           row addresses into the eight banks' macros and the two tag rows into the
                                           tag macros, the group's offset and valid into the slices' stage register
2     read         slices and top          SRAM data into the clock-gated bank read registers (four ways of 40 bits),
                                           tags into the tag read registers
3     way select   top to slices           tag compare and hit-way broadcast, way mux and parity check into each
                                           bank's slot register
4     decode       slices and top          the decoded 110-bit op into the bank's buffer column, unless the top
                                           drops the group
5     column bus   slices to dispatch      the column head into the dispatch window
6     dispatch     dispatch                select and route into the output slot registers
====  ===========  ======================  ==========================================================================

The first op of the redirected stream leaves the south port after edge 6 and the receiver samples
it at edge 7, which is one edge inside the bound of 8. The spare edge is for a refill that has
already started when the redirect arrives, which delays the group's read by one cycle (see Refill
path).

A group is issued when the fetch address register is loaded with it. In the next cycle the register
drives ``fa_valid`` and the row addresses, so the redirect's own group is issued at edge 0. A
sequential group is issued every cycle after that, while the buffer has room.

Following our redirect to 0x1014, the banks capture rows 0x80 and 0x81 at edge 1 and the read
registers hold all four ways of each bank after edge 2. In the cycle that ends at edge 3 the top
compares both tag rows, finds L in way 1 and L+1 in way 3, and broadcasts ``hit_way_l`` = 0010 and
``hit_way_n`` = 1000. Banks 5 to 7 select way 1 and banks 0 to 4 select way 3. At edge 4 column 5
receives the op for 0x1014, column 6 that for 0x1018, and column 4 that for 0x1030. Dispatch loaded
its oldest-column pointer with 5 from ``flush_offset`` at edge 1, so at edge 6 it takes columns 5,
6, 7, 0, 1 and 2 in that order, as far as their classes allow, and the op for 0x1014 is in the
first slot of its class.

Each long bus is launched by the register of one stage and captured by the register of the next.
The fetch address register drives the SRAM address pins, the tag read registers drive the hit-way
broadcast, the column heads drive the window, and the refill bus register drives the slices'
refill write registers. No other flop is placed on these buses, and no stage may be added to any of
them without a new design review.

Units
=====

========  ==========================  =======================================================================
Level     Unit                        Function
========  ==========================  =======================================================================
top       ``ifu_fetch_ctrl``          fetch address register, redirect, sequential advance, replay after a
                                      miss, row generation, flush, buffer-room accounting
top       ``ifu_tag_array``           four tag SRAM wrappers, tag read-modify-write, invalidation walk
top       ``ifu_tag_compare``         compare for L and L+1, hit-way encode, tag parity, way disable
top       ``ifu_miss_ctrl``           miss table, victim choice, refill matching and sequencing
top       ``ifu_refill``              refill input register, predecode of eight instructions, parity,
                                      refill bus register
top       ``ifu_axi_regs``            AXI4-Lite slave, control and status registers, parity log, the
                                      four tie pairs of ``ID``'s metal revision (``ifu_revision_bit``)
top       ``ifu_counters``            event counters
top       ``ifu_axi_clock``           clock gate for ``axi_clk`` and the phase register behind ``axi_phase``
slice     ``ifu_bank`` (two)          three SRAM wrappers, read registers, way mux, refill read-modify-write,
                                      parity check
slice     ``ifu_decoder`` (two)       RV64G decode of one slot into the 110-bit op
slice     ``ifu_column`` (two)        buffer column of ``BUFFER_ROWS`` rows, one clock gate per row, head and
                                      window credit
dispatch  ``ifu_dispatch_window``     two entries per column, sixteen in all
dispatch  ``ifu_dispatch_select``     distance to the oldest column, per-column decision, in-order
                                      stop, queue credits
dispatch  ``ifu_dispatch_route``      six-to-ten routing into the output slot registers
all       wrappers                    ``ifu_sram_256x64``, ``ifu_sram_256x32``, ``ifu_sram_128x64`` and
                                      ``ifu_clock_gate`` around the macros and the ICG cell
========  ==========================  =======================================================================

Buffer and dispatch
===================

Column c of the decoded-op buffer holds the ops of bank c in program order. A group is written
whole or not at all, one entry into every column at a shared tail row, empty slots included. The
program order of the buffer therefore runs across the columns from the column of the oldest op,
and the six oldest ops are always the heads of columns h to h+5 (modulo 8), where h is the column
of the oldest op.

The top issues a group only when every column is sure to have a free row at the group's write,
four edges after the issue. It counts every issued group that the slices' ``buf_free`` does not
yet show. On a redirect the buffer is emptied by the flush, so the top takes it as empty for the
cycles in which ``buf_free`` still shows the state before the flush. Without that rule a redirect
into a full buffer waits for stale counts and misses the 8-cycle bound.

The dispatch window holds two entries per column. A slice sends a column's head over the column
bus when that column's window has room, which it tracks with a two-entry credit per column.
Dispatch raises ``col_pop[c]`` in the cycle it takes column c's window head. The slice registers
it and counts it in its very next send decision, so no path runs from a slice through dispatch
and back in one cycle and each column can still supply one op every cycle. A column that is written
while empty presents the new op on the column bus right after the write edge.

Dispatch takes the window heads from column h in order, at most six a cycle, and stops at the first
head that is missing or whose class has no slot left this cycle or no credit left. Loads and
stores, the floating-point ones included, and system ops go to the integer queue, floating-point
arithmetic to the floating-point queue, and branches and jumps to the branch queue. The k-th op of
a class in a cycle goes to slot k of that class. Empty ops are taken without a slot or a credit
and count toward the six. After each cycle h advances by the number of heads taken.

The select does not rotate the heads to put column h first. Each column keeps its distance behind
the oldest column in a register, and the window keeps the class of each head as a registered
one-hot. From these a column counts the ops of each class ahead of it within the six places and
decides on its own whether its class still has a slot and a credit. A column is taken when it and
every column ahead of it may go. No rotate therefore lies on the path to ``col_pop``, and the
result is the rule above.

The credit counters start at the queue depths in ``ifu_pkg`` (16 integer, 16 floating-point,
8 branch). Returns on ``credit_int``, ``credit_fp`` and ``credit_br`` are registered at the edge
that ends the cycle in which they arrive and added to the counters at the next edge. For example,
with the branch counter at zero, a return in the cycle ending at edge 20 is in the counter after
edge 21, and a waiting branch is dispatched at edge 22.

A redirect flushes every group in flight, the buffer and the window. An op that was loaded into the
output registers at or before the edge that samples the redirect stands, and the first op
dispatched after it is the instruction at the redirect address. The flush carries the redirect's
offset to dispatch as ``flush_offset``, from which dispatch loads h, because eight heads that
arrive together do not say which of them is the oldest. The queue credit counters are not touched
by a flush.

On a hit stream this gives eight instructions written into the buffer and six ops dispatched per
cycle.

Misses, refills and the invalidation walk
=========================================

The line L must hit for a group to be delivered, except in the replay described below. When L
misses, the group and all younger groups are dropped, L is requested (and L+1 too if it also
misses), and fetch replays the group from A once the refills are written.

When L hits but L+1 is needed and misses, the group is delivered at once with its L+1 slots empty
(``hit_way_n`` all zero), L+1 is requested and younger groups are dropped. Once L+1 is written,
the same group is replayed at the same address and offset with its L slots suppressed
(``hit_way_l`` all zero, ``hit_way_n`` the hit way), and fetch then continues at A+32. A redirect
whose first line hits therefore meets the 8-cycle bound even when the line after it is absent.

Take the redirect to 0x1014 with line 0x1020 absent. The first group writes 0x1014 to 0x101C into
columns 5 to 7 and empty entries into columns 0 to 4, and those three ops are dispatched at once.
The replay writes empty entries into columns 5 to 7 and 0x1020 to 0x1030 into columns 0 to 4, and
the next group starts at 0x1034, again at offset 5. The offset must be kept. A replay at 0x1020
with offset 0 would put 0x1034 into column 5, where dispatch looks first, ahead of 0x1020 in
column 0.

A redirect above the 43-bit physical range fetches nothing. Its group is broadcast with both
hit-way fields zero and carries one op marked with an access fault in the slot at the redirect's
offset. All other slots are empty, and fetch then idles until the next redirect.

Miss table and victims
----------------------

The miss table has two entries, each holding a line address and a victim way. A request goes out on
``miss_addr`` and ``miss_way``, and the L2 returns the line with the set and way it was sent. The
victim is an invalid enabled way, else the next enabled way after a round-robin pointer. A way that
is promised to an outstanding miss in the same set is never chosen, and a miss that finds no way
waits until a refill of its set frees an entry. A miss that finds both entries in use waits until
one of them frees. Refills may come back in either order.

Two rules keep a line from being installed twice. A miss is compared with the outstanding requests,
and a match sends no request. A miss is also compared with the lines written since the group's tags
were read, because a group whose tags were read just before a refill's tag write sees the old tags.
In both cases the group waits and is replayed after the refill, and then it hits.

A redirect does not cancel an outstanding miss, whose refill is written when it arrives. A refill
that matches no outstanding entry is accepted and dropped.

Refill path
-----------

A refill beat carries one whole line. It passes through the refill input register, the predecode
of all eight instructions with their parity, and the refill bus register, which drives ``rf_valid``,
``rf_set``, ``rf_way`` and each slice's 80 bits of ``rf_data`` for one cycle.

Take a refill of line 0x1020 into set 0x81, way 2. The L2 drives ``refill_data`` with instruction k
in bits 32k+31:32k, and the beat is accepted at edge r. In the next cycle the top predecodes the
eight instructions, and at edge r+1 the refill bus register is loaded. Slot 0 is ``addi a0, a0,
10`` (0x00A50513), an OP-IMM instruction, so its slot word is 40'h10_00A5_0513 with class
``PD_INT``, predecode opcode 00100 and parity 0. While ``rf_valid`` is high, every bank's three
macros read row 0x81 and the slices capture the refill into their write registers at edge r+2. In
the next cycle each bank writes back the row with way 2 replaced (the low half of the ways 2 and 3
macro, and bits 23:16 of the predecode macro), and the tag macros write the new tag into row 0x40
of the odd ways 2 and 3 macro, both at edge r+3. The miss entry is then freed and the waiting group
is replayed.

The top drives no ``fa_valid`` in the ``rf_valid`` cycle or the one after it. A refill never
starts in the cycle that samples a redirect, so a refill that has not started yields to the
redirect's group. A refill already under way, with ``rf_valid`` high in the cycle that samples the
redirect, delays the group's first read by one cycle. The group is then issued at edge 1 and its
first op is sampled at edge 8 at worst, and no refill starts before edge 1 either. Sequential
groups yield to refills.

Invalidation walk
-----------------

The walk writes zeros into all 128 rows of the four tag macros, one row a cycle, so it takes 128
cycles, or 129 when a refill's write-back that started before the walk takes the tag macros for a
cycle. It runs after every core reset, after a write to ``INVALIDATE`` with bit 0 set, and after
every accepted write to ``CTRL``. A walk that a register write starts runs from the ``clk`` cycle
after the write's effect edge (interface specification, section Registers), and fetch waits from
that cycle until the walk ends. A redirect during a walk flushes as usual, and its group is issued
when the walk ends.

A refill requested before the walk would put a stale line back after it. The walk therefore marks
every outstanding miss, and any refill that was accepted and not yet written, as stale. Their
refills are accepted and dropped. A stale entry keeps its place in the table and its promised way
until its refill arrives, so that the late refill can never match a newer miss. A fetch that was
waiting on such a refill replays after the walk and misses again.

Parity
======

Every slot word carries even parity over its 40 bits, and every tag entry over its 32 bits. The
refill path makes both.

The bank checks the parity of the chosen way in the way-select cycle and registers the error with
the slot at edge 3. In the decode cycle each slice reports its two error bits on ``perr``, for
delivered, non-empty slots only. The top ORs the eight bits and returns ``grp_drop`` in the same
cycle. ``grp_drop`` stops every column write of that group at edge 4, and also the slot-register
load of the next group, so a group stays whole in the buffer. The top drops all younger groups,
handles the error as a miss of the line that the failing slot came from with the failing way as the
victim, records it in the parity log and replays the group after the refill. Using the failing way
as the victim keeps the line from ending up in two ways.

Tag parity is checked at the compare on every enabled way read, valid or not, and a way with a bad
tag never hits. If the line hits in another way, the group is delivered as usual and the error is
not logged. If the line misses, the lowest way with a bad tag is the victim and the error is logged
with kind tag. A line therefore never ends up in two ways.

Errors can be injected through the ``PARITY_INJECT`` register. It inverts one stored parity bit of
the next refill written, either that of a chosen slot or that of the tag entry. The next fetch of
that line then takes the error path. One error is handled per dropped group. When several slots of
one group fail, the replay finds the others.

Floorplan
=========

The floorplan is derived from the data flow. The numbers below are those the layout flow derives
from the synthesized netlists, and the outlines are fixed from them. Utilization means
standard-cell area over the core area less the macros. A routed partition must read at least its
target and at most 3 points more, and a placed one is held to a window from 8 points below the
target to 3 points above it, since the clock tree, hold buffers and routing repair are still to
come.

The outlines were first fixed at the RTL freeze (commit ``564d13d``, ``BUFFER_ROWS`` = 12). There
the die height was taken as two slice heights and a channel, so the sensor bound set the slice
height at 76.68 um and the slice routed at 42.1%. The slice height is now set by its cells, and
the height the slices give back is a band of top rows between the northern and southern slices.
The RTL and the die's aspect are unchanged.

=================  ==================  ==================  ===============  ============  ===========
Level              Die (um)            Core (um)           Core (um2)       Die (um2)     Utilization
=================  ==================  ==================  ===============  ============  ===========
``ifu_slice``      106.272 x 68.040    105.192 x 66.960    7,043.7          7,230.7       52%
``ifu_dispatch``   93.312 x 53.460     91.152 x 51.300     4,676.1          4,988.5       50%
``ifu_top``        326.16 x 163.08     326.16 x 163.08     53,190.2         53,190.2      not asked
=================  ==================  ==================  ===============  ============  ===========

Fetch slice
-----------

The six slice macros (four 16.72 x 42 um and two 8.36 x 42 um, 83.6 um in all) stand in one row
along the north edge of the slice. Every fakeram pin is on the macro's left edge on M4, so the
macros are placed in facing pairs that share a pin channel. A channel holds a bank's read
registers and way mux and the hold buffers at the macro inputs, which needs at least 7 um. Three
channels of 7.02 um and one 0.054 um site of spacing beside each macro make the row 104.98 um,
and with the core margin on the 0.432 um outline grid the slice is 106.272 um wide.

The slice synthesizes to 6,904 standard cells (3,264 of them flops) and its 6 macros, in 1,588 um²
with every flop counted as its scan twin. In run 10 taps, port buffers, repair, the clock tree and the hold buffers added
17.8% by the routed design, so the flow takes 1.18 times the synthesized area, 1,874 um². The
outline is sized for 53.5% rather than 52%, so that the routed slice still reads at least 52% if
routing adds a little less than that. With the 3,511 um² of macros this needs 7,014 um² of core,
which is 247 rows on the 105.192 um core width. The flow keeps an even number of rows, so the core
is 248 rows or 66.96 um high and the die 106.272 x 68.04 um. That leaves 23.9 um of logic below the
macro row for the decoders and columns. The predicted routed utilization is 53.05%, which stays
above 52% as long as the cells grow by more than 15.7% from synthesis to routing.

All 362 slice pins (132 in, 230 out) sit on the east edge, which faces the spine, beside the logic
and not beside the macro row. At one pin per M4 track they need 17.4 um of the 23.9 um there. The
slice has no feedthroughs, so the pins are the same in all four instances.

Dispatch partition
------------------

The dispatch partition's width is set by the die below. Its 10,753 synthesized cells, with 20%
added for its more than 2,000 port buffers and the repair (run 10 routed at 2,379 um² against
2,377 predicted), are sized at 51%, which gives 190 rows and a height of 53.46 um. It sits at the
south end of the spine above a strip of top rows, which holds the buffers of the 1,118 slot and
credit pins. The strip needs 5.4 um at 60% fill, and the partition's origin is raised to y 5.568 um
so that its pins land on the top's M4 and M6 tracks, which puts its top edge at y 59.03 um. Those pins are on its south edge and the 896 column-bus pins on its
west and east edges.

Die outline
-----------

The die is twice as wide as tall, W = 2H. The slices sit at the four corners with their pin edges
facing a central spine of top logic: ``u_slice0`` at NW and ``u_slice1`` at SW, placed R0, and
``u_slice2`` at NE and ``u_slice3`` at SE, placed MY. Each slice's pin edge faces a channel, and the
spine runs between the two channels, from x = w_s + c to W - w_s - c. The dispatch partition sits at
the south end of the spine above the port strip, and the tags and their compare in its middle.
Between the northern and southern slice of each side lies a band of top rows that reaches from the
die edge to the spine, the channel included.

With slice width w_s, slice height h_s and channel c between a slice's pin edge and the spine, the
bounds are these.

#. The sensor keep-out is 24 x 24 um, centered 0.4 W from the west edge and halfway up, and with a
   2 um halo it must lie in the spine, so w_s + c <= 0.4 W - 14, that is
   W >= (w_s + c + 14) / 0.4. This sets the die width, through the slice width that the macro row
   fixes. It no longer sets the slice height.
#. H = W / 2 must hold two slices, H >= 2 h_s. The rest, H - 2 h_s, is the band.
#. The spine must hold the dispatch partition, w_d = W - 2 w_s - 2 c wide, with its top edge below
   the sensor halo at H/2 - 14.
#. The channel c between a slice and the spine is 10 to 12 um, and no plain channel between
   partitions is wider than 12 um.

W must lie on the 0.432 um outline grid and H on the 0.27 um row grid, so W moves in steps of
2.16 um. The flow takes c = 10 um and the narrowest W that meets the bounds and puts the northern
slices' lower edge on the top's M4 tracks (a multiple of 0.048 um).

================================  ===========================  ==========================================
Item                              Value                        From
================================  ===========================  ==========================================
Die                               326.16 x 163.08 um           W >= (106.272 + 10 + 14) / 0.4 = 325.68,
                                                               rounded up to the 2.16 um step
Slice                             106.272 x 68.04 um           macro row and pin channels, cells at 53.5%
Band between the slices           27.0 um high, y 68.04 to     H - 2 h_s
                                  95.04 um, 116.3 um deep
Channel to the spine              10.0 um                      the least channel
Spine west edge                   x 116.27 um                  w_s + c, against 116.46 for the sensor
Dispatch partition                93.312 x 53.46 um at         the spine's width on the outline grid,
                                  (116.35, 5.57) um            cells at 51%, top at y 59.03 against 67.54
Sensor keep-out                   (118.46, 69.54) to           centered at (0.4 W, H/2)
                                  (142.46, 93.54) um
Tag block                         40.46 x 44.28 um at          east of the sensor halo (x 144.46), above
                                  (156.92, 60.05) um           the dispatch partition
================================  ===========================  ==========================================

The bands are top placement area, not channels. Each holds rows over its whole 116 um depth and
a region of the units that serve the port entering there. The redirect enters on the west edge in
the middle of the west band. The fetch address control (``ifu_fetch_ctrl``), whose fetch address
register samples the redirect, stands in a region at the spine end of that band. From there it
drives the row addresses of the two western slices over 10 to 70 um, those of the eastern slices
over 110 to 180 um across the keep-out, and the tag rows over 40 to 80 um. The longest of these
sets the top's share of ``fa_*``, and flat timing holds it to the budget. The AXI4-Lite port enters on the east edge in the middle of the
east band, and the AXI register block, the event counters and the AXI clock gate stand in a region
at that edge. Their paths run against ``axi_clk`` with 1,180 ps of port budget, and they reach the
rest of the top only through events, status and control signals that have most of a cycle, so
moving them out of the spine lengthens no fetch path.

Each region is an exclusive fence. It fills the band's height less 1.08 um at each slice and is as
deep as its cells need at 45% fill. A unit's registers and clock gates join its region by name,
and a logic cell joins when every register that it reaches through logic belongs to the unit. The
repeaters of the redirect and AXI buses, the clock tree and repair buffers stay outside the fences,
in the rest of each band. The placed top is checked for each unit's registers inside its band.

The bands were chosen over strips along the die's north and south edges, which would hold the same
rows. Strips would move the slices into the middle of the die, away from the north refill port
and the south dispatch port, and would hold nothing that belongs at those edges beyond the
spine's own refill and port-strip logic. The bands instead sit where the two side ports enter.

The west band meets the spine at the keep-out, which spans y 69.54 to 93.54 um against the band's
68.04 to 95.04 um, so the row addresses to the eastern slices and the tags cross the keep-out on
M4 or above. The column bus from NW also passes over it, or through the 10 um channel west of it,
on the way south to dispatch. No cells and no routing below M4 go inside the keep-out, so every bus crosses its 28 um
with the halo without a repeater.

The four tag macros (16.72 x 21.6 um) stand in two facing pairs, one above the other, with a
7.02 um pin channel. The block sits east of the sensor halo and above the dispatch partition,
close to the middle of the die. The hit-way broadcast then reaches the slices' pins over 56 um (NE)
to 129 um (SW), and its ``hit_*`` budget is set by the SW path. The broadcast runs on M6 and M7.

Top-level buses
---------------

=====================  ======  ===============================  ===============================  =====================
Bus                    Bits    Launched by                      Captured by                      Feedthroughs
=====================  ======  ===============================  ===============================  =====================
column bus             896     slice column heads               dispatch window                  none
refill bus             331     top refill bus register          slice refill write registers     none
                                                                and SRAM address mux
hit-way broadcast      9       top tag read registers, through  bank slot registers, through     none
                                the compare                      the way mux
fetch address          20      top fetch address register       bank macros, slice stage         none
                                                                register
redirect               65      port                             top fetch address register       none
=====================  ======  ===============================  ===============================  =====================

The column bus counts 880 op bits, 8 valid bits and the 8 ``col_pop`` bits that return. The refill
bus carries 80 data bits to each slice, 320 in all, and the valid, set and way to all four.
Layers and repeater spacing for each bus are given in the bus plan, measured from the top's
layout.

Sensor exit window
------------------

From release 1.2 the sensor's wires leave the keep-out through a window over it, in which the
block has no metal on M1 to M8. The sensor wires up through a via stack for each wire, from M3
inside the keep-out to M9, and each wire then leaves on M9, north or south, between the block's
M9 straps. The window is sized for 16 signal wires at the kit's least M9 width and one supply
pair at twice that width.

M9 runs north and south, so the wires stand side by side across the window's width. Each stack
needs an M8 landing of the least M8 area, 0.188 um long at the least width, which is longer than
the 0.08 um between two stacks. Each stack therefore takes an M8 track of its own, and the
tracks stand side by side across the window's height. Between the wires, and between the
outermost wire and the block's metal at the window's edge, lies the least spacing of the layer.

=================================  ==========  ===============================================
Figure                             Value       From
=================================  ==========  ===============================================
M9 and M8 least width w            0.040 um    the kit's technology LEF
M9 and M8 spacing s                0.040 um    pitch 0.080 um less w
Signal wires n                     16          at width w
Supply wires p                     2           at width 2w
Width and height                   1.560 um    n w + 2 p w + (n + p - 1) s + 2 s
=================================  ==========  ===============================================

So the window is 1.56 x 1.56 um, and no larger. With the stacks of neighbouring wires one track
apart, their V8 cuts would stand 0.0566 um apart corner to corner, under the least V8 spacing of
0.057 um. The stacks therefore take the tracks in the order 0, 2, 4 and so on, then 1, 3, 5, which
puts neighbouring cuts at least 0.12 um apart.

The window must lie inside the keep-out, clear of the supply straps on M5 to M8 and between the
M9 straps. The top's grid leaves these spans free over the keep-out.

=====  ==========  =========================================================
Layer  Direction   Free spans over the keep-out (um)
=====  ==========  =========================================================
M5     vertical    x 121.51 to 126.96, 127.27 to 132.72, 133.03 to 138.48
M6     horizontal  y 70.15 to 75.24, 75.91 to 81.00, 81.67 to 86.76,
                   87.43 to 92.52
M7     vertical    x 122.90 to 127.45, 128.66 to 133.21, 134.42 to 138.97
M8     horizontal  y 74.52 to 81.84, 86.04 to 93.36
M9     vertical    x 120.60 to 139.44
=====  ==========  =========================================================

The router needs room at the window's east edge as well. Where an M9 track lies within half an
M8 width of an M7 track, it stacks the V7 and V8 cuts of a wire on one M8 landing and pads that
landing eastward from its west end to the least M8 area, 0.188 um long. Such a landing, where the
window admits both cuts, must end at least the M8 spacing of 0.040 um inside the east edge, or
its pad comes too close to the block's metal beyond the edge. At the window of release 1.2,
(124.992, 89.220) to (126.552, 90.780) um, the landing of the cuts at x 126.352 um (V7) and
126.356 um (V8) ends at 126.513 um, 0.039 um from the edge, and the sensor trial found three M8
spacing violations there (Pauraque-IFU integration notes, section Sensor trial). The rule
depends on the block's M7 and M9 tracks, so the chip must place the block with its tracks on the
chip's.

Each box of the window's size that fits these spans and this rule, in steps of 0.048 um, is a
candidate. In releases 1.2 and 1.2.1 the window was a metal-only change on the routed top of
release 1.1, and the candidates were counted by the block's wires on M4 to M7 across them. From
release 2.0 the window is part of the top's floorplan. The window plan runs on the globally
routed top and counts, for each candidate, the nets whose route guides on M4 to M7 cross it and
the worst setup and hold slack through them (on wires estimated from the placement). It takes
the box with the fewest such nets, then the most setup slack, then the most hold slack. The
detailed route stage puts the routing blockage over that box on M4 to M8 and the cuts V4 to V7,
routes globally again around it and then routes in detail, so that no net of the block has to
move later. The guides are coarser than wires (a guide is a whole routing cell of 0.57 um), so
the counts are higher than those of a routed top.

On the top of release 2.1 the plan counts 7,992 candidates that fit the landing rule, with 4 to
19 nets each. The window stands at (123.744, 75.924) to (125.304, 77.484) um, where the guides
of 4 nets cross it, all on M4, with at least 140.8 ps of setup and 36.3 ps of hold slack through
them. The box of release 2.0 would have been crossed by 10 and ranks 1,291st. Each change of the
top's placement or routing moves the first candidate: in the runs that led to release 2.1 it
moved twice. The box is set once, in the window's
settings (``flow/sensor_window.toml``), from which the detailed route stage, the floorplan and
bus plan checks, the hand-off LEF and the sensor trial read it. The plan fails when the box
there is not its first candidate, so a change of the top's routing that moves the best place
stops the build until the settings follow. The sensor's wires enter the window from any place
in the keep-out on M1 to M3.

Cell counts
-----------

The design routes at 68,052 standard cells and 28 macros with ``BUFFER_ROWS`` = 12, the top of its
range (run 10, commit ``56c0825``). These routed figures are the planned size from now on. The
hand-off estimate was about 110,000 placed cells (19,000 in each slice, 23,000 in the dispatch
partition and 11,000 of the top's own). Every cell in the design serves the function, and no logic
is added to make up the difference.

The table counts each level by kind, synthesized and routed. The design column takes the slice four
times. Taps and fill are left out of every count, as they are in the README. The three levels hold
9,689 taps between them.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9

   * - Kind
     - Slice, synthesized
     - Slice, routed
     - Dispatch, synthesized
     - Dispatch, routed
     - Top, synthesized
     - Top, routed
     - Design, routed
   * - Flops
     - 3,264
     - 3,264
     - 3,015
     - 3,015
     - 1,675
     - 1,675
     - 17,746
   * - Clock gates
     - 26
     - 26
     - 16
     - 16
     - 4
     - 4
     - 124
   * - Decoders
     - 652
     - 652
     - 0
     - 0
     - 0
     - 0
     - 2,608
   * - Buffer write and read logic
     - 1,925
     - 1,923
     - 1,171
     - 1,161
     - 0
     - 0
     - 8,853
   * - Other logic
     - 1,036
     - 1,026
     - 6,523
     - 6,506
     - 4,810
     - 4,770
     - 15,380
   * - Tie cells
     - 1
     - 11
     - 1
     - 0
     - 2
     - 9
     - 53
   * - Port buffers
     - 0
     - 360
     - 0
     - 2,026
     - 0
     - 1,436
     - 4,902
   * - Setup repair
     - 0
     - 358
     - 0
     - 898
     - 0
     - 1,850
     - 4,180
   * - Design repair
     - 0
     - 13
     - 0
     - 0
     - 0
     - 3,698
     - 3,750
   * - Hold repair
     - 0
     - 1,633
     - 0
     - 2,247
     - 0
     - 726
     - 9,505
   * - Clock tree
     - 0
     - 169
     - 0
     - 178
     - 0
     - 97
     - 951
   * - Cells
     - 6,904
     - 9,435
     - 10,726
     - 16,047
     - 6,491
     - 14,265
     - 68,052
   * - Taps, not counted
     -
     - 1,444
     -
     - 675
     -
     - 3,238
     - 9,689

Buffer write and read logic is the logic of the slice's buffer columns (row write enables, pointers,
read mux and head) and of the dispatch window's entries. Other logic holds the banks and the slice's
own control, the dispatch select and route, and every unit of the top. Repair also resizes cells or
changes their threshold voltage in place, which adds none (279 cells in a slice, 391 in the dispatch
partition and 781 at the top), and removes a few (12, 28 and 40).

``make cell-kinds`` counts these from each level's synthesized netlist, routed netlist and final DEF
(``scripts/cell_kinds.py``). Flops, clock gates and tie cells are known by their library cell. The
layout flow names every cell it adds after the step that made it, and the DEF marks each of them as
made by timing repair. Port buffers are ``input`` and ``output``, setup repair is ``rebuffer`` and
``remap``, design repair is ``load_slew``, ``max_length`` and ``wire``, hold repair is ``hold`` and
the clock tree is ``clkbuf``. The synthesized logic keeps its names through the layout. Each of its
cells is given to a unit by the registers, ports and macro pins that its logic cone reaches. A
decoder cell drives only a column's data and is driven only by a bank's slot register and the slice
number. The spare cells and their ties (section Spare cells) are a kind of their own, known by their
``spare_`` names, and the table above predates them. A cell that fits no rule, a name that the flow
does not use or a DEF mark that disagrees with the name stops the count.

Each unit was also synthesized alone with the project's synthesis script and libraries, with a port
budget of a quarter of the period. The next table sets those counts beside the unit's share of its
level. Inside a level the synthesis optimizes across module borders, so the two differ, and the sums
of the units alone leave out the level's own control.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 10 10 10

   * - Unit
     - Alone
     - In its level
     - Flops
     - Clock gates
     - Logic
   * - ``ifu_decoder``, two slots
     - 556
     - 652
     - 0
     - 0
     - 652
   * - ``ifu_column``, two columns of 12 rows
     - 4,716
     - 4,651
     - 2,702
     - 24
     - 1,925
   * - ``ifu_bank``, two banks (six macros aside)
     - 1,664
     - 1,525
     - 550
     - 2
     - 973
   * - Slice registers and control
     -
     - 76
     - 12
     - 0
     - 64
   * - ``ifu_slice``
     - 6,936
     - 6,904
     - 3,264
     - 26
     - 3,614
   * - ``ifu_dispatch_window``
     - 3,936
     - 3,011
     - 1,824
     - 16
     - 1,171
   * - ``ifu_dispatch_select``
     - 1,140
     - 1,054
     - 78
     - 0
     - 976
   * - ``ifu_dispatch_route``
     - 6,787
     - 6,629
     - 1,113
     - 0
     - 5,516
   * - Logic shared by dispatch units
     -
     - 32
     - 0
     - 0
     - 32
   * - ``ifu_dispatch``
     - 11,863
     - 10,726
     - 3,015
     - 16
     - 7,695
   * - ``ifu_fetch_ctrl``
     - 1,202
     - 917
     - 374
     - 0
     - 543
   * - ``ifu_tag_array`` (four macros aside)
     - 1,331
     - 1,086
     - 264
     - 1
     - 821
   * - ``ifu_tag_compare`` and the hit-way broadcast
     - 372
     - 424
     - 0
     - 0
     - 424
   * - ``ifu_miss_ctrl``
     - 937
     - 716
     - 94
     - 0
     - 622
   * - ``ifu_refill`` with the predecode
     - 1,478
     - 1,454
     - 603
     - 2
     - 849
   * - ``ifu_axi_regs``
     - 446
     - 451
     - 88
     - 0
     - 363
   * - ``ifu_counters``
     - 1,169
     - 1,037
     - 251
     - 0
     - 786
   * - ``ifu_axi_clock``
     - 4
     - 2
     - 1
     - 1
     - 0
   * - Logic shared by top units
     -
     - 404
     - 0
     - 0
     - 404
   * - ``ifu_top``, its own cells
     - 6,939
     - 6,491
     - 1,675
     - 4
     - 4,812

One column is 2,326 cells in the slice. Its 12 rows of 110 bits are 1,320 flops, and 31 more hold
the pointers, the count and the credit for the dispatch window. Each row loads behind its own clock
gate, which is the row's write enable, so the write needs no mux and the decoder's op goes straight
to the D pins of every row. The read picks one of the eleven stored rows for each bit and chooses
between it and the incoming op for the head. The kit's AND-OR cells do that in seven cells a bit
(770 for the column). The head then drives ``col_op`` through one inverter a bit (110), because the
kit's flops have only an inverted output. A row therefore costs about 181 cells: 110 flops, one
clock gate and 70 cells of read mux. Taking one row out of every column removes 357 cells from a
slice synthesized whole, 1,428 over the four.

The decoder of one 32-bit RV64G slot is 326 cells in the slice and 278 alone (272 to 304 for port
budgets of 100 to 500 ps). That is about three cells for each of the 110 op bits. The register
fields, ``funct3``, ``funct7`` and the 11 pc bits are taken from the slot word and its row address,
with at most one gate a bit for the empty and fault ops. The immediate picks one of six formats, and
the flags and valid bits are small functions of the opcode.

In the dispatch partition the window's 16 entries are 1,760 flops behind 16 clock gates, and its
read is one 2-to-1 mux a bit for each column (882 cells). The route has ten output slots of 110 bits
(1,100 flops). Each bit is an 8-to-1 one-hot AND-OR of four cells (4,403 in all) with an inverter at
the port (1,100). Alone the window needs another 880 inverters at its ``head_op`` outputs. Inside
the partition the route takes the inverted value, which is most of the 1,137 cells by which the
partition is smaller than its units alone.

The plan took placement to add about 13%, so 110,000 placed cells stood for about 97,000 synthesized
(synthesis itself was aimed near 95,000). The design synthesizes to 44,833. Three quarters of that
gap is in the slices, which the plan took at about 16,800 synthesized cells each against 6,904
built. The plan gave no breakdown of the slice, but its own figures imply one. One step of
``BUFFER_ROWS`` was to move 2,000 cells, which is 250 for a row of one column, so the two columns at
the planned 8 rows came to 4,000. That leaves about 12,800 for the two banks, the two decoders and
the control, some 6,400 for each bank and its decoder, against about 1,090 built (a bank of 763 and
a decoder of 326). The rows themselves cost 181 cells and not 250. In the dispatch partition the
plan's 23,000 placed cells stand for about 20,400 synthesized. Its 3,015 flops are set by the window
and slot widths, so the plan must have taken about 17,300 cells of logic, where 7,711 are built.

The flow adds far more than 13%. The routed design has 23,219 cells (52%) more than synthesis (37%
in a slice, 50% in the dispatch partition and 120% at the top). Hold repair is the largest part
(9,505 cells), and most of it sits on scan links, where one flop's output feeds the next flop's scan
input directly (1,310 of the slice's 1,633 hold buffers and 1,229 of the dispatch partition's
2,247). Nearly every partition port gets a buffer (360 of the slice's 362 and 2,026 of the dispatch
partition's 2,029). At the top, design repair adds 3,698 buffers, 2,187 of them on nets to or from a
partition, and the top's own cells rise from 6,491 synthesized to 14,265 routed, above the 11,000
planned.

The corrected plan is the routed design of run 10 (commit ``56c0825``).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimated (placed)
     - Corrected plan (routed, run 10)
     - Synthesized
   * - ``ifu_slice``
     - 19,000 each
     - 9,435 each
     - 6,904 each
   * - ``ifu_dispatch``
     - 23,000
     - 16,047
     - 10,726
   * - ``ifu_top``, own cells
     - 11,000
     - 14,265
     - 6,491
   * - Total
     - 110,000
     - 68,052
     - 44,833

Clocking
========

``clk`` enters the top, whose clock tree drives the ``clk`` pin of every partition instance and the
top's own registers. Each partition builds its own tree, and the top balances its branches against
the insertion delay that each partition's timing view reports. Port budgets count from the mean
clock arrival at the port registers, and the skew at port registers is held by the sign-off limits.

Timing closes at the slow corner (SS, 0.63 V, 100 C) for setup and hold and at the fast corner for
hold, with 35 ps of setup and 8 ps of hold uncertainty. ``axi_clk`` is a generated clock on the
gate's output with edges 1, 2 and 5 of ``clk``, so its period is 2.352 ns and its high phase is one
half-period of ``clk``. Paths between ``clk`` and ``axi_clk`` are ordinary synchronous paths and
are timed as such.

The bank read registers, the buffer rows and the window entries are clock-gated, so that a stalled
or idle pipeline does not clock them. The gates take ``scan_en`` on their test enable.

Partition budgets
-----------------

Each partition interface gets a share of the 1,176 ps period. A port's delay in a partition's
constraints is the far side's share plus the wire. The share with the most logic in it is that of
dispatch select to ``col_pop``, 766 ps. The top's 976 ps for ``buf_free`` is larger but holds only
the buffer-room count. The split below is the first one. The integration notes (section
Partition budgets from flat timing) compare it with the time that each side takes in flat timing.

.. list-table::
   :header-rows: 1
   :widths: 17 35 26 22

   * - Interface
     - Launch and capture
     - Shares (ps)
     - Port delays (ps)
   * - ``fa_*``
     - top fetch address register to slice macros and stage register
     - top 450 with the wire, slice 726
     - slice in 450
   * - ``hit_*``
     - top tag read registers and compare to slice slot registers, through the way mux
     - top 640 with the wire, slice 536
     - slice in 640
   * - ``rf_*``
     - top refill bus register to slice refill write registers
     - top 500 with the wire, slice 676
     - slice in 500
   * - ``col_valid``, ``col_op``
     - slice column head to dispatch window
     - slice 420, wire 260, dispatch 496
     - slice out 756, dispatch in 680
   * - ``col_pop``
     - dispatch select (combinational) to slice register
     - dispatch 766, wire 260, slice 150
     - dispatch out 410, slice in 1026
   * - ``perr`` to ``grp_drop``
     - slice slot register, OR in the top, slice column write and slot register enables
     - slice 180, top 450 with the wire, slice 546
     - ``perr`` out 996, ``grp_drop`` in 630
   * - ``buf_free``
     - slice register to top buffer-room logic
     - slice 200, top 976 with the wire
     - slice out 976
   * - ``flush``, ``flush_offset``
     - top flush registers to slices and dispatch
     - top 400 with the wire, receivers 776
     - in 400

The dispatch partition's ``disp_*`` outputs and ``credit_*`` inputs get 590 ps, the top's 530 ps
plus 60 ps through the port buffers in the strip below it, and ``disp_count`` gets 976 ps after
its register. In both partitions ``rst_n``, ``scan_en`` and ``test_mode`` arrive at 550 ps, and
the scan ports get 750 ps in ``func`` and 3,500 ps in ``shift``.

Power
=====

The top has an M8 and M9 mesh over the whole die, fed over its M9 straps. The slices present their
straps on M5 and the dispatch partition on M6, joined to the mesh by via stacks.

Static IR drop must stay under 2% per rail. The drops of the two levels add, so the budget is split
as 0.7% inside each partition and 1.2% at the top, which leaves 0.1% of margin. At the nominal 0.7 V
that is 4.9 mV inside a partition and 8.4 mV at the top.

The macro power figures below are used for the IR analysis at 850 MHz. The macro models are
abstract, so every IR figure that rests on them is an estimate.

=======================  =========  ===============  ==========
Macro                    Count      Power each       Total
=======================  =========  ===============  ==========
``fakeram_256x64``       16         2.0 mW           32.0 mW
``fakeram7_256x32``      8          1.2 mW           9.6 mW
``fakeram7_128x64``      4          1.2 mW           4.8 mW
Total                    28                          46.4 mW
=======================  =========  ===============  ==========

Each slice draws 10.4 mW in its macros. LVT is the base cell flavour. SLVT is used only on critical
paths and must stay at or below 35% of the cells, which the project's own script measures.

Test
====

The unit has full scan with 12 chains, shifted at 100 MHz. Scan flops are swapped in after the
floorplan and stitched by location after the first global placement. The RTL declares the scan
ports and ties ``scan_out`` to zero until the chains are stitched.

=============  ===================  ====================================
Chains         Level                Length (flops), as placed
=============  ===================  ====================================
0 and 1        top                  838 and 838
2 and 3        ``u_slice0``         1,632 each
4 and 5        ``u_slice1``         1,632 each
6 and 7        ``u_slice2``         1,632 each
8 and 9        ``u_slice3``         1,632 each
10 and 11      ``u_dispatch``       1,507 and 1,508
=============  ===================  ====================================

Within a slice the chains are ``scan_in[1:0]`` to ``scan_out[1:0]`` of the instance, so the four
instances have the same chains. A shift simulation flushes a pattern through every chain. The spare
flops stay out of the chains (section Spare cells), so these are the lengths with spares too.

Spare cells
===========

From release 2.0 every level holds its own pool of spare cells, so that a logic fix after tape-out
can be made in metal and vias alone. A spare is an ordinary LVT cell that is placed, fixed and tied
off during layout. Its inputs are held low by a tie cell of its group and its output is left open,
so a spare gate switches nothing and draws only leakage. A spare flop is clocked every cycle (see
Spare flops below), so it and any leaf buffer that serves it alone draw clock power too. An ECO that needs a gate of a kind picks the nearest
spare of that kind, cuts its inputs off the tie net, wires them and its output to the changed nets,
and reroutes those nets, as the window ECO of release 1.2 rerouted its nets. The tie stays for the
other spares of the group. Spares are named ``spare_<group>_<kind>_<n>``, for example
``spare_axi_1_2_AO32x1_4``, and each group's tie is ``spare_<group>_tie_low`` on the net
``spare_<group>_low``.

Kinds
-----

Each pool takes its kinds from two sources. The first is the change of release 1.1, the one logic
fix that the block has needed so far. It added 63 gates and 2 flops in the AXI block's fence:
AND2x2 1, AND3x1 2, AO221x1 1, AO32x1 31, INVx1 20, NAND2x1 1, NOR2x1 1, OA211x2 2, OA21x2 1,
OA332x1 2, OAI21x1 1 and SDFHx1 2. The second is the kinds that each level's own logic uses most,
counted in its synthesized netlist, since a fix is most likely to be written in the same cells as
the logic around it. The kinds below come after the flops (DFFHQNx1) in each count. FAx1 is left
out, because a full adder is rarely what a fix needs and XOR2x2 and AO21x1 cover the same work.

============  ===================================================================  ==================
Level         Most used logic kinds, synthesized                                   Added to the pool
============  ===================================================================  ==================
slice         INVx1 913, OA332x1 647, AO32x1 543, OA22x2 184, OA21x2 182,          OA22x2
              AND2x2 133, OA211x2 121
dispatch      AO332x1 2,238, INVx1 1,449, AO32x1 1,163, OR3x1 1,154,               AO332x1, OR3x1,
              OAI22x1 895, OR2x2 163, AND2x2 127                                   OAI22x1
top           INVx1 1,600, AO32x1 742, AO21x1 394, XOR2x2 271, FAx1 230,           AO21x1, XOR2x2,
              AND2x2 188, OR2x2 183                                                OR2x2
============  ===================================================================  ==================

Every pool is LVT (the ``_ASAP7_75t_L`` cells), like the logic it would join. The spares add no
SLVT cell, so the SLVT share can only fall.

Counts and margins
------------------

A partition's pool is about 1% of its logic cells, counted as the synthesized logic of section Cell
counts without flops, clock gates, ties and repair: 3,613 in a slice and 7,694 in the dispatch
partition. The dispatch partition gets 88 spares (1.1%). The slice gets 50 (1.4%) in spite of its
smaller logic, because most of its kinds need two or three cells to reach its whole core, and no
more, because its locked outline leaves little room. The routed slice may read at most 55% and reads
53.6% with its spares, of which they take 6.0 um2, or 0.17 points. The dispatch partition reads
50.8%, 0.23 points of it spares.

The top's pool must be able to make the change of release 1.1 again from spares alone, inside the
AXI block's fence where that change was made. Each of its kinds gets a quarter more than the change
used, rounded up, and at least two cells, so ``n`` cells of a kind in the change give
``max(2, ceil(1.25 n))`` spares. The two flops of the change were clocked one by ``axi_clk`` and
one by ``clk``, so the fence holds two spare flops on each clock.

==========  ======  =====
Kind        Change  Fence
==========  ======  =====
AO32x1      31      39
INVx1       20      25
AND3x1      2       3
OA211x2     2       3
OA332x1     2       3
AND2x2      1       2
AO221x1     1       2
NAND2x1     1       2
NOR2x1      1       2
OA21x2      1       2
OAI21x1     1       2
SDFHx1      2       4
Total       65      89
==========  ======  =====

The rest of the top gets 92 spares of the common kinds and its own: 30 over the spine and the
channels, 22 in each band outside the fences and 18 in the fetch fence. These are 1.9% of the top's
4,810 logic cells, more than a partition's share, since the top's rows are mostly empty.

=========  ======  =====  ====  ==========================================
Level      Area    Tiles  Ties  Spares
=========  ======  =====  ====  ==========================================
slice      core    4 x 3  12    50
dispatch   core    4 x 3  12    88
top        core    4 x 3  6     30, outside the bands and the fences
top        west    4 x 1  4     22, in the west band outside the fetch fence
top        east    4 x 1  4     22, in the east band outside the AXI fence
top        fetch   1 x 2  2     18
top        axi     2 x 3  6     89
=========  ======  =====  ====  ==========================================

The pools are set per level in ``flow/plan.toml``. The spares count neither in the cell counts
above nor in the outline, which ``flow/floorplan.py`` derives from the synthesized netlists before
any spare exists.

Places
------

The spares are made after the timing-driven global placement, ahead of port buffering and repair,
so every later stage places and repairs around them. Each area (a level's core, a band of the top
or a fence) is cut into a regular grid of tiles, and each tile that has a free row site gets one
group, at the free site nearest its middle and inside the tile. Macros, partitions, taps and hard
placement blockages take their sites for good, so no group stands on a macro or in the sensor
keep-out, whose blockage with its halo also covers the exit window. A group of a fence stands
inside it and joins the fence's group, since the fences are exclusive. Every other group stays out
of the fences, and the top's core groups also stay out of the bands, which have areas of their own.

Within an area each kind is dealt over the groups. A kind with at least as many cells as groups
puts one in each group first. The rest go to the groups that bring the largest distance from any
point of the area to the nearest cell of that kind lowest, and among choices within 5 um of the
best, to the groups with the fewest spares, so that the ties share the load. Each cell is set at
the free site nearest its group's tie, on the row's site grid and orientation and clear of every
fixed cell, and is then fixed (``FIRM``). The detailed placement that follows legalizes the other
cells around them.

The spare gates, the ties and the tie nets are ``dont_touch`` in the database, which keeps it
across the stages, so repair neither resizes nor buffers them. The layout writes every spare and
revision tie, with its master, group, kind, place and orientation, to ``build/LEVEL/spares.tsv``.

Spare flops
-----------

A ``dont_touch`` flop stops the tree builder, which must connect its clock, so the spare flops are
left free and only their tie net is ``dont_touch``. Their D, SI and SE are tied low and their
clock pins are on a clock of the level, so the tree builder balances them as sinks like any
register. Outside the fences they take ``clk``. In a fence they take turns over the clocks of the
fence's own registers, most registers first, which in the AXI fence are ``clk`` and ``axi_clk``. A
tied clock pin would leave a spare flop unclocked, and a fix that used it would have to hang it on
the tree afterwards, unbalanced. The spare flops are 2 of a slice's 3,266 flops and 4 of the
dispatch partition's 3,019, but where one stands far from the other sinks of ``clk`` it lengthens
the whole tree. In the slice, with one spare flop in the pin channel between ``u_bank1``'s way
macros, the registers' clock arrives at 203.6 to 218.8 ps at the slow corner, against 183.5 to 199.8
ps for the same pool without its two flops and 184.6 to 200.8 ps without spares. The spread stays
about the same (15.2 against 16.3 ps). At the top of release 2.1 one leaf buffer of the tree drives
a spare flop alone (``clknet_leaf_9_clk``, for ``spare_west_0_0``), since no register stands near
that flop. An ECO that drops spare flops from its netlist would sweep that buffer. A fix that uses a
spare flop keeps its clock pin where the tree put it, so the skew does not move. A fix that needs a
gated clock moves the pin to a leaf of that gate, as the ECO of release 1.1 did with its two flops,
which adds one sink to that leaf and leaves the flop a few picoseconds off the leaf's balance.

The spare flops stay out of the scan chains. In a chain a spare would take its SI and SE from the
chain, so not every input would sit on its tie, and it would lengthen the chain by a stage that
always captures 0. An ECO that uses a spare flop links it into the nearest chain of its clock by
metal, as release 1.1 did for its new flops. The 12 chains keep their lengths (section Test).

Revision tie pairs
------------------

The ID register's revision bits each come from a wrapper ``ifu_revision_bit`` inside
``u_axi_regs``, which holds a tie-high ``u_high`` (TIEHIx1, pin H) and a tie-low ``u_low``
(TIELOx1, pin L). One drives the bit and the other's output is open. The layout finds every pair by
name and cell, places its two cells side by side in one row of the AXI block's fence, near the
logic that reads the bit, joins both to the fence's group, and fixes them with ``dont_touch`` on
both cells and their nets. A bit is then changed by moving its net from one cell's output to the
other's, in metal and vias alone. Synthesis removes a tie cell whose output has no load, so the
synthesis script keeps both cells of every pair by name (``tools/synth.tcl``), or the open one is
lost. The wrapper itself carries no keep attribute, so another synthesis tool needs the same
setting.

Checks
------

``scripts/check_spares.py`` reads a level's DEF, its spare record, the LEFs and the floorplan, and
fails unless every rule below holds. It runs with the floorplan checks on every placed, final and
CI layout, alone on each level's final DEF in ``make spare-check``, and in the own checks of ``make
signoff``.

* Each area holds exactly its pool, kind for kind, and each group its own tie.
* Every spare input except a flop's clock is on the net of its group's tie and on no other driver.
* No spare output is on a net.
* No spare or revision tie has moved, turned, changed master or lost its fixed status since the
  record was written, and no spare is missing from the record.
* Every spare of a fence and both cells of every revision pair are in the fence's group, and each
  pair abuts.

The check also gives, for each kind, the largest Manhattan distance from any point of a partition's
core or of each fence of the top (on a 1 um grid) to the nearest spare of that kind, and the
utilization with and without the spares. On the final layouts of releases 2.0 and 2.1 these
distances are as follows, in um, with the kind that reaches least.

=============  =====  ======  ======  ===================
Area           INVx1  AO32x1  SDFHx1  Farthest kind
=============  =====  ======  ======  ===================
slice core     29.7   40.6    80.7    OAI21x1, 80.9
dispatch core  20.3   20.3    40.1    AO221x1, 51.5
AXI fence      9.8    9.2     13.2    OR2x2, 34.5
fetch fence    15.0   15.5    15.8    OR2x2, 30.3
=============  =====  ======  ======  ===================

In the fetch fence the kinds that only the AXI fence holds (AND3x1, AO221x1, OA21x2, OA332x1 and
OAI21x1) are about 224 um away. ``make spare-check-bad`` writes a copy of the slice's
final DEF with one spare input left open and one spare output joined to a signal net, and passes
only if the check fails on exactly those two faults.

Metal-only trials
=================

Two trials show how a metal-only release would use the spares (section Spare cells) on the routed
layouts of release 2.0. Neither is delivered. The top's trial runs at the commit of release 2.0,
since release 2.1 has a new top. The slice of release 2.1 is that of 2.0, and its trial runs on it.
Each is a patch to a copy of the source (``eco/top_trial.patch``, ``eco/slice_trial.patch``) with
its resynthesis for the equivalence checks, and a script that makes the same change in the routed
database (``flow/trial_ifu_top.tcl``, ``flow/trial_ifu_slice.tcl``, run by
``make trial-final-LEVEL``).

The script finds the cells and nets of the change by name: registers by their RTL name, ports by
theirs, and a net that has no name of its own by its place beside a named one. Each gate then
takes the free spare of its kind nearest to the mean of the cells on its nets, within the unit's
own spare groups, and a flop only a spare on the clock tree of the registers it joins. The gate's
inputs leave the group's tie, the changed nets are routed again by an incremental global route and
a detailed route, and the script stops if any cell was added, removed, moved or resized. The plan
that picks the spares also counts the nets whose pins change, which sets the goal for rerouted
nets before the run.

Top: a record of refused accesses
---------------------------------

A master that checks only some of its responses cannot tell that an access in between was
answered SLVERR. In the trial, ``STATUS`` bit 4 records it. The bit is set at every ``axi_clk``
edge at which a write or read response with SLVERR is presented, is cleared by a read of
``STATUS``, and is cleared by the AXI reset. A read of ``STATUS`` returns the bit as it was before
the edge that takes its address, like every register, and a response that still waits at that
edge sets the bit again. For example, a read of offset 0x01C is answered SLVERR, the next read
of ``STATUS`` returns bit 4 set, and the one after it returns it clear.

The record is one flop and six gates, all from the spares of the AXI block's fence. The flop keeps
the record and gives it inverted on its ``QN``, since SDFH has no true output.

===========  ========  ==========================================================================
Gate         Kind      Function
===========  ========  ==========================================================================
``set``      AO32      (``s_axi_bvalid`` and ``s_axi_bresp[1]``) or (``s_axi_rvalid`` and
                       ``s_axi_rresp[1]``)
``clear``    AND3      ``s_axi_arvalid``, ``s_axi_arready`` and the read decode of ``STATUS``
``keep``     NOR2      the record and no clear, from the flop's ``QN``
``next``     OA21      (``set`` or ``keep``) and ``s_axi_aresetn``, into the flop's D
``seen``     SDFH      the record, on ``axi_clk``
``record``   INV       the record again, from ``QN``
``read``     AO32      (``clear`` and ``record``) or the old D of ``r_data_q[4]``, into its D
===========  ========  ==========================================================================

The decode of ``STATUS`` is not built anew. The script takes it from the read logic of bit 0,
where it meets the output of ``walk_busy_q``. Bit 4 of ``STATUS`` reads 0 in release 2.0, so
the old D of ``r_data_q[4]`` holds no term for it, and the new term is ORed in.

The same trial raises the metal revision from 0 to 1, so ``ID`` reads 0x49465521. The load of
bit 0's tie net moves from ``u_low`` (pin L) to ``u_high`` (pin H) of its pair. Synthesis keeps
the open tie's net without loads, so no net is made and no cell is touched.

The flop is one of the AXI fence's two spares on ``axi_clk``, whose clock pins were sinks of the
tree from the start, so the trial changes no clock net, and the tree's skew and insertion delay
stay as they were. The flop joins the top's scan chain by metal, ahead of the nearest chain flop on
``axi_clk``: its scan input takes the link into that flop, that flop's scan input takes the new
``QN``, and its scan enable takes the neighbour's. Full scan is kept that way, and chain 1
grows by one flop. The tester's patterns must follow, as they must for the changed logic anyway.

Slice: the read registers in a flush cycle
------------------------------------------

In a flush cycle the group in the slice's read stage is dropped at the flush edge, yet the banks'
read registers still take its words at that edge. In the trial they are not loaded then: the
enable of both banks' read clock gates becomes ``read_valid`` and not ``flush``. No port of the
slice shows the change, so the partition testbench cannot see it, and the equivalence checks
against the patched RTL prove it.

The enable reaches both clock gates through an inverter of ``read_valid``'s ``QN`` and one strong
buffer. One NOR2 of the slice's pool takes the buffer's input, with ``QN`` and ``flush`` as its
inputs, so the buffer still drives both gates and the select stage's AND. The AND already computes
``read_valid`` and not ``flush`` for the select stage, so the same change could be made without a
gate, by moving the two enable pins to its output. The trial uses the gate to try the pool.

Verification plan
=================

The reference model covers decode, predecode and parity, the program-order op stream after a
redirect, and the dispatch rule with its credits. It writes the expected-result files that the
testbench reads. The self-checking testbench drives the top from its ports alone, with a behavioral
L2 and issue queues, and checks every dispatched op against the model's stream.

The testbench prints the figures below. The sign-off limits hold the first three.

===========================  ========  ======================================================================
Figure                       Target    Meaning
===========================  ========  ======================================================================
``dispatch_per_kcycle``      >= 6000   ops dispatched per 1,000 cycles over a steady window of the workload
                                       run, with credits always available
``fetch_per_kcycle``         >= 8000   instructions written into the buffer by the groups the top issued, per
                                       1,000 cycles in which it issued one
``redirect_cycles``          <= 8      the longest redirect-to-dispatch latency of a run, in edges
``fill_write_cycles``        rows + 2  consecutive cycles in which eight instructions were written while the
                                       empty buffer filled with dispatch held, against ``BUFFER_ROWS`` + 2
``refill_after_redirect``    2         the latest edge, counted from the edge that samples a redirect, at which
                                       the next refill line is taken when no write-back was under way
===========================  ========  ======================================================================

``fetch_per_kcycle`` counts each group's eight writes against the cycle in which the group was
issued, because a write lags its issue by four edges. Counting writes in the cycles in which the
top was not held reads 5333 on a correct design.

``redirect_cycles`` is measured on redirects whose first line hits, with queue credit available,
and with no invalidation walk running. It counts from the edge that samples ``redir_valid`` to the
edge at which the receiver samples the first op on the south port.

The testbench has one run per ``+test=NAME`` plusarg. Every run starts with the power-on sequence
of the interface specification (section Integration rules) and ends with the figures and a pass or
fail line.

=====================  ==========================================================================
Run                    What it covers
=====================  ==========================================================================
``+test=workload``     a steady hit stream with credits returned every cycle, printing
                       ``dispatch_per_kcycle`` and ``fetch_per_kcycle``, the activity for power
``+test=redirect``     a redirect at every offset, redirects into a full buffer at every phase of
                       the hold pattern, and redirects to slot 7 of a line whose next line is
                       absent, with the partial group and its replay
``+test=fill``         the empty buffer and window filled with dispatch held, eight instructions a
                       cycle for ``BUFFER_ROWS`` + 2 cycles, since the window takes two entries of
                       each column
``+test=miss``         cold streams with random latency, order and back-pressure, two misses in
                       one set with refills in both orders, a redirect during a miss, a second
                       miss on a line already requested, unmatched refills, and a refill across a
                       walk
``+test=parity``       injected errors on an instruction of L, on one of L+1 and on a tag, with the
                       parity log and count, and reads, clears and resets aimed at the hand-over
                       edges of two errors, where it also checks the miss request lag at the ports
``+test=axi``          every register, with ``ID`` against the interface specification's value,
                       unmapped addresses, write channel orders and strobes, way disable with the
                       refused 1111, ``STATUS`` and the counters against the ports
``+test=reset``        each reset alone in mid-traffic, a redirect and an AXI read in the first
                       cycle after a core reset, a stray refill in the walk, and a core reset
                       during a walk
``+test=credit``       each queue starved in turn, every queue exhausted and returned while
                       exhausted, and random returns with redirects
``+test=meet``         a line that finds both entries in use, and L+1 behind L's last free entry,
                       requested once one entry frees; ``PARITY_INJECT`` read back once its faults
                       are applied; a redirect sampled one edge after a write to ``INVALIDATE`` or
                       ``CTRL`` takes effect; an armed fault kept by a refill that a walk makes
                       stale or a core reset catches, and spent by one written one edge before a
                       core reset; a group that read a line before its refetch was written,
                       replayed with no second request
``+test=random``       random redirects, credit and L2 behaviour, walks and way-disable writes,
                       run with ``+seed=1`` and ``+seed=2``
=====================  ==========================================================================

Each partition also has a testbench of its own, which drives it from its ports alone and checks it
against its own small model of the interface specification (sections Partition ports and Flush).
The slice's testbench takes its instruction words from the reference model's program, with every
kind of op that the model makes (all 21 legal major opcodes and illegal forms), and expects the
model's decoded ops. It sends random groups through every hit-way case, parity drops and flushes,
writes refills during fetch to rows that groups in flight have read and to others, checks each
read-modify-write by reading every way back, raises ``col_pop`` in flush cycles, and resets the
slice with ops held in its columns. The dispatch testbench sends ops with random payload bits on
the column bus under the window credit, returns queue credits at random, and checks every slot's op
bits, program order and ``disp_count`` each cycle. It also checks that ``col_pop`` is low in every
flush cycle and that after a core reset without a flush the ops are taken from column 0 first. Both run with ``+seed=1`` and ``+seed=2``, count for the partitions'
coverage and mutation checks, and run in ``make partition-benches``. They exist because a few
faults in a partition are masked by the top: the top never raises ``hit_valid`` for a flushed
group, never sends a branch op with ``rd_fp`` set, and runs a 128-cycle walk after every reset,
so the top-level testbench cannot see a slice that keeps a flushed group or misses a ``buf_free``
reset, or a dispatch partition that drops a payload bit that the decoder never sets.

Beyond the testbenches, a short four-state simulation checks that no control output is unknown
after reset, and a shift simulation runs a pattern through every scan chain of the routed
netlists. The findings of the design review name the run that covers each of them.
