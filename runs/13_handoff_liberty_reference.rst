Run 13: the top's Liberty against flat timing, and shift-mode views
===================================================================

Release 1.0 left ``make handoff-checks`` failing on the AXI ports of the top's hand-off Liberty
(run 12): ``s_axi_arvalid`` by up to 367 ps and ``s_axi_rvalid`` by up to 10.8 ps at the slow
corner. The arcs of one failing pin were read by hand against the flat paths at every corner before
changing anything. The run used the release 1.0 layouts and views, and no layout changed.

Inputs on ``axi_clk``
---------------------

The view has one clock pin, ``clk``, and its setup arc of ``s_axi_arvalid`` is the data delay from
the port to the capturing register plus its setup time, less that register's clock arrival from the
edge at ``clk``. The flat run set the port's input delay against ``axi_clk``. For a propagated
generated clock, the timer launches such an input at the clock's arrival at its source pin, the
output of the clock gate in ``u_axi_clock``, and not at the edge at ``clk``. The flat path of the
slow corner shows it::

   0.00    0.00   clock axi_clk (rise edge)
 320.26  320.26   clock network delay (propagated)
   0.00  320.26 ^ input external delay
   ...
         616.21   data arrival time
   ...
  20.89 2625.92 ^ u_axi_clock.u_clock_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
   2.88 2656.54 ^ u_axi_regs.ar_ready_q$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
  46.34 2667.87   clock reconvergence pessimism
 -19.96 2647.92   library setup time

Counted from the edge at ``clk``, the same path gives 616.21 - 320.26 = 295.95 ps of data delay,
19.96 ps of setup and 304.54 ps of clock arrival at the register, so a requirement of 11.4 ps. The
view holds 10.7 ps. The old figure of 331.5 ps was that requirement plus the 320.3 ps launch. For
hold the old formula also took the reconvergence credit of the shared clock path twice, so the
hold difference was the launch plus 2 x 46.3 ps. The same reading at every corner:

=======  =====================  ============  =========  =========  ============
Corner   Check                  Old flat      Launch     Flat, at   View
                                figure (ps)   (ps)       ``clk``
=======  =====================  ============  =========  =========  ============
slow     setup, rise            331.5         320.3      11.4       10.7
slow     hold, rise             -135.3        273.9      231.3      231.3
typical  setup, rise            232.5         248.9      -16.2      -16.9
typical  hold, rise             -98.5         212.3      187.1      187.0
fast     setup, rise            179.8         207.5      -28.1      -28.8
fast     hold, rise             -78.1         176.1      160.9      160.8
=======  =====================  ============  =========  =========  ============

So the view was right, and the check's flat half measured from another point in time. The view
writer handles the divided clock correctly here, so no small case was needed to show a fault in it.

Outputs with a wire to the pin
------------------------------

The view indexes an output's delay table by the total capacitance on the net, and gives the block's
own wire to the pin as the pin's capacitance, 4.29 fF for ``s_axi_rvalid`` and 4.76 fF for
``axi_phase`` against 0.06 fF for ``miss_valid``. A timer adds that capacitance to the net: with the
view as a cell and 4 fF on the port, OpenSTA reported 8.29 fF on ``s_axi_rvalid``. The check read
the tables at the 4 fF of the SDC alone. At 8.29 fF the view gives 543.5 ps, flat timing 543.5 ps.

Shift mode
----------

The new shift-mode views first failed on ``scan_en`` (setup 528.0 ps in the view, 205.1 ps flat at
the slow corner). ``scan_en`` reaches registers on ``clk`` and on ``axi_clk``, so the flat run
reports one worst path for each clock's path group, and the check took the first, that of
``axi_clk``. The bound, which the view holds, is on ``clk`` at a slice register (527.7 ps).

Fixes
-----

* Every port of the check is timed against ``clk``, the view's clock pin, in flat timing.
* The figures count the data delay from the port and the register's clock arrival from its own
  edge, so they do not depend on which edges the timer paired. A flat input path with clock
  reconvergence pessimism fails the check, because its launch would not be at the port.
* An output is read at the SDC's load plus the pin's capacitance.
* The check takes the bounding figure over every path group's worst path.
* Shift-mode views of every level at the slow and fast corners, with ``scan_en`` and
  ``test_mode`` freed from their case analysis so that the views hold their arcs. The top's is
  held to flat timing of ``scan_in[0]``, ``scan_in[2]``, ``scan_en``, ``test_mode``,
  ``scan_out[0]`` and ``scan_out[10]`` with the same check.

Before and after
----------------

=====================  =======================  ===========================
View                   Release 1.0              Run 13
=====================  =======================  ===========================
func, slow             28 of 36, FAIL           36 of 36, largest 2.3 ps
func, typical          30 of 36, FAIL           36 of 36
func, fast             32 of 36, FAIL           36 of 36
shift, slow            not made                 24 of 24, largest 2.3 ps
shift, fast            not made                 24 of 24
=====================  =======================  ===========================

Lines of the slow corner after the fix::

   s_axi_arvalid      setup rise      10.7      11.5    -0.8  u_axi_regs.ar_ready_q$_SDFF_PP0_/D
   s_axi_rvalid       max rise       543.5     543.5     0.0  s_axi_rvalid
   scan_en            setup rise     528.0     527.7     0.3  u_slice1/u_column0.g_row[5].row_op[26]$_DFF_P_/SE

The check reads the flat paths from the timer's JSON reports, which hold four significant digits, so
its 11.5 ps for ``s_axi_arvalid`` differs from the 11.4 ps read off the full report above.

The check was run on the same views before and after, so the views themselves did not change for
the functional mode. It was not run in another timer, and the views were not read in a chip flow.
