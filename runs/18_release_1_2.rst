Release 1.2: the top with the sensor's exit window from a clean build
=====================================================================

A new clone with a new, empty build folder was built in two parts. The first, at commit ``f4b0728``, made the three
released levels (``make -j3 final-ifu_slice final-ifu_dispatch final-ifu_top THREADS=4``), the ECO of release 1.1
and the window ECO (``make -j3 eco-final window-final THREADS=4``). The second of these first stopped on a missing
make rule for the database of release 1.1 beside its DEF, and ran with the rule of commit ``5c67bf0`` copied into
the work tree. The clone was then brought forward to the
release commit ``391d9ff``, whose layout stages have the same inputs, and in the same build folder ran ``make -j3
signoff THREADS=4`` (the whole runs of the partitions and of the top of release 1.2, and the own checks on that
top), the release run of the top of release 1.2 beside it, ``make handoff``, ``make handoff-checks``, ``make handoff-checks-bad``, ``make
window-check-bad`` and ``make parity-mutants``. Between the two parts only scripts of checks, documents and make
rules changed, so the second part rebuilt no layout stage: it ran the window's plan again, whose settings for the
stage came out byte for byte the same, and left the ECO stage as it was.

A first start of ``make -j3 signoff`` at commit ``c861d62`` was stopped after a few minutes: the top's whole run
failed at once on the partitions' typical timing views, which no target had made in a build from empty, and commit
``391d9ff`` added them to the prerequisites of both ECO'd tops' runs. A release run started beside ``make signoff``
before the partitions' runs had written their reports failed on the ``ir`` check's partition reports and was
stopped. The release run in the table started once both reports were there.

=====================================================  ========  ==========  ======
Step                                                   Commit    Wall time   Result
=====================================================  ========  ==========  ======
``make -j3 final-LEVEL THREADS=4``, three levels       f4b0728   5.1 min     pass
``make -j3 eco-final window-final THREADS=4``          f4b0728   3.6 min     pass
``make -j3 signoff THREADS=4``                         391d9ff   80.7 min    pass
``signoff run --release``, top of release 1.2, beside  391d9ff   50.1 min    pass
``make -j3 handoff THREADS=4``                         391d9ff   4.0 min     pass
``make -j3 handoff-checks THREADS=4``                  391d9ff   0.7 min     pass
``make handoff-checks-bad``                            391d9ff   1.0 min     pass
``make window-check-bad``                              391d9ff   0.7 min     pass
``make parity-mutants``                                391d9ff   0.2 min     pass
=====================================================  ========  ==========  ======

The final DEFs of the slice, the dispatch partition and the released top are byte for byte those of run 11
(SHA-256 of ``final.def``: ``c59c9dfe45e8``, ``d5c0706e762b``, ``6c8897872606``), and their GDS those of release
1.0.1 (``c3b761eb46cf``, ``401f829dbf04``, ``8964c083c4b9``). The ECO'd top of release 1.1 has the DEF and GDS of run
16 (``ca121dd83f34``, ``73cc1bfc370b``), and the top of release 1.2 those of run 17 (``cf6ba91d08cd``,
``6a96ced4ec58``).

Every whole run and the release run passed::

   SIGNOFF PASS ifu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_dispatch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top_window: 32 passed; not applicable: antenna, rebuilt

The top's release run caught 30 of 30 and 20 of 20 mutants. Its whole run reads setup +115.9 ps and hold +8.1 ps,
the figures of run 17, with the frozen check and the goals of run 17 (no cell changed, 7 nets rerouted). The
partitions' release runs were not repeated: their layouts are byte for byte those of run 16, whose release runs
passed.

Own checks and hand-off
-----------------------

The own checks of ``make signoff`` ran on the top of release 1.2. The floorplan check passed with the window (one
blockage over the box on each of M4 to M8 and V4 to V7, no wire, via, strap, pin or cell inside on M1 to M8), and
the Vt shares were 28.3%, 1.9% and 9.1%. The reset simulation of the patched RTL found every control signal known
for 305 cycles, the bus plan matched with the redirect bus's detour of 0.33 um on M4 to M6, and all 12 scan chains
shifted. Flat timing met at both corners and in both modes::

   corner mode    setup WNS   setup TNS  hold WNS   hold TNS   (ps)
   slow   func         62.5         0.0      23.6        0.0
   slow   shift      6515.6         0.0      23.6        0.0
   fast   func        143.5         0.0       3.8        0.0
   fast   shift      6714.8         0.0       3.8        0.0

Against release 1.1 (+60.5 and +6.5 ps) setup rose by 2.0 ps and the fast-corner hold fell by 2.7 ps. The worst
hold paths are now inputs into the dispatch partition (``credit_br[0]``, ``credit_fp[2]``), whose budgets count from
a register near the mean clock arrival that the constraints pick from each layout's extraction. In flat timing of
release 1.2 that register lies in ``u_slice2``. The change of the pick was not traced further, and no rerouted net
lies on these paths.

``make handoff`` wrote the views with the top from the window ECO's stage (``1_route``). ``make handoff-checks``
passed: the top's Liberty within 3 ps and 1% of flat timing on 36 figures at each of three corners in functional
mode and 24 at each of two in shift mode, every LEF equal to its DEF, the top's LEF with the keep-out open on M1 to
M3 and the window open on M4 to M8 and V3 to V8 as the DEF blocks it, and 13 of 13 lines of the sign-off check,
which holds the delivered top's GDS and netlist to the run of ``ifu_top_window``::

   PASS build/handoff/ifu_top/ifu_top.lef: window (124.992, 89.22) (126.552, 90.78) um open on M4 M5 M6 M7 M8 V3 V4
        V5 V6 V7 V8, as blocked in the DEF on M4 M5 M6 M7 M8 V4 V5 V6 V7

``make handoff-checks-bad`` failed on every fault put in, among them the window closed as the rule of release 1.1
writes it (``FAIL M4: LEF shapes inside the sensor window``, and the same on M5 to M8) and a wire in the window,
which the LEF writer refused. ``make window-check-bad`` found the top of release 1.1 failing the floorplan check
on the window (no blockage, and five nets inside on M4 to M7), and ``make parity-mutants`` killed 7 of 7.

Not run
-------

* The release runs of the slice and the dispatch partition, whose layouts equal run 16's.
* ``make signoff-release-1.1`` and ``make signoff-released``: the earlier tops were rebuilt byte for byte, but their
  whole runs were not repeated in this build.
* CI ran on commit ``391d9ff`` separately, in a clean clone with an empty home folder (``.ci/run``, 22.6 minutes on
  a loaded machine), and passed.
