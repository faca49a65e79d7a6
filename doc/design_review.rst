=============
Design review
=============

The plan was reviewed against the requirements alone, from three sides: ordinary traffic across the
units, limits, errors and mode changes, and the area, pin, timing and power budgets. Each finding
came with a concrete failing case, and the specification carries every fix below. A second review
of the changed miss and refill rules found S1 to S3. A third review, of the floorplan in which the
slice height is set by its cells and the top gains a band of rows between the slices, found T1 to
T7. A fourth review, of the first-error parity log of release 1.1, found P1 to P9, and a fifth,
of the documents of release 2.0, found R1 to R8.

The review also worked these cases through and found them sound: group formation at every offset
with the wrap from set 255 to set 0, the even and odd tag rows, the two-entry window with
``col_pop`` counted in the next send, queue credits returned while exhausted, the 28 macros and
their 46.4 mW, the 0.7% and 1.2% IR split, pin counts on every partition edge, every cross-boundary
path at the slow corner, the port budgets, scan shift with the clock gates' test enables, and the
read-modify-write beside reads in flight.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A redirect to offset 5 writes its group into columns 5 to 7 and 0 to 4. Dispatch, with its
       oldest-column pointer at 0, sends 0x1020 before 0x1014. Seven of the eight offsets fail.
     - serious
     - ``flush_offset[2:0]`` goes to dispatch with ``flush``, and dispatch loads the pointer from
       it.
     - ``+test=redirect``
   * - R2
     - On a steady stream the buffer-room rule holds fetch one cycle in four. A redirect sampled in
       a held cycle sees the full buffer that the flush is about to empty, so its first op is
       sampled at edge 9.
     - serious
     - A redirect makes the top take the buffer as empty while ``buf_free`` still shows the state
       before the flush.
     - ``+test=redirect`` (``redirect_cycles`` at most 8)
   * - R3
     - A group's write lags its issue, so counting writes in the cycles in which fetch was not held
       gives 8, 8 and 0 over three issuing cycles of four, 5333 per 1,000 on a correct design.
     - moderate
     - The figure counts each group's eight writes against its issue cycle, and a second run fills
       the empty buffer with dispatch held.
     - ``+test=workload``, ``+test=fill``
   * - R4
     - Parity was checked in the decode cycle, when the column writes happen. The other slices
       write their ops while one sees the error, so either the bad op is dispatched or a column
       falls a row behind. The refill also went to an invalid way and left the line in two ways.
     - serious
     - Parity of the chosen way is registered with the slot at edge 3, ``perr`` and ``grp_drop``
       stop the whole group's writes at edge 4, and the refill goes to the failing way.
     - ``+test=parity``
   * - R5
     - After the walk, a miss to X in set 0 takes way 0, and a redirect to Y in set 0 misses while
       X is outstanding and also takes way 0. If Y returns first, X's tag ends up over Y's data.
     - serious
     - A way promised to an outstanding miss is never chosen in that set, a miss without a way
       waits, and refills may return in either order.
     - ``+test=miss``
   * - R6
     - A core reset clears the miss table while the L2 still holds a refill. After the walk a miss
       to the same set takes the same way, the stale refill matches it, and the new tag gets the
       old line's code.
     - serious
     - The L2 end of the interface is reset with the core (an integration rule), and a refill that
       matches no request is taken and dropped.
     - ``+test=reset``, ``+test=miss``
   * - R7
     - Writing 1111 to ``way_disable`` masks every way, so every fetch misses, no victim exists and
       the replay misses for ever.
     - serious
     - The write is answered SLVERR and the field is unchanged.
     - ``+test=axi``
   * - R8
     - ``axi_clk`` stops during a core reset. If ``s_axi_aresetn`` is released first at power-on,
       the AXI reset is never sampled and the registers start unknown.
     - moderate
     - The interface specification states that no AXI transfer can complete while ``rst_n`` is
       low, and that ``s_axi_aresetn`` stays low until two ``axi_clk`` edges after ``rst_n`` rises.
     - the power-on sequence of every run, ``+test=reset``, and the four-state reset simulation
       (``make reset-xcheck``), in which every control output is known after reset
   * - R9
     - A 75 um short edge cannot hold a row of six 42 um tall macros (252 um), nor three stacked
       facing pairs (126 um).
     - serious
     - The row runs along the long edge, 83.6 um of macros in 106.3 um, in facing pairs with
       pin channels of at least 7 um, and the pins sit beside the logic.
     - the slice floorplan check in CI
   * - R10
     - With W = 310 um the spine is 90 um wide, and a 110 um dispatch partition overlaps both
       south slices.
     - serious
     - W is derived from three bounds at once (sensor, dispatch, height), which gives
       330.48 x 165.24 um from the synthesized slice.
     - the slice floorplan check in CI
   * - R11
     - Placement adds about 13% to the synthesized count, while one step of ``BUFFER_ROWS`` moves
       only about 2,000 cells. A synthesized total tuned to 110,000 places near 124,600.
     - moderate
     - ``BUFFER_ROWS`` was to be chosen from the placed total. Every value places far below
       110,000, so it is 12, and the shortfall of about half the planned size is still open.
     - the cell counts

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Software writes ``INVALIDATE`` while a miss for X is outstanding. The L2 returns X as it was
       when requested, after the walk, and it is written valid, so a stale line is back in the
       cache.
     - serious
     - The walk marks every outstanding miss, and any refill taken but not yet written, as stale.
       Their refills are taken and dropped, each entry is freed when its refill arrives, and a
       fetch that waited on one replays after the walk.
     - ``+test=miss``
   * - S2
     - A group misses X, which takes way 0. A redirect to a group that also needs X misses while X
       is outstanding and requests it again into way 1, so X is installed in two ways. The same
       happens to a group whose tags were read just before X's tag write.
     - serious
     - A miss is compared with the outstanding requests and with the lines written since its tag
       read. On a match no request is sent, and the group waits and is replayed.
     - ``+test=miss``
   * - S3
     - A redirect to 0x1014 finds line 0x1000 present and line 0x1020 absent. The group was
       dropped until 0x1020 came back, so the first op, which hits, waited for the L2.
     - serious
     - A group whose L hits and whose L+1 misses is delivered with the L+1 slots empty. After the
       refill it is replayed at the same address and offset with its L slots empty, and fetch
       continues at A+32. A replay at 0x1020 with offset 0 would dispatch 0x1034 before 0x1020.
     - ``+test=redirect``, ``+test=axi``

Third review
============

The third review took the requirements and the changed sections of the specification (Floorplan,
Top-level buses, Clocking and Partition budgets) with the outlines that the flow derives. It found
these, and recomputed without a fault the die-area goals of all three levels, the slice pins
beside the logic (17.4 of 23.9 um), the top's pins at two tracks, the sensor halo inside the spine
(0.19 um to spare), the channels of 10.08 and 10.22 um between dispatch and the slices, the bus
widths and layers, and the wire of every top-level bus against its share.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Each band is 27 um high between two slices, more than the 12 um allowed for a plain
       channel, and the plan put only repeaters into the west band. A check for "cells in the
       band" passes on one repeater.
     - moderate
     - Each band holds a fenced region of the units that serve its port: the fetch address
       control at the spine end of the west band, the AXI block, counters and AXI clock gate at
       the east edge. The floorplan check counts each unit's registers inside its band.
     - the top's floorplan check, run 11
   * - T2
     - Nothing held the AXI block in the east band. The counters take events from the whole die,
       so the placer could pull them into the spine.
     - minor
     - The fenced regions of T1.
     - the top's floorplan check, run 11
   * - T3
     - The slice figures did not reproduce: 83.6 + 3 x 7.02 = 104.66 um, not 104.98, and
       7,014 um² of core is 247 rows, not 248. At 248 rows the predicted utilization is 53.05%,
       not 53.5%, and it falls below 52% if the cells grow by less than 15.7% from synthesis.
     - minor
     - The specification gives the site of spacing beside each macro and the even row count, and
       states the 15.7% limit. The routed slice reads 54.7% (run 11).
     - the slice's floorplan check on the routed slice, run 11
   * - T4
     - The port strip was given as 5.4 um with the dispatch top at 58.86 um, while the partition
       stands at y 5.568 with its top at 59.03. The spine was defined once with and once without
       the channels, and the band as reaching into the spine.
     - minor
     - One set of definitions: the spine runs between the channels, the band reaches the spine,
       and the dispatch origin is raised to the top's tracks.
     - the top's floorplan check, run 11
   * - T5
     - The hit-way broadcast does not reach the four slices over similar distances (56 to 129 um),
       and no placement of the fetch address register is at equal distance from them.
     - minor
     - The text gives the distances. The ``hit_*`` and ``fa_*`` shares are checked on the
       farthest slice by flat timing.
     - flat timing on run 11
   * - T6
     - The budgets called ``col_pop``'s 766 ps the largest share, but ``buf_free`` gives the top
       976 ps.
     - minor
     - Reworded: ``col_pop``'s is the share with the most logic in it.
     - none needed
   * - T7
     - The outlines change after the RTL freeze, where the requirements fix them.
     - minor
     - The outlines are fixed again, as die-area goals in the limits, and the specification
       states why the first slice outline was replaced. The RTL and the die's aspect stay.
     - sign-off's goals check, run 11

Fourth review: the first-error parity log
=========================================

Release 1.1 changes ``PARITY_LOG`` to keep the first error, with an overflow bit and a clear by
any write. Before the change was written, a review given only the interface specification and the
requested change worked the cases where events meet through the specification: a hand-over at
the edge of a clearing write, two errors handed over within one ``axi_clk`` period in either phase,
each reset alone during a hand-over, and a read in the first cycle after each reset. The
specification was then fixed as below, before the RTL, model and testbench changes were made.
Each fix is stated in the interface specification, section Registers (``PARITY_LOG`` and Access
rules), section Where requests meet, or section Resets.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The edge at which a write takes effect was not given. With address and data taken at edge A
       and an error handed over at A, a clear at A leaves the error and a clear at A+1 wipes it.
     - serious
     - A write takes effect at the edge that presents its response, and a read returns the
       register as it was before the edge that takes its address.
     - ``+test=parity`` (clear aimed at a hand-over edge)
   * - P2
     - A read, a clearing write and a hand-over at one edge: three rows gave the old log, 0, or the
       new error.
     - serious
     - The read returns the log before the edge, never the cleared or the new value.
     - ``+test=parity``; model test of the clearing edge
   * - P3
     - The first ``clk`` edge that samples ``rst_n`` low can itself be a hand-over edge, since
       ``axi_clk`` still rises there. Whether that error is logged was open.
     - serious
     - That edge is still an ``axi_clk`` edge, its transfers and hand-overs take place, and
       ``axi_phase`` is low from the next cycle.
     - ``+test=parity`` (core reset during a hand-over)
   * - P4
     - Bad tags on L and L+1 with a clear or an AXI reset between their hand-over edges: the pair
       row gave L with overflow, the clear and reset rows L+1 alone.
     - serious
     - The log is updated at each edge in a stated order (AXI reset, clear, then the errors
       handed over), and the pair row names the exception.
     - ``+test=parity``; model tests of the order
   * - P5
     - "A read in the first cycle after the reset" did not say which edge takes the address, and
       the outcome after an AXI reset depends on it.
     - serious
     - Both reset paragraphs are given by the edge that takes the address (h+1 after the AXI
       reset, e+1 after the core reset).
     - ``+test=parity`` (reads after each reset)
   * - P6
     - "Returns either 0 or that error" after the AXI reset read as a free order.
     - moderate
     - The outcome is given for each case: the error if one has hand-over edge h, else 0.
     - ``+test=parity``
   * - P7
     - The register table, the pair row and the overflow sentence stated the new rule without a
       release, and no register tells the releases apart.
     - moderate
     - Each such statement names release 1.1, and the text says that ``ID`` is the same in every
       release, so software must know the release it runs on. No release field is added.
     - none: a documentation fix
   * - P8
     - "Counted and logged in the cycle" conflicted with the hand-over edge, and "a later read sees
       the error" is false after a clear.
     - minor
     - Counted in the cycle, logged at the hand-over edge; a later read returns the log as that
       edge's updates left it.
     - none: a documentation fix
   * - P9
     - The ``axi_clk`` period, on which "one ``axi_clk`` period apart" rests, was only implied.
     - minor
     - ``axi_clk`` rises at every second rising edge of ``clk``, and both phases of the pair are
       spelled out.
     - model test of both phases

Fifth review: the documents of release 2.0
==========================================

Before the release build of 2.0, a review read the README, the integration notes, the
specification (sections Spare cells and Metal-only trials) and the interface specification
(section Registers) against the RTL, the synthesis script and the layouts of the development build
(run 23). It found R1 to R8. Each fix is in the document named.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The integration notes' section Budget registers named the registers of release 1.2 and
       their offsets, which the list of 2.0 had replaced.
     - moderate
     - The section names the 2.0 list, its distance from the mean at each corner, the registers
       up to release 1.2.1, and why the top's ``clk`` register is one of its own.
     - ``make budget-registers-bad``; flat timing's offsets in run 24
   * - R2
     - The integration notes' table of mean clock arrivals gave run 11's trees, which release 2.0
       replaced (366.4 ps at the top then, 333.0 ps now, at the slow corner).
     - moderate
     - The table gives the flat timing means of run 24, with run 11's beside them.
     - flat timing, run 24
   * - R3
     - A base-layer release 3 with metal revision 0 would read 0x49465530, the value of releases
       1.0 to 1.2.1, so software could not tell them apart.
     - serious
     - Bits 7:4 skip the value 3 (interface specification, section Registers).
     - none: a documentation fix
   * - R4
     - The revision field's bound was not given, so a sixteenth metal change after one set of base
       layers would wrap to 0.
     - moderate
     - The field counts to 15, and a sixteenth change needs new base layers.
     - none: a documentation fix
   * - R5
     - The specification said that the wrapper of a revision bit carries a keep attribute, but it
       carries none: the synthesis script keeps the pairs by name. One of the script's net
       patterns, ``*u_revision.high``, matches no net and keeps nothing.
     - moderate
     - The specification says what keeps the pairs and that another synthesis tool needs the
       same setting. The unmatched pattern is left in the script, since the cell patterns keep
       both cells; it is listed here.
     - the revision tie pairs found and fixed in every top layout (spare check)
   * - R6
     - The specification did not say that four of the top's clock leaf buffers serve a spare flop
       alone.
     - minor
     - The specification, section Spare cells, says so and what they cost.
     - none: a documentation fix
   * - R7
     - The specification implied that spare flops draw no power, but their clock pins are on the
       tree.
     - minor
     - The specification, section Spare cells, gives their clock power.
     - none: a documentation fix
   * - R8
     - The README and the integration notes said that the window holds up to 47 signal wires,
       but the plan finds no place on its grid for more than 46.
     - minor
     - Both say 46.
     - none: a documentation fix

