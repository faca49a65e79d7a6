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
     - Planned cells
     - Macros
     - Layers
   * - Fetch slice
     - ``ifu_slice``
     - ``u_slice0`` to ``u_slice3``
     - 19,000 each
     - 4 ``fakeram_256x64``, 2 ``fakeram7_256x32``
     - M1 to M5
   * - Dispatch partition
     - ``ifu_dispatch``
     - ``u_dispatch``
     - 23,000
     - none
     - M1 to M6
   * - Top
     - ``ifu_top``
     - the die
     - 11,000 of its own
     - 4 ``fakeram7_128x64``
     - M1 to M7

M8 and M9 carry power only. The plan was about 110,000 placed cells and 28 macros. The one sizing
parameter is ``BUFFER_ROWS`` in ``ifu_pkg``, the number of rows in each of the eight buffer
columns, with an accepted range of 6 to 12. It is set to 12. The first synthesis showed that
every value in the range places far below 110,000 cells, so 12 comes nearest. Even so the design
falls well short of its planned size (see Cell counts).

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
top       ``ifu_axi_regs``            AXI4-Lite slave, control and status registers, parity log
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
waits for an outstanding refill. Refills may come back in either order.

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
starts in the cycle that samples a redirect or in the cycle after it, so a refill that has not
started yields to the redirect's group. A refill already under way, with ``rf_valid`` high in the
cycle that samples the redirect, delays the group's first read by one cycle. The group is then
issued at edge 1 and its first op is sampled at edge 8 at worst. Sequential groups yield to
refills.

Invalidation walk
-----------------

The walk writes zeros into all 128 rows of the four tag macros, one row a cycle, so it takes 128
cycles. It runs after every core reset, after a write to ``INVALIDATE`` with bit 0 set, and after
every accepted write to ``CTRL``. Fetch waits while it runs. A redirect during a walk flushes as
usual, and its group is issued when the walk ends.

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
from the synthesized netlists, and the outlines are fixed from them at RTL freeze. Utilization
means standard-cell area over the core area less the macros. Its targets hold for the routed
design, and a placed design is held to a window 8 points below each target.

The RTL froze at commit ``564d13d`` with ``BUFFER_ROWS`` = 12, and with it these outlines:

=================  ==================  ==================  ===============  ====================
Level              Die (um)            Core (um)           Core (um2)       Routed utilization
=================  ==================  ==================  ===============  ====================
``ifu_slice``      106.272 x 76.680    105.192 x 75.600    7,952.5          42.1% (52% asked)
``ifu_dispatch``   94.176 x 54.000     92.016 x 51.840     4,770.1          49.9% (50% asked)
``ifu_top``        330.48 x 165.24     330.48 x 165.24     54,608.5         not asked
=================  ==================  ==================  ===============  ====================

Fetch slice
-----------

The six slice macros (four 16.72 x 42 um and two 8.36 x 42 um, 83.6 um in all) stand in one row
along the north edge of the slice. Every fakeram pin is on the macro's left edge on M4, so the
macros are placed in facing pairs that share a pin channel. A channel holds a bank's read
registers and way mux and the hold buffers at the macro inputs, which needs at least 7 um. Three
channels of 7.02 um make the row 104.98 um, and with the core margin on the 0.432 um outline grid
the slice is 106.272 um wide.

The slice synthesizes to 6,918 cells (3,264 of them flops) in 1,589 um². Taps, port buffers,
repair, the clock tree and the hold buffers add about 20% before routing, which gives 1,907 um².
At 52% that needs 7,178 um² of core together with the 3,511 um² of macros, a height of 69.66 um.
The die bounds below raise the slice to 76.68 um, which leaves 32.5 um of logic below the macro
row for the decoders and columns.

All 362 slice pins (132 in, 230 out) sit on the east edge, which faces the spine, beside the logic
and not beside the macro row. At one pin per M4 track they need 17.4 um of the 32.5 um there. The
slice has no feedthroughs, so the pins are the same in all four instances.

Dispatch partition
------------------

The dispatch partition's width is set by the die below. Its 10,753 synthesized cells, with about
20% added for its more than 2,000 port buffers and the repair, give a height of 54.0 um at 50%. It
sits at the south end of the spine above a 5.4 um strip of top rows, which holds the buffers of the
1,118 slot and credit pins at 60% fill. Those pins are on its south edge and the 896 column-bus
pins on its west and east edges.

Die outline
-----------

The die is twice as wide as tall, W = 2H. The slices sit at the four corners with their pin edges
facing a central spine of top logic: ``u_slice0`` at NW and ``u_slice1`` at SW, placed R0, and
``u_slice2`` at NE and ``u_slice3`` at SE, placed MY. The spine is everything between the slices,
channels included. The dispatch partition sits at the south end of the spine above the port strip.
The tags and their compare sit in the middle of the spine, the fetch address logic on its west
side, the refill, predecode and miss logic at its north end, and the AXI registers on its east
side.

With slice width w_s, slice height h_s and channel c, H = 2 h_s + c. Three bounds must hold.

#. The sensor keep-out is 24 x 24 um, centered 0.4 W from the west edge and halfway up, and with a
   2 um halo it must lie in the spine, so w_s + c <= 0.4 W - 14. With W = 4 h_s + 2 c this is
   h_s >= (w_s + 0.2 c + 14) / 1.6, which is 76.42 um for c = 10 um.
#. The spine must hold the dispatch partition, w_d = W - 2 w_s - 2 c wide, with its top edge below
   the sensor halo at H/2 - 14.
#. The channel between the north and south slices is 10 to 12 um.

The flow takes the lowest slice and then the narrowest channel that meet all three. The sensor
bound decides, and it gives h_s = 76.68 um on the row grid. The channel is 11.88 um, the width at
which the northern slices' lower edge and the dispatch origin land on the top's routing tracks.

================================  ===========================  ==========================================
Item                              Value                        From
================================  ===========================  ==========================================
Die                               330.48 x 165.24 um           H = 2 x 76.68 + 11.88, W = 2H
Slice                             106.272 x 76.68 um           macro row and pin channels, sensor bound
Channel                           11.88 um                     on the row grid and the top's tracks
Spine west edge                   x 118.15 um                  w_s + c, against 118.19 for the sensor
Dispatch partition                94.176 x 54.0 um at          spine less two channels, cells at 50%,
                                  the spine's south end        top at y 59.57 against 68.62
Sensor keep-out                   (120.19, 70.62) to           centered at (0.4 W, H/2)
                                  (144.19, 94.62) um
Tag block                         40.46 x 44.28 um at          east of the sensor halo (x 146.19), above
                                  (159.03, 60.58) um           the dispatch partition
================================  ===========================  ==========================================

Because the sensor bound and not the cells sets the slice height, the slice is 7 um taller than
its cells need. It reaches about 38% placed utilization against 52% (expected 42.9% after
routing). This is an open miss, held in the list of pending sign-off items.

The redirect enters through the west channel between NW and SW, and the AXI port through the east
channel between NE and SE. The west channel opens into the spine beside the keep-out, so the
fetch address logic sits east of the sensor and the redirect bus crosses the keep-out on M4 or
above. The column bus from NW also passes over it. No cells and no routing below M4 go inside the
keep-out, so every bus crosses its 28 um without a repeater.

The four tag macros (16.72 x 21.6 um) stand in two facing pairs, one above the other, with a
7.02 um pin channel. The block sits east of the sensor halo and above the dispatch partition,
close to the middle of the die, so that the hit-way broadcast reaches the four slices over similar
distances. The broadcast runs on M6 and M7.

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

Cell counts
-----------

The design falls well short of its planned size. It synthesizes to about 44,800 cells against the
95,000 that synthesis was aimed at, and places at about 54,500 against 110,000. Most of the gap is
in the slices, which the plan took at about 19,000 cells each and which synthesize to 6,918.
``BUFFER_ROWS`` is already at the top of its range, so the gap is a shortfall of the design and not
of a setting. Placed counts leave out taps and fill, and routed utilization is not measured yet.

================  =============  =================  ===============  ==========================
Level             Planned cells  Synthesized cells  Placed cells     Placed utilization (target)
================  =============  =================  ===============  ==========================
``ifu_slice``     19,000         6,918              7,672            38.1% (52%)
``ifu_dispatch``  23,000         10,753             13,712           46.7% (50%)
``ifu_top`` own   11,000         6,417              10,061
Total             110,000        44,842             54,461
================  =============  =================  ===============  ==========================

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
constraints is the far side's share plus the wire. The largest share is that of dispatch select
to ``col_pop``, 766 ps. The split below is the first one. The integration notes (section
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
0 and 1        top                  834 and 835
2 and 3        ``u_slice0``         1,632 each
4 and 5        ``u_slice1``         1,632 each
6 and 7        ``u_slice2``         1,632 each
8 and 9        ``u_slice3``         1,632 each
10 and 11      ``u_dispatch``       1,507 and 1,508
=============  ===================  ====================================

Within a slice the chains are ``scan_in[1:0]`` to ``scan_out[1:0]`` of the instance, so the four
instances have the same chains. A shift simulation flushes a pattern through every chain.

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
                       parity log and count
``+test=axi``          every register, unmapped addresses, write channel orders and strobes, way
                       disable with the refused 1111, ``STATUS`` and the counters against the ports
``+test=reset``        each reset alone in mid-traffic, a redirect and an AXI read in the first
                       cycle after a core reset, a stray refill in the walk, and a core reset
                       during a walk
``+test=credit``       each queue starved in turn, every queue exhausted and returned while
                       exhausted, and random returns with redirects
``+test=random``       random redirects, credit and L2 behaviour, walks and way-disable writes,
                       run with ``+seed=1`` and ``+seed=2``
=====================  ==========================================================================

Each partition also has a testbench of its own, which drives it from its ports alone and checks it
against its own small model of the interface specification (sections Partition ports and Flush).
The slice's testbench fills a few rows through the refill port, sends random groups through every
hit-way case, parity drops and flushes, and resets the slice with ops held in its columns. The
dispatch testbench sends ops with random payload bits on the column bus under the window credit,
returns queue credits at random, and checks every slot's op bits, program order and
``disp_count`` each cycle. Both run with ``+seed=1`` and ``+seed=2``, count for the partitions'
coverage and mutation checks, and run in ``make partition-benches``. They exist because a few
faults in a partition are masked by the top: the top never raises ``hit_valid`` for a flushed
group, never sends a branch op with ``rd_fp`` set, and runs a 128-cycle walk after every reset,
so the top-level testbench cannot see a slice that keeps a flushed group or misses a ``buf_free``
reset, or a dispatch partition that drops a payload bit that the decoder never sets.

Beyond the testbenches, a short four-state simulation checks that no control output is unknown
after reset, and a shift simulation runs a pattern through every scan chain of the routed
netlists. The findings of the design review name the run that covers each of them.
