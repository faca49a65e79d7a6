First placement of every level
==============================

Commit ``06a6212``, ``make place views``. Each level was floorplanned from its synthesized area, its scan flops
swapped after the floorplan and stitched by location after a first global placement, then placed with timing,
repaired and legalized. Timing is at the slow corner with ideal clocks, scan, clock gates, 5% derates and 35 ps
of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - Worst path
     - Utilization
   * - ``ifu_slice``
     - 7,672
     - +50.9
     - 0
     - ``col_pop[0]`` to ``u_column0.pop_pending``
     - 37.5% (52% asked)
   * - ``ifu_dispatch``
     - 13,712
     - +73.6
     - 0
     - window head class to ``col_pop[5]``
     - 46.7% (50% asked)
   * - ``ifu_top``
     - 10,061
     - +116.6
     - 0
     - ``u_counters`` written total, bit 0 to bit 31
     - not asked

The worst slice path is the returned ``col_pop``, which the partition budget gives 150 ps inside the slice::

   1026.0 1026.0 ^ input external delay
      1.3 1027.3 ^ col_pop[0] (in)
     20.0 1047.4 ^ input446/Y (BUFx2_ASAP7_75t_L)
     17.9 1065.3 ^ _10497_/Y (AND2x2_ASAP7_75t_SL)
                  1116.1   data required time

An earlier top placement missed by 135 ps on three paths from a core-clock register that gated the AXI ready
outputs into their 1,180 ps output budget. That register was removed from the RTL in ``564d13d`` (while the core
is in reset the AXI clock is stopped, so no transfer can complete without it), which also removed the multicycle
exception that it needed.

The floorplan derivation printed by the flow::

   sensor in the spine: w_s + c <= 0.4 W - 14, so h_s >= (w_s + 0.2 c + 14) / 1.6 = 76.42 um
   h_s = 76.68, c = 10.26: H = 163.62, W = 327.24; spine west 116.53 <= 116.90
   WARNING: the bounds raise the slice from 69.66 to 76.68 um
   slice: 106.272 x 76.680 um, 32.52 um of logic below the macros, utilization before routing 42.9%

The slice's width is set by its macro row and its height by the sensor bound, so its outline does not follow its
cell area. With a third of the planned logic it reaches 37.5% placed utilization against 52%. This miss stays in
``signoff/pending`` under ``floorplan-ifu_slice-utilization``; it closes only with more function in the slice,
not by adding logic for size. SLVT shares after placement: slice 0.9%, dispatch 1.9%, top 2.5%.

Not checked in this run: hold, the fast corner, clock trees and routing.
