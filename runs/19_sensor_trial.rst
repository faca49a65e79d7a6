Sensor trial, and the exit window moved one step east
=====================================================

Release 1.2 opened an exit window for the sensor's wires, sized by the specification's derivation, but no router
had taken wires through it. ``make sensor-trial`` now does what the chip will do (integration notes, section Sensor
trial): a die 5.76 um wider and 8.64 um taller than the top on each side, the top placed from its hand-off LEF, a
stand-in sensor in the keep-out with 16 signal pins and a supply pair on M3 under the window, and a net from each
pin to an M9 pin at the die's north edge, routed globally and then in detail on M1 to M9. The run used the
development build, whose top of release 1.1 is that of run 16 byte for byte.

The trial on the window of release 1.2
--------------------------------------

On the hand-off LEF of release 1.2 the trial failed. Every net was joined, but the router left violations at the
window's east edge, the same in every variant of the trial that was tried (the die's pins packed over the window or
spread between the straps, the supply pair at twice or at the least width). With the trial as committed::

   Violations left: 4 Metal Spacing on M8.
     4 at ( 132.27 98.74 ) - ( 132.31 99.26 ): pins or wires hemmed in by obstructions or supply wires

In the top's coordinates these lie between x 126.513 and 126.552 um, against the window's east edge. The router
had stacked V7 and V8 of four wires at x 126.352 and 126.356 um, where an M7 and an M9 track stand 4 nm apart, on
one M8 landing, and padded the landing eastward to the least M8 area (0.188 um, from the west end of the V7
landing at 126.325 um to 126.513 um). That is 0.039 um from the LEF's M8 obstruction beyond the edge, 1 nm short
of the M8 spacing, and 27 rounds did not move it. A LEF with the window opened 0.24 um further east moved the fault
to the new edge (2 shorts on M8 at x 132.55 to 132.59 um in the die). A LEF with the window one step of 0.048 um
east, at (125.040, 89.220) to (126.600, 90.780) um, routed with no fault at the window. So the cause is the place of
the window's east edge against the router's stacking grid, which repeats every 0.32 um, and not the window's size,
the LEF writer or the via stacks' spacing.

The window plan
---------------

``scripts/window_plan.py`` now drops every box that admits such a landing whose pad ends within the M8 spacing of
its east edge, with the tracks from the DEF and the vias and least area from the technology LEF (specification,
section Sensor exit window). It finds the box of release 1.2 at fault exactly as the router did::

   window plan: in the window's box, the landing of the cuts at x 126.352 (M7) and 126.356 (M9) is padded to
   126.513 um, within 0.040 um of the east edge 126.552

Of the 23,088 boxes that clear the straps, 7,992 keep the rule. The first of them is the box one step east, crossed
by the same five nets as before, with the same slack through them::

   candidates: 7992 boxes in steps of 0.048 um, 1625 distinct sets of crossing nets, 5 to 20 nets
   window: 125.040 89.220 126.600 90.780 um, rank 1 of 7992
   nets crossing the window: 5 M4 3, M5 1, M6 2, M7 1
   worst slack through them: setup 180.3 ps (slow), hold 26.8 ps (fast)

The window ECO again
--------------------

``eco/sensor_window.toml`` was given the new box, and ``make window-final`` ran the window stage of release 1.2 on
the routed top of release 1.1 with the same rules. The goal for rerouted nets was left at 8, set from the plan's
five nets before the sign-off run, as in release 1.2::

   window: 5 nets cross the window, the plan's estimate is 5
   window: routing blockage 125.040 89.220 126.600 90.780 um on M4, M5, M6, M7, M8, V4, V5, V6, V7
   window: no metal of the block inside the window on M1, M2, M3, M4, M5, M6, M7, M8; 494151 cells unchanged
   timing 1_route: worst slack 71.0 ps, total negative slack 0.0 ps
   hold 1_route: worst slack 29.9 ps at the slow corner, 7.5 ps at the fast corner

Seven nets differ from release 1.1 in the DEF, the five across the window and two neighbours. Against release 1.2,
``net825`` took the place of ``net4532`` among the neighbours.

========== ============= ============= =============
Net        1.1 (um)      1.2 (um)      1.2.1 (um)
========== ============= ============= =============
net10039   31.60         33.76         33.59
net10804   50.08         50.08         50.08
net326     24.03         23.89         23.89
net568     38.30         40.04         39.78
net9464    39.74         42.64         42.37
net1196    55.43         55.75         55.75
net4532    72.81         72.88         72.81
net825     9.50          9.50          9.54
========== ============= ============= =============

The lengths are the DEF's wire segments summed, from the final DEFs of runs 16 and 17 and of this run.

Sign-off
--------

The whole sign-off of ``signoff/ifu_top_window.toml`` ran on the moved window with ``--record`` (32.8 minutes at
``-j 8``), from the working tree of commit ``68df882`` with the bench of release 1.2 (the lag check of the patched
bench joined later, and the release build of run 20 signs off with it)::

   PASS  frozen       11 of 11 items passed, 162 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS ifu_top_window: 31 passed; not applicable: antenna, rebuilt, record

The goals read 0 cells added, removed, moved or resized and 7 nets rerouted (at most 8). ``runs/signoff.csv`` took
the run's figures, of which only the hold slack (0.008077 to 0.00811 ns) and the wire length (204,310 to 204,309 um)
changed.

=============================  ==================  ==================
Figure                         Release 1.2 top     Release 1.2.1 top
=============================  ==================  ==================
setup WNS, slow / fast (ps)    +115.9 / +331.3     +115.9 / +331.3
hold WNS, slow / fast (ps)     +28.8 / +8.1        +28.8 / +8.1
wire length (um)               204,310             204,309
IR drop, VDD (estimate)        0.82%               0.82%
mutants                        30 of 30, 20 of 20  30 of 30, 20 of 20
=============================  ==================  ==================

``make own-checks-window`` then passed on the new top: the floorplan check with the window (48 lines), the reset
simulation of the patched RTL, scan shift of all 12 chains, and flat timing, which with the budget registers named
(integration notes, section Port budgets) reads setup +71.3 ps and hold +6.5 ps, as on the tops of releases 1.1 and
1.2. The bus plan failed once: ``net825``, the new neighbour, belongs to the column bus, which had no detour::

   FAIL column bus detour: 1 net rerouted (net825), new wires on M2, M3, 0.04 um added; the plan has no detour

The plan (``doc/bus_plan.toml``) now gives the column bus a detour on M2 and M3 of at most 0.1 um, and the check
passed.

The trial on the window of release 1.2.1
----------------------------------------

On the hand-off LEF of the new top the trial passed. The trial as committed routes the supply pair at the least
width. The same trial with the pair at twice the width (``SENSOR_TRIAL_SUPPLY_FACTOR=2``) left six least-step faults,
all at the die's two supply pins, where the router narrows the wide wire to the least width before it enters the
pin (MINSTEP 0.04 on M8 and M9). The earlier runs on the window of release 1.2 showed the same faults at those pins,
beside the M8 spacing faults at the window.

==============================  ===================  ===================  ===================  ===================
Figure                          1.2.1 LEF            1.2.1 LEF, supply    1.2 LEF              1.1 LEF
                                                     at twice the width
==============================  ===================  ===================  ===================  ===================
nets joined by metal            18 of 18             18 of 18             18 of 18             18 of 18
router violations               0                    6 least step, at     4 M8 spacing, at     118, shorts on M1
                                                     the die's pins       the window's edge    to M5 and others
wire, M1 to M3 (um)             24.5                 14.8                 15.7                 1,389.3
wire, M4 to M8 (um)             93.7                 104.1                104.8                187.1
wire, M9 (um)                   1,465.3              1,466.1              1,463.9              5.5
vias V1 to V7 / V8              90 / 52              96 / 52              90 / 52              174 / 18
detailed routing (s)            9.2                  150.2                70.0                 5.2
verdict                         PASS                 FAIL                 FAIL                 FAIL
==============================  ===================  ===================  ===================  ===================

The lengths and vias are the check's, summed over the 18 nets, and the times are the routing session's wall clock
at 4 threads, beside other runs. On the LEF of release 1.1, which ``make sensor-trial`` writes again from the top of
release 1.1 and which equals the LEF that release 1.1 delivered (SHA-256 ``283e9763bdf6``), the nets have no way
out of the keep-out and cross the block's obstructions::

   Violations left: 24 Min Step on M8, 18 Short on M1, 18 Short on M2, 18 Short on M3, 18 Short on M4, 18 Short on M5, ...
   FAIL router violations: 118 in build/sensor_trial/release_1.1/drc.rpt
   sensor trial: FAIL

The check was seen to fail on a copy of the delivered trial with one M5 wire of ``sensor_sense[0]`` through the
keep-out outside the window, and on nothing else there::

   sensor_trial: sensor_sense[0] gets an M5 wire at x 136.236 from y 80.18 to 86.18 um (die), inside the keep-out
   and outside the window
   FAIL window: 1 wires over the keep-out outside the window
     sensor_sense[0] M5 (136.224, 80.168, 136.248, 86.192)

It also failed, while the trial was written, on a routed trial whose stand-in had been regenerated for the moved
window, where the sensor's pins no longer met the wires (every net ``not joined``).

Not covered
-----------

The trial uses the router's own rule checks against the LEF's obstructions. No DRC of a merged layout with a real
sensor was run, nor a check of the coupling from the sensor's wires into the block's wires beside the window, nor the
drop of the sensor's supply. The supply pair's wider rule did not route clean, so the window's room for wires of
twice the width on M8 and M9 has been tried by the router only with faults at the die's pins.
