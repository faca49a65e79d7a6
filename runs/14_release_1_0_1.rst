Release 1.0.1: hand-off views from a clean build
================================================

Commit ``c1ec57d`` was cloned into a new folder with a new, empty build folder and built with ``make -j3 signoff
THREADS=4``, then ``make handoff``, ``make handoff-checks``, ``make handoff-checks-bad`` and ``make parity-mutants``,
and ``signoff run --release`` at each level in the same build. The release changes the hand-off views, their checks and the top-level
testbench, and adds ``make parity-mutants``. The RTL, the constraints and the layout scripts are those of release
1.0.

==========================================  ===========  ======
Step                                        Wall time    Result
==========================================  ===========  ======
``make -j3 signoff THREADS=4``              74.4 min     pass
``make -j3 handoff THREADS=4``              4.6 min      pass
``make -j3 handoff-checks THREADS=4``       0.9 min      pass
``make handoff-checks-bad``                 1.1 min      pass
``make parity-mutants``                     0.2 min      pass
``signoff run --release``, three levels     102.7 min    pass
==========================================  ===========  ======

The final DEF of every level is byte for byte the one of runs 11 and 12 (SHA-256 of ``final.def``: slice
``c59c9dfe45e8``, dispatch ``d5c0706e762b``, top ``6c8897872606``). The GDS files, written without time stamps, have
the SHA-256 ``c3b761eb46cf`` (slice), ``401f829dbf04`` (dispatch) and ``8964c083c4b9`` (top); no earlier record gives
the GDS hashes, so they are not compared with run 11's. Every whole run passed
with the figures of release 1.0::

   SIGNOFF PASS ifu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_dispatch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - IR drop, estimate
     - Mutants, all and control
     - DRC windows read
   * - ``ifu_slice``
     - +42.0
     - +7.4
     - 0.09%
     - 100% and 100%
     - 36 of 77
   * - ``ifu_dispatch``
     - +88.2
     - +4.7
     - 0.15%
     - 100% and 85%
     - 36 of 60
   * - ``ifu_top``
     - +117.2
     - +8.0
     - 0.82%
     - 100% and 100%
     - 113 of 561

The top's bench now holds the new parity cases (bad tags on L and L+1 at one compare, a bad tag on one line of a group
whose other line is a plain miss, and the exact count of every tag error), which pass on the released RTL. Its
mutation check caught 30 of 30 mutants and 20 of 20 control mutants. ``make parity-mutants``, run in the same build,
gave "parity mutants: 7 of 7 killed; the RTL passes" (10 s).

The own checks passed: flat timing +60.5 / +23.6 ps (slow, func) and +144.0 / +4.1 ps (fast, func) with every port
inside its budget, the bus plan, the floorplan and Vt checks of every level, the scan shift of all 12 chains on the
routed netlists and the four-state reset simulation.

``signoff run --release`` at each level, one after the other with ``-j 4`` (``build/signoff_release/LEVEL``; 24.7,
28.4 and 49.5 minutes). It judges mutants by the top-level testbench alone, so each partition keeps the mutants that
only its own testbench sees, the same ones as in release 1.0::

   SIGNOFF PASS ifu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
           note: survivor 21 (all): rtl/ifu_slice.sv:204: u_bank0.rst_n stuck at 1 in '!rst_n', in the logic of buf_free
           note: survivor 94 (control): rtl/ifu_slice.sv:63: u_bank0.flush stuck at 0 in '!flush', in the logic of select_valid
   SIGNOFF PASS ifu_dispatch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
           note: survivor 21 (all): rtl/ifu_dispatch_route.sv:51: u_route.disp_br_op[178] stuck at 0
           note: survivor 94 (control): rtl/ifu_dispatch_window.sv:43: u_select.flush stuck at 0 in '~flush', in the logic of u_window.g_column[4].write
           note: survivor 98 (control): rtl/ifu_dispatch_window.sv:43: '~flush' stuck at 1 in 'col_valid[c] & ~flush', in the logic of u_window.g_column[6].write
           note: survivor 105 (control): rtl/ifu_dispatch_window.sv:43: u_select.flush stuck at 0 in '~flush', in the logic of u_window.g_column[5].write
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutants caught: slice 29 of 30 and 19 of 20 control, dispatch 29 of 30 and 17 of 20, top 30 of 30 and 20 of 20. The
partitions' whole runs, which count their own testbenches too, caught each partition's survivor 21 and the slice's
94. The three dispatch window mutants (94, 98 and 105) survive both kinds of run, as in releases 1.0 and before
(README, Known weaknesses).

Hand-off views
--------------

``make handoff`` wrote 39 views, the shift-mode Liberty of every level among them. The manifest found each level's
stage keys given by committed files, the views consistent and every delivered GDS and netlist the signed-off one.
``make handoff-checks`` passed every check::

   PASS build/handoff/ifu_top/ifu_top.slow.lib: 36 figures within 3 ps and 1% of flat timing
   PASS build/handoff/ifu_top/ifu_top.typical.lib: 36 figures within 3 ps and 1% of flat timing
   PASS build/handoff/ifu_top/ifu_top.fast.lib: 36 figures within 3 ps and 1% of flat timing
   PASS build/handoff/ifu_top/ifu_top.shift.slow.lib: 24 figures within 3 ps and 1% of flat timing
   PASS build/handoff/ifu_top/ifu_top.shift.fast.lib: 24 figures within 3 ps and 1% of flat timing
   PASS build/handoff/ifu_top/ifu_top.lef: keep-out (118.464, 69.54) (142.464, 93.54) um open on M1 M2 M3 V1 V2, blocked on M4 to M8 and left out of the overlap outline
   PASS build/handoff/ifu_top/ifu_top.lef: 1637 pins and 2266 DEF pin shapes match build/handoff/work/ifu_top/final.def exactly
   13 of 13 passed

The six SDC files read alone with their levels' layouts, and the slice's and the dispatch partition's LEFs matched
their DEFs. ``make handoff-checks-bad`` saw every check fail on its faulty copies: the LEF check on a moved and a
relayered pin, on the keep-out left closed and on an opening widened and taken to M4, the LEF writer on a wire in the
keep-out, the Liberty check on a raised setup of ``redir_valid``, and the sign-off check on one GDS bit and one cell
changed (10 of 13 lines passed, the three changed ones failed).

Compared with release 1.0
-------------------------

=========================================  ===================================  ===================================
Item                                       Release 1.0                          Release 1.0.1
=========================================  ===================================  ===================================
top Liberty against flat timing, func      28, 30 and 32 of 36, FAIL            36 of 36 at every corner
top Liberty against flat timing, shift     not made                             24 of 24 at slow and fast
keep-out in the top's LEF                  blocked on M1 to M3                  open on M1 to M3, out of the
                                                                                overlap outline
delivered GDS and netlist                  not held to sign-off                 13 of 13 equal to the signed-off
``signoff/pending``                        one row (the Liberty)                empty
=========================================  ===================================  ===================================

Not run: the views in another timer or in a chip flow, DRC or LVS of the hand-off GDS with SRAM layouts, and a
placement of the sensor in the keep-out from the block's LEF. Sign-off's DRC read a random draw of windows, as
before, and no run read a whole die.
