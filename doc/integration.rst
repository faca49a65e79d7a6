================================
Pauraque-IFU integration notes
================================

Pauraque-IFU is delivered as one hardened block per core, 327.24 x 163.62 um, with its two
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
of its width and halfway up, in a 24 x 24 um keep-out from (118.90, 69.81) to (142.90, 93.81) um,
with no cells and no routing below M4.

The block uses M1 to M7 for signals. M8 and M9 carry power.

Bus plan
========

The bus plan lists every top-level bus of the block with its stations, layers and repeaters. The
stations are fixed by the specification, and the layers and repeater spacing are to be set by the
first routing of the top.

=====================  ======  ==========================================  ===========  ==========  ============
Bus                    Bits    Stations                                    Layers       Repeaters   Feedthroughs
=====================  ======  ==========================================  ===========  ==========  ============
column bus             896     slice column head to dispatch window        to be set    to be set   none
refill bus             331     refill bus register to slice refill         to be set    to be set   none
                               write registers
hit-way broadcast      9       tag read registers to bank slot registers   M6, M7       to be set   none
fetch address          20      fetch address register to bank macros       to be set    to be set   none
redirect               65      west port to fetch address register         to be set    to be set   none
=====================  ======  ==========================================  ===========  ==========  ============

The refill bus carries 80 data bits to each slice, and the valid, set and way to all four. No repeater may stand inside the sensor
keep-out.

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
outline (327.24 x 163.62 um)         derived from the first synthesis, fixed at RTL freeze
partition budgets                    a first split, to be rebuilt from flat timing with extracted
                                     parasitics across both levels
bus layers and repeater spacing      the first routing of the top
IR drop and power                    the power grid run, on abstract macro models
timing at both corners               the routed flat assembly
===================================  ===========================================================
