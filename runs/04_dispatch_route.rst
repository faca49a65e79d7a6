Dispatch partition to GDS
=========================

``make final-ifu_dispatch``. The dispatch partition met timing with room at every stage (+64 ps of setup), and two
other things decided its settings.

Straps over the column bus pins
-------------------------------

The first detailed route stopped before it began::

   [ERROR DRT-0073] No access point for PIN/col_op[112]. 29 pins have none.

The pins are placed before the power grid, and the partition's M6 straps ran out to the die's edge, where the
column bus has its M6 pins. Each pair of straps covered a pin or two on the west and east edges. The straps now end
at the core, 1.08 um inside the edge, since the top reaches them from M7 above and needs no strap at the edge.
The grid stage also moves any pin that a strap still covers along its edge to the next free track; it moved none in
the partitions and 64 at the top.

Hold buffers and utilization
----------------------------

The 880 column bus inputs have a minimum input delay of 0 ps, and 984 inputs missed hold before repair, so hold
repair added 2,456 buffers. That took the routed utilization, which the floorplan check measures on the final DEF,
over the 50% that the partition is sized for::

   FAIL utilization: 51.6% (2462 um2 of cells in 4770 um2), placed target 42% to 50%

With the kit's delay cells (HB1xp67 to HB4xp67) freed for the layout, one delay cell does the work of two or three
buffers. The first try named the other weak cells in a bracketed glob, which the layout's ``set_dont_use`` does
not read (``STA-0101 there is no library cell '[A-GI-Z]*xp*_ASAP7*'``), so it freed every ``xp`` cell, and repair
used 1,009 INVxp33 among others. With the patterns written out, only the delay cells are freed::

   PASS utilization: 49.4% (2358 um2 of cells in 4770 um2), placed target 42% to 50%

.. list-table::
   :header-rows: 1

   * - Try
     - Setup WNS (ps)
     - Hold WNS, fast (ps)
     - DRC
     - Utilization
   * - straps to the edge
     - +64.9 (global route)
     - -0.5 (global route)
     - route did not start
     - -
   * - straps end at the core
     - +64.9
     - +3.2
     - 0
     - 51.6%
   * - every ``xp`` cell freed by mistake
     - +64.5
     - +4.4
     - 0
     - 49.6%
   * - delay cells freed, scan outputs and grid mended (``07_first_signoff``)
     - +71.2
     - +7.0
     - 0
     - 49.4%

The slice keeps the delay cells barred (``05_slice_delay_cells``).
