Budgets rebuilt from flat timing of the routed block
====================================================

With the top routed, flat timing was run on sign-off's extraction of every level. It met at both corners, but six
shares of the period were larger in the assembled block than the budgets that the partitions had been closed
against, and one was too small for the slice::

   slow   func   hit_way            74.8    168.6   by copy: setup slice0 178 slice1 75 slice2 283 slice3 170
   ifu_slice     hit_valid hit_way_l[*] hit_way_n[*]          input      640   766.5      810   +170
   ifu_slice     rst_n scan_en test_mode                      input      550   687.9      730   +180
   ifu_dispatch  disp_int_valid[*] disp_int_op[*] disp_fp_... output     590   644.1      690   +100

The worst flat setup path (+33.8 ps) ran from ``rst_n`` through the top's buffers into the write pointers of a
slice's column, where the slice had been given 550 ps of input delay and the top took 688. The slice's sign-off miss
on ``col_pop`` (``08_slice_col_pop_window``) had the opposite cause: 150 ps inside the slice, while the wire between
dispatch and the slice took 44 of the 260 ps it was given.

Each short share now gets its flat figure plus about 40 ps, taken from the other side of the same path, and the
partition-to-partition paths keep one split between their two budgets. ``col_pop`` is dispatch 766, wire 100 and
slice 310 ps, and ``perr`` to ``grp_drop`` is slice 150, top 540 and slice 486 ps. The fetch address and the refill
bus gave back 20 and 60 ps to the slice. Budgets that only had room to spare were left as they were. The
integration notes (section Partition budgets from flat timing) give the whole table.

The three levels were built again from synthesis with ``THREADS=4``, the Makefile's default, and signed off in
whole runs, partitions first. The top's configuration now lists its two constant response bits and 43 unread inputs
under ``[[allow]]``, each with the reason from the interface specification.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off before
     - Sign-off after
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
     - Power (mW)
   * - ``ifu_slice``
     - OPEN (slack, -1.3 ps)
     - PASS
     - -1.3 to +39.1
     - +5.2 to +6.0
     - 1,887.4 to 1,829.2
     - 26.3 to 26.2
   * - ``ifu_dispatch``
     - PASS
     - PASS
     - +93.6 to +73.8
     - +3.5 to +4.6
     - 2,338.1 to 2,358.9
     - 2.9 to 2.9
   * - ``ifu_top``
     - OPEN (structure, levels)
     - PASS
     - +104.7 to +154.4
     - +8.4 to +8.0
     - 1,647.5 to 1,646.1
     - 124.5 to 124.2

The layouts' own timing agreed to within 14 ps for setup and 2 ps for hold::

   ifu_slice     timing 12_final: worst slack 25.7 ps    hold 12_final: ... 5.7 ps at the fast corner
   ifu_dispatch  timing 12_final: worst slack 51.8 ps    hold 12_final: ... 4.7 ps at the fast corner
   ifu_top       timing 12_final: worst slack 126.0 ps   hold 12_final: ... 7.4 ps at the fast corner

Flat timing of the rebuilt block:

=======  =====  ===================  ===================
Corner   Mode   Before, setup/hold   After, setup/hold
=======  =====  ===================  ===================
slow     func   +33.8 / +12.3 ps     +89.9 / +7.5 ps
fast     func   +176.3 / +4.7 ps     +178.6 / +5.4 ps
=======  =====  ===================  ===================

Every flat port figure is now inside its budget. The closest are dispatch's reset and test inputs (564 ps against
590) and the slice's fetch address (397 against 430).

The slice is smaller by about 700 cells, since repair had less to do with 310 ps inside the slice for ``col_pop`` and
shorter input delays on the fetch address and the refill bus. Its routed utilization fell from 43.4% to 42.1%,
further below the 52% asked, and the miss stays in ``signoff/pending``.

The bus plan check first failed on the routed top::

   FAIL redirect keep-out routing: low wires in the keep-out: net3312, net5675, net5684

The plan still held the sensor keep-out from before the die was fixed at RTL freeze, 1.3 um west and 0.8 um south
of the real one. With the box of the specification, (120.19, 70.62) to (144.19, 94.62) um, every bus passes, and
no wire runs below M4 in the keep-out.

The mutation check of these runs left two slice mutants and four dispatch mutants alive. Three of them are masked
by the top (a flushed group that ``hit_valid`` could still deliver, a ``buf_free`` that misses the reset while the
columns hold ops, and ``rd_fp`` of branch slot 1, which the decoder never sets), so each partition got a testbench
of its own (commit ``56c0825``). Both fail on a hand-made copy of the RTL with the mutant's change::

   ifu_slice: BENCH FAIL cycle 489, flush: col_valid[0] is 1, the model has 0
   ifu_dispatch: BENCH FAIL cycle 13, stream: branch slot 1 holds 25f61ae53d8d..., the model has 25f61ae53d9d...

The slice and dispatch runs were then repeated whole with the new testbenches, and the top after them. The layouts
and every figure above stayed the same. The three dispatch mutants left change only the op register of a window
entry that a flush has just marked invalid, which is written again before it can be picked::

   note: survivor 94 (control): rtl/ifu_dispatch_window.sv:43: u_select.flush stuck at 0 in '~flush', in the logic of u_window.g_column[4].write

The last whole run of each level::

   PASS  slack        36 of 36 items passed, 557 s
   PASS  drc          3 of 3 items passed, 999 s
   SIGNOFF PASS ifu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   PASS  slack        30 of 30 items passed, 649 s
   PASS  drc          3 of 3 items passed, 1258 s
   SIGNOFF PASS ifu_dispatch: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

   PASS  slack        36 of 36 items passed, 304 s
   PASS  ir           2 of 2 items passed, 513 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS ifu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Static IR drop read 0.12% in the slice, 0.19% in dispatch and 0.72% at the top, against 0.7% for a partition and 1.2%
for the top.

Sign-off's DRC reads a random draw of 10 um windows: 116 of the top's 578, 36 of the slice's 88 and 36 of the
dispatch partition's 60. Two more draws of each level were run alone on the same layouts
(``signoff run signoff/LEVEL.toml --only drc --seed 2``, then ``--seed 3``), and each passed with no marker outside
the stock classes::

   ifu_top        seed 2   PASS  drc  3 of 3 items passed   note: the deck ran on 116 of the die's 578 windows
   ifu_top        seed 3   PASS  drc  3 of 3 items passed   note: the deck ran on 116 of the die's 578 windows
   ifu_slice      seed 2   PASS  drc  3 of 3 items passed   note: the deck ran on 36 of the die's 88 windows
   ifu_slice      seed 3   PASS  drc  3 of 3 items passed   note: the deck ran on 36 of the die's 88 windows
   ifu_dispatch   seed 2   PASS  drc  3 of 3 items passed   note: the deck ran on 36 of the die's 60 windows
   ifu_dispatch   seed 3   PASS  drc  3 of 3 items passed   note: the deck ran on 36 of the die's 60 windows

The draws overlap, and the reports do not say which windows they took, so how much of each die the three draws
covered together is not known. No draw reads the whole die.
