Slice clock tree and first route
================================

``make final-ifu_slice``, stages ``9_clock`` to ``12_final``. The tree is built on the placed slice, the
constraints are read again so that the port budgets follow it, and setup is repaired at the slow corner and hold
at both corners before global and detailed routing. Four tries decided the settings.

Hold margin
-----------

The first tree had a skew of 10.8 ps and 161 to 172 ps of latency, with the six SRAMs on the register tree at the
same latency as the flops (156 to 159 ps at the slow corner). With a hold margin of 15 ps, hold repair found 2,450
endpoints, nearly all of them scan links from one flop's QN straight into the next one's SI, and stopped at its
buffer cap::

   [INFO RSZ-0032] Inserted 1822 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 1822 buffers

A margin of 5 ps still needed 1,438 buffers, on scan links that a single buffer does not quite mend and on the
inputs, whose minimum input delay is 0 ps. It is what the flow uses now.

Hold buffers at the SRAM address
--------------------------------

After global routing the fetch address path to the SRAMs missed by 63 ps. A hold buffer (BUFx2) had been put at the
driver of an address net that runs to all three SRAMs of a bank, and drove 36 fF with a 234 ps edge::

   1.5   14.3    2.4  635.5 v fa_offset[2] (in)
   ...
  32.8  228.5  110.1 1001.4 ^ _07387_/Y (AO332x2_ASAP7_75t_L)
   0.6   25.6  160.9 1162.2 ^ hold946/Y (BUFx4_ASAP7_75t_L)
  36.4  234.5  107.9 1270.1 ^ hold947/Y (BUFx2_ASAP7_75t_L)
                          -63.2   slack (VIOLATED)

Both repair stages now run slew repair and setup repair once more after hold repair, and the path came back to
+21.8 ps.

The window of ``col_pop``
-------------------------

``col_pop`` has 150 ps inside the slice after its 1,026 ps input budget, and a minimum input delay of 0 ps, so one
path carries both the worst setup and the worst hold check. After the first detailed route it held +4.0 ps of
setup and -0.4 ps of hold, and post-route repair could not move either without breaking the other. The capture
flop sits on a plain branch of the tree and the reference register, the one nearest the mean arrival, behind a
row clock gate. The tree builder had sized that gate up to an SLVT cell, which speeds up less than the LVT buffers
from the slow to the fast corner: the gated branch was 18 ps later than the plain one at the slow corner and 8 ps
earlier at the fast corner. With SLVT clock gates barred in the layout the branches track, and the route closed
both checks.

.. list-table::
   :header-rows: 1

   * - Try
     - Setup WNS (ps)
     - Hold WNS, fast (ps)
     - Hold buffers after the tree
     - Note
   * - hold margin 15 ps, after the tree
     - +1.2
     - +1.1
     - 1,854
     - buffer cap reached
   * - margin 5 ps, global route
     - -63.2
     - +2.1
     - 1,438
     - SRAM address behind a weak hold buffer
   * - repair order changed, detailed route
     - +4.0
     - -0.4
     - not kept
     - ``col_pop``, SLVT row gates
   * - LVT clock gates, detailed route
     - +5.5
     - +2.1
     - 1,326
     - routed clean, 0 violations; 2,009 hold cells in the final netlist

One report of the first route read far too low (-29.9 ps of hold): ``extract_parasitics`` without ``-for_timing``
leaves the timer without wires. The stages extract with ``-for_timing`` now.
