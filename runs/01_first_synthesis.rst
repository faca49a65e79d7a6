First synthesis and the buffer size
===================================

Commits ``fa3f102`` to ``9c5abf6``, ``make synth``. Every level was synthesized alone at the slow corner, the
top with the two partitions as black boxes, to count cells before the buffer size was set.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, BUFFER_ROWS = 8
     - Cells, BUFFER_ROWS = 12
     - Registers at 12
     - Planned
   * - ``ifu_slice``
     - 5,317
     - 6,918
     - 3,264
     - 19,000
   * - ``ifu_dispatch``
     - 10,689
     - 10,753
     - 3,015
     - 23,000
   * - ``ifu_top`` (own cells)
     - 6,080
     - 6,417
     - 1,669
     - 11,000
   * - Total (four slices)
     - 38,037
     - 44,842
     -
     - 95,000 (110,000 placed)

The slice came out at a third of its planned size. Its two buffer columns, the read registers and the two
decoders are all there, but ASAP7 maps them into fewer cells than the plan assumed (a decoder is about 500
cells, a buffer row of one column 110 flip-flops behind a clock gate). One step of ``BUFFER_ROWS`` moves about
1,400 cells over the four slices, not the planned 2,000.

The sizing rule takes the value whose placed total comes nearest 110,000. With placement adding about 13%,
``BUFFER_ROWS = 6`` gives about 40,000 placed cells and ``BUFFER_ROWS = 12`` about 51,000, so 12 comes nearest
and was set in ``9c5abf6``. Placement in fact added 21%, which moves both figures up and changes nothing. The first placement (``02_first_placement``) counted 54,461 placed cells, which
confirms the choice. The design stays at about half of its planned size, and no logic is added to close that
gap; the README lists it as a miss.

The synthesis estimate met 1.176 ns at every level (slice 14 ps to spare, dispatch 8 ps, top 3 ps after the
partial-group change in ``564d13d``). SLVT cells: 0.3%, 1.0% and 0.8%.
