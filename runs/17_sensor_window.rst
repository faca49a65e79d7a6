Metal-only ECO on the top of release 1.1: the sensor's exit window
===================================================================

Up to release 1.1 the chip could not wire the sensor to the block: the top's LEF opens the keep-out on M1 to M3
only, M1 to M3 are blocked everywhere else and M4 to M8 over the keep-out. Release 1.2 reserves an exit window
inside the keep-out, in which the block has no metal on M1 to M8, as a metal-only ECO on the routed top of release
1.1. The run used the development build, whose top of release 1.1 (``build/eco/ifu_top``) is that of run 16 byte
for byte (DEF ``ca121dd83f34``).

Size and place
--------------

The window is sized for 16 signal wires at the least M9 width and a supply pair at twice that width, which climb
from M3 to M9 in a via stack each and leave on M9 (specification, section Sensor exit window). That gives 1.56 x
1.56 um. ``make window-plan`` (``scripts/window_plan.py``) checks the box in ``eco/sensor_window.toml`` against that
size, then moves a box of that size over the keep-out in steps of 0.048 um and keeps each place that is clear of
the straps on M4 to M8 and lies between the M9 straps. For each it counts the nets of the routed top of release 1.1
with wires on M4 to M7 across the box, from the final DEF, and ``flow/window_slack.tcl`` gives the worst setup slack
(slow corner) and hold slack (fast corner) through each of those nets, with the router's extraction::

   candidates: 23088 boxes in steps of 0.048 um, 2119 distinct sets of crossing nets, 5 to 20 nets
   window: 124.992 89.220 126.552 90.780 um, rank 1 of 23088
   nets crossing the window: 5 M4 3, M5 1, M6 2, M7 1
   worst slack through them: setup 180.3 ps (slow), hold 26.8 ps (fast)

The first candidates, one for each distinct set of nets, from ``build/window/ifu_top/plan/estimate.txt``:

=====  ============  ==========  =================================
Nets   Setup (ps)    Hold (ps)   Box (um)
=====  ============  ==========  =================================
5      180.3         26.8        (124.992, 89.220) to (126.552, 90.780)
6      180.3         26.8        (124.752, 89.220) to (126.312, 90.780)
6      180.3         26.8        (124.992, 89.316) to (126.552, 90.876)
6      157.7         26.8        (125.184, 89.220) to (126.744, 90.780)
6      157.7         17.3        (124.992, 89.076) to (126.552, 90.636)
=====  ============  ==========  =================================

Between the M8 straps at y 74.52 to 81.84 um, the span that the integration notes of release 1.1 named, the fewest
nets were 8, at x 122.9 to 123.1 um and at x 135.1 um. The northern span, y 86.04 to 93.36 um, is clear of the M8
straps as well, and the fewest nets of all cross there. The window takes the first candidate: the fewest nets, and
as much setup slack as any place with six. It lies 0.41 um west of an M5 strap pair and 0.90 um west of an M7 pair.

The ECO
-------

``make window-final`` runs ``flow/window_1_route.tcl`` on the routed database of release 1.1. It finds by query the
nets with a wire or via on M1 to M8 inside the box, and stops unless their count equals the plan's count from the
final DEF, or if a supply strap or cell lies inside. It then puts routing blockages on M4 to M8 and V4 to V7 over
the box, removes the wires of those nets, and routes them again with incremental global and detailed routing. At the
end it checks that no metal of the block is left inside the box and that every cell has its master, place and
orientation of release 1.1::

   window: 5 nets cross the window, the plan's estimate is 5
   window:   net10039 on M4
   window:   net10804 on M7
   window:   net326 on M5
   window:   net568 on M4
   window:   net9464 on M6
   window: routing blockage 124.992 89.220 126.552 90.780 um on M4, M5, M6, M7, M8, V4, V5, V6, V7
   window: no metal of the block inside the window on M1, M2, M3, M4, M5, M6, M7, M8; 494151 cells unchanged
   timing 1_route: worst slack 71.0 ps, total negative slack 0.0 ps
   hold 1_route: worst slack 29.9 ps at the slow corner, 7.5 ps at the fast corner

The router's last two lines equal those of release 1.1's final stage. The detailed route ended with no violation.
Seven nets differ from release 1.1 in the DEF: the five that crossed the window and two neighbours whose wires the
router moved (``net1196`` and ``net4532``).

========== ================ ============= ============= ================================================
Net        Crossed on       1.1 (um)      1.2 (um)      Slack after, setup slow / hold fast (ps)
========== ================ ============= ============= ================================================
net10039   M4               31.60         33.76         +847.7 / +94.2
net10804   M7               50.08         50.08         +193.3 / +78.1
net326     M5               24.03         23.89         +178.2 / +27.3
net568     M4               38.30         40.04         +283.2 / +118.2
net9464    M6               39.74         42.64         +192.1 / +120.1
net1196    neighbour        55.43         55.75
net4532    neighbour        72.81         72.88
========== ================ ============= ============= ================================================

The detours add 7.0 um of wire in all. ``net10039`` moved from M4 alone to M4, M5 and M6, ``net9464`` from mostly
M6 to M4 and M5, and ``net568`` took more M6 and some M7 in place of part of its M4 route.

Goal
----

Before the sign-off run the goal for rerouted nets was set from the plan's count: 5 nets, and half as many again,
rounded up, for neighbours that the router moves, which is 8. The allowance is that of release 1.1's ECO, where
the router rerouted 210 nets for 154 that changed. The cells added, removed, resized and moved have goals of 0.

Sign-off
--------

``make signoff-ifu_top_window`` ran the whole sign-off of ``signoff/ifu_top_window.toml`` on the top of release 1.2.
Every check passed but ``record``, since ``runs/signoff.csv`` held no row for the new configuration yet. The run
that followed, with ``--record``, passed, and its figures stand in ``runs/signoff.csv`` under ``ifu_top_window``::

   PASS  frozen       11 of 11 items passed, 199 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS ifu_top_window: 31 passed; not applicable: antenna, rebuilt, record

The frozen check found no change to ports, netlist, logic, clock tree, placement, base layers, pins, pin order,
outline, or the M8 and M9 layers, and the goals read 0 cells added, removed, moved or resized and 7 nets rerouted
(at most 8). ``equiv`` and ``rtl`` proved the netlist against the resynthesis of release 1.1 and the patched RTL.

=============================  ==================  ==================
Figure                         Release 1.1 top     Release 1.2 top
=============================  ==================  ==================
setup WNS, slow / fast (ps)    +115.9 / +331.2     +115.9 / +331.3
hold WNS, slow / fast (ps)     +28.8 / +7.9        +28.8 / +8.1
wire length (um)               204,303             204,310
cell area (um2)                1,802.8             1,802.8
IR drop, VDD (estimate)        0.82%               0.82%
mutants                        30 of 30, 20 of 20  30 of 30, 20 of 20
=============================  ==================  ==================

The worst hold path is the same at both tops, from ``credit_br[0]`` into ``u_dispatch`` at the fast corner. Its
budget counts from a register near the mean clock arrival, which sign-off picks in each run. The effective SDC of
the fast corner names ``u_counters.hold_cycles_q[4]`` for the top of release 1.1 and ``u_fetch_ctrl.fa_line_q[8]``
for that of release 1.2, and the slack rose by 0.13 ps. Why the pick changed was not traced: no clock net was routed
again. In the router's timing none of the rerouted nets had less than 178 ps of setup or 27 ps of hold slack.
