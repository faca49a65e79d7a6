Spare cells at every level
==========================

Release 2.0 lays every level out anew, with a pool of spare cells at each level (specification, section Spare
cells). The runs below used a build of their own, from synthesis on, with the RTL of release 1.2.1. Synthesis gave
the same outlines as before: ``floorplan.json`` of every level is byte for byte that of the development build.

Insertion and checks
--------------------

Global placement places the spares after its timing-driven pass::

   spares core: 30 cells in 6 groups, 3 flops on clk
   spares west: 22 cells in 4 groups, 2 flops on clk
   spares east: 22 cells in 4 groups, 2 flops on clk
   spares fetch: 18 cells in 2 groups, 2 flops on clk
   spares axi: 89 cells in 6 groups, 4 flops on clk, _02858_
   revision ties: 0 pairs found

The net ``_02858_`` is ``axi_clk`` at its clock gate. Every level then ran to its final DEF, and the floorplan,
Vt and spare checks passed on the placed and the final DEFs::

   PASS ifu_slice spares: 50 spares and 12 ties as planned and recorded
   PASS ifu_dispatch spares: 88 spares and 12 ties as planned and recorded
   PASS ifu_top spares: 181 spares and 22 ties as planned and recorded
   PASS chains cover the flops: 3264 of 3264 scan flops in 2 chains [1632, 1632], 2 spare flops outside

``make spare-check-bad`` failed the check on its two planted faults and nothing else::

   spare_core_0_0_AO32x1_0/A1 input on no net
   spare_core_0_0_INVx1_0/Y output on net _00001_
   spare-check-bad: the check fails on exactly the two planted faults

Two of the project's own tools stopped on the spares until they knew them by name: ``make cell-kinds`` (48
cells of no kind in the slice) and ``make scan-shift`` (25 of 17,772 scan flops on no chain). Both now count the
spares apart. The shift simulation of the routed netlists passes all 12 chains, of 838 to 1,632 flops as before.

The ECO of release 1.1 stopped on the new top in its plan::

   registers that the change removes are not handled: ['spare_axi_0_0_SDFHx1_0', 'spare_axi_0_2_SDFHx1_0', ...

A plan that dropped the spares from the routed netlist went through, but it swept two clock leaf buffers that fed
only spare flops, and the spare check of the ECO'd top failed on it::

   fault: spare_core_1_2_SDFHx1_0/CLK clock on net clknet_leaf_37_clk, driven by []
   fault: spare_west_0_0_SDFHx1_0/CLK clock on net clknet_leaf_20_clk, driven by []
   fault: spare_west_3_0_SDFHx1_0/CLK clock on net clknet_leaf_20_clk, driven by []

The plan now keeps the spares in the netlist and leaves only the spare flops out of its register comparison. It adds
the 65 cells of release 1.1 kind for kind and removes 23, and the floorplan and spare checks pass on the ECO'd top.
The window ECO of release 1.2 was not run on the new top: its plan counts the nets across the window on the top of
release 1.1, and a top laid out anew needs a new plan.

The first dealing of the kinds over the groups left the ties unevenly loaded (1 to 11 spares a group in the slice,
one tie with 32 inputs). Picks within 5 um of the best reach now go to the least loaded group, which gives 3 to 8
spares a group (at most 22 inputs a tie) in the slice and 6 to 11 (44) in the dispatch partition, at the cost of
the slice's two-cell kinds, which reach 81 um in place of 67 um.

Layout against the layout without spares
----------------------------------------

The development build holds the same levels without spares, built by the same tools. The figures are the layout's
own, from the final stage (setup at the slow corner, hold at both).

==========================  =============  =============  ==============  ==============  =========  =========
Figure (ps, %)              Slice without  Slice with     Dispatch        Dispatch with   Top        Top with
                                                          without                         without
==========================  =============  =============  ==============  ==============  =========  =========
setup                       +11.6          +11.1          +63.0           +64.2           +71.2      +90.8
hold, slow                  +24.2          +18.6          +18.5           +18.9           +29.9      +13.1
hold, fast                  +8.0           +4.2           +6.5            +4.3            +6.4       +5.9
clock arrival, slow         184.6 - 200.8  203.6 - 218.8  137.0 - 151.6   139.5 - 148.5   361.4 -    341.9 -
                                                                                          367.5      350.9
utilization, routed         54.7           53.6           50.6            50.8            -          -
==========================  =============  =============  ==============  ==============  =========  =========

The spares take 6.0 um2 of the slice (0.17 points), 11.0 um2 of the dispatch partition (0.23 points) and 21.0 um2 at
the top. The fast-corner hold of the partitions fell by 2 to 4 ps and stays above the routed hold margin of 2 ps.
In the slice the clock tree grew by about 19 ps: one of its two spare flops stands in the pin channel between
``u_bank1``'s way macros, far from the other sinks of ``clk``. The same pool without its flops, in a scratch copy,
gave 183.5 to 199.8 ps and a fast-corner hold of +5.0 ps, and the first dealing, which put both flops in the
southern logic, gave the tree of the layout without spares.

Equivalence, early and whole sign-off
-------------------------------------

``make equiv`` proved the slice's netlist after global placement, spares included, equal to the RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

``signoff run signoff/ifu_slice.toml --early`` on the slice's DEF after global placement passed its five checks
(SIGNOFF PARTIAL, as for every early run). The whole sign-off of the slice with the first dealing passed::

   SIGNOFF PASS ifu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole sign-off of the slice with the dealing as committed failed on the record alone::

   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 1853.5, recorded as 1892.9 (within 37.9)
   SIGNOFF FAIL ifu_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures are those of release 1.2.1 without spares. The spares add 6.0 um2, but the layout around them
came out 2.1% smaller in cell area, more than the record allows, so release 2.0 must record its own figures. No
other check named a spare.

=====================  ===============  ===============  ===============
Slice sign-off         Run 11, without  First dealing    As committed
=====================  ===============  ===============  ===============
setup (ps)             +42.0            +37.2            +35.2
hold (ps)              +7.4             +4.8             +4.2
cell area (um2)        1,892.9          1,864.7          1,853.5
verdict                PASS             PASS             FAIL (record)
=====================  ===============  ===============  ===============

A first attempt at the second run stopped two minutes in, killed from outside (make's error 143), nine seconds
after the top's partial run started in the same clone. The run was started again alone and ran to its end.

A run of the top's sign-off with ten checks (structure, design, lvs, placement, equiv, electrical, slack, corners,
clocks, parasitics) passed them all, with setup +137.3 ps and hold +7.7 ps. The electrical check passed with the
ties of the AXI fence's groups on up to 60 inputs.

Flat timing of the three final layouts on the layout's own extraction reads setup +72.7 ps and hold +4.2 ps at the
fast corner, every slack positive. It was not run on sign-off's extraction.

``make ci THREADS=4`` passed at commit ``6a40040`` in 31 minutes, the slice's flow through global placement with
its spare check among its steps.

Revision tie pairs
------------------

The RTL does not hold the revision tie pairs yet. A scratch copy of the top's RTL with the wrapper in
``u_axi_regs`` (four instances in ``g_revision``, each a TIEHIx1 ``u_high`` and a TIELOx1 ``u_low``, the bit taken
from one of them) was synthesized and laid out to its final DEF. Without a keep attribute synthesis removed the
four open TIEHIx1 cells. With ``(* keep *)`` on both cells all eight stayed, and global placement found them::

   revision ties: 4 pairs found

Each pair abuts in one row of the AXI fence, for example ``g_revision[0]`` at (311.148, 87.210) and (311.310,
87.210) um, and the floorplan and spare checks of the scratch top's final DEF passed with the four pairs fixed where
they were placed. The scratch copy was not committed.

Not run
-------

The whole sign-off of the dispatch partition and of the top (the top's DRC, function and mutant checks among them),
the window ECO and the sensor trial on the new top, the hand-off views and their checks, and ``make signoff`` as a
whole. No metal-only ECO has used a spare yet.
