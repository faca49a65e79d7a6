=====================
Pauraque-IFU bus plan
=====================

Nine buses cross the top of Pauraque-IFU. Three of them are wide and long: the column bus carries
the eight column heads from the four slices at the corners into the dispatch partition at the
south end of the spine, the refill bus carries a predecoded line from the refill logic at the
north end out to all four slices, and the hit-way broadcast carries the tag compare's result from
the middle of the spine to the way mux of every bank. Each bus is launched by the register of one
pipeline stage and captured by the register of the next, as the specification's pipeline table
gives them, and no bus has a register of its own in between. The top fills the distance with
repeaters alone.

This plan gives, for every bus, its width, the registers at both ends, the layers it may use,
its repeaters and its feedthroughs. ``doc/bus_plan.toml`` holds the same plan in the form that
``make bus-plan`` checks against the layout.

Buses
=====

Widths count the bits of one copy of the bus. A broadcast reaches all four slices from the same
drivers, so the fetch address is 20 bits even though 80 slice pins take it.

.. list-table::
   :header-rows: 1
   :widths: 14 7 27 27 12 13

   * - Bus
     - Bits
     - Launched by
     - Captured by
     - Pins
     - Feedthroughs
   * - column bus
     - 888
     - column head registers (``u_column0/1.col_op``) in each slice, and ``col_valid`` from the
       head's valid bit and window credit
     - dispatch window entries (``u_window``)
     - M4 (slices), M4 and M6 (dispatch)
     - none
   * - ``col_pop``
     - 8
     - dispatch select logic from the window heads, the queue credits and ``flush``
     - ``pop_pending`` in each column
     - M4, M6
     - none
   * - refill bus
     - 331
     - refill bus register (``u_refill.rf_*``)
     - the banks' SRAMs (``rf_set`` as the read address) and refill write registers
     - M4
     - none
   * - hit-way broadcast
     - 9
     - tag compare logic from the tag read registers, the compare stage of fetch control and the
       way-disable field
     - slot register of every bank (``u_bank0/1.slot_*``)
     - M4
     - none
   * - fetch address
     - 20
     - fetch address register (``u_fetch_ctrl.fa_*``)
     - the banks' SRAM address pins, read rows and the slice's read stage
     - M4
     - none
   * - dispatch slots
     - 1110
     - dispatch output registers (``u_route.disp_*``)
     - the core's issue queues, through the top's port buffers on the south edge
     - M3, M5, M7
     - none
   * - redirect
     - 65
     - the branch predictor, at the west port
     - fetch address, flush and fetch state registers, the refill start and the redirect
       counter
     - M4, M6
     - none
   * - AXI requests
     - 72
     - the chip's AXI4-Lite master, at the east port
     - AXI register block (``u_axi_regs``)
     - M4, M6
     - none
   * - AXI responses
     - 42
     - AXI register block and the phase register behind ``axi_phase``
     - the chip's AXI4-Lite master
     - M4, M6
     - none

The column bus is 880 op bits and the eight ``col_valid`` bits, and the eight ``col_pop`` bits
that return are a bus of their own. The refill bus is 80 data bits
for each slice, with ``rf_valid``, ``rf_set`` and ``rf_way`` to all four. The hit-way broadcast
is ``hit_valid``, ``hit_way_l`` and ``hit_way_n``, and the fetch address is ``fa_valid``,
``fa_offset``, ``fa_row_l`` and ``fa_row_n``.

A few bits have no register behind them, and the check accepts exactly these. The two low bits
of ``redir_addr`` are read by nothing, since instructions are four-byte aligned. On the AXI side
the protection and strobe inputs, the two low address bits and write data above bit 4 are read by
nothing, and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are tied low.

Layers and repeaters
====================

The top routes signals on M2 to M7, and every bus may use that whole range. The slices put all
their pins on M4 along the edge that faces the spine, and the dispatch partition puts its column
pins on M4 and M6. Inside the sensor keep-out, 24 x 24 um at (118.46, 69.54) um, no repeater may
stand and no wire may run below M4. The redirect bus runs along the west band to the fetch address
register at the band's spine end, just west of the keep-out, and the fetch address, the column bus
from the north-west slice and the hit-way broadcast to the western slices pass over it or beside
it, so their repeaters stand around it.

The figures below were measured from the routed top of run 11 (commit ``8d26869``), in which the
fetch address control stands at the spine end of the west band and the AXI block at the east edge
of the east band. A segment is the distance in x plus y from
one driver to one of its loads, a repeater or an end of the bus, so it is the least wire that the
router can use there. The layer shares are each bus's routed wire length by layer.

=================  ==========  ============  =========  ===========  ==========================================
Bus                Repeaters   Mean segment  Longest    Planned at   Wire length by layer
                                                        most
=================  ==========  ============  =========  ===========  ==========================================
column bus         1271        20.9 um       69.2 um    80 um        M2 3%, M3 26%, M4 13%, M5 31%, M6 9%, M7 18%
``col_pop``        11          21.9 um       41.7 um    70 um        M2 2%, M3 29%, M4 11%, M5 33%, M6 7%, M7 16%
refill bus         504         6.2 um        65.0 um    100 um       M2 18%, M3 33%, M4 20%, M5 14%, M6 7%, M7 9%
hit-way broadcast  119         19.9 um       51.0 um    140 um       M2 7%, M3 16%, M4 15%, M5 25%, M6 17%, M7 21%
fetch address      247         19.1 um       71.4 um    90 um        M2 14%, M3 22%, M4 21%, M5 21%, M6 11%, M7 11%
dispatch slots     2220        2.1 um        7.4 um     10 um        M2 5%, M3 54%, M4 5%, M5 34%, M6 1%, M7 1%
redirect           172         26.1 um       64.4 um    120 um       M2 25%, M3 5%, M4 52%, M5 2%, M6 16%, M7 1%
AXI requests       46          15.4 um       24.2 um    70 um        M2 30%, M3 6%, M4 35%, M5 3%, M6 26%
AXI responses      197         9.1 um        27.6 um    90 um        M2 20%, M3 8%, M4 37%, M5 4%, M6 30%
=================  ==========  ============  =========  ===========  ==========================================

The bounds of the fifth column were set from the placed top, about a tenth over its longest
segments, and the routed top keeps within them. The fetch address and the hit-way broadcast have
the most repeaters for their width, about 12 to 13 a bit, because every bit reaches all four corners.
None of the repeaters stands in the keep-out, and no wire of any bus runs below M4 there.

The router spreads every long bus over M3 to M7 rather than keeping it to the upper layers: the
hit-way broadcast, which the floorplan meant for M6 and M7, runs 38% of its length there. Its
flat-timing slack is 156 ps at the slow corner, so the plan keeps the whole range of M2 to M7 for
every bus and does not narrow it. A later top that is short of timing on these buses would give
them a non-default rule or a layer range of their own.

Feedthroughs
============

No bus passes through a partition. Every slice pin faces the spine, so a slice never carries
another slice's signal, and the four copies need no pins beyond their own. The check follows
every input of the slice and of the dispatch partition through repeaters and finds no output at
the end, and it finds no top net that joins two pins of the same partition.

Sensor exit window
==================

Release 1.2 opens an exit window for the sensor's wires inside the keep-out: a routing blockage
on M4 to M8 and the cuts between them over a small box, made as a metal-only ECO on the routed
top of release 1.1 (Pauraque-IFU specification, section Sensor exit window). The plan's
``[window]`` table names the window's settings, ``flow/sensor_window.toml``, which alone give the
box and the layers. No wire of any bus may run inside the window on the blocked layers.

The ECO routed seven nets again: the five that crossed the window and two beside it. In release
1.2 one of them was a net of the redirect bus, whose M6 wire ran along the window's south edge and
now steps down to M4 for the window's width. The window of release 1.2.1 stands one step east,
and its ECO moved the same redirect net and one net of the column bus, which takes 0.04 um more
on M2 and M3. The other five belong to no bus. A bus whose nets the ECO routed again gives its
detour in the plan: the layers of its new wires, and the wire length that they add at most, set a
little above the length measured on the top of the release. Every other bus must be unchanged.

===========  ======================  =============  ==========  ======================
Bus          Nets routed again       New wires on   Added       Planned at most
===========  ======================  =============  ==========  ======================
redirect     1 (``net1196``)         M4, M5, M6     0.33 um     0.4 um
column bus   1 (``net825``)          M2, M3         0.04 um     0.1 um
===========  ======================  =============  ==========  ======================

``make bus-plan`` holds the top to the window when it is given the window's settings and the
top's DEF before the ECO (``BUSPLAN_WINDOW`` and ``BUSPLAN_BEFORE``, which
``make own-checks-window`` sets). A net counts as routed again when its wiring differs between
the two DEFs. The check then also fails when a bus wire lies in the window, when a bus's rerouted
nets take a layer outside its detour or add more wire than the detour allows, when a bus without
a detour changed, or when a bus with a detour did not. On a copy of the plan whose redirect detour
allows 0.3 um, it reported::

   FAIL redirect detour: 1 net rerouted (net1196), new wires on M4, M5, M6, 0.33 um added;
        planned M4, M5, M6, at most 0.30 um

Checking the plan
=================

``make bus-plan`` runs ``scripts/check_bus_plan.py`` on the top's latest layout of its current
placement (routed, at global routing, after the clock tree, or placed) and on the partitions'
final layouts, and writes its findings to ``build/busplan/bus_plan.txt``. It fails when:

* a bus has another number of bits than planned;
* anything but repeaters stands between the two ends of a bus in the top;
* a register other than the planned ones launches or captures the bus, a bit has no register at
  its end, or logic stands where the plan has the register drive the bus directly;
* a repeater of a bus stands in the sensor keep-out, or a wire of a bus runs below M4 inside it;
* a bus is routed, or has pins, on a layer outside the plan;
* a segment is longer than the plan allows;
* an input of a slice or of the dispatch partition reaches an output through repeaters alone.

It was seen to fail on a copy of the placed top's DEF in which one repeater of the column bus
(``rebuffer345``) was moved into the keep-out and one fetch address register was renamed. It
reported both and exited with 1::

   FAIL column bus keep-out: repeaters in the sensor keep-out: rebuffer345
   FAIL fetch address launch station in ifu_top: 19 registers of u_fetch_ctrl.fa_*, others:
        u_fetch_ctrl.row_stage_q[0]$_DFF_P_/QN (sequential), ...
