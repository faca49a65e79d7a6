Release 2.1, development build
==============================

The development build laid out the top of release 2.1 three times as its source changed, and kept the
partitions of release 2.0: their synthesized netlists and final DEFs came out equal to 2.0's byte for byte
(``ifu_slice`` 5c2beddfa9c7, ``ifu_dispatch`` 21e7df7715b3, SHA-256 of ``final.def``), since the source of 2.1
changes only the top's own units and a constant of the package that the partitions do not read. Every layout
run was made with ``THREADS=4``, as the release builds are.

The five mends
--------------

Release 2.0 broke five rules of the interface specification at the top's ports. The mends are in
``rtl/ifu_miss_ctrl.sv``, ``rtl/ifu_refill.sv``, ``rtl/ifu_axi_regs.sv`` and the top's wiring.

* A line that found no entry it could take set its wait mask to both entries, and the group woke only when
  every entry in the mask was free. It now waits on a vacancy mask: both entries when the table is full, the
  entries of its set when no way is left, and nothing during a walk, whose end the fetch control already waits
  for.
* ``PARITY_INJECT`` cleared the arm bit of a spent instruction fault and kept its slot. The slot now clears
  with the last armed fault.
* A write to ``INVALIDATE`` or ``CTRL`` sets the walk request at its effect edge w, and ``walk_busy`` rose only
  at w+1, so in the cycle between the fetch control, the refill start and the miss table saw no walk. They now
  see ``walk_busy`` or the request, so a redirect sampled at w+1 waits for the walk.
* The use of an armed fault was marked at the write-back start. It is now marked in the write cycle of the line
  that carries the fault, and only when its miss entry is live: a walk that starts before the write makes the
  refill stale, and a core reset before the write loses it, and in both cases the fault stays armed.
* The line of a dropped group is handled two edges after its compare, when the entry of a refetch written in
  between may already be free. The miss table now keeps the line of each live tag write for two cycles, and a
  request for that line is neither taken nor counted, and its group is replayed.

The testbench's ``+test=meet`` checks each rule and fails on the RTL of 2.0 with 27 failures, every one under
its own check's name (entry wait 2, inject slot 3, walk start 2, inject spent 8, written line 12), and passes on
the mended RTL with every other test.

A sixth fault, found while the bench was written
------------------------------------------------

With the first mend of the fault use (commit ``3ecef8b``), a line written at T+3 and a core reset first sampled
at T+4, where T+4 is no ``axi_clk`` edge, lost the use: the core reset cleared the flag that holds it before an
``axi_clk`` edge saw it, so ``PARITY_INJECT`` still read 0x10 after the reset and the next refill took the fault
a second time. At an ``axi_clk`` edge T+4 it read 0, so the result hung on the phase. The bench's inject-spent
check now covers the case and failed on that RTL with 4 failures.

The next commit (``0a88a22``) cleared the flag with the AXI reset in place of the core reset. The top's layout
then missed setup by 158.0 ps at global route::

   Startpoint: s_axi_aresetn (input port clocked by axi_clk)
   Endpoint: u_refill.instr_used_q$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                     1180.0 1553.4 ^ input external delay
                            -158.0   slack (VIOLATED)

The AXI inputs are budgeted on half of ``axi_clk``'s period, 1,180 ps, and a ``clk`` register may capture them
one ``clk`` period after an ``axi_clk`` edge, so no AXI input may reach a ``clk`` register. Commit ``15b9b9b``
gives the flag no reset. A core reset holds ``axi_phase`` low, so the flag keeps its value through the reset,
and the first ``axi_clk`` edge after it clears the register. At power-on the first cycle with ``axi_phase`` high
empties it, before the AXI reset ends (interface specification, section Integration rules). The run at
``0a88a22`` stopped at the window plan and went no further.

Layout runs of the top
----------------------

=======  =============================  ==============  ==============  ==========================================
Commit   Stage reached                  Setup (ps)      Hold fast (ps)  Window plan
=======  =============================  ==============  ==============  ==========================================
3ecef8b  global route                   +109.0          +5.7            2.0's box ranks 992nd: stop
3d05d48  final, whole sign-off stopped  +113.6          +7.7            (123.120, 88.356), 8 nets
0a88a22  global route                   -158.0          -13.9           that box ranks 1,851st: stop
15b9b9b  global route                   +44.8           +3.8            that box ranks 517th: stop
48d267b  final                          +72.2           +6.8            (123.744, 75.924), 4 nets
=======  =============================  ==============  ==============  ==========================================

Slacks are the flow's own. The whole sign-off run of ``3d05d48`` had passed every check up to the gate-level
simulation when the RTL changed, and was stopped. At global route of ``15b9b9b`` the worst setup path was
``u_fetch_ctrl.compare_fault_q`` to ``u_slice3``, the hit-way broadcast. After detailed routing the flow's
worst setup slack was +72.2 ps.

Sign-off
--------

The whole runs of the three levels on the final layouts of ``48d267b``:

=====================  =============  ================  ==============
Figure                 ``ifu_slice``  ``ifu_dispatch``  ``ifu_top``
=====================  =============  ================  ==============
verdict                SIGNOFF PASS   SIGNOFF PASS      SIGNOFF PASS
setup WNS, slow (ps)   +35.2          +84.7             +87.5
hold WNS, fast (ps)    +4.2           +4.9              +6.2
placed cells           9,761          15,844            16,870
cell area (um2)        1,853.5        2,356.7           1,883.4
wire length (um)       80,961         138,113           205,238
IR drop                0.15%          0.20%             0.83%
power (mW)             26.28          2.87              124.77
=====================  =============  ================  ==============

The top's first run with ``--record`` started while the slice's whole run had emptied its folder, and it failed
power, ir and levels, each on the missing ``build/signoff_full/ifu_slice/report.json``. The second, after the
partitions' runs had ended, passed and wrote the top's figures to ``runs/signoff.csv`` (commit ``d02c495``). The
partitions' figures are those of 2.0 and were not written again.

The top's worst setup path is now ``u_counters.dispatched_q[0]`` to ``u_counters.dispatched_q[31]``, the
``DISPATCHED`` counter's adder, 18.1 ps below release 2.0's worst path. No mend touches the counters, and the
cause was not traced past the path. The worst hold path, +6.2 ps at the fast corner, is the scan input of
``u_tag_array.tag_n_q[21]`` from ``u_refill.rf_set_q[2]``.

Own checks, budget registers and hand-off
-----------------------------------------

Flat timing first read setup +72.6 ps and hold +4.2 ps with the budget registers of 2.0, whose top register for
``clk`` then lay 7.0 ps after flat timing's mean at the slow corner. ``make budget-registers`` picked the list
again on the layouts of 2.1 (commit ``3823e8e``): the top counts ``clk`` from ``u_fetch_ctrl.flush_q`` and
``axi_clk`` from ``u_axi_regs.log_q[5]``, within 0.5 ps of the top's own means, and the partitions keep their
registers. Flat timing then read +74.4 and +4.2 ps, every partition port inside its budget, and ``make
handoff-checks`` passed 13 of 13. The mean clock arrivals at the slow corner rose by about 40 ps at every level,
the partitions included, since the top's new tree reaches their ``clk`` pins later; the cause inside the top's
tree was not traced.

The sensor trial stopped at once, since the committed stand-in no longer matched what its generator writes
from the top's LEF: the stand-in's pins stand under the window, which had moved. With the stand-in written again
(commit ``cd6840d``) the trial passed on the LEF of 2.1 with 0 violations and failed on that of release 1.1
with 205, as it must. At twice the supply width it left 6 least-step faults beside the die's pins of the pair.
