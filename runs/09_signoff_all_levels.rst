Sign-off of all three levels
============================

Whole runs, partitions first, each with ``--record``::

   signoff run signoff/ifu_slice.toml -j 4 --record --out build/signoff_full/ifu_slice
   signoff run signoff/ifu_dispatch.toml -j 4 --record --out build/signoff_full/ifu_dispatch
   signoff run signoff/ifu_top.toml -j 8 --record --out build/signoff_full/ifu_top

The layouts are those of ``make final`` after the fixes of ``07_first_signoff`` and ``08_slice_col_pop_window``.
The dispatch partition is signed off. The slice misses one setup check by 1.3 ps, which its first run failed on
and its second, with the miss listed, left open. The top is open on the slice's result and on two structure
items that belong to the design.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Power (mW)
     - Cell area (um2)
     - Open or failed
   * - ``ifu_slice``
     - OPEN
     - -1.3
     - +5.2
     - 26.3
     - 1,887.4
     - slack (``col_pop[1]``)
   * - ``ifu_dispatch``
     - PASS
     - +93.6
     - +3.5
     - 2.9
     - 2,338.1
     - none
   * - ``ifu_top``
     - OPEN
     - +104.7
     - +8.4
     - 124.5
     - 1,647.5
     - structure, levels

The first whole run of the top failed ``structure`` and ``levels``, and on two pending rows for ``power`` and ``drc``
under which nothing failed any more. Its ``ir`` was open under a row that had taken it for not judged::

   fail drop/VDD: 1.3117 % (at most 1.2), 9.18 mV at u_slice2 (277.608, 126.9)

The drop was worst at the centres of the northern slices and at the tag SRAMs. Over a slice the current came down
117 M6 to M7 connections and 324 M7 to M8 ones, with the most current of any layer flowing in M8. M7 and M8 now
have twice their former density (5.76 and 11.52 um pitches), and the drop passed in the next run; the top's setup
slack went from +94.6 to +104.7 ps with the new grid.

The GDS merge wrote a time stamp into each file, so a partition that was rebuilt unchanged still gave a new GDS,
while the top's ``levels`` check holds a partition's GDS to the one its own run checked. The merge writes no time
stamp now, the same DEF gives the same GDS byte for byte, and the three runs were repeated with ``-j 8`` on the
unchanged layouts. The figures above are those of the repeated runs.

The top's ``structure`` items are 43 inputs that the design never reads (the address bits below a word, the AXI
protection fields, the write strobes and the write data above bit 4) and the two response bits that are always 0.
They are design decisions and want ``[[allow]]`` entries with their reasons. ``levels`` stays open until the slice
passes. Both stand in ``signoff/pending``, with the slice's setup miss. DRC at the top checked 116 of the die's
578 windows of 10 um, and found nothing outside the stock classes.
