Release 2.0 from a clean build
==============================

A new clone with a new, empty build folder, in one part, with the steps below. The partitions' release runs
started as soon as their whole runs had written their reports, and the top's release run beside the top's whole
run. The metal-only trials' whole runs ran one after the other once ``make signoff`` had ended, beside the hand-off
steps.

First attempt
-------------

At commit ``8eae359`` every step passed but the hand-off, which stopped two seconds in::

   stamp: build/handoff/work/ifu_slice/func.references.key: missing input constraints/budget_registers.tcl

The script that names the budget registers had moved back to ``scripts/`` when sign-off's own constraints went
back to the mean arrival, and the hand-off's key still named the old path. ``make handoff-checks``, ``make
handoff-checks-bad`` and ``make budget-registers-bad`` stopped on the same missing view. The development build had
made its hand-off before the move, so it did not see this. Commit ``65c3250`` corrects the path and is the release
commit. On the first attempt's clone with that one line changed, the four hand-off steps passed; the second attempt
then started again from a new clone and an empty build.

=====================================================  =======  =============  =========================
Step                                                   Commit   Wall time      Result
=====================================================  =======  =============  =========================
``make -j3 signoff THREADS=4``                         8eae359  46.2 min       pass
``signoff run --release``, three levels, beside it     8eae359  17.8-23.8 min  pass
``make -j3 handoff THREADS=4``                         8eae359  2 s            stop, missing key input
``make handoff-checks`` and the two bad checks         8eae359  2 to 8 s       stop, no hand-off views
the other steps of the list below                      8eae359  as below       as below
``make -j3 signoff THREADS=4``                         65c3250  49.8 min       pass
``signoff run --release -j 3``, slice, beside it       65c3250  20.6 min       pass
``signoff run --release -j 3``, dispatch, beside it    65c3250  24.1 min       pass
``signoff run --release -j 4``, top, beside it         65c3250  26.3 min       pass
``make -j3 handoff THREADS=4``                         65c3250  0.5 min        pass
``make -j3 handoff-checks THREADS=4``                  65c3250  0.4 min        pass
``make handoff-checks-bad``                            65c3250  0.5 min        pass
``make window-check-bad``                              65c3250  14 s           pass
``make lag-check-bad``                                 65c3250  1 s            pass
``make revision-check-bad``                            65c3250  2 s            pass
``make parity-mutants``                                65c3250  6 s            pass
``make spare-check-bad``                               65c3250  8 s            pass
``make budget-registers-bad``                          65c3250  11 s           pass
``make sensor-trial``, again                           65c3250  6 s            pass
``make sensor-trial``, supply pair at twice the width  65c3250  22 s           fail, 4 least-step faults
``make signoff-ifu_slice_trial``                       65c3250  16.4 min       pass
``make signoff-ifu_top_trial``                         65c3250  26.2 min       pass
``make trial-spare-check``                             65c3250  39 s           pass
=====================================================  =======  =============  =========================

The wide supply trial ran with ``SENSOR_TRIAL=build/sensor_trial_wide SENSOR_TRIAL_SUPPLY_FACTOR=2`` and is a
record, not a check that must pass (integration notes, section Sensor trial).

Layouts
-------

Both attempts gave the same final DEFs and GDS, byte for byte, which are those of the development build (run
23). SHA-256, first 12 digits:

==================  ==============  ==============
Level               ``final.def``   ``final.gds``
==================  ==============  ==============
``ifu_slice``       5c2beddfa9c7    2a7bbf875fe1
``ifu_dispatch``    21e7df7715b3    ff8caf044004
``ifu_top``         024135581708    bfef32fdf36b
top trial           261cc5c1586c
slice trial         02407d81d1a2
==================  ==============  ==============

Verdicts
--------

::

   SIGNOFF PASS ifu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_dispatch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ifu_slice_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top_trial: 31 passed; not applicable: antenna, rebuilt, faults

===================  ========================  ==============================================
Level                Whole ``signoff run``     ``signoff run --release``
===================  ========================  ==============================================
``ifu_slice``        SIGNOFF PASS              SIGNOFF PASS, 29 of 30 and 19 of 20 mutants
``ifu_dispatch``     SIGNOFF PASS              SIGNOFF PASS, 29 of 30 and 17 of 20 mutants
``ifu_top``          SIGNOFF PASS              SIGNOFF PASS, 30 of 30 and 20 of 20 mutants
===================  ========================  ==============================================

The top that ``ifu_top`` judges is the delivered top, with the window in its floorplan and the spares in its
layout. Its record check compared every figure with ``runs/signoff.csv``, which the development build wrote, and
passed, as did the partitions'.

Own checks in ``make signoff``
------------------------------

::

   PASS ifu_slice spares: 50 spares and 12 ties as planned and recorded
   PASS ifu_dispatch spares: 88 spares and 12 ties as planned and recorded
   PASS ifu_top spares: 181 spares and 22 ties as planned and recorded
   utilization: 53.56% with spares, 53.39% without (6.02 um2 of spares and ties, 1891.9 um2 of cells in 3532.5 um2)
   utilization: 50.82% with spares, 50.58% without (10.99 um2 of spares and ties, 2376.2 um2 of cells in 4676.1 um2)
   utilization: 10.72% with spares, 10.60% without (20.98 um2 of spares and ties, 1911.1 um2 of cells in 17834.1 um2)
   PASS chains cover the flops: 3264 of 3264 scan flops in 2 chains [1632, 1632], 2 spare flops outside
   PASS chains cover the flops: 3015 of 3015 scan flops in 2 chains [1507, 1508], 4 spare flops outside
   PASS chains cover the flops: 1678 of 1678 scan flops in 2 chains [839, 839], 13 spare flops outside
   PASS SLVT 24.8% of 9761 cells (at most 35%): L 7339, SL 2422
   PASS SLVT 1.8% of 15844 cells (at most 35%): L 15566, SL 278
   PASS SLVT 9.8% of 16235 cells (at most 35%): L 14643, SL 1592
   reset x-check: every control signal known for 305 cycles after rst_n rose
   scan shift: all 12 chains pass after 3280 cycles
   the layout matches the bus plan

Flat timing on sign-off's extraction of every level, counting from the named budget registers::

   corner mode    setup WNS   setup TNS  hold WNS   hold TNS   (ps)
   slow   func         83.3         0.0      18.6        0.0
   slow   shift      6517.7         0.0      18.6        0.0
   fast   func        155.2         0.0       3.4        0.0
   fast   shift      6714.3         0.0       3.4        0.0
   PASS every slack is positive

   corner mode   clock     early   late offset  register
   slow   func   clk       287.3  332.5   -1.3  u_refill.input_data_q[204]$_DFF_P_/CLK
   slow   func   axi_clk   290.1  335.3   -0.2  u_axi_regs.log_q[1]$_SDFF_PP0_/CLK
   fast   func   clk       172.1  197.5   -9.6  u_refill.input_data_q[204]$_DFF_P_/CLK
   fast   func   axi_clk   177.3  203.7   -0.2  u_axi_regs.log_q[1]$_SDFF_PP0_/CLK

Every partition port lies inside its budget. The worst hold of flat timing, 3.4 ps at the fast corner, is the
path from ``refill_data[19]`` to ``u_refill.input_data_q[19]``, the top's worst hold in sign-off too: an input
that counts from the named register and is captured behind the refill input's clock gate. The mean arrivals that
the offsets count from are in the integration notes (section Clocks and ``axi_phase``).

Sensor trial
------------

=====================  ===========  ==================  ====================================
LEF                    Violations   Verdict             Wire on M1 to M3, M4 to M8, M9 (um)
=====================  ===========  ==================  ====================================
2.0                    0            PASS, 18 of 18      1.6, 113.3, 1,437.7
2.0, pair at 2 w       4            FAIL                2.4, 114.7, 1,442.3
release 1.1            224          FAIL, as it must    1,412.3, 308.9, 1,230.4
=====================  ===========  ==================  ====================================

The check failed on the planted wire through the keep-out, as it must. With the pair and the die's pins for it at
twice the width, the router left two least-step faults on M8 on each supply net beside its die pin.

The budget registers in sign-off's constraints, tried again
-----------------------------------------------------------

``signoff/pending`` held sign-off's own constraints on the mean arrival as a tool item, since in the development
build the sdc check had failed with the named registers of the first list, 2.0 to 2.1 ps off the mean. On the
first attempt's layouts, a scratch copy of the constraints as at commit ``8a64bb6`` (every budget counting from the
register that ``constraints/budget_registers.txt`` names), with the list of 2.0, passed sign-off's sdc check at
every level::

   ifu_slice     PASS  sdc          20 of 20 items passed, 196 s
   ifu_dispatch  PASS  sdc          20 of 20 items passed, 569 s
   ifu_top       PASS  sdc          20 of 20 items passed, 283 s

The list of 2.0 lies within 0.5 ps of each level's mean, so the check's tolerance holds it where it did not hold
the first list. The item is therefore no tool fault. Release 2.0 keeps its sign-off constraints on the mean,
since a change of the constraints needs a new build from empty, and the pending row says so. No whole run was
made with the scratch constraints.
