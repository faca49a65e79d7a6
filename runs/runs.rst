Runs
====

Each row is one build or sign-off run that decided something; its record has the same number. Slacks are in ps,
setup at the slow corner and hold at the fast corner, from the layout's own timing unless the stage is a sign-off
run. Overflow counts global-route edges over their real capacity. DRC counts the router's markers after detailed
routing, or the deck's markers outside the stock classes for a sign-off run. Cell area is the standard cells
(taps included) that the floorplan check measures, or sign-off's ``cell_area_um2``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - 03
     - ``ifu_slice``
     - clock tree, hold margin 15 ps
     - +1.2
     - 0
     - +1.1
     - -
     - -
     - -
   * - 03
     - ``ifu_slice``
     - global route
     - -63.2
     - -154.2
     - +2.1
     - 0
     - -
     - -
   * - 03
     - ``ifu_slice``
     - detailed route, SLVT row gates
     - +4.0
     - 0
     - -0.4
     - 0
     - 0
     - -
   * - 03
     - ``ifu_slice``
     - GDS, LVT row gates
     - +5.5
     - 0
     - +2.1
     - 0
     - 0
     - 1,894
   * - 04
     - ``ifu_dispatch``
     - global route, straps over pins
     - +64.9
     - 0
     - -0.5
     - 0
     - route did not start
     - -
   * - 04
     - ``ifu_dispatch``
     - GDS, straps end at the core
     - +64.9
     - 0
     - +3.2
     - 0
     - 0
     - 2,462
   * - 04
     - ``ifu_dispatch``
     - GDS, every ``xp`` cell freed
     - +64.5
     - 0
     - +4.4
     - 0
     - 0
     - 2,365
   * - 05
     - ``ifu_slice``
     - GDS, delay cells freed
     - +0.4
     - 0
     - -0.5
     - 0
     - 0
     - 1,829
   * - 06
     - ``ifu_top``
     - global route, pins closed
     - -
     - -
     - -
     - 0
     - route did not start
     - -
   * - 06
     - ``ifu_top``
     - GDS, pins opened
     - +92.2
     - 0
     - +7.4
     - 0
     - 0
     - -
   * - 07
     - ``ifu_slice``
     - sign-off, FAIL (gatesim, record)
     - +6.2
     - 0
     - +2.0
     - -
     - 0
     - 1,851.9
   * - 07
     - ``ifu_dispatch``
     - sign-off, FAIL (bench, coverage, gatesim, structure, record)
     - +89.1
     - 0
     - +1.9
     - -
     - 0
     - 2,345.4
   * - 07
     - ``ifu_top``
     - sign-off of timing, layout and decks, FAIL (drc, power, ir)
     - +107.2
     - 0
     - +7.0
     - -
     - 190
     - 1,628.2
   * - 08
     - ``ifu_slice``
     - GDS, LVT hold buffers
     - +5.2
     - 0
     - -5.3
     - 0
     - 0
     - -
   * - 08
     - ``ifu_slice``
     - sign-off, FAIL (slack)
     - -1.3
     - -1.3
     - +5.2
     - -
     - 0
     - 1,887.4
   * - 09
     - ``ifu_slice``
     - sign-off, OPEN (slack)
     - -1.3
     - -1.3
     - +5.2
     - -
     - 0
     - 1,887.4
   * - 09
     - ``ifu_dispatch``
     - sign-off, PASS
     - +93.6
     - 0
     - +3.5
     - -
     - 0
     - 2,338.1
   * - 09
     - ``ifu_top``
     - sign-off, FAIL (structure, levels, two stale pending rows; ir 1.31%)
     - +94.6
     - 0
     - +8.5
     - -
     - 0
     - 1,644.6
   * - 09
     - ``ifu_top``
     - sign-off, OPEN (structure, levels)
     - +104.7
     - 0
     - +8.4
     - -
     - 0
     - 1,647.5
   * - 10
     - ``ifu_slice``
     - GDS, budgets from flat timing
     - +25.7
     - 0
     - +5.7
     - 0
     - 0
     - 1,871
   * - 10
     - ``ifu_dispatch``
     - GDS, budgets from flat timing
     - +51.8
     - 0
     - +4.7
     - 0
     - 0
     - 2,379
   * - 10
     - ``ifu_top``
     - GDS, on the rebuilt partitions
     - +126.0
     - 0
     - +7.4
     - 0
     - 0
     - -
   * - 10
     - ``ifu_slice``
     - sign-off, PASS
     - +39.1
     - 0
     - +6.0
     - -
     - 0
     - 1,829.2
   * - 10
     - ``ifu_dispatch``
     - sign-off, PASS
     - +73.8
     - 0
     - +4.6
     - -
     - 0
     - 2,358.9
   * - 10
     - ``ifu_top``
     - sign-off, PASS
     - +154.4
     - 0
     - +8.0
     - -
     - 0
     - 1,646.1
   * - 11
     - ``ifu_top``
     - detailed route, first try (V6 cut spacing at the dispatch edges)
     - +111.4
     - 0
     - +8.6
     - 0
     - 19
     - -
   * - 11
     - ``ifu_slice``
     - GDS, fetch address 560 ps
     - +11.6
     - 0
     - +8.0
     - 0
     - 0
     - 1,931
   * - 11
     - ``ifu_dispatch``
     - GDS, 93.312 x 53.46 um
     - +63.0
     - 0
     - +6.5
     - 0
     - 0
     - 2,367
   * - 11
     - ``ifu_top``
     - GDS, 326.16 x 163.08 um, views with wires
     - +71.2
     - 0
     - +6.4
     - 0
     - 0
     - -
   * - 11
     - ``ifu_slice``
     - sign-off, FAIL (stale pending row)
     - +40.5
     - 0
     - +3.0
     - -
     - 0
     - 1,850.8
   * - 11
     - ``ifu_slice``
     - sign-off, PASS
     - +42.0
     - 0
     - +7.4
     - -
     - 0
     - 1,892.9
   * - 11
     - ``ifu_dispatch``
     - sign-off, PASS
     - +88.2
     - 0
     - +4.7
     - -
     - 0
     - 2,347.8
   * - 11
     - ``ifu_top``
     - sign-off, PASS
     - +117.2
     - 0
     - +8.0
     - -
     - 0
     - 1,799.7
   * - 12
     - ``ifu_slice``
     - release build, sign-off PASS, --release PASS
     - +42.0
     - 0
     - +7.4
     - 0
     - 0
     - 1,892.9
   * - 12
     - ``ifu_dispatch``
     - release build, sign-off PASS, --release PASS
     - +88.2
     - 0
     - +4.7
     - 0
     - 0
     - 2,347.8
   * - 12
     - ``ifu_top``
     - release build, sign-off PASS
     - +117.2
     - 0
     - +8.0
     - 0
     - 0
     - 1,799.7
   * - 13
     - ``ifu_top``
     - hand-off views of run 12, Liberty check against clk: PASS
     - -
     - -
     - -
     - -
     - -
     - -
   * - 14
     - ``ifu_slice``
     - release 1.0.1 build, sign-off PASS, --release PASS
     - +42.0
     - 0
     - +7.4
     - 0
     - 0
     - 1,892.9
   * - 14
     - ``ifu_dispatch``
     - release 1.0.1 build, sign-off PASS, --release PASS
     - +88.2
     - 0
     - +4.7
     - 0
     - 0
     - 2,347.8
   * - 14
     - ``ifu_top``
     - release 1.0.1 build, sign-off PASS, --release PASS
     - +117.2
     - 0
     - +8.0
     - 0
     - 0
     - 1,799.7
   * - 15
     - ``ifu_top`` (ECO)
     - ECO of release 1.1 on run 14's top, sign-off PASS (development build)
     - +115.9
     - 0
     - +7.9
     - 0
     - 0
     - 1,802.8
   * - 16
     - ``ifu_top`` (ECO)
     - release 1.1 build, sign-off PASS, --release PASS
     - +115.9
     - 0
     - +7.9
     - 0
     - 0
     - 1,802.8
   * - 17
     - ``ifu_top`` (window)
     - metal-only window ECO on run 16's top, sign-off PASS (development build)
     - +115.9
     - 0
     - +8.1
     - 0
     - 0
     - 1,802.8
   * - 18
     - ``ifu_top`` (window)
     - release 1.2 build, sign-off PASS, --release PASS
     - +115.9
     - 0
     - +8.1
     - 0
     - 0
     - 1,802.8
   * - 19
     - ``ifu_top`` (window)
     - sensor trial, window moved one step east by the metal-only ECO on run 16's top, sign-off PASS (development
       build)
     - +115.9
     - 0
     - +8.1
     - 0
     - 0
     - 1,802.8
   * - 20
     - ``ifu_top`` (window)
     - release 1.2.1 build from empty, sign-off PASS at every level, --release PASS at every level, sensor trial
       PASS on the delivered LEF
     - +115.9
     - 0
     - +8.1
     - 0
     - 0
     - 1,802.8
   * - 21
     - ``ifu_slice``
     - release 2.0 layout with spares, sign-off FAIL on the record of cell area alone (28 checks pass)
     - +35.2
     - 0
     - +4.2
     - -
     - 0
     - 1,853.5
   * - 21
     - ``ifu_dispatch``
     - release 2.0 layout with spares, final stage
     - +64.2
     - 0
     - +4.3
     - -
     - 0
     - 2,376.2
   * - 21
     - ``ifu_top``
     - release 2.0 layout with spares, ten sign-off checks PASS (no DRC, function or mutant checks)
     - +137.3
     - 0
     - +7.7
     - -
     - -
     - 1,846.6
   * - 22
     - ``ifu_top`` (trial)
     - metal-only trial by 7 spares and a revision tie on the 2.0 top, sign-off PASS in the release build (run 24)
     - +105.6
     - 0
     - +4.1
     - -
     - 0
     - 1,811.3
   * - 22
     - ``ifu_slice`` (trial)
     - metal-only trial by one spare NOR2 on the 2.0 slice, sign-off PASS (development build)
     - +33.8
     - 0
     - +4.2
     - -
     - 0
     - 1,853.5
   * - 23
     - ``ifu_slice``
     - release 2.0 development build, sign-off PASS (--record)
     - +35.2
     - 0
     - +4.2
     - -
     - 0
     - 1,853.5
   * - 23
     - ``ifu_dispatch``
     - release 2.0 development build, sign-off PASS (--record)
     - +84.7
     - 0
     - +4.9
     - -
     - 0
     - 2,356.7
   * - 23
     - ``ifu_top``
     - release 2.0 development build, sign-off PASS (--record), window in the floorplan
     - +105.6
     - 0
     - +3.9
     - -
     - 0
     - 1,811.3
   * - 24
     - every level
     - release 2.0 build from empty, second attempt: sign-off and --release PASS at every level, both
       metal-only trials PASS, sensor trial PASS on the 2.0 LEF and FAIL on 1.1's
     - +35.2, +84.7, +105.6
     - 0
     - +4.2, +4.9, +3.9
     - -
     - 0
     - 1,853.5, 2,356.7, 1,811.3

   * - 25
     - ``ifu_top``
     - release 2.1 development build, first RTL: global route, window plan stop
     - +109.0
     - 0
     - +5.7
     - -
     - -
     - -
   * - 25
     - ``ifu_top``
     - release 2.1 development build, AXI reset on the fault use: global route, setup miss on ``s_axi_aresetn``
     - -158.0
     - -315.9
     - -13.9
     - -
     - -
     - -
   * - 25
     - ``ifu_top``
     - release 2.1 development build, final RTL: sign-off PASS (--record), partitions of 2.0 PASS
     - +87.5
     - 0
     - +6.2
     - -
     - 0
     - 1,883.4
   * - 26
     - every level
     - release 2.1 build from empty: sign-off and --release PASS at every level, slice trial PASS, sensor trial
       PASS on the 2.1 LEF and FAIL on 1.1's, the five checks of the mends pass
     - +35.2, +84.7, +87.5
     - 0
     - +4.2, +4.9, +6.2
     - -
     - 0
     - 1,853.5, 2,356.7, 1,883.4
   * - 27
     - none
     - release 2.1.1, documents alone: no layout run; sign-off's design check PASS at every level
     - -
     - -
     - -
     - -
     - -
     - -
   * - 28
     - none
     - release 2.1.2, one outcome of the interface specification: no layout run; sign-off's design check PASS at
       every level
     - -
     - -
     - -
     - -
     - -
     - -
