Delay cells in the slice
========================

After the dispatch partition gained from the kit's delay cells (``04_dispatch_route``), the slice was built again
with them freed as well. It lost its ``col_pop`` window (``03_slice_clock_and_route``): a delay cell's delay grows
more than a buffer's from the fast corner to the slow one, so the cell that mends hold at the fast corner costs
more setup at the slow corner.

.. list-table::
   :header-rows: 1

   * - Slice
     - Global route WNS (ps)
     - Global route TNS (ps)
     - Routed WNS (ps)
     - Routed hold WNS, fast (ps)
     - Routed utilization
   * - buffers only
     - +1.5
     - 0
     - +5.5
     - +2.1
     - 42.6%
   * - delay cells freed
     - -44.2
     - -104.1
     - +0.4
     - -0.5
     - 41.2%

The slice is below its utilization target anyway, so it gains nothing from the smaller cells. The slice's own
section of the layout plan bars them again, with the reason beside the setting, and the rebuilt slice came out
identical to the first one.
