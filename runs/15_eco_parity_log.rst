ECO on the released top: the first-error parity log
===================================================

Release 1.1 changes ``PARITY_LOG`` from the last error to the first, with an overflow bit and a clear by any write
(interface specification, section Registers). The change lies in ``ifu_counters`` and ``ifu_axi_regs``, both in the
top, so the slices and the dispatch partition stay as released. It was made as an ECO on the released routed top of
release 1.0.1 (run 14), in the development build, whose released databases are those of run 14 byte for byte. The
RTL, model and testbench changes are ``eco/parity_log_first.patch``, which ``make eco-src`` applies to a copy in
``build/eco/src``.

Estimate
--------

``make eco-plan`` resynthesizes the patched top with the released top's script and settings and compares it with the
released routed netlist (``scripts/eco_plan.py``). Both netlists are cut at register outputs, ports and block pins,
whose names they share. A cone with at most 18 cut points is compared over all their values, a wider one over 8,192
random patterns that lean to 0 and to 1 in blocks. The estimate (``build/eco/ifu_top/estimate.txt``)::

   registers changed: 30, new: 2
   new registers: u_axi_regs.log_q[15] u_counters.log_more_q
   cells added: 65 (63 logic, 2 flops)
   cells added by kind: AND2x2 1, AND3x1 2, AO221x1 1, AO32x1 31, INVx1 20, NAND2x1 1, NOR2x1 1, OA211x2 2,
     OA21x2 1, OA332x1 2, OAI21x1 1, SDFHx1 2
   cells removed: 30 (AO32x1 1, AO33x2 3, AOI21x1 1, BUFx2 4, HB1xp67 3, INVx1 2, OA211x2 1, OA332x1 2,
     OAI22x1 11, OR2x2 2)
   inputs compared: 4173 in full, 379 on random patterns, 48 on random patterns with a rare value
   nets rerouted: 154 (65 new)

The changed registers are ``log_q[14:0]`` and ``r_data_q[15]`` of the AXI block and ``log_entry_q[13:0]`` of the
hand-over. These figures are the ECO's goals in ``signoff/ifu_top_eco.toml``. The rerouted nets there may reach 231,
half as many again as the 154 whose pins change, since the router moves wires of neighbouring nets to make way.

============================  ========  ======
Figure                        Estimate  ECO
============================  ========  ======
cells added                   65        65
flops added                   2         2
cells removed                 30        30
cells moved, cells resized    0         0, 0
nets rerouted                 154       210
============================  ========  ======

Two plans that were not used
----------------------------

The first comparison used 4,096 uniform random patterns on every cone. It found ``log_q[14:1]`` and
``log_entry_q[13:0]`` changed and missed ``log_q[0]`` and ``r_data_q[15]``: both differ only when a write to
``PARITY_LOG`` (a ten-bit address match) or a read of it meets the log, about one pattern in 4,096. A plan from it
would have failed the equivalence checks. Comparing small cones over all their values found both.

The next plan added 87 cells and missed setup by 182 ps at ``log_entry_q`` (slow corner, after the ECO's own route).
``log_valid`` comes late from the miss control (about 1,227 ps at the slow corner), and the resynthesis had merged
``log_valid & !log_waiting`` into the entry's mux logic, so the copied cone put six new gates between it and the
registers::

   _10555_/Y (AO221x1_ASAP7_75t_SL)        1226.70
   eco_45 .. eco_48 (AO21, AO21, NOR2, OR3) 1378.19
   eco_50/Y (OA22x2, fanout 16)             1439.60
   eco_51/Y (INVx1, fanout 23)              1527.65
   eco_59, eco_60 (OA332, INV)              1636.92   data arrival
                                            1454.94   data required     slack -181.98

The released netlist already computes ``log_valid`` on a net of its own, but the reuse of a released net was refused
for a signature with fewer than 64 ones, which ``log_valid`` has. Two changes followed. The patch takes the entry as
release 1.0 does and then holds it while an entry waits (``log_entry_taken``, kept through synthesis), so the late
signal keeps its single gate and the hold is one new gate behind the released one. The reuse of a net with a rare
value is tried again on 131,072 leaning patterns. The plan then added 65 cells, and ``log_entry_q`` gained one AO32
behind its released logic.

The ECO on the released database
--------------------------------

``make eco-final`` runs three stages on ``build/ifu_top/final.odb`` and writes ``build/eco/ifu_top/final.{odb,def,v}``
and ``final.gds``. Stage ``1_insert`` removes the swept cells, adds the new ones, places each at the mean of the
released cells on its nets inside its unit's fence (the AXI region), clears the filler cells around it and legalizes
with every released cell locked, then clocks each new flop from the nearest leaf buffer of its clock and puts it in
the top's scan chain ahead of the nearest flop on that clock. The changed nets are routed in an incremental global
route and a detailed route::

   eco: 30 cells removed, 63 cells and 2 flops added,  30 inputs reconnected, 30 empty nets dropped
   eco: 936 filler cells cleared around the new cells
   eco: 65 cells placed, at most 1.71 um from their targets
   eco: u_axi_regs.log_q[15]$_SDFF_PP0_ clocked from clknet_leaf_3__02858_, scan ahead of u_axi_regs.log_q\[12\]...
   eco: u_counters.log_more_q$_SDFF_PP0_ clocked from clknet_leaf_46_clk, scan ahead of u_counters.log_entry_q\[12\]...
   eco: 160 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   eco timing 1_insert slow: setup 103.1 ps, hold 42.7 ps at the ECO's endpoints
   eco timing 1_insert fast: setup 543.8 ps, hold 17.1 ps at the ECO's endpoints

Stage ``2_repair`` would add hold delay cells at the ECO's own endpoints below the routed hold margin of 2 ps and
stops on a setup miss there; it added none. Stage ``3_final`` fills the gaps that the new cells left. The layout's
own timing of the whole top after the ECO was 71.0 ps setup and 7.5 ps hold at the fast corner, against 71.2 and
6.4 ps for the released top. ``doc/images/ifu_top_eco_cells.png`` (``make eco-image``) shows the new cells in the
AXI block's fence.

Sign-off
--------

A run of ``signoff/ifu_top_eco.toml`` without the function checks, faults and DRC passed 22 checks first. The whole
run that followed, with ``--record``, passed, and its figures stand in ``runs/signoff.csv`` under ``ifu_top_eco``::

   PASS  frozen       6 of 6 items passed
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 597 s
   SIGNOFF PASS ifu_top_eco: 31 passed; not applicable: antenna, rebuilt, record

The frozen check found no change of the ports, pin shapes, pin order, outline or released placement beyond the 30
cells swept, and the equivalence checks proved the ECO'd netlist against the resynthesis (``equiv``) and against the
patched RTL (``rtl``). The own checks on the ECO'd top (``make own-checks-eco``) passed: the floorplan and Vt checks
(SLVT 9.1%), the reset simulation of the patched RTL, the bus plan, the scan shift of all 12 chains (the top's two
now 838 and 840 flops long, both new flops in the second) and flat timing, whose hold at the fast corner rose from +4.1 to +6.5 ps, setup staying at
+60.5 ps.

=====================  =========  ==========
Slack (ps), ``func``   released   ECO'd top
=====================  =========  ==========
setup, slow            +117.2     +115.9
setup, fast            +331.2     +331.2
hold, slow             +28.8      +28.8
hold, fast             +8.0       +7.9
=====================  =========  ==========

The worst setup path of both is the ``GROUPS`` counter (``groups_q[0]`` to ``groups_q[31]``). It lost 1.3 ps: the
leaf buffer of its launching flop, ``clknet_leaf_46_clk``, now also clocks ``log_more_q``.

Testbench and model
-------------------

The patched ``+test=parity`` checks every case of the specification's new rows, each aimed at its edge (section
Where requests meet). On the released RTL it fails 99 checks and ``+test=axi`` one, and on the patched RTL every run
passes::

   BENCH FAIL edge 568: a write of 00000000 to PARITY_LOG clears all 16 bits: PARITY_LOG reads 0000080d
     (instruction set 10 way 0 slot 3, overflow 0), expected 00000000 (empty, overflow 0)
   ...
   BENCH FAIL 99 failures

Beside the 84 failed clears, the released RTL fails the first error kept through a burst, overflow, the tag pair and
the reads and clears aimed at hand-over edges. The AXI-reset and core-reset cases give the same values under both
rules, so they pass on the released RTL too. The model's ``parity_log.py`` gives the log's update at each edge, and
``tests/test_model.py`` checks it on the same cases. The fault of ``signoff/ifu_top_eco.toml`` plants the released
log rule in the patched copy, and the bench fails on it.

Not checked
-----------

* The delay from a line taking its miss entry to its request on ``miss_valid`` (two edges) is read off the ports,
  not given by the interface specification. The aimed cases rest on it, and fail with 9 errors each if it is taken
  as one or three edges.
* Sign-off's DRC reads random windows of the die, as in every run.
