Release 2.1.1, documents
========================

Release 2.1.1 changes the interface specification and the specification alone (commits ``2349377`` and
``61a35c5``, which wraps the changed paragraphs again). The RTL, the testbench, the constraints and the layouts
are those of release 2.1, so ``make signoff`` builds the databases of run 26, and no layout or sign-off run was
made for it.

What was run
------------

* ``python3 -m docutils`` on both documents, which read them without a warning.
* ``signoff run --only design`` on each level, whose design check reads the specification::

     ifu_slice     PASS  design       14 of 14 items passed, 14 s
     ifu_dispatch  PASS  design       14 of 14 items passed, 17 s
     ifu_top       PASS  design       14 of 14 items passed, 20 s

* Two statements about the mended RTL were checked in the top-level testbench with monitors of the
  ``+test=meet`` run, added to a scratch copy of the bench and not committed. A walk requested by a write to
  ``INVALIDATE`` or ``CTRL`` kept ``walk_busy`` high for 128 cycles from the edge after the write's effect
  edge in two walks of the run, and for 129 in the one whose refill write-back was under way. A core reset
  first sampled at the edge that writes a refill carrying an armed tag fault left ``PARITY_INJECT`` reading 0
  after the reset, with that edge at a rising edge of ``axi_clk`` and with it between two.

The other statements were read from the RTL: the register flags of the decoder, ``STATUS`` bit 3 from
``mode_q``, the access-fault op in ``WRITTEN``, the first cycle after a core reset, the wrap of the fetch
address, the ``CTRL`` decode, the ready rules of the AXI channels, the log's updates after an AXI reset, the
counters' registered events, the walk's start and ``STATUS`` read, the arming window of ``PARITY_INJECT`` and the
AXI reset against a refill that carries a fault. No new test was written for them, and the bench checks none of
them beyond what it checked at release 2.1.
