Release 2.1 from a clean build
==============================

A new clone at commit ``ef9ee8b`` with a new, empty build folder, in one part, with the steps below. The release
runs started as soon as the matching whole runs had written their reports. Every step passed at the first
attempt but the wide supply trial, which is a record and not a check that must pass (integration notes, section
Sensor trial).

=====================================================  =============  =========================
Step                                                   Wall time      Result
=====================================================  =============  =========================
``make -j3 signoff THREADS=4``                         49.5 min       pass
``signoff run --release -j 3``, slice, beside it       20.3 min       pass
``signoff run --release -j 3``, dispatch, beside it    23.9 min       pass
``signoff run --release -j 4``, top, beside it         29.0 min       pass
``make -j3 handoff THREADS=4``                         34 s           pass
``make -j3 handoff-checks THREADS=4``                  24 s           pass
``make handoff-checks-bad``                            44 s           pass
``make window-check-bad``                              16 s           pass
``make lag-check-bad``, ``revision-check-bad`` and     2 s            pass, each fails on its
the five checks of the mends, ``-j4``                                 own check alone
``make parity-mutants``                                6 s            pass, 7 of 7 killed
``make spare-check-bad``                               6 s            pass
``make budget-registers-bad``                          12 s           pass
``make sensor-trial``, again                           5 s            pass
``make sensor-trial``, supply pair at twice the width  20 s           fail, 6 least-step faults
``make signoff-ifu_slice_trial``                       20.1 min       pass
``make trial-spare-check``                             9 s            pass
=====================================================  =============  =========================

The whole build took 75.5 minutes. The top's metal-only trial is not part of this commit's build (README,
section Building and testing).

Layouts
-------

The final DEFs and GDS are those of the development build (run 25) byte for byte, and the partitions' are those
of release 2.0 (run 24). SHA-256, first 12 digits:

==================  ==============  ==============
Level               ``final.def``   ``final.gds``
==================  ==============  ==============
``ifu_slice``       5c2beddfa9c7    2a7bbf875fe1
``ifu_dispatch``    21e7df7715b3    ff8caf044004
``ifu_top``         b66de58a6588    e9379747a318
slice trial         02407d81d1a2
==================  ==============  ==============

Verdicts
--------

::

   SIGNOFF PASS ifu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_dispatch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ifu_slice_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults

===================  ========================  ==============================================
Level                Whole ``signoff run``     ``signoff run --release``
===================  ========================  ==============================================
``ifu_slice``        SIGNOFF PASS              SIGNOFF PASS, 29 of 30 and 19 of 20 mutants
``ifu_dispatch``     SIGNOFF PASS              SIGNOFF PASS, 29 of 30 and 17 of 20 mutants
``ifu_top``          SIGNOFF PASS              SIGNOFF PASS, 30 of 30 and 20 of 20 mutants
===================  ========================  ==============================================

The record check of every level compared its figures with ``runs/signoff.csv`` and passed. In the top's runs
sign-off set one drawn mutant aside by its own rule and drew another, since it changed only an SRAM's idle pin::

   note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused
   reads or order of words, or scan mode

=====================  =============  ================  ==============
Figure                 ``ifu_slice``  ``ifu_dispatch``  ``ifu_top``
=====================  =============  ================  ==============
setup WNS, slow (ps)   +35.2          +84.7             +87.5
hold WNS, fast (ps)    +4.2           +4.9              +6.2
placed cells           9,761          15,844            16,870
cell area (um2)        1,853.5        2,356.7           1,883.4
wire length (um)       80,961         138,113           205,238
IR drop                0.15%          0.20%             0.83%
power (mW)             26.28          2.87              124.77
=====================  =============  ================  ==============

Own checks in ``make signoff``
------------------------------

::

   PASS ifu_slice spares: 50 spares and 12 ties as planned and recorded
   PASS ifu_dispatch spares: 88 spares and 12 ties as planned and recorded
   PASS ifu_top spares: 181 spares and 22 ties as planned and recorded
   utilization: 11.12% with spares, 11.00% without (20.98 um2 of spares and ties, 1983.3 um2 of cells in 17834.1 um2)
   PASS chains cover the flops: 1723 of 1723 scan flops in 2 chains [861, 862], 13 spare flops outside
   PASS SLVT 24.8% of 9761 cells (at most 35%): L 7339, SL 2422
   PASS SLVT 1.8% of 15844 cells (at most 35%): L 15566, SL 278
   PASS SLVT 11.5% of 16870 cells (at most 35%): L 14928, SL 1942
   reset x-check: every control signal known for 305 cycles after rst_n rose
   scan shift: all 12 chains pass after 3280 cycles
   the layout matches the bus plan

Flat timing on sign-off's extraction of every level, counting from the named budget registers::

   corner mode    setup WNS   setup TNS  hold WNS   hold TNS   (ps)
   slow   func         74.4         0.0      16.7        0.0
   slow   shift      6488.4         0.0      16.7        0.0
   fast   func        148.8         0.0       4.2        0.0
   fast   shift      6714.1         0.0       4.2        0.0
   PASS every slack is positive

   corner mode   clock     early   late offset  register
   slow   func   clk       320.3  375.6   10.1  u_fetch_ctrl.flush_q$_SDFF_PP0_/CLK
   slow   func   axi_clk   316.3  374.3    0.4  u_axi_regs.log_q[5]$_SDFF_PP0_/CLK
   fast   func   clk       201.2  236.5    4.0  u_fetch_ctrl.flush_q$_SDFF_PP0_/CLK

Every partition port lies inside its budget. The worst setup path of flat timing runs from ``rst_n`` to
``refill_ready`` through one gate, between the two ports' budgets, and the worst hold path (+4.2 ps, fast) lies
inside each slice, from ``u_column1.g_row[9].row_op[109]`` to ``g_row[0].row_op[109]``.

Checks of the mends and the other bad cases
-------------------------------------------

::

   entry_wait_bad: the bench fails on its check alone (2 of 2 failures, exit 0), as it must
   inject_slot_bad: the bench fails on its check alone (3 of 3 failures, exit 0), as it must
   walk_start_bad: the bench fails on its check alone (2 of 2 failures, exit 0), as it must
   inject_spent_bad: the bench fails on its check alone (8 of 8 failures, exit 0), as it must
   written_line_bad: the bench fails on its check alone (12 of 12 failures, exit 0), as it must
   lag_bad: the bench fails on its check alone (11 of 11 failures, exit 1), as it must
   revision_bad: the bench fails on its check alone (3 of 3 failures, exit 0), as it must
   window: the floorplan check fails on the top without its window, as it must
   spare-check-bad: the check fails on exactly the two planted faults
   parity mutants: 7 of 7 killed; the RTL passes

``make handoff-checks`` passed 13 of 13, the top's Liberty within 3 ps and 1% of flat timing on every figure,
and ``make handoff-checks-bad`` and ``make budget-registers-bad`` stopped on every faulty copy with its reason.

Sensor trial
------------

=====================  ===========  ==================  ====================================
LEF                    Violations   Verdict             Wire on M1 to M3, M4 to M8, M9 (um)
=====================  ===========  ==================  ====================================
2.1                    0            PASS, 18 of 18      2.1, 110.1, 1,704.0
2.1, pair at 2 w       6            FAIL                1.4, 218.9, 2,324.2
release 1.1            205          FAIL, as it must    1,462.1, 349.0, 1,394.6
=====================  ===========  ==================  ====================================

The check failed on the planted wire through the keep-out, as it must. At twice the width the router left two
least-step faults on M8 on ``sensor_vdd`` and four on M9 on ``sensor_vss``, each beside the die's pin of the net.

Slice trial
-----------

The slice's metal-only trial gave the DEF of release 2.0's trial byte for byte: one NOR2 of the slice's pool,
5 nets in the plan and 10 rerouted, setup +33.8 ps and hold +4.2 ps, SIGNOFF PASS, and the spare check told
nothing fails on exactly the one used spare.
