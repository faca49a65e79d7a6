First sign-off of the three levels
==================================

Whole runs of both partitions (``signoff run signoff/LEVEL.toml -j 4 --out build/signoff_full/LEVEL``) and a run of
the top's timing, layout and deck checks. The layout checks passed at the partitions, and timing passed at
every level. The misses that the layout could mend were these.

Dispatch partition, ``structure``::

   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

Synthesis drives each scan output from a tie cell through a buffer. Stitching a chain disconnected the port from
that net but left the buffer driving it, and the net kept the port's name, so the netlist that sign-off exports
from the DEF drove the port twice. Stitching now removes a net left without loads together with its tie cell and
buffers.

Top, ``drc`` (a fifth of the die's 10 um windows)::

   fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (245.67, 43.40) in ifu_top ...
   fail rule/V4.S.1-2-3: 20 of 'Min. spacing between V4 : 33nm' at (184.09, 5.60) in ifu_top ...
   fail rule/V5.S.1-2-3: 18 of 'Min. spacing between V5 : 33nm' at (116.72, 35.22) in ifu_top ...
   fail rule/V6.S.1-2-3: 136 of 'Min. spacing between V6 : 45nm' at (185.56, 6.16) in ifu_top ...

- M4.S.2 lies inside a slice, beside the pins of one instruction SRAM of bank 1. A slice M5 strap crosses that
  SRAM's pin edge, and the grid's vias onto the SRAM's supply rails end 27 nm from the pin wires. The slice's own
  run checked other windows and missed it. The final stage now takes out grid vias within 0.1 um of a macro's
  signal pin (52 in the slice); taken out before placement, they moved every later step.
- V4 and V5 lie at the dispatch partition's southern and western edges: the top's vias next to the partition's
  own, which its abstract did not show. The band of real metal now carries the partitions' cuts too.
- V6 lies in the top's M6 to M7 via arrays over the slices. Those arrays now take a cut pitch of 0.34 by
  0.08 um.

The top's ``power`` and ``ir`` could not run, because the dispatch partition's report was not yet written.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failed
   * - ``ifu_slice``
     - FAIL
     - +6.2
     - +2.0
     - gatesim, record
   * - ``ifu_dispatch``
     - FAIL
     - +89.1
     - +1.9
     - bench, coverage, gatesim, structure, record
   * - ``ifu_top`` (timing, layout, decks)
     - FAIL
     - +107.2
     - +7.0
     - drc, power, ir

``gatesim`` fails at both partitions from one random start (seed 2), in the first cycle of a core reset: the
testbench wants the AXI ready outputs low while ``rst_n`` is low, but the AXI clock is stopped then and the
registers behind the readies keep their random power-on values. The RTL run and seeds 1 and 3 pass. ``bench``
and ``coverage`` at the dispatch partition fail on the parity and decode runs of the testbench, which was being
extended at the time.
