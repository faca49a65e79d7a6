The slice's ``col_pop`` window
==============================

After the changes of ``07_first_signoff`` the slice was placed again, and its ``col_pop`` inputs, which carry both
the tightest setup and the tightest hold check of the slice (``03_slice_clock_and_route``), closed the other way::

   timing 11_detail_route: worst slack 5.2 ps, total negative slack 0.0 ps
   hold 11_detail_route: worst slack 7.9 ps at the slow corner, -5.3 ps at the fast corner

The input budget is counted from the register nearest the mean clock arrival, and a path from a port gets no
reconvergence credit for the clock path it shares with that register. With 5% derates on a tree of about 170 ps
at the slow corner and 95 ps at the fast one, the launch and capture clocks spread by about 33 ps at the slow
corner and 25 ps at the fast one, and what is left of the 150 ps inside the slice is a window of a few ps between
the setup check at the slow corner and the hold check at the fast one. Any change that moves placement moves the
tree, and the window with it, by several ps either way.

Three tries followed.

- The tree's own settings: sink clusters of 32 or 64, a larger root buffer, longer buffer spacing, a higher slew
  aim. The latency stayed at 165 to 222 ps, never below the default's.
- SLVT port buffers and SLVT cells alone for hold repair in the slice. An SLVT buffer's delay grows by a factor
  of about 1.65 from the fast to the slow corner, against 1.8 for LVT, so the hold delay costs less setup. The
  layout then met both checks, and the SLVT share rose to 24%.
- A hold margin of 3 ps in place of 5 ps, since sign-off read these paths later at the slow corner and earlier at
  the fast one than the layout. Sign-off times each corner in a session of its own, where the register nearest
  the mean is a gated one at the slow corner and a free one at the fast corner; the layout times both corners
  against one register.

.. list-table::
   :header-rows: 1

   * - Slice
     - Layout setup WNS (ps)
     - Layout hold WNS, fast (ps)
     - Sign-off setup WNS (ps)
     - Sign-off hold WNS (ps)
   * - LVT buffers, after the changes of ``07``
     - +5.2
     - -5.3
     - not run
     - not run
   * - SLVT port and hold buffers, hold margin 5 ps
     - +2.3
     - +2.0
     - -1.3
     - +5.2
   * - the same, hold margin 3 ps
     - +0.6
     - +3.1
     - -2.3
     - +5.2

The second row is the slice that the flow builds now. Its whole sign-off run failed only ``slack``, by 1.3 ps on
``col_pop[1]``, and the miss stands in ``signoff/pending``. It is left to the budgets: a larger share of the
period for the slice side of ``col_pop`` opens the window, and the layout cannot.
