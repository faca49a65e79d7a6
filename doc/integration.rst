================================
Pauraque-IFU integration notes
================================

Pauraque-IFU is delivered to the chip as one hard macro, ``ifu_top``, placed once per core and 96
times in all. The macro is 326.16 x 163.08 um, twice as wide as tall, and holds its four fetch
slices and its dispatch partition already placed and routed. It takes redirects from the branch
predictor on its west edge, talks to the L2 on its north edge, sends ops to the core's issue queues
on its south edge, and serves the chip's AXI4-Lite control network on its east edge. Every figure
in these notes is of the layouts of run 11 (commit ``8d26869``) unless it names another run. The
ports and their behaviour are specified in the interface specification.

Outline and pins
================

The slices stand at the four corners with their pin edges toward a central spine, which runs from
x 116.27 to 209.89 um and holds the tags and, at its south end, the dispatch partition. Between
the northern and southern slice of each side lies a band of top rows, 27 um high (y 68.04 to
95.04 um), that reaches from the die edge to the spine. Each port enters where the logic that
serves it stands. The redirect comes into the west band, at whose spine end the fetch address
register sits, and the AXI4-Lite port into the east band, beside the AXI register block. The
floorplan and its derivation are given in the specification (sections Floorplan and Die outline).

=======  ================================================  =====  ====================  =======
Edge     Ports                                             Pins   Region (um)           Layers
=======  ================================================  =====  ====================  =======
west     ``redir_valid``, ``redir_addr``                   65     y 68.04 to 95.04      M4, M6
east     ``s_axi_*``, ``axi_phase``                        114    y 68.04 to 95.04      M4, M6
north    ``refill_*``, ``miss_*``, ``clk``, ``rst_n``,     338    x 116.27 to 209.89    M5, M7
         ``scan_en``, ``test_mode``, ``scan_in``,
         ``scan_out``
south    ``disp_*``, ``credit_*``                          1,118  x 116.35 to 209.66    M5, M7
=======  ================================================  =====  ====================  =======

The regions are those given to pin placement. In the final DEF the pins lie within y 68.05 to
94.93 um on both side edges, x 116.30 to 209.87 um on the north edge and x 119.89 to 207.85 um on
the south edge. In release 2.1 ``clk`` is on M5 at x 199.740 um of the north edge and ``rst_n`` on M5
at x 198.588 um (in release 2.0 at x 199.548 and 202.140 um, and up to release 1.2.1 at x 202.52 um
on M5 and x 202.58 um on M7). The supply pins are the M9 straps (section Power).

The block routes its signals on M1 to M7 and uses M8 and M9 for power only. Its abstract blocks
M1 to M8 over the whole die but for the sensor keep-out, which is open on M1 to M3, and, from
release 1.2, the sensor's exit window inside it, which is open on M4 to M8. The chip can route
over the block on M9 alone, beside the block's supply straps.

Sensor keep-out
---------------

The chip's thermal and process sensor stands inside the block, centered at 40% of the die's width
and halfway up, at (130.46, 81.54) um. Its keep-out is 24 x 24 um, from (118.46, 69.54) to
(142.46, 93.54) um. The block places no cells in the keep-out or in a 2 um halo around it, so its
placement blockage runs from (116.46, 67.54) to (144.46, 95.54) um, and it routes nothing on M1 to
M3 over the keep-out. The block's own buses cross the keep-out on M4 to M7 without a repeater in
it, and its M8 and M9 supply straps run over it.

The hand-off LEF leaves the keep-out open on M1 to M3 and on V1 and V2 between them, and blocks
M1 to M3 everywhere else. The macro's outline for overlap checks, given as obstructions on the
OVERLAP layer, is the die without the keep-out. The box is taken from the final DEF's routing
blockages, and the LEF is written only if the block's exact abstract shows no metal of the block
on M1 to M3 inside it. The LEF check holds the opening to the keep-out that the floorplan derives.

The chip places the sensor inside the keep-out and wires it there on M1 to M3. The block's M2 and
M3 wires end as close as 37 nm outside the keep-out, so the sensor's shapes must stay inside the
24 x 24 um and keep the kit's spacing to its edge, which the LEF's obstructions give the chip's
router. The overlap outline is read only where the chip's technology LEF defines a layer of type
OVERLAP. The kit's technology LEF has that layer commented out, and OpenROAD then drops the outline
with a warning (ODB-0176) and takes the whole die as the block. With the layer defined, a small
test in OpenROAD 26Q2 placed standard cells inside the opening around a sensor macro, and
``check_placement`` accepted the macro there but reported a padding fault (DPL-0011) on the block
for every standard cell in the opening. A sensor delivered as one hard macro is therefore the
simpler case.

Sensor exit window
------------------

Up to release 1.1 the sensor's wires could not leave the keep-out. Outside it M1 to M3 are blocked
over the whole die, and over it M4 to M8 were blocked, so the chip's router found no way to the
block's edge or up to M9. Release 1.2 reserves an exit window inside the keep-out, in which the
block has no metal on M1 to M8. In release 2.1 its box is (123.744, 75.924) to (125.304, 77.484)
um, 1.56 x 1.56 um, the place that the window plan picks on the globally routed top
(specification, section Sensor exit window). In release 2.0 it stood at (123.744, 90.660) um, and
in releases 1.2.1 and 1.2 at (125.040, 89.220) and (124.992, 89.220) um. The final DEF blocks it for routing on M4 to M8 and on V4 to V7,
and the hand-off LEF opens it on M4 to M8 and on V3 to V8, beside the keep-out's opening on M1 to
M3.

The sensor's wires climb through the window from M3 to M9, each in a via stack of its own, and
leave on M9, north or south, between the block's M9 straps. M9 holds nothing but the straps over
the block, so the wires can run on M9 over the block to its north or south edge. Around the
window of release 2.1 the nearest M9 straps stand 3.14 um west of the box (x 119.00 to 120.60 um)
and 14.14 um east of it (x 139.44 to 141.04 um), and the nearest M8 straps 4.36 um north (y 81.84
to 83.44 um) and 1.40 um south (y 72.92 to 74.52 um). Below them the nearest straps are an M6
strap 0.02 um south of the box, an M7 strap 0.84 um west, and M5 straps 1.66 um east and 2.23 um
west of it. The chip joins the sensor's supply from these straps or brings it with the signals.

The window holds 16 signal wires at the kit's least M9 width (0.040 um) and one supply pair at
twice that width (0.080 um). The stacks stand side by side across the window's width, each wire
on its own M9 track, and take the M8 tracks across its height in the order 0, 2, 4 and so on, then
1, 3, 5, so that no two V8 cuts come closer than the kit's spacing. The specification derives the
size (section Sensor exit window). A sensor with more wires needs a larger window, 0.08 um more in
width and height for each signal wire. The straps on M5 to M8 leave a clear span of at most 4.06
um across and 5.09 um up over the keep-out. A window for 47 signal wires (4.04 um) would fit that
span only with its west edge between x 122.90 and 122.92 um, off the plan's 0.048 um grid, so the
plan finds a place for at most 46 signal wires with the supply pair (288 candidates on the top of
release 2.0, whose straps release 2.1 keeps). More than that would need the top's supply grid changed.

In releases 1.2 and 1.2.1 the window was a metal-only ECO on the routed top of release 1.1
(``runs/17_sensor_window.rst`` and ``runs/19_sensor_trial.rst``). From release 2.0 it is part of
the top's floorplan: the detailed route stage blocks it before any net is routed in detail, so no
net of the block has to move for it later.

Sensor trial
------------

``make sensor-trial`` routes the sensor's wires out of the keep-out as the chip will, in a small
layout of its own. The die is 5.76 um wider than the block on the east and west and 8.64 um
taller on the north and south, so that the block's tracks lie on the die's (these are multiples of
every layer's pitch and of the M2 pattern of 0.27 um). The block is placed there from its hand-off
LEF, and a stand-in sensor (``tests/cases/sensor_standin.lef``, written by
``scripts/sensor_trial.py`` from the delivered LEF and compared with it in every run) is placed in
the keep-out. From release 2.0 the stand-in fills the whole keep-out, 23.964 x 23.964 um at the
kit's M3 spacing of 0.018 um from its edges, and blocks M1 to M3 but for its 16 signal pins and its
supply pair, which stand on M3 under the window on every second M3 track. The sensor's wires can
reach the window only on M1 to M3, and with M3 open elsewhere in the keep-out the global router
climbed through the block's obstructions, since it does not weigh blocked cuts. Each of its 18 pins has a net to a pin of its own on M9 at the
die's north edge, the nearer one, and those pins are spread over the span between the two M9
straps around the window (every twelfth M9 track), as the chip fans the wires out there. The
router routes the nets on M1 to M9, global and then detailed, with the flow's own commands, and
a check reads the routed DEF. The trial passes when every net joins its two pins by metal, the
router's report lists no violation, and every wire of the sensor on M4 to M8 over the keep-out
lies inside the window, which the check reads from ``flow/sensor_window.toml``.

The router takes no supply net, and it refuses a signal net on a supply pin, so the stand-in's
supply pair are signal pins and the trial routes them as signal nets. The router takes a wider
rule (twice the least width on M8 and M9) for them, but where such a wire enters the die's pin
it narrows the last stretch to the least width, which breaks M9's least step of 0.04 um on both
sides. The trial therefore routes the pair at the least width. With
``SENSOR_TRIAL_SUPPLY_FACTOR=2`` it routes the pair at twice the width and draws the die's M9 pins
of the pair at that width too, so that the router has no narrowing to make before them. The table
gives the release 2.1 build (run 26) on the LEF of 2.1 and on that of release 1.1.

========================================  ================  ================  ================
Result                                    LEF of 2.1        LEF of 2.1,       LEF of
                                                            supply at 2 w     release 1.1
========================================  ================  ================  ================
nets joined by metal                      18 of 18          18 of 18          18 of 18
router violations                         0                 6 least-step, 2   205 (162 shorts,
                                                            on M8 and 4 on    cut spacing and
                                                            M9, where the     others)
                                                            pair meets the
                                                            die's pins
wires on M4 to M8 outside the window      none              none              none
wire on M1 to M3, M4 to M8, M9 (um)       2.1, 110.1,       1.4, 218.9,       1,462.1, 349.0,
                                          1,704.0           2,324.2           1,394.6
detailed routing                          2.1 s             16.4 s            48.6 s
verdict                                   PASS              FAIL              FAIL
========================================  ================  ================  ================

With the pins drawn at twice the width the faults stand beside the die's pins of the pair, two on
M8 on ``sensor_vdd`` and four on M9 on ``sensor_vss``, so the wider rule still does not route
clean, and the trial keeps the pair at the least width for its verdict. On the top of release 2.0
the figures were 0 violations on its LEF, 4 least-step faults on M8 at twice the width, and 224
on the LEF of release 1.1. In release 1.2.1 on its own stand-in, which filled the keep-out south
of the window only, they were 0 violations on the delivered LEF, 6 least-step faults at twice the
width with pins of the least width, and 118 on the LEF of release 1.1.

The LEF of release 1.1 is written again from the top of release 1.1 by the hand-off's abstracts and
the LEF writer without the window's settings, and it equals byte for byte the LEF that release 1.1
delivered. With the keep-out closed on M4 to M8 the router finds no way out of it and routes the
nets through the block's obstructions, so the check fails on the router's violations. The check
itself was seen to fail on a copy of the delivered trial with one M5 wire drawn through the keep-out
outside the window, which it reported as the only fault.

The trial first ran on the window of release 1.2 and left 3 M8 spacing violations at its east edge,
where the router had padded the landings of three stacks to 0.039 um from the block's obstruction,
1 nm short of the spacing. Widening the window by 0.24 um to the east moved the same fault to the
new edge, so the cause is the place of the edge against the router's stacking grid, and not the
window's size. The specification gives the rule that follows from it (section Sensor exit window),
and the window plan now drops every box that breaks it. The first box that keeps it, one step east,
is crossed by the same five nets, and the window ECO was run again there on the top of release
1.1 (release 1.2.1).

The trial covers the routing of the sensor's wires out through the window with the block's LEF,
as the machine's router takes it. It does not cover the DRC of a merged layout with a real sensor
(the trial's DRC is the router's own, against the LEF's obstructions, not the block's GDS), the
coupling of the sensor's wires into the block's wires beside the window and under the M9 wires,
the IR drop of the sensor's supply over its run on M9, or a sensor with more wires, other pin
places or wider supply wires on M3. The chip must run these itself.

Spare cells
-----------

From release 2.0 each level carries its own spare cells, placed and fixed in its layout: 50 in
each slice, 88 in the dispatch partition and 181 at the top, 89 of them in the AXI block's fence,
enough to make the change of release 1.1 again from spares alone. They are LVT gates and scan
flops in groups, each group with a tie-low whose net holds every input of the group low, and their
outputs are open. The specification gives the kinds, counts, places and rules (section Spare
cells). A fix inside a partition uses that partition's spares and changes its own layout, so the
partition's views must be written again and the top rerouted over it where its pins change.

A metal-only ECO picks the nearest spare of each needed kind by query, disconnects the inputs that
it needs from the group's tie net, connects them and the output to the changed nets, and routes
those nets again, as the window stage does for its nets. A spare flop is already on a clock of the
tree and out of the scan chains, so the ECO links it into the nearest chain of its clock. The
revision bits of the ID register are changed the same way, by moving a bit's net between the two
tie cells of its pair.

Release 2.0 tried this on its own routed top and slice, in changes that are not delivered
(specification, section Metal-only trials; ``runs/22_spare_trials.rst`` and run 24). On the top,
``STATUS`` bit 4 records every SLVERR response until ``STATUS`` is read, from one spare flop on
``axi_clk`` and six spare gates of the AXI fence, each the nearest free one of its kind, 3.6 to 14.8
um from the mean of the cells on its nets, and the metal revision of ``ID`` goes to 1 by moving bit
0's load to its tie-high. On the slice, one spare NOR2, 16.2 um from its logic, keeps the banks'
read registers from loading in a flush cycle. Both changed no cell and reached SIGNOFF PASS against
a copy of the RTL with the same change. Release 2.1 has a new top, so the top's trial runs at the
commit of release 2.0 only. The slice of release 2.1 is that of 2.0, and its trial runs on it with
the figures below.

=============================================  ========================  ========================
Figure                                         Top trial                 Slice trial
=============================================  ========================  ========================
spares used                                    7 and a revision tie      1
nets rerouted (plan, goal)                     25 (23, at most 35)       10 (5, at most 10)
wire length against the 2.0 level              +99.7 um                  +69.8 um
setup WNS, slow (2.0 level)                    +105.6 ps (+105.6)        +33.8 ps (+35.2)
hold WNS, fast (2.0 level)                     +4.1 ps (+3.9)            +4.2 ps (+4.2)
scan chains                                    chain 1 840 flops, 0 839  unchanged
=============================================  ========================  ========================

A used spare flop keeps the leaf of the tree that it had, so the tree and its skew stay as
signed off, and it joins the nearest chain of its clock, which grows by one flop. A fix that needs
a spare flop on another clock, or more spares of a kind than a fence holds near the logic, needs
new base layers.

The hand-off netlists and GDS hold the spares, their tie cells and tie nets under the names
``spare_*``. The database keeps them ``dont_touch``, but a netlist does not, so a chip flow that
reads the netlists must keep every ``spare_*`` cell and net, or it sweeps them as cells without
loads.

Revision field
--------------

Release 2.1 reads 0x49465540 in ``ID``: bits 7:4 give the base-layer release (4) and bits 3:0 the
metal revision (0). Release 2.0 read 0x49465520 (base-layer release 2), and releases 1.0 to 1.2.1
read 0x49465530, which is why the base-layer release skips 3 (interface specification, section
Registers). Each revision bit is driven by its own pair of a tie-high and a tie-low cell in the
AXI block's fence (``u_axi_regs.g_revision[N].u_revision``), of which only the tie-low drives the
bit's net at 2.0 and 2.1. Synthesis and the layout keep both cells of each pair, so the register read
does not fold the constant into its logic, and a later metal-only release raises the field by
moving each changed bit's net from one cell of its pair to the other, with no cell added, removed,
moved or resized. The chip's software can tell the parity log rule of release 1.1 and later from
that of release 1.0 by ``ID`` only from release 2.0 on. A chip flow that reads the netlists must
keep the pairs, which have an unloaded output each.

Clocks and ``axi_phase``
========================

The block takes one clock, ``clk``, at 850 MHz (1.176 ns) in ``func`` and 100 MHz in ``shift``.
``clk`` drives one tree in the top, which feeds the ``clk`` pin of every partition instance and
the top's own registers. Each partition has its own tree, and the top balances its branches
against the insertion delay that each partition's timing view reports.

The AXI4-Lite slave runs on ``axi_clk``, which a clock gate in the top (``u_axi_clock``) makes from
``clk`` by passing every second pulse, so the two clocks are synchronous. The chip does not see
``axi_clk``. Instead the block drives ``axi_phase``, which is high in every ``clk`` cycle that ends
with a rising edge of ``axi_clk``. The chip's AXI4-Lite master must run on ``clk`` with
``axi_phase`` as its enable, so that it launches and samples at the same edges as the slave. The
phase register is reset by ``rst_n``, so ``axi_phase`` is low and ``axi_clk`` stopped while
``rst_n`` is low, and no AXI transfer can complete then. The AXI slave is not reset by ``rst_n``
and its outputs hold their values. While ``s_axi_aresetn`` is low its ready and valid outputs are
low. A ready rises one ``axi_clk`` edge after the slave sees the valid, so a handshake takes two
``axi_clk`` edges.

Timing closes at the slow corner (SS, 0.63 V, 100 C) for setup and hold and at the fast corner
(FF, 0.77 V, 0 C) for hold, with 35 ps of setup and 8 ps of hold uncertainty and an on-chip
variation of 0.95 (early) and 1.05 (late) on cells and wires. Port budgets count from the clock
arrival at a named register near the mean (section Budget registers). In flat timing of the
release 2.1 build (run 26) the mean arrivals, counted from the ``clk`` port, are as follows. The
registers include the spare flops on the tree (13 at the top, 2 in each slice, 4 in the dispatch
partition).

==============================  ==========  ==================  ==================
Level                           Registers   Slow corner         Fast corner
==============================  ==========  ==================  ==================
top, its own registers          1,736       374.9 ps            236.3 ps
``u_dispatch``                  3,019       372.2 ps            232.3 ps
``u_slice0`` to ``u_slice3``    3,266 each  363.6 to 372.0 ps   232.2 to 239.4 ps
==============================  ==========  ==================  ==================

In release 2.0 (run 24) they were 333.0, 331.1 and 333.7 to 343.8 ps at the slow corner and 198.6,
201.0 and 207.4 to 219.6 ps at the fast corner, and in run 11 (releases 1.0 to 1.2.1) 366.4, 366.9
and 359.8 to 366.0 ps and 233.5, 235.0 and 232.1 to 238.0 ps. The partitions of release 2.1 are
those of 2.0, but the top's tree is new and reaches them about 40 ps later at the slow corner, so
the chip must balance its clock to the arrivals of the release that it takes.

The ``axi_clk`` registers hang on the same tree behind the gate. The chip should balance its own
clock to these arrivals, so that its registers and the block's see the same edge. The hand-off
Liberty gives the block's insertion delay on the ``clk`` pin as minimum and maximum clock-tree path
tables, and the hand-off SDC counts every budget from one named register near the mean arrival of
its clock (section Port budgets).

Resets and their order
======================

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI registers. Both are active low and
synchronous, ``rst_n`` to ``clk`` and ``s_axi_aresetn`` to ``axi_clk``, and the block does not
synchronize either of them. The interface specification (section Resets) states what each reset
does alone. While ``rst_n`` is low the block ignores ``redir_valid`` and the credits and holds
``miss_valid``, ``refill_ready`` and every ``disp_*_valid`` low. ``miss_valid`` and
``refill_ready`` are gated by ``rst_n`` directly, so they fall in the cycle in which ``rst_n``
falls, through a path from port to port that the budgets of both ports cover. The chip must keep
these rules, which are those of the interface specification (section Integration rules):

#. The L2 end of the miss and refill interface is reset with the core. When ``rst_n`` is asserted,
   the L2 drops every request taken from the block and returns no refill for any of them.
#. At power-on, ``s_axi_aresetn`` stays low until two rising edges of ``axi_clk`` after ``rst_n``
   rises. Counting from the first ``clk`` edge e that samples ``rst_n`` high, these are edges e+1
   and e+3, the ends of the first two cycles in which ``axi_phase`` is high. Because ``axi_clk``
   is stopped while ``rst_n`` is low, an AXI reset released first is never sampled, and the AXI
   registers then start unknown.
#. The AXI4-Lite master runs on ``clk`` with ``axi_phase`` as its enable (section Clocks and
   ``axi_phase``).
#. The core's issue queues reset with the core, and never return more credits than the block
   dispatched into them.

After every core reset the block invalidates its cache for 128 cycles and then waits for a
redirect. A redirect in that time is taken, and its first op follows the end of the walk.

Port budgets
============

Budgets count from the clock arrival at the block's registers: the hand-off SDC and flat timing
from the named register near the mean (section Budget registers), sign-off's own constraints from
the mean itself (section Clocks and ``axi_phase``). An input budget is the time that the chip takes before the port, and an output
budget the time that it takes after it. The block was timed with a ``BUFx4_ASAP7_75t_L`` driving
every input and 4 fF on every output.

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

The AXI ports get half of the 2.352 ns ``axi_clk`` period on each side. ``axi_phase`` is launched
by a ``clk`` register and sampled at the next ``axi_clk`` edge, one ``clk`` period later, so it
gets half of that period.

Budget registers
----------------

A budget counts from the clock arrival at one register that stands for the mean. The register of
each level, mode and clock is named once in ``constraints/budget_registers.txt``, which ``make
budget-registers`` writes, and flat timing and the hand-off SDC both read it from there. Release
2.1 picked the list again on its own layouts with their hand-off parasitics. In the top it is
``u_fetch_ctrl.flush_q$_SDFF_PP0_/CLK`` for ``clk`` and ``u_axi_regs.log_q[5]$_SDFF_PP0_/CLK`` for
``axi_clk``, in both modes. The slice counts from ``u_column1.g_row[6].row_op[89]$_DFF_P_/CLK`` and
the dispatch partition from ``u_window.g_column[6].g_entry[1].op[38]$_DFF_P_/CLK``, as in release
2.0. Each lies within 0.5 ps of its level's mean midway arrival at every corner: the top's ``clk``
register 0.0, 0.2 and 0.0 ps from the mean of the top's 1,649 registers on ``clk`` at the slow,
typical and fast corners. In release 2.0 the top counted from
``u_refill.input_data_q[204]$_DFF_P_/CLK`` and ``u_axi_regs.log_q[1]$_SDFF_PP0_/CLK``. Up to
release 1.2.1 the top counted from ``u_tag_array.tag_l_q[13]$_DFF_P_/CLK``
and ``u_axi_regs.aw_addr_q[6]$_DFFE_PP_/CLK``, the slice from
``u_column1.g_row[0].row_op[12]$_DFF_P_/CLK`` and the dispatch partition from
``u_window.g_column[7].g_entry[0].op[51]$_DFF_P_/CLK``. Flat timing and the hand-off stop when a
named pin is missing from the netlist or is not the clock pin of a register on its clock, and
``make budget-registers-bad`` sees both stop on such a list.

The top's ``clk`` register is one of the top's own registers, and not one picked from all the
registers that the top's tree drives, the partitions' included. The top's hand-off SDC and its
sign-off constraints see the partitions as blocks with timing views, so a register inside a
partition has no clock pin in the top's netlist for them to name. Flat timing sees every register,
and its mean at the slow and fast corners lies later than the top's own, because the slices'
registers see the edge later (table above). Against that flat mean the named ``clk`` register's
midway arrival lies 1.3 ps before it at the slow corner and 9.6 ps before it at the fast corner,
and flat timing reports that offset in every run. The ``axi_clk`` register lies 0.2 ps before the
mean of its clock at both corners.

The register is named because a register picked again on every extraction moves the budgets when
nothing near them has changed. Up to release 1.2 flat timing took, in each session, the register
nearest the mean midway arrival of the 17,688 clock pins at that corner, the SRAMs' 28 among them.
At the fast corner 14 registers lie within 4 fs of the mean, and their early arrivals differ by up
to 4 ps, because the slices' registers spread about 43 ps between early and late and the top's
about 35 ps. The window ECO of release 1.2 rerouted 7 signal nets and no clock net, but the
extracted capacitance of 12 clock nets changed by up to 0.07 fF, which moved 1,005 clock arrivals
by up to 37 fs and the mean by 0.6 fs. The pick at the fast corner went from a register of the top
to one of ``u_slice2`` whose early arrival is 3.7 ps earlier, and every input budget moved with it.

.. list-table:: Flat timing with the register picked in each session and with the named register
   :header-rows: 1
   :widths: 20 36 16 12 16

   * - Top
     - ``clk`` budgets count from
     - Early, late arrival at the fast corner
     - Hold of ``credit_br[0]``
     - Setup (slow) and hold (fast) WNS
   * - 1.1, picked
     - ``u_counters.redirects_q[8]$_SDFF_PP0_``
     - 196.3, 231.8 ps
     - +7.5 ps
     - +60.5, +6.5 ps
   * - 1.2, picked
     - ``u_slice2/u_column1.g_row[6].row_op[83]$_DFF_P_``
     - 192.6, 235.4 ps
     - +3.8 ps
     - +62.5, +3.8 ps
   * - 1.1, 1.2 and 1.2.1, named
     - ``u_tag_array.tag_l_q[13]$_DFF_P_``
     - 197.5, 232.9 ps
     - +8.7 ps
     - +71.3, +6.5 ps

With the named register the three tops give the same figures to 0.1 ps, and the worst hold path is
again inside the dispatch partition. The worst setup path runs from ``rst_n`` to ``refill_ready``
and counts from the register at both ends, so it gains the 8.8 ps by which the named register's
early and late arrivals at the slow corner lie closer together than those of the register picked
in release 1.2. The named register's midway arrival lies 1.2 ps after the mean at the fast corner
and 6.0 ps after it at the slow corner, where the slices' registers see the edge earlier than the
top's own, and flat timing reports that offset in every run. A new extraction moves a budget only
by the named register's own arrival. If a change of the top removes the register or moves it far
from the mean, ``make budget-registers`` picks again, and the chip must take the new hand-off SDC.

Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The cell rails on M1 and M2 rise
through straps on M5, M6 and M7 to a mesh of M8 and M9 straps over the whole die. The slices
present their straps on M5 (0.12 um wide at a 2.88 um pitch) and the dispatch partition on M5 and
M6 (0.12 and 0.288 um wide at a 5.76 um pitch), and the top reaches them with its own M5 to M7
straps at a 5.76 um pitch. The block's supply pins are its M9 straps, which run over the full
height of the die.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 14 10 21 21

   * - Layer
     - Direction
     - Width
     - Spacing, VDD to VSS
     - Pitch
     - VSS centres
     - VDD centres
   * - M8
     - east to west
     - 1.6 um
     - 1.0 um
     - 11.52 um
     - y = 2.0 + 11.52k um, 14 straps
     - y = 4.6 + 11.52k um, 14 straps
   * - M9
     - north to south
     - 1.6 um
     - 1.0 um
     - 23.04 um
     - x = 2.0 + 23.04k um, 15 straps
     - x = 4.6 + 23.04k um, 14 straps

The centres are measured from the block's origin with the block placed R0, and k counts from 0.
The chip's grid joins the block on M9 alone. Its M9 straps over the block must lie on these
centres, 1.6 um wide, at the block's pitch of 23.04 um or a multiple of it, and the block must be
placed so that its straps continue the chip's straps of the same net. M8 over the block belongs
to the block, and the chip's M8 straps stop at its edge.

Static IR drop must stay under 2% of the supply on each rail. The budget is split as 0.7% inside
each partition and 1.2% in the top, measured from the M9 straps, which is 4.9 mV and 8.4 mV at
0.7 V. The chip's own drop down to the M9 straps is outside this budget. The 28 SRAM macros are
taken at 46.4 mW at 850 MHz, of which each slice draws 10.4 mW and the tags 4.8 mW. These figures
rest on abstract macro models, so every IR figure that uses them is an estimate.

IR figures: see README.

Scan
====

The block has full scan in 12 chains, shifted at 100 MHz. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and all 24 scan pins are on the north edge. The chain lengths below are those of
the latest scan shift, and the run-11 final DEFs hold the same chains.

=========  ==============  ===============  ===========
Chains     Level           Flops            Inverting
=========  ==============  ===============  ===========
0 and 1    top             838 and 838      no
2 and 3    ``u_slice0``    1,632 and 1,632  no
4 and 5    ``u_slice1``    1,632 and 1,632  no
6 and 7    ``u_slice2``    1,632 and 1,632  no
8 and 9    ``u_slice3``    1,632 and 1,632  no
10         ``u_dispatch``  1,507            yes
11         ``u_dispatch``  1,508            no
=========  ==============  ===============  ===========

A pattern therefore takes 1,632 shift cycles to load. Chain 10 has an odd number of inversions,
so ``scan_out[10]`` returns the complement of what entered ``scan_in[10]``.

In ``shift`` the tester holds ``scan_en`` and ``test_mode`` high and runs ``clk`` at 10 ns.
``scan_en`` selects the scan input of every scan flop and opens every clock gate of the core
domain through its test enable. ``test_mode`` opens the AXI clock gate, so ``axi_clk`` equals
``clk`` and all 12 chains shift on one clock. In ``func`` both pins are held low. The scan ports
have 3,000 ps on each side of the block in ``shift`` and 588 ps in ``func``, and ``rst_n``,
``scan_en`` and ``test_mode`` have 300 ps as inputs in both modes. Flat timing of run 11 in
``shift`` has a worst setup slack of 6,514.6 ps at the slow corner and a worst hold slack of
4.1 ps at the fast corner.

Bus plan
========

Nine buses cross the top. Each runs from the register of one pipeline stage, or from a port, to
the registers of the next stage with repeaters alone in between. None passes through a partition,
no repeater stands in the sensor keep-out, and no bus wire runs below M4 there. ``make bus-plan``
holds the layout to the plan, and the routed top of run 11 matches it. On the top of release 1.2 no
bus wire lies in the sensor's exit window, and the one bus net that the window's ECO routed again,
a redirect net beside the window, adds 0.33 um on M4 to M6 (bus plan, section Sensor exit window).
The bus plan (sections Buses and Layers and repeaters) gives every bus with its registers, layers and repeaters. Four of the buses reach the
block's ports, so that the chip's wires continue them.

=================  =====  =====  ============================================  =========  ===============
Bus                Bits   Edge   End inside the block                          Repeaters  Longest segment
=================  =====  =====  ============================================  =========  ===============
redirect           65     west   fetch address, flush and fetch state          172        64.4 um
                                 registers at the spine end of the west band
AXI requests       72     east   AXI register block in the east band           46         24.2 um
AXI responses      42     east   AXI register block and the phase register     197        27.6 um
                                 behind ``axi_phase``
dispatch slots     1,110  south  dispatch output registers, through the port   2,220      7.4 um
                                 buffers in the strip below the partition
=================  =====  =====  ============================================  =========  ===============

Partition budgets from flat timing
==================================

``make flat-timing`` times the assembled block flat, with the top's netlist and every partition's
final netlist under its instances, each copy with its partition's parasitics, in one session for
each corner and mode. The figures in this section were read from ``build/flat`` on the run-11
layouts, where every level carries sign-off's extraction of its final layout at each corner.
Setup and hold are positive at both corners and in both modes.

=======  =====  =========  =========  ========  ========
Corner   Mode   Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  =====  =========  =========  ========  ========
slow     func   60.5 ps    0          23.6 ps   0
slow     shift  6514.6 ps  0          23.6 ps   0
fast     func   144.0 ps   0          4.1 ps    0
fast     shift  6715.0 ps  0          4.1 ps    0
=======  =====  =========  =========  ========  ========

The run reads every net's parasitics except those of 699 drivers that have no wire. 656 of them
are carry outputs (``CON``) of full adders that nothing loads, 216 in the top and 110 in each
slice, and 43 are top inputs that nothing reads (the two low bits of ``redir_addr`` and the AXI
inputs listed in the interface specification).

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
     - top 560 with the wire, slice 616
     - 74.0
     - 329.6
     - 529.9, estimate
     - 242.5, estimate
   * - hit-way broadcast
     - top 810 with the wire, slice 366
     - 417.3
     - 293.7
     - 299.9
     - 165.1
   * - refill bus
     - top 500 with the wire, slice 676
     - 79.6
     - 334.7
     - 460.0, estimate
     - 301.7, estimate
   * - column bus
     - slice 420, wire 260, dispatch 496
     - 226.0
     - 120.3
     - 367.4
     - 462.3
   * - ``col_pop``
     - dispatch 766, wire 100, slice 310
     - 622.7
     - 100.4
     - 207.3
     - 245.6
   * - ``perr`` to ``grp_drop``
     - slice 150, top 540, slice 486
     - 75.5
     - 380.1
     - 429.1
     - 291.3
   * - ``buf_free``
     - slice 200, top 976 with the wire
     - 99.1
     - 156.9
     - 569.2
     - 350.8
   * - ``flush``
     - top 510 with the wire to a slice and 400 to dispatch, receivers 666 (slice) and
       776 (dispatch)
     - 60.9
     - 205.0
     - 587.3
     - 322.8
   * - ``disp_count``
     - dispatch 200, top 976 with the wire
     - 81.1
     - 304.1
     - 109.4
     - 681.4

The worst fetch address path runs from the fetch address register in the west band across the
keep-out to an SRAM address pin of ``u_slice3`` in the south-east corner. The worst refill bus path
also ends at an SRAM address pin. The SRAMs' timing views are typical only, so the receiver shares
and slacks of these two paths are estimates. The worst ``flush`` path ends in the dispatch
partition.

The first split of the period came from the floorplan (specification, section Partition budgets).
In run 10, flat timing of the routed top with the partitions built to that split showed six
shares too small. The top took 767 ps of the hit-way broadcast against 640, 402 ps of ``flush``
against 400, 498 ps between ``perr`` and ``grp_drop`` against 450, up to 688 ps for ``rst_n`` into
a slice against 550, and 644 and 607 ps for the south port against 590. The slice also had too
little of ``col_pop`` (150 ps, one setup miss of 1.3 ps in its sign-off run), while that path's
wire took 44 ps of the 260 given to it. The constraints gave each of these the share taken in
flat timing plus about 40 ps and took that time from the other side of the same path. The top's
shares of the fetch address and the refill bus, which it did not need, came down to its flat
figures plus about 40 ps (430 and 440 ps). Two partitions on one path keep one split, so that
their two budgets never give away the same time twice.

Run 11 moved three of the slice's inputs again. The fetch address control now stands in a region
at the spine end of the west band, so the fetch address register drives the eastern slices across
the keep-out over 110 to 180 um. Flat timing of the first top built so read 436 ps for the fetch
address and 459 ps for the refill bus, and the budgets went from 430 to 480 ps and from 440 to
500 ps. The partitions' timing views then took the parasitics of their own wires, which raised the
slice's clock latency in its view from 132 to 178 ps, and the top was rebuilt against them. Flat
timing of that top read 506 ps for the fetch address and 460 ps for ``flush``, so the fetch
address went to 560 ps and ``flush`` into the slice from 450 to 510 ps. The slice's own shares of
these paths shrank to 616, 676 and 666 ps. The slice and the top were then built again to these
budgets, and in the final run-11 top the slice's ``flush`` input arrives at 394 ps, well inside
its new budget.

Each partition's port budget is checked against the run by pin. For an input the flat figure is
its latest arrival, and for an output it is the time from the pin to the capture that its latest
required time leaves, both from the mean clock arrival at that partition's registers and worst
over the four slices. Figures are in ps, from run 11.

================  ==================================  ======  ======  ======  ======
Partition         Ports                               First   Now     Flat    Margin
================  ==================================  ======  ======  ======  ======
``ifu_slice``     ``fa_*`` in                         450     560     496     64
``ifu_slice``     ``hit_*`` in                        640     810     725     85
``ifu_slice``     ``rf_*`` in                         500     500     443     57
``ifu_slice``     ``col_valid``, ``col_op`` out       756     756     457     299
``ifu_slice``     ``col_pop`` in                      1026    866     726     140
``ifu_slice``     ``perr`` out                        996     1026    774     252
``ifu_slice``     ``grp_drop`` in                     630     690     460     230
``ifu_slice``     ``buf_free`` out                    976     976     698     278
``ifu_slice``     ``flush`` in                        400     510     394     116
``ifu_slice``     ``rst_n``, ``scan_en``,             550     730     645     85
                  ``test_mode`` in
``ifu_dispatch``  ``col_valid``, ``col_op`` in        680     680     363     317
``ifu_dispatch``  ``col_pop`` out                     410     410     277     133
``ifu_dispatch``  ``flush``, ``flush_offset`` in      400     400     271     129
``ifu_dispatch``  ``disp_*`` out                      590     690     639     51
``ifu_dispatch``  ``credit_*`` in                     590     650     582     68
``ifu_dispatch``  ``disp_count`` out                  976     976     381     595
``ifu_dispatch``  ``rst_n``, ``scan_en``,             550     590     580     10
                  ``test_mode`` in
================  ==================================  ======  ======  ======  ======

Every flat figure lies inside its budget. The smallest margin is that of the dispatch partition's
reset and test inputs, 10 ps, followed by the dispatch partition's south port (51 ps) and the
slice's refill bus (57 ps). ``make flat-timing`` also writes
``build/flat/budgets.txt``, which proposes for each port its flat figure plus 40 ps. Those
proposals are per port and would hand the same time to both ends of a partition-to-partition path,
so the constraints take them as a guide only. The one proposal to raise a budget, the dispatch
partition's reset and test inputs from 590 to 630 ps, is not taken up in run 11.

Views and how to build them
===========================

The chip places the block 96 times, so it takes the top as a hard macro with every view, and the
two partitions' views for the flat assembly of the block. ``make handoff`` builds all of them from
the final databases and writes them to ``build/handoff/``, one folder a level, with a manifest.
None of it is committed. Each file is named after its level (``ifu_slice``, ``ifu_dispatch``,
``ifu_top``).

From release 1.1 the delivered top is the ECO'd top, ``build/eco/ifu_top``, which ``make signoff``
builds from the released top's routed database (``runs/15_eco_parity_log.rst``). Its
``PARITY_LOG`` keeps the first error, with overflow in bit 15 and a clear by any write (interface
specification, section Registers). The slices and the dispatch partition are the released ones,
byte for byte. The ECO'd top has the released outline, pins and pin order, and every released cell
stands where it stood, so a chip that placed the top of release 1.0.1 takes the new views without
a change to its floorplan. The top's netlist, GDS, SPEF and timing views change, and its LEF keeps
the outline and the pins.

From release 1.2 the delivered top is the top of release 1.1 with the sensor's exit window,
``build/window/ifu_top``, which a metal-only ECO makes from the routed database of release 1.1
(``runs/17_sensor_window.rst``). Its cells, their places, its netlist, pins and supply straps are
those of release 1.1. Only the wires of seven nets differ, and the LEF opens the window (section
Sensor exit window).

From release 2.0 the delivered top is again the one that ``make signoff`` lays out from the
source, ``build/ifu_top``. The source holds the first-error ``PARITY_LOG`` of release 1.1 and the
metal revision of ``ID`` (interface specification, section Registers), and every level is laid
out anew, with its spare cells (section Spare cells) and with the sensor's exit window in the
top's floorplan (section Sensor exit window). The outlines, the pin edges and regions, the supply
grid and the keep-out are those of release 1.2.1, and the partitions' pins are unchanged. The
top's pins keep their edges and regions but stand at new places within them (``clk``, for
example, is on M5 at x 199.55 um, in place of x 202.52 um), and the window has moved, so the chip
must take every view of release 2.0 anew and route to the new pin places. Release 2.1 lays out the
top anew again, with the five mends of its source (README, section Release 2.1), and keeps the
partitions of 2.0 byte for byte. Its top pins stand at new places within the same regions again
(``clk`` on M5 at x 199.74 um), and the window has moved, so the chip must take the top's views of
release 2.1 anew, while the partitions' views are those of 2.0.

=================  ==========================================  ======================================  ===============
Release            Top delivered                               ``PARITY_LOG``                          Exit window
=================  ==========================================  ======================================  ===============
1.0, 1.0.1         ``build/ifu_top`` (run 11's layout)         last error, read-only                   none
1.1                ``build/eco/ifu_top`` (the ECO'd top)       first error, overflow, write clears     none
1.2, 1.2.1         ``build/window/ifu_top`` (1.1 and window)   first error, overflow, write clears     M4 to M8
2.0                ``build/ifu_top`` (laid out anew)           first error, overflow, write clears     M4 to M8
2.1                ``build/ifu_top`` (laid out anew)           first error, overflow, write clears     M4 to M8
=================  ==========================================  ======================================  ===============

``make handoff`` takes the top of release 2.1 and holds its views to that top's whole sign-off run
(``build/signoff_full/ifu_top``). The tops of releases 1.0 to 1.2.1 are built by ``make signoff``
at their own commits, and that of release 2.0 likewise (README, section Building and testing).

=========  ===========================  =================  ===================================================
View       File                         Corner or mode     Made from, and how
=========  ===========================  =================  ===================================================
GDS        ``LEVEL.gds``                                   The final DEF over the kit's cell layouts, merged in
                                                           KLayout. The top's holds the partitions' hand-off
                                                           GDS.
LEF        ``LEVEL.lef``                                   The router's abstract of the final database, opened
                                                           along the pin edges (see LEF below).
Liberty    ``LEVEL.slow.lib``,          slow, typical,     The final database with the hand-off SPEF, in
           ``LEVEL.typical.lib``,       fast; ``func``     functional mode, one session a corner.
           ``LEVEL.fast.lib``
Liberty    ``LEVEL.shift.slow.lib``,    slow, fast;        The same in shift mode, with ``scan_en`` and
           ``LEVEL.shift.fast.lib``     ``shift``          ``test_mode`` free (see Liberty below).
Netlist    ``LEVEL.v``                                     The final database, without tap and fill cells. The
                                                           top's is hierarchical, with the partitions and the
                                                           tag SRAMs as cells.
SPEF       ``LEVEL.slow.spef``,         slow, typical,     One extraction of the final database with the
           ``LEVEL.typical.spef``,      fast               kit's rules (``rcx_patterns.rules``), copied for
           ``LEVEL.fast.spef``                             each corner.
SDC        ``LEVEL.func.sdc``,          ``func``,          The project's constraints of that mode, written
           ``LEVEL.shift.sdc``          ``shift``          out as plain SDC.
Manifest   ``manifest.json``                               Every view with its source and commits (see
                                                           Manifest below).
=========  ===========================  =================  ===================================================

The corners are those of the kit's cell libraries.

=========  ===================  ===========  ============
Corner     Libraries            Supply       Temperature
=========  ===================  ===========  ============
slow       ``*_SS_*`` (LVT,     0.63 V       100 C
           SLVT)
typical    ``*_TT_*``           0.70 V       25 C
fast       ``*_FF_*``           0.77 V       0 C
=========  ===================  ===========  ============

The SRAMs (``fakeram*``) have a typical view only, which every corner uses, and the constraints
give them twice the derate of the cells. The kit's extraction rules hold one corner, so the three
SPEF files of a level hold the same parasitics and the corners differ by the cells' Liberty alone.
Wire resistance and capacitance do not follow the corner.

GDS
---

The GDS is written without time stamps, so the same layout always gives the same file. Each
level's hand-off GDS is the file that its whole sign-off run read, byte for byte, and the top's
holds the partitions' hand-off GDS, which the top's run read too (section Checks).

The SRAMs are empty cells in every level's GDS, because the kit has no layout for them. Each is a
cell of the SRAM's name with no shapes, placed where the DEF places the macro. The outlines are
those of the SRAM LEF files that the block was built with.

======================  ===================  ================  ======================
Cell                    Outline (um)         Placed in         Instances in the top
======================  ===================  ================  ======================
``fakeram7_128x64``     16.720 x 21.600      ``ifu_top``       4 (tags)
``fakeram_256x64``      16.720 x 42.000      ``ifu_slice``     16 (4 a slice)
``fakeram7_256x32``     8.360 x 42.000       ``ifu_slice``     8 (2 a slice)
======================  ===================  ================  ======================

The chip must put in its own SRAM layouts under these cell names before its DRC, LVS and
tape-out, replacing the empty cells rather than adding renamed copies. Each layout must have the
outline of its LEF macro with the origin at the lower-left corner, and its signal and supply pins
(``VDD``, ``VSS``) on M4 at the places and sizes of the LEF pins. Its metal must stay on M1 to M4
inside the outline, because the LEF blocks only those layers and the block's wires may cross the
SRAMs on M5 and above. The SRAM must also meet the timing of the typical Liberty view that the
block was timed with (section Views and how to build them). An SRAM that differs from its LEF or
Liberty in any of these needs the block to be built again.

LEF
---

The abstract blocks every layer that the level uses over the whole die. Along each edge that has
pins on a layer, a band of 1.0 um is opened to the real metal of that layer, so that the level
above can reach the pins, and the band's vias are shown on their cut layers. The top's signals run
on M1 to M7, so its band shows V1 to V7. The supply pins are those of the final DEF. For the top
these are the VDD and VSS straps on M9 over the full height (section Power), and the ends of the
lower straps at the die's edges. The top's M9 holds nothing but those straps, so M9 is taken out
of the obstructions, and the chip's grid joins the straps there and may route beside them. M8
stays blocked. In the top's LEF the sensor keep-out is cut out of the M1 to M3 obstructions and
out of the overlap outline (section Sensor keep-out). From release 1.2 the sensor's exit window is
cut out of the obstructions on M4 to M8 and on V3 to V8 as well, and M4 to M8 stay blocked over the
rest of the keep-out (section Sensor exit window). The window's box and layers are read from the
ECO's settings. The LEF is written only if the final DEF blocks exactly that box on M4 to M8 and
V4 to V7 and the block's exact abstract shows no metal in it on the opened metal layers. The exact
abstract holds no cut layers, so a cut counts as clear when a metal layer beside it is clear.

Liberty
-------

Each corner is written in a session with only that corner's libraries loaded, since with several
loaded a view takes the slow clock-to-output into the fast one. The session reads the hand-off
SPEF and the mode's SDC without ``set_driving_cell``, because a driver on ``clk`` would be counted
into every arc. The functional views are made at the slow, typical and fast corners and the
shift-mode views (``LEVEL.shift.slow.lib``, ``LEVEL.shift.fast.lib``) at the slow and fast corners,
which chip scan timing uses.

The shift SDC holds ``scan_en`` and ``test_mode`` high by case analysis, which would leave them
without arcs. The shift views are written with both free, so that they give the setup and hold of
``scan_en`` at every scan flop and clock gate and of ``test_mode`` at the clock gates' test enables.
Everything else in them is as in shift mode. ``axi_clk`` passes every ``clk`` pulse, and the scan
ports have their arcs, which the functional views lack because ``scan_en`` is held low there.

The top reads the partitions as their hand-off Liberty of the same corner and mode. A flat session,
with both partitions' netlists and each copy with its SPEF, would also write a view and would be
exact inside the partitions. The view takes the partitions' views instead, because the top's database
holds the partitions as blocks, as its layout and sign-off runs did, and because the check against
flat timing then tests the partitions' views as well, which the flat assembly uses.

The view's delay arcs leave the block's on-chip variation to the user, as a cell's arcs do. The
chip must apply a derate of 0.95 (early) and 1.05 (late) to the macro's cell delays, or its own
where larger. The setup and hold tables already hold the block's derates.

An output's delay table is indexed by the total capacitance on its net. The view gives the block's
own wire from the last buffer to the pin as the pin's capacitance (4.29 fF on ``s_axi_rvalid``, for
example), and a timer adds it to the chip's load, as it does for any cell.

The AXI4-Lite ports
~~~~~~~~~~~~~~~~~~~

``axi_clk`` is made inside the block, so the view has no pin for it. Every arc of an AXI port is
related to the rising edge at ``clk``, like every other arc, and counts the clock gate and the
``axi_clk`` tree inside the block. An input's setup arc is the data delay from the pin to the
register on ``axi_clk``, plus its setup time, less that register's clock arrival from the edge at
``clk``. An output's arc is the delay from the edge at ``clk`` through the gate, the tree and the
register to the pin. At the slow corner ``s_axi_arvalid`` must arrive 10.7 ps before the capturing
edge at ``clk`` (rise) and stay 231.3 ps after it, and ``s_axi_rvalid`` is valid 543.5 ps after
its launching edge into 4 fF, with the late derate.

The view cannot say which edges of ``clk`` are ``axi_clk`` edges. These are the edges at which
``axi_phase`` was high in the cycle before (section Clocks and ``axi_phase``). The chip's AXI4-Lite
master runs on ``clk`` with ``axi_phase`` as its enable, so a transfer launched at one ``axi_clk``
edge is captured at the next, two ``clk`` periods (2.352 ns) later. The chip should time the AXI
ports against ``clk`` with a multicycle of 2 for setup and 1 for hold between its master's
registers and the block, in both directions. That relation is the one the block was built to
(1,180 ps each way of the 2,352 ps). Timed as single ``clk`` cycles instead, the paths get half the
time they have, which is safe but may not close.

SDC
---

The project's constraints source a clock-arrival script from the sign-off installation and build
the budgets with Tcl procedures. The generator runs them with every constraint command recorded and
writes plain SDC with units, clocks, the generated ``axi_clk``, case analysis, uncertainty,
derates, drivers, loads and every port budget as a number. The budgets count from the clock
arrival at one register, named with ``-reference_pin``. For each clock it is the register that
the budget register list names (section Port budgets), which a session of the final layout with
its hand-off SPEF finds there before the file is written. The clocks are propagated. Nothing in
the file is sourced, and the file names no tool.

Manifest
--------

``manifest.json`` lists each view with its file, size, SHA-256, corner or mode, the database and
stage that it comes from (a copy of the level's ``final.odb``, the ``12_final`` stage), the scripts
that made it and a note. For each level it gives the commits whose files, with the build's own
files, give every stage key from synthesis to ``12_final`` again, and the commit of the hand-off
scripts with any of them changed since. ``make handoff`` fails, after writing the manifest, if a
level was built from files that no commit holds, if the flow has replaced a database since the
copy was taken, or if the top's layout read partition views whose pins differ from the hand-off
LEF.

The manifest also records each level's whole sign-off run (``build/signoff_full/LEVEL``) with the
report's SHA-256, the sign-off version, the verdict and whether every check ran. It gives the
SHA-256 of the synthesized netlist, the final DEF and the GDS that the run read, under sign-off's
own names (``build/LEVEL/final.def``, for example), and for the top also the partitions' GDS and
reports that its run read. Beside each hand-off GDS it puts the signed-off GDS's hash. Beside each
netlist it puts the hash of the signed-off DEF, of the hand-off database's DEF and of sign-off's
own netlist of that DEF. A view that does not match is listed under ``not_signed_off`` and printed.
``make handoff`` does not fail on it, because ``make handoff-checks`` does.

Checks
------

``make handoff-checks`` holds the top's Liberty to flat timing and each level's LEF to its final
DEF, and reads each hand-off SDC alone with its level's final layout and hand-off SPEF at the slow
corner, where a name that matches nothing stops the check. ``make handoff-checks-bad`` runs the
Liberty and LEF checks on faulty copies of the top's slow Liberty and LEF, where each must fail on
the faults put in: a pin moved, a pin put on another layer, the setup of ``redir_valid`` raised, the
keep-out left closed, the opening widened by 0.1 um and opened on M4, a wire of the block drawn
into the keep-out of the exact abstract, which the LEF writer must refuse, the exit window left
closed as the rule of release 1.1 writes it, and a wire drawn into the window of the exact
abstract, which the writer must refuse as well.

The Liberty check times a few of the top's ports flat, from the hand-off netlists and SPEF, with a
clock and data slew of 20 ps and a load of 4 fF. In functional mode, at all three corners, these are
``redir_valid``, ``refill_valid``, ``credit_int[0]``, ``rst_n`` and ``s_axi_arvalid`` in and
``miss_valid``, ``disp_int_valid[0]``, ``axi_phase`` and ``s_axi_rvalid`` out. In shift mode, at the
slow and fast corners, they are ``scan_in[0]``, ``scan_in[2]``, ``scan_en`` and ``test_mode`` in and
``scan_out[0]`` and ``scan_out[10]`` out, with ``scan_en`` and ``test_mode`` freed as in the views.
Every port is timed against ``clk``, the view's clock pin. For an input the check takes the setup
and hold requirement at the port, that is the data delay from the port to the capturing register
plus its setup time (less its hold time), less the register's clock arrival from its own edge, and
the bound over the worst path of each clock's path group. For an output it takes the latest and
earliest arrival. Each edge is compared on its own with the view's tables at the same slews, an
output's at the load plus its pin capacitance, and the delays with the derates above. The tolerance
is 3 ps plus 1% of the figure, because the view stands for the partitions by their own views, whose
pin capacitances and tables replace the wires and cells that flat timing sees, and because its
tables are interpolated in load.

The LEF check compares the outline, the pin names, directions and uses, and every pin shape of the
final DEF, placed by its location and orientation, in whole nanometres. Metal that the band adds
to a pin must join the pin's own shapes and lie in the band. For the top it also takes the sensor
keep-out from the floorplan settings and checks that the final DEF blocks exactly that box on M1 to
M3, that no LEF shape on M1 to M3, V1 or V2 lies inside it while those layers still cover the rest
of the die, that M4 to M8 cover it, and that the overlap outline is the die without it. From
release 1.2 it reads the window's box from the ECO's settings, checks that the final DEF blocks
exactly that box on M4 to M8 and V4 to V7 inside the keep-out, that no LEF shape on M4 to M8 or V3
to V8 lies inside it, and that M4 to M8 still cover the rest of the keep-out. Without the settings
the check fails on the DEF of release 1.2, whose blockages then match no opening.

The sign-off check holds each level's hand-off GDS and netlist to the level's whole sign-off run.
It reads ``report.json`` of the run and fails when the report is missing, says other than PASS,
lists checks that were not run, or lacks the file among the inputs that the run read. The GDS must
have the SHA-256 that the run read. For the top, the partitions' GDS that its run read must be the
hand-off GDS, and the partitions' reports that it read must be the ones checked here. The check
writes one PASS or FAIL line a level and view, with both hashes, to
``build/handoff_check/signed.txt``.

Sign-off reads no routed netlist. It reads the synthesized netlist and the final DEF, and writes
its own netlist of that DEF in the run's ``layout`` folder. The hand-off holds the netlist that the router
writes from the hand-off copy of the final database, in the same session as the LEF and SPEF, so
that the three agree in every name. The check ties that netlist to the run in two steps. The
database's DEF must be byte for byte the DEF that the run read. The netlist must then equal
sign-off's netlist of that DEF in every module, port, wire, assignment, instance, master and pin
connection. They are compared as sets, because the two writers order the wires and the pins of a
bus differently. Every DEF component that the netlist lacks must be a tap or fill cell of the
floorplan settings, and no tap or fill cell may remain. The two netlists are never equal byte for
byte, so their hashes differ, and the check prints both.

``make handoff-checks-bad`` also runs ``make handoff-signed-bad``. It makes a copy of the hand-off
folder with one bit of the slice's GDS flipped and one inverter of the top's netlist changed from
``INVx1_ASAP7_75t_L`` to ``INVx2_ASAP7_75t_L``. The check must fail on exactly three lines, the
slice's GDS, the same GDS as read by the top's run, and the top's netlist.

The checks were run on the views of release 1.0.1 (run 14), built by ``make handoff`` in a clean
build whose layouts equal run 11's. The manifest found every stage key of the three levels given by
committed files and the top's partition views equal to the hand-off LEF. All six SDC files read
cleanly. The LEF check passed all three levels, the top with 1,637 pins and 2,266 shapes and its
keep-out open on M1 to M3. The Liberty check passed every figure, 36 at each corner in functional
mode and 24 at each corner in shift mode. The largest differences from flat timing were as follows.

=====================================  ========  ========  ========
Ports, functional mode                 slow      typical   fast
=====================================  ========  ========  ========
``redir_valid``, ``refill_valid``      0.9 ps    0.9 ps    1.0 ps
``credit_int``, ``rst_n``              1.8 ps    1.7 ps    1.4 ps
``s_axi_arvalid``                      0.8 ps    0.7 ps    1.1 ps
``miss_valid``, ``disp_int_valid``     2.3 ps    2.1 ps    1.6 ps
``axi_phase``, ``s_axi_rvalid``        0.6 ps    0.3 ps    0.3 ps
=====================================  ========  ========  ========

=====================================  ========  ========
Ports, shift mode                      slow      fast
=====================================  ========  ========
``scan_in[0]``, ``scan_in[2]``         0.5 ps    0.4 ps
``scan_en``, ``test_mode``             0.7 ps    0.6 ps
``scan_out[0]``, ``scan_out[10]``      2.3 ps    1.7 ps
=====================================  ========  ========

The sign-off check passed all 13 lines. Every GDS and every hand-off database's DEF had the hash
that its run read, and each netlist equalled sign-off's.

================  =========  =======  =====  =======
Level             Instances  Masters  Taps   Fill
================  =========  =======  =====  =======
``ifu_slice``     10,162     116      1,316  45,615
``ifu_dispatch``  15,753     90       668    82,056
``ifu_top``       16,116     116      3,425  474,678
================  =========  =======  =====  =======

On the faulty copies the LEF check reported ``redir_valid`` moved by 0.096 um, ``miss_valid`` put
on M3, the keep-out closed on M1 to M3 with no overlap outline, and the opening widened on M1 to M3
and opened on M4. The LEF writer refused the exact abstract with a wire in the keep-out. The
Liberty check reported the setup of ``redir_valid`` raised by 10 ps, and the sign-off check failed
on the three lines expected and named the changed inverter (``_07817_``). The sign-off check was
also seen to fail on a report that said FAIL, on a missing report, on a report with a check not run
or without the final DEF among its inputs, on a DEF that differed by one line and on one pin moved
to another net.

In release 1.0 the Liberty check had failed the AXI ports by up to 367 ps. The view was right, and
the check's flat run had launched the AXI inputs at ``axi_clk``'s arrival at its clock gate and
read the outputs without their pin capacitance (run 13).

What was run and what was not
=============================

The table gives the state of each check in the release 1.0.1 build (run 14), whose layouts equal
those of run 11 byte for byte. The release 1.1 build (run 16) ran every check of the table again,
with the same states, on the partitions of run 11 and on the ECO'd top, whose views ``make
handoff-checks`` held to the ECO'd top's whole run (13 of 13 lines of the sign-off check, and every
Liberty figure within 3 ps and 1% of flat timing). The release 1.2 build (run 18) ran them again on
the partitions of run 11 and on the top with the sensor's exit window, with the same states, the
window's floorplan and LEF checks among them. Flat timing met there with setup +62.5 ps and hold
+3.8 ps. With the budget registers named (section Port budgets) it reads +71.3 ps and +6.5 ps on
the tops of releases 1.1 and 1.2 alike. The release 1.2.1 build (run 20) ran every check of the
table again on the partitions of run 11 and on the top with the window at its new place, the
release runs of all three levels and the sensor trial among them, with the same states, and flat
timing read +71.3 ps and +6.5 ps there. The release 2.0 build (run 24) ran every check of the table
on the new layouts of all three levels, with the spare check of every level and its bad case, the
sensor trial on the LEF of 2.0 and on that of release 1.1, and the metal-only trials on the top and
the slice, with the same states. Flat timing read setup +83.3 ps and hold +3.4 ps there. The
release 2.1 build (run 26) ran every check of the table again on the partitions of 2.0 and the new
top, with the five bench checks of the mends' patches, the sensor trial on the LEF of 2.1 and on
that of release 1.1, and the slice's metal-only trial, with the same states. Flat timing read setup
+74.4 ps and hold +4.2 ps there.

====================================================  ==========================================================
Check                                                 State in release 1.0.1
====================================================  ==========================================================
whole sign-off run of every level                     SIGNOFF PASS at every level, the top's run taking in the
                                                      partitions' runs
``signoff run --release`` of every level              SIGNOFF PASS at every level
flat timing of the assembled block                    every slack positive and every partition port inside its
                                                      budget (section Partition budgets from flat timing)
floorplan, keep-out, pin sides, scan chains, Vt       run on the final DEFs, every check passed
bus plan                                              run on the routed top, the layout matches the plan
scan shift simulation                                 all 12 chains on the routed netlists
four-state reset simulation                           every control output known after reset
hand-off views and their checks                       every view built, ``make handoff-checks`` and ``make
                                                      handoff-checks-bad`` passed (section Checks)
DRC                                                   sign-off's deck reads a random sample of 10 um windows of
                                                      each die, and no run read a whole die
LVS                                                   the GDS's metal and vias traced to the cells' pins, with
                                                      no device extraction, since the kit has no LVS deck
the views in another tool or in the chip's flow       not run
DRC or LVS of the hand-off GDS with SRAM layouts      not run, since the kit has no SRAM layouts
the sensor placed and wired in the keep-out           ``make sensor-trial`` on the hand-off LEF from release
                                                      1.2.1 (section Sensor trial); a small placement test
                                                      outside the project for the overlap outline
====================================================  ==========================================================

Several figures rest on estimates or carry known misses.

* The SRAMs have typical timing and power views only. The slacks of paths into or out of SRAM pins
  are estimates, among them the fetch address and refill bus shares and slacks above. No worst
  setup or hold path of a whole sign-off run touches an SRAM. The 46.4 mW of the macros and every
  IR figure that uses it are estimates.
* The hand-off SPEF of a level comes from one extraction rule file, so its three corners differ by
  the cells only. Wire resistance and capacitance are those of the one corner that the rules hold.
* The Liberty views relate every arc to ``clk``, so the chip must set the two-cycle relation of the
  AXI ports itself (section Liberty).
* The budget registers were picked in the hand-off's session, which sees the top's own registers
  only. Flat timing's mean takes in the partitions' registers too, so there the named ``clk``
  register of release 2.1 lies 10.1 ps after the mean at the slow corner and 4.0 ps after it at
  the fast corner (release 2.0: 1.3 and 9.6 ps before it). Sign-off's constraints still count from the mean arrival of each extraction,
  since sign-off's sdc check holds every port to its budget against that mean, so its port figures
  can move by a few picoseconds between layouts that differ by nothing near the ports.
* The sensor's exit window was tried by routing a stand-in sensor's wires out through it (section
  Sensor trial), with the supply pair at the least width. No DRC of a merged layout with a real
  sensor was run, nor any check of coupling or of the sensor's supply drop. The window's place
  rests on a rule of the router's stacking grid, which holds only while the chip places the block
  on its tracks. Up to release 1.1 the sensor's wires cannot leave the keep-out.
* The spare cells have served only the metal-only trials of release 2.0 (section Spare cells),
  which are not delivered, and the slice's trial again on release 2.1. A partition's spares serve its own logic only, and a fix across levels
  needs spares at each level that it touches.
