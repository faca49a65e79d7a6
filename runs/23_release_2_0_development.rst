Release 2.0, development build
==============================

The development build laid out the three levels of release 2.0 with the source of 2.0 (the first-error parity
log and the revision field), the spare cells of run 21 and the sensor window in the top's floorplan, and ran the
whole sign-off of each level with ``--record``, which wrote the figures of ``runs/signoff.csv`` (commit
``a8384e0``). The layouts are those of commit ``69e6640``, whose window box the release keeps; the release build
(run 24) gave the same final DEFs byte for byte. The build's folder was lost before the release build, so the
excerpts below are those of run 24, on the same layouts, and the figures of this run are those that it recorded.

Sign-off
--------

=====================  =============  ================  ==============
Figure                 ``ifu_slice``  ``ifu_dispatch``  ``ifu_top``
=====================  =============  ================  ==============
verdict                SIGNOFF PASS   SIGNOFF PASS      SIGNOFF PASS
setup WNS, slow (ps)   +35.2          +84.7             +105.6
hold WNS, fast (ps)    +4.2           +4.9              +3.9
placed cells           9,761          15,844            16,235
cell area (um2)        1,853.5        2,356.7           1,811.3
wire length (um)       80,961         138,113           203,113
IR drop                0.15%          0.20%             0.83%
power (mW)             26.28          2.87              124.59
=====================  =============  ================  ==============

The top's figures are those of its second whole run in this build; what its first run failed on was not kept
in the record. Flat timing read setup +83.3 ps and hold +3.4 ps, and the own
checks passed as in run 24.

Figures worse than release 1.2.1
--------------------------------

Against release 1.2.1 (runs 11 and 20), three figures lost more than a few picoseconds.

* The slice's setup fell from +42.0 to +35.2 ps and its hold from +7.4 to +4.2 ps. One of the slice's two spare
  flops stands in the pin channel between ``u_bank1``'s macros, where the tree builder reached it with a branch of
  its own that lengthened the tree by about 19 ps, and the worst paths count from registers on the longer side.
  The spare cells' place was not changed for it (run 21).
* The top's setup fell from +115.9 to +105.6 ps. Its worst path is now ``u_fetch_ctrl.fa_valid_q`` to
  ``u_fetch_ctrl.fa_line_q[41]`` through an OR chain, where release 1.2.1's was a counters path. The fetch fence
  holds 18 spares in 2.0, which take room beside that logic, but the cause was not traced further than the path.
* The top's hold at the fast corner fell from +8.1 to +3.9 ps, on the input ``refill_data[19]`` into
  ``u_refill.input_data_q[19]``, a register behind the refill input's clock gate. The input counts from the mean
  arrival of the new tree, against which that gated register is early. Flat timing finds the same path as its
  worst hold (+3.4 ps).

The dispatch partition's setup (+84.7 against +88.2 ps) and hold (+4.9 against +4.7 ps) moved by less.

Window
------

The window plan ran on the globally routed top with the landing rule of release 1.2.1: 7,992 candidate boxes,
crossed by 7 to 25 nets. The box at (123.744, 90.660) to (125.304, 92.220) um is crossed by 7 nets, with the
least slack through them 168.8 ps (setup) and 28.0 ps (hold). The box of release 1.2.1 ranked 6,301 on this top,
with 18 nets. The box moved three times during the build, each time the top's placement or routing changed, since
the plan fails unless the settings hold its first candidate.
