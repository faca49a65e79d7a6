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
column bus             888     1023         51.3 um          M4, M6      none
``col_pop``            8       5            45.9 um          M4, M6      none
refill bus             331     499          60.7 um          M4          none
hit-way broadcast      9       97           55.1 um          M4          none
fetch address          20      236          73.9 um          M4          none
dispatch slots         1110    2220         6.7 um           M3, M5, M7  none
redirect               65      250          85.5 um          M4, M6      none
AXI requests           72      48           49.4 um          M4, M6      none
AXI responses          42      246          46.1 um          M4, M6      none
=====================  ======  ===========  ===============  ==========  ============

These figures come from the top at global routing. Every bus may use M2 to M7 until the routed
top shows which layers the router took.

Partition budgets from flat timing
==================================

``make flat-timing`` times the assembled block flat: the top's netlist with every partition's
final netlist under its instances, each copy with its partition's parasitics, in one session for
each corner and mode. The run below is from placed data. The top was taken at global routing,
with its clock tree built and its own wires estimated from the global routes, since it is not
routed yet. The partitions were routed, the slice with sign-off's extraction and the dispatch
partition with the flow's own. Setup and hold are positive at both corners and in both modes.

=======  =====  =========  =========  ========  ========
Corner   Mode   Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  =====  =========  =========  ========  ========
slow     func   59.5 ps    0          5.6 ps    0
slow     shift  6471.5 ps  0          5.6 ps    0
fast     func   177.0 ps   0          1.2 ps    0
fast     shift  6705.8 ps  0          1.2 ps    0
=======  =====  =========  =========  ========  ========

The worst setup path is a slice's scan output in ``func``, and the worst hold path runs from
``rst_n`` to ``miss_valid`` in the top. The table below splits the worst setup path across each
partition edge at the slow corner into the time in ps spent in the sender, in the wire and in the
receiver, counted from the launching register's clock. The receiver's share holds its setup time,
the clock uncertainty and the skew between the two registers, so the three shares and the slack
add up to the period. Where the top launches a path itself, its wire is the run of repeaters up
to the partition's pin, and the first split counts it in the top's share.

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 10 10 10

   * - Path
     - First split (ps)
     - Sender
     - Wire
     - Receiver
     - Slack
   * - fetch address
     - top 450 with the wire, slice 726
     - 81
     - 437
     - 544
     - 114
   * - hit-way broadcast
     - top 640 with the wire, slice 536
     - 504
     - 268
     - 333
     - 72
   * - refill bus
     - top 500 with the wire, slice 676
     - 82
     - 301
     - 601
     - 193
   * - column bus
     - slice 420, wire 260, dispatch 496
     - 240
     - 87
     - 315
     - 534
   * - ``col_pop``
     - dispatch 766, wire 260, slice 150
     - 596
     - 79
     - 158
     - 343
   * - ``perr`` to ``grp_drop``
     - slice 180, top 450, slice 546
     - 88
     - 495
     - 452
     - 141
   * - ``buf_free``
     - slice 200, top 976 with the wire
     - 86
     - 150
     - 398
     - 543
   * - ``flush``
     - top 400 with the wire, receivers 776
     - 91
     - 116
     - 601
     - 368
   * - ``disp_count``
     - dispatch 200, top 976 with the wire
     - 79
     - 81
     - 179
     - 837

The worst fetch address and refill bus paths end at SRAM address pins, whose timing views are
typical only, so their receiver shares and slacks are estimates.

A partition's port budget is checked against the same run by pin. For an input the flat figure
is its latest arrival, and for an output it is the time from the pin to the capture that its
latest required time leaves, both from the mean clock arrival at that partition's registers and
worst over the four slices. The proposal adds 40 ps to the flat figure for the top's routing and
the skew of its finished clock tree, rounded up to 10 ps.

================  ==================================  ======  ======  ========
Partition         Ports                               Budget  Flat    Proposal
================  ==================================  ======  ======  ========
``ifu_slice``     ``fa_*`` in                         450     484     530
``ifu_slice``     ``hit_*`` in                        640     735     780
``ifu_slice``     ``rf_*`` in                         500     407     450
``ifu_slice``     ``col_valid``, ``col_op`` out       756     403     450
``ifu_slice``     ``col_pop`` in                      1026    683     730
``ifu_slice``     ``perr`` out                        996     909     950
``ifu_slice``     ``grp_drop`` in                     630     583     630
``ifu_slice``     ``buf_free`` out                    976     512     560
``ifu_slice``     ``flush`` in                        400     322     370
``ifu_slice``     ``rst_n``, ``scan_en``,             550     617     660
                  ``test_mode`` in
``ifu_dispatch``  ``col_valid``, ``col_op`` in        680     319     360
``ifu_dispatch``  ``col_pop`` out                     410     208     250
``ifu_dispatch``  ``flush``, ``flush_offset`` in      400     164     210
``ifu_dispatch``  ``disp_*`` out                      590     645     690
``ifu_dispatch``  ``credit_*`` in                     590     590     640
``ifu_dispatch``  ``disp_count`` out                  976     224     270
``ifu_dispatch``  ``rst_n``, ``scan_en``,             550     489     530
                  ``test_mode`` in
================  ==================================  ======  ======  ========

Five budgets must rise, because the partitions were closed against less than the top gives them:
the slice's ``fa_*`` by 80 ps and ``hit_*`` by 140 ps, its reset and test inputs by 110 ps, and
the dispatch partition's ``disp_*`` outputs by 100 ps and ``credit_*`` inputs by 50 ps. The
hit-way broadcast takes 771 ps in the top against its 640, most of it in the compare before the
repeaters. The flat run still meets, since the slices have the slack inside. The column bus,
``col_pop``, ``buf_free`` and ``disp_count`` budgets can fall by 160 to 700 ps, which hands time
back to the partitions, and the rest move by 50 ps or less. The constraints keep the first split
until the top is routed and the run is repeated on extracted parasitics.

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

Not yet signed off
==================

Nothing in the block is signed off yet. The following figures are estimates or still open.

===================================  ===========================================================
Item                                 State
===================================  ===========================================================
cell counts                          about 44,800 synthesized cells against 95,000 planned, with
                                     ``BUFFER_ROWS`` at 12, the top of its range. The design
                                     falls short of its planned size.
slice utilization                    about 38% placed against 52%, because the sensor bound sets
                                     the slice height at 76.7 um. An open miss.
outline (330.48 x 165.24 um)         derived from the first synthesis, fixed at RTL freeze
partition budgets                    rebuilt from flat timing of the top at global routing, with
                                     its own wires estimated; to be repeated on the routed top
bus layers                           the routed top; repeaters and their spacing are measured
IR drop and power                    the power grid run, on abstract macro models
timing at both corners               the routed flat assembly
===================================  ===========================================================
