Release 2.1.2, documents
========================

Release 2.1.2 changes one cell of the interface specification (commit ``2bc35c0``): the outcome of a core reset
whose first edge is the edge that writes a refill that takes an armed fault, in section Where requests meet. The
RTL, the testbench, the constraints and the layouts are those of release 2.1, so ``make signoff`` builds the
databases of run 26, and no layout or sign-off run was made for it.

The change
----------

Release 2.1.1 gave the outcome as "``PARITY_INJECT`` reads 0 after the reset". That does not hold for one read.
The refill path's use flag is held through the core reset and reaches ``PARITY_INJECT`` at the first ``axi_clk``
edge after the reset, edge e+1 (section Resets, Core reset alone), and a read returns the register as it was
before the edge that takes its address (section Registers). A read whose address is taken at e+1 therefore
returns the fault armed. The outcome now says so, and that reads from e+3 on return 0. The rest of the row (the
walk empties the line; a refill whose write comes after that edge is lost and keeps the fault armed) is
unchanged.

Run 27 records a read of ``PARITY_INJECT`` after such a reset that returned 0 in both phases of ``axi_clk``. It
does not record the edge that took that read's address, and its monitor was not kept, so it does not show the
read at e+1.

What was run
------------

* ``python3 -m docutils`` on the interface specification, which read it without a warning.
* ``signoff run --only design`` on each level, whose design check reads the specification::

     ifu_slice     PASS  design       14 of 14 items passed, 12 s
     ifu_dispatch  PASS  design       14 of 14 items passed, 13 s
     ifu_top       PASS  design       14 of 14 items passed, 20 s

* ``signoff lock``: LOCK PASS.
* The row was checked in the top-level testbench's ``+test=meet`` run with a task added to a scratch copy of the
  bench and not committed. A refill of a line was taken at T and written at T+3, ``rst_n`` was first sampled low
  at T+3 and held low for three cycles, and a read of ``PARITY_INJECT`` was aimed at the reset, in four cases:

  ==============================  ===========================  =========================  ==================
  T+3                             read's ``s_axi_arvalid``     address taken at           read returns
  ==============================  ===========================  =========================  ==================
  a rising edge of ``axi_clk``    seen at T+3                  e+1                        0x10
  between two ``axi_clk`` edges   seen at T+2                  e+1                        0x10
  a rising edge of ``axi_clk``    raised after e               e+3                        0
  between two ``axi_clk`` edges   raised after e               e+3                        0
  ==============================  ===========================  =========================  ==================

  The read after each of these (address taken at e+7 or e+9) returned 0, and the bench's own check that
  follows (one request for the line and no error counted at its next fetch) passed in each case, so the next
  refill written carried no fault. The run ended with BENCH PASS.

No new test was written, and the project's bench checks no read at e+1 in this case.
