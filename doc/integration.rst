================================
Pauraque-IFU integration notes
================================

Pauraque-IFU is delivered as one hardened block per core, 330.48 x 165.24 um, with its two
partitions already placed inside it. It connects to the branch predictor on the west edge, to the
L2 on the north edge, to the core's issue queues on the south edge and to the chip's AXI4-Lite
control network on the east edge. These notes give the chip team what it needs to
place, clock, reset and power the block. The ports themselves are specified in the interface
specification.

Clocks and ``axi_phase``
========================

The block takes one clock, ``clk``, at 850 MHz in ``func`` and 100 MHz in ``shift``. The AXI4-Lite
slave runs on ``axi_clk``, which the block makes from ``clk`` by passing every second pulse. The
chip does not see ``axi_clk`` itself. Instead the block drives ``axi_phase``, which is high in
every ``clk`` cycle that ends with a rising edge of ``axi_clk``. The chip's AXI4-Lite master should
run on ``clk`` with ``axi_phase`` as its enable, so that it launches and samples at the same edges
as the slave. ``axi_phase`` is low and ``axi_clk`` is stopped while ``rst_n`` is low, so no AXI
transfer can complete then. The AXI slave is not reset by ``rst_n``, and its outputs hold their
values. While ``s_axi_aresetn`` is low its ready and valid outputs are low. A ready rises one
``axi_clk`` edge after the slave sees the valid, so a handshake takes two ``axi_clk`` edges.

In ``shift``, ``test_mode`` opens the AXI clock gate, so ``axi_clk`` equals ``clk`` and all 12
chains shift on one clock.

Resets and their order
======================

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI registers. Both are active low and
synchronous, ``rst_n`` to ``clk`` and ``s_axi_aresetn`` to ``axi_clk``. The interface specification
(section Resets) states what each reset does alone. The chip must keep these rules:

#. The L2 end of the miss and refill interface is reset with the core. When ``rst_n`` is asserted,
   the L2 drops every request taken from the block and returns no refill for any of them.
#. At power-on, ``s_axi_aresetn`` stays low until two rising edges of ``axi_clk`` after ``rst_n``
   rises. Counting from the first ``clk`` edge e that samples ``rst_n`` high, these are edges e+1
   and e+3.
#. The core's issue queues reset with the core, and never return more credits than the block
   dispatched into them.

After every core reset the block invalidates its cache for 128 cycles. A redirect in that time is
taken, and its first op follows the end of the walk.

Port budgets
============

Budgets count from the mean clock arrival at the block's port registers. An input budget is the
time the chip takes before the port, and an output budget the time it takes after it.

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 15 15

   * - Edge
     - Ports
     - Clock
     - Input
     - Output
   * - west
     - ``redir_valid``, ``redir_addr``
     - ``clk``
     - 470 ps
     - 
   * - north
     - ``refill_*``, ``miss_ready``
     - ``clk``
     - 590 ps
     - 
   * - north
     - ``miss_valid``, ``miss_addr``, ``miss_way``, ``refill_ready``
     - ``clk``
     - 
     - 590 ps
   * - south
     - ``disp_*``
     - ``clk``
     - 
     - 530 ps
   * - south
     - ``credit_*``
     - ``clk``
     - 530 ps
     - 
   * - east
     - ``s_axi_*`` inputs, ``s_axi_aresetn``
     - ``axi_clk``
     - 1,180 ps
     - 
   * - east
     - ``s_axi_*`` outputs
     - ``axi_clk``
     - 
     - 1,180 ps
   * - east
     - ``axi_phase``
     - ``axi_clk``
     - 
     - 590 ps
   * - north
     - ``rst_n``, ``scan_en``, ``test_mode``
     - ``clk``
     - 300 ps
     - 
   * - north
     - ``scan_in``, ``scan_out`` in ``func``
     - ``clk``
     - 588 ps
     - 588 ps
   * - north
     - ``scan_in``, ``scan_out`` in ``shift`` (10 ns)
     - ``clk``
     - 3,000 ps
     - 3,000 ps

``axi_phase`` is launched by a ``clk`` register and sampled at the next ``axi_clk`` edge, one
``clk`` period later, so it gets half of that period. The setup and hold uncertainty is 35 ps and
8 ps.

Pins and placement
==================

The redirect pins sit in the west channel between the NW and SW slices, the AXI pins in the east
channel between NE and SE, the refill and miss pins on the north edge of the spine, and the slot and
credit pins on the south edge under the dispatch partition. The clock, reset and scan pins are on
the north edge with the L2 pins. The chip's thermal and process sensor sits inside the block at 40%
of its width and halfway up, in a 24 x 24 um keep-out from (120.19, 70.62) to (144.19, 94.62) um,
with no cells and no routing below M4.

The block uses M1 to M7 for signals. M8 and M9 carry power.

Bus plan
========

The bus plan gives every top-level bus of the block with its width, the registers at its two
ends, its layers, its repeaters and its feedthroughs. Each bus runs from the register of one
pipeline stage to the register of the next with repeaters alone in between, no repeater stands in
the sensor keep-out, and neither partition has a feedthrough. ``make bus-plan`` holds the top's
layout to it.

=====================  ======  ===========  ===============  ==========  ============
Bus                    Bits    Repeaters    Longest segment  Pins        Feedthroughs
=====================  ======  ===========  ===============  ==========  ============
column bus             888     1053         56.7 um          M4, M6      none
``col_pop``            8       5            55.7 um          M4, M6      none
refill bus             331     489          59.0 um          M4          none
hit-way broadcast      9       104          58.4 um          M4          none
fetch address          20      241          65.0 um          M4          none
dispatch slots         1110    2220         7.4 um           M3, M5, M7  none
redirect               65      259          86.5 um          M4, M6      none
AXI requests           72      49           54.9 um          M4, M6      none
AXI responses          42      242          80.6 um          M4, M6      none
=====================  ======  ===========  ===============  ==========  ============

These figures come from the routed top. The router spreads every bus over M2 to M7, and the bus
plan gives each bus's share of wire length on each layer.

Partition budgets from flat timing
==================================

``make flat-timing`` times the assembled block flat: the top's netlist with every partition's
final netlist under its instances, each copy with its partition's parasitics, in one session for
each corner and mode. Every level is routed, and every netlist carries sign-off's extraction of
its final layout. Setup and hold are positive at both corners and in both modes.

=======  =====  =========  =========  ========  ========
Corner   Mode   Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  =====  =========  =========  ========  ========
slow     func   89.9 ps    0          7.5 ps    0
slow     shift  6526.6 ps  0          7.5 ps    0
fast     func   178.6 ps   0          5.4 ps    0
fast     shift  6732.7 ps  0          5.4 ps    0
=======  =====  =========  =========  ========  ========

The run reads every net's parasitics except those of 696 drivers that have no wire: 653 carry
outputs (``CON``) of full adders that nothing loads, and the 43 inputs that the design does not
read (see the interface specification, section Registers).

The table below splits the worst setup path across each partition edge at the slow corner into
the time in ps spent in the sender, in the wire and in the receiver, counted from the launching
register's clock. The receiver's share holds its setup time, the clock uncertainty and the skew
between the two registers, so the three shares and the slack add up to the period. Where the top
launches a path itself, its wire is the run of repeaters up to the partition's pin, and the split
counts it in the top's share.

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 10 10 10

   * - Path
     - Split in the constraints (ps)
     - Sender
     - Wire
     - Receiver
     - Slack
   * - fetch address
     - top 430 with the wire, slice 746
     - 68
     - 338
     - 497
     - 274
   * - hit-way broadcast
     - top 810 with the wire, slice 366
     - 512
     - 267
     - 220
     - 177
   * - refill bus
     - top 440 with the wire, slice 736
     - 75
     - 276
     - 491
     - 335
   * - column bus
     - slice 420, wire 260, dispatch 496
     - 231
     - 84
     - 373
     - 489
   * - ``col_pop``
     - dispatch 766, wire 100, slice 310
     - 624
     - 71
     - 170
     - 311
   * - ``perr`` to ``grp_drop``
     - slice 150, top 540, slice 486
     - 74
     - 511
     - 393
     - 197
   * - ``buf_free``
     - slice 200, top 976 with the wire
     - 83
     - 200
     - 377
     - 516
   * - ``flush``
     - top 450 with the wire, receivers 726 (slice) and 776 (dispatch)
     - 78
     - 134
     - 541
     - 423
   * - ``disp_count``
     - dispatch 200, top 976 with the wire
     - 86
     - 70
     - 200
     - 821

The worst fetch address and refill bus paths end at SRAM address pins, whose timing views are
typical only, so their receiver shares and slacks are estimates.

The first split of the period came from the floorplan. Flat timing of the routed top, with the
partitions built to that split, showed six shares too small: the top took 767 ps of the hit-way broadcast against 640, 402 ps
of ``flush`` against 400, 498 ps between ``perr`` and ``grp_drop`` against 450, up to 688 ps for
``rst_n`` into a slice against 550, and 644 and 607 ps for the south port against 590. The slice
also had too little of ``col_pop`` (150 ps, one setup miss of 1.3 ps in its sign-off run), while
that path's wire took 44 ps of the 260 given to it. The constraints now give each of these the
share taken in flat timing plus about 40 ps for the top's routing and the skew of its clock tree,
and take that time from the other side of the same path. Two partitions on one path keep one
split, so that their two budgets never give away the same time twice.

Each partition's port budget is checked against the run by pin. For an input the flat figure is
its latest arrival, and for an output it is the time from the pin to the capture that its latest
required time leaves, both from the mean clock arrival at that partition's registers and worst
over the four slices.

================  ==================================  ======  ======  ======  ======
Partition         Ports                               First   Now     Flat    Margin
================  ==================================  ======  ======  ======  ======
``ifu_slice``     ``fa_*`` in                         450     430     397     33
``ifu_slice``     ``hit_*`` in                        640     810     726     84
``ifu_slice``     ``rf_*`` in                         500     440     348     92
``ifu_slice``     ``col_valid``, ``col_op`` out       756     756     423     333
``ifu_slice``     ``col_pop`` in                      1026    866     687     179
``ifu_slice``     ``perr`` out                        996     1026    867     159
``ifu_slice``     ``grp_drop`` in                     630     690     584     106
``ifu_slice``     ``buf_free`` out                    976     976     540     436
``ifu_slice``     ``flush`` in                        400     450     234     216
``ifu_slice``     ``rst_n``, ``scan_en``,             550     730     637     93
                  ``test_mode`` in
``ifu_dispatch``  ``col_valid``, ``col_op`` in        680     680     335     345
``ifu_dispatch``  ``col_pop`` out                     410     410     213     197
``ifu_dispatch``  ``flush``, ``flush_offset`` in      400     400     162     238
``ifu_dispatch``  ``disp_*`` out                      590     690     634     56
``ifu_dispatch``  ``credit_*`` in                     590     650     580     70
``ifu_dispatch``  ``disp_count`` out                  976     976     237     739
``ifu_dispatch``  ``rst_n``, ``scan_en``,             550     590     564     26
                  ``test_mode`` in
================  ==================================  ======  ======  ======  ======

Every flat figure now lies inside its budget. The smallest margins are the dispatch partition's
reset and test inputs (26 ps) and the slice's fetch address (33 ps). ``make flat-timing`` also
writes ``build/flat/budgets.txt``, which proposes for each port its flat figure plus 40 ps. Those
proposals are per port and would hand the same time to both ends of a partition-to-partition
path, so the constraints take them as a guide only.

Hand-off views
==============

The build makes these views of each partition and of the assembled block.

==================  ===========================================================================
View                Contents
==================  ===========================================================================
GDS                 the layout, with the partitions merged into the top
LEF                 abstract with pins, obstructions and the power straps
Liberty             timing views at the slow and the fast corner
Netlist             the routed Verilog netlist with scan stitched
SPEF                extracted parasitics at each corner
SDC                 constraints for ``func`` and ``shift``
==================  ===========================================================================

Power
=====

The block has an M8 and M9 mesh over its whole area, fed over its M9 straps. The chip connects its
own grid to those straps. Static IR drop inside the block is budgeted at 0.7% in each partition and
1.2% at the top, 1.9% of the supply in all, measured from the M9 straps. The chip's own drop to
the straps is outside this budget. The 28 macros count for 46.4 mW at 850 MHz, of which each slice
takes 10.4 mW and the tags 4.8 mW. These figures rest on abstract macro models and are estimates.

Sign-off state and estimates
============================

Each level of the block passes its whole sign-off run, and the block meets timing flat at both
corners. A few figures still rest on estimates or miss the specification.

===================================  ===========================================================
Item                                 State
===================================  ===========================================================
SRAM timing and power                the SRAMs have typical views only, so paths through them and
                                     the 46.4 mW of the macros are estimates
cell counts                          about 68,000 routed cells against 110,000 planned, with
                                     ``BUFFER_ROWS`` at 12, the top of its range. The design
                                     falls short of its planned size.
slice utilization                    42.1% routed against 52%, because the sensor bound sets the
                                     slice height at 76.7 um. An open miss.
DRC                                  sign-off's deck reads a random part of each die (116 of the
                                     top's 578 windows); three draws of every level passed, and
                                     none read a whole die
LVS                                  the GDS's metal and vias traced to the cells' pins, with no
                                     device extraction, since the kit has no LVS deck
===================================  ===========================================================
