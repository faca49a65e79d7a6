Release 1.1: the ECO'd top from a clean build
=============================================

A new clone with a new, empty build folder was built in two parts. The first, at commit ``22dc8c8`` (release 1.0.1
and its records), ran ``make -j3 signoff THREADS=4`` and ``signoff run --release`` at each level. The clone was then
brought forward to the release commit ``8c2ea1d`` and, in the same build folder, ran ``make -j3 signoff THREADS=4``
(now the partitions and the ECO'd top, and the own checks on it), ``make handoff``, ``make handoff-checks``, ``make
handoff-checks-bad``, ``make parity-mutants`` and ``signoff run --release`` of the ECO'd top. The released levels'
inputs are the same in both commits, so the second make rebuilt no released stage: it made the patched copy, the
resynthesis, the plan and the three ECO stages, and ran the whole sign-off runs again.

=====================================================  ========  ==========  ======
Step                                                   Commit    Wall time   Result
=====================================================  ========  ==========  ======
``make -j3 signoff THREADS=4``                         22dc8c8   80.4 min    pass
``signoff run --release``, slice                       22dc8c8   21.5 min    pass
``signoff run --release``, dispatch                    22dc8c8   29.5 min    pass
``signoff run --release``, released top                22dc8c8   47.9 min    pass
``make -j3 signoff THREADS=4`` (ECO included)          8c2ea1d   94.8 min    pass
``signoff run --release``, ECO'd top, beside it        8c2ea1d   61.6 min    pass
``make -j3 handoff THREADS=4``                         8c2ea1d   4.6 min     pass
``make -j3 handoff-checks THREADS=4``                  8c2ea1d   0.8 min     pass
``make handoff-checks-bad``                            8c2ea1d   1.0 min     pass
``make parity-mutants``                                8c2ea1d   0.2 min     pass
=====================================================  ========  ==========  ======

The final DEFs of the slice, the dispatch partition and the released top are byte for byte those of run 11 (SHA-256
of ``final.def``: ``c59c9dfe45e8``, ``d5c0706e762b``, ``6c8897872606``), and their GDS those of release 1.0.1
(``c3b761eb46cf``, ``401f829dbf04``, ``8964c083c4b9``). The ECO'd top's DEF (``ca121dd83f34``) and GDS
(``73cc1bfc370b``) are byte for byte those of the development build of run 15.

Every whole run and every release run passed::

   SIGNOFF PASS ifu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_dispatch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ifu_top_eco: 32 passed; not applicable: antenna, rebuilt

The released top's whole run is that of the first part; the second make signs off the partitions and the ECO'd
top. The release runs caught 29 of 30 and 19 of 20 mutants at the slice, 29 of 30 and 17 of 20 at the dispatch
partition, and 30 of 30 and 20 of 20 at both tops, with the survivors of release 1.0.1.

The ECO'd top against the released top
---------------------------------------

=============================  ================  ================  ===============
Figure                         Released top      ECO'd top         Estimate
=============================  ================  ================  ===============
setup WNS, slow / fast (ps)    +117.2 / +331.2   +115.9 / +331.2
hold WNS, slow / fast (ps)     +28.8 / +8.0      +28.8 / +7.9
cells added                                      65                65
flops added                                      2                 2
cells removed                                    30                30
cells moved, resized                             0, 0              0, 0
nets rerouted                                    210               154 (goal 231)
flat timing, setup / hold      +60.5 / +4.1      +60.5 / +6.5
cell area (um2)                1,799.7           1,802.8
IR drop, estimate              0.82%             0.82%
=============================  ================  ================  ===============

The cells added by kind are those of the estimate (AND2x2 1, AND3x1 2, AO221x1 1, AO32x1 31, INVx1 20, NAND2x1 1,
NOR2x1 1, OA211x2 2, OA21x2 1, OA332x1 2, OAI21x1 1, SDFHx1 2), and the ECO's repair stage added no delay cell. The
frozen check found the ports, pin shapes, pin order, outline and every released cell's place unchanged, the 30
swept cells aside (``6 of 6 items passed``). The ECO's stages printed the lines of run 15 again, and the ECO'd top's
DEF and GDS are those of run 15.

The own checks of ``make signoff`` ran on the ECO'd top: floorplan and Vt (SLVT 9.1%), the reset simulation of the
patched RTL (every control signal known for 305 cycles), flat timing (every slack positive, setup +60.5 ps at the
slow corner and hold +6.5 ps at the fast), the bus plan (the layout matches it) and the scan shift of all 12
chains, the top's two 838 and 840 flops long.

Hand-off
--------

``make handoff`` wrote the 39 views with the top from the ECO's last stage (``3_final``), and the manifest found
every stage key of the three levels given by committed files. ``make handoff-checks`` passed: every SDC read alone,
the top's Liberty within 3 ps and 1% of flat timing on 36 figures at each of three corners in functional mode and 24
at each of two in shift mode, every LEF equal to its DEF with the keep-out open on M1 to M3, and 13 of 13 lines of
the sign-off check, which holds the delivered top's GDS and netlist to the ECO'd top's whole run. ``make
handoff-checks-bad`` failed on every fault put in, as it must, and ``make parity-mutants`` killed 7 of 7 with the
released bench on the released RTL.

Not run
-------

* ``make handoff`` of the released top, whose views are those of release 1.0.1 (run 14).
* CI ran on commit ``8c2ea1d`` separately, in a clean clone with an empty home folder (``.ci/run``, 22 minutes on a
  loaded machine), and passed.
