Release 1.2.1 from a clean build
================================

A new clone with a new, empty build folder, in one part. The first attempt, at commit ``d9d9893``, stopped two
seconds into ``make -j3 signoff THREADS=4``::

   make: *** No rule to make target 'build/ifu_top/final.odb', needed by 'build/eco/ifu_top/1_insert.key'.  Stop.

The ECO of release 1.1 starts from the released top's database, which the top's last stage copies beside its DEF,
and no rule named it. Release 1.2 was built in two parts for that reason. Commit ``182fe74`` makes the database
depend on the DEF, as the window stage's start already did, and is the release commit. The second attempt started
again from a new clone and an empty build at that commit and ran the steps below. The partitions' release runs
started as soon as their whole runs had written their reports, and the top's release run beside the top's whole run.

=====================================================  ========  ==========  ======
Step                                                   Commit    Wall time   Result
=====================================================  ========  ==========  ======
``make -j3 signoff THREADS=4``, first attempt          d9d9893   2 s         stop
``make -j3 signoff THREADS=4``                         182fe74   92.7 min    pass
``signoff run --release -j 3``, slice, beside it       182fe74   27.9 min    pass
``signoff run --release -j 3``, dispatch, beside it    182fe74   36.8 min    pass
``signoff run --release -j 4``, top, beside it         182fe74   54.2 min    pass
``make -j3 handoff THREADS=4``                         182fe74   1.1 min     pass
``make -j3 handoff-checks THREADS=4``                  182fe74   0.8 min     pass
``make handoff-checks-bad``                            182fe74   1.3 min     pass
``make sensor-trial``, again                           182fe74   0.9 min     pass
``make window-check-bad``                              182fe74   1.1 min     pass
``make lag-check-bad``                                 182fe74   3 s         pass
``make parity-mutants``                                182fe74   12 s        pass
=====================================================  ========  ==========  ======

``make signoff`` built the three levels, both ECOs and the window plan, ran the whole sign-off of the slice, the
dispatch partition and the top of release 1.2.1, the own checks on that top, and the sensor trial, which made the
top's hand-off LEF on the way. ``make handoff`` then only wrote the views that the trial had not needed, and ``make
sensor-trial`` again rebuilt nothing.

The final DEFs of the slice, the dispatch partition and the released top are byte for byte those of run 11 (SHA-256
of ``final.def``: ``c59c9dfe45e8``, ``d5c0706e762b``, ``6c8897872606``), and the slice's and the dispatch partition's
GDS those of release 1.0.1 (``c3b761eb46cf``, ``401f829dbf04``). The ECO'd top of release 1.1 has the DEF of run 16
(``ca121dd83f34``). The top of release 1.2.1 has the DEF and GDS of run 19 (``6223642e7500``, ``9f04daf26e0b``),
which differ from run 17's (``cf6ba91d08cd``, ``6a96ced4ec58``) by the window's new place.

Every whole run and release run passed::

   SIGNOFF PASS ifu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_dispatch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top_window: 32 passed; not applicable: antenna, rebuilt

===================  ========================  ==============================================
Level                Whole ``signoff run``     ``signoff run --release``
===================  ========================  ==============================================
``ifu_slice``        SIGNOFF PASS              SIGNOFF PASS, 29 of 30 and 19 of 20 mutants
``ifu_dispatch``     SIGNOFF PASS              SIGNOFF PASS, 29 of 30 and 17 of 20 mutants
``ifu_top_window``   SIGNOFF PASS (32 checks)  SIGNOFF PASS, 30 of 30 and 20 of 20 mutants
===================  ========================  ==============================================

The top's whole run reads setup +115.9 ps (slow) and +331.3 ps (fast), hold +28.8 ps (slow) and +8.1 ps
(fast), and wire length 204,309 um, the figures of run 19, with the frozen check and the goals met (no
cell changed, 7 nets rerouted, at most 8). Its bench is the patched bench with the lag check, which passed in the
whole run and in the release run's mutants.

Own checks
----------

The floorplan check passed with the window at its new place, the reset simulation of the patched RTL found every
control signal known, the bus plan matched with the detours of the redirect bus (0.33 um) and the column bus
(0.04 um), and all 12 scan chains shifted. Flat timing counts the budgets from the named registers::

   corner mode    setup WNS   setup TNS  hold WNS   hold TNS   (ps)
   slow   func         71.3         0.0      23.6        0.0
   slow   shift      6525.9         0.0      23.6        0.0
   fast   func        150.9         0.0       6.5        0.0
   fast   shift      6719.6         0.0       6.5        0.0

=============================  =================  =================  ==============================
Flat timing, func              Release 1.1 top    Release 1.2 top    Release 1.2.1 top
=============================  =================  =================  ==============================
register picked in each run    +60.5 / +6.5 ps    +62.5 / +3.8 ps
named register                 +71.3 / +6.5 ps    +71.3 / +6.5 ps    +71.3 / +6.5 ps (this build)
=============================  =================  =================  ==============================

The figures are setup at the slow corner and hold at the fast corner. The first row is from runs 16 and 18, the
second from the development build (integration notes, section Port budgets).

Sensor trial
------------

=============================  ==================================  ==================================
Figure                         Delivered LEF (release 1.2.1)       LEF of release 1.1
=============================  ==================================  ==================================
nets joined by metal           18 of 18                            18 of 18
router violations              0                                   118
wire on M1 to M3 (um)          24.5                                1,389.3
wire on M4 to M8 (um)          93.7                                187.1
wire on M9 (um)                1,465.3                             5.5
vias V1 to V7 / V8             90 / 52                             174 / 18
detailed routing               9.8 s                               4.9 s
verdict                        PASS                                FAIL, as it must
=============================  ==================================  ==================================

The supply pair was routed at the least width. The LEF of release 1.1, written again by ``make sensor-trial``, has
the SHA-256 of the LEF that release 1.1 delivered (``283e9763bdf6``), and the delivered LEF has that of run 19
(``90f0b30a4ddf``). The routed trial DEF equals run 19's byte for byte. The check failed on the planted copy with the
one fault planted::

   FAIL window: 1 wires over the keep-out outside the window
     sensor_sense[0] M5 (136.224, 80.168, 136.248, 86.192)

Lag check
---------

``make lag-check-bad`` ran the patched bench's ``+test=parity`` on a copy of the patched RTL whose miss requests come
one edge later. Every failure was the lag check's::

   ERROR: build/eco/src/tb/ifu_tb.sv:1509: miss request lag: pair into a cleared log, shared: line L 00000021100
   took its miss entry in the cycle that ends at edge 14477 (edge 3 of its redirect) and was first seen on
   miss_valid at edge 14480, 3 edges later; the interface gives 2 (section Miss request and refill), and the aimed
   cases rest on it
   lag: the bench fails on the request lag one edge longer (11 of 11 failures, exit 1), as it must

Hand-off
--------

``make handoff-checks`` passed: the top's Liberty within 3 ps and 1% of flat timing on 36 figures at each of three
corners in functional mode and 24 at each of two in shift mode, every LEF equal to its DEF with the top's keep-out
and window open as the DEF blocks them, every SDC read alone, and 13 of 13 lines of the sign-off check. ``make
handoff-checks-bad``, ``make window-check-bad`` and ``make parity-mutants`` (7 of 7) passed.

Not run
-------

``make signoff-release-1.1`` and ``make signoff-released``, whose layouts this build rebuilt byte for byte. The top
of release 1.2 is no longer built at this commit, since its window has moved.
