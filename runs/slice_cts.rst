Slice clock tree and hold buffers
================================

The tree builder treats the 226 clock gates as macro sinks. It builds them a
tree of their own off ``clk`` and puts the 2,761 free-running registers on a
second net (``clk_regs``), then balances the two with delay buffers. The
register files' clock pins are taken off the clock net before the tree is
built and hung on the nearest free-running leaf afterwards, so they are
clocked with their neighbours (6 to 16 um from the leaf buffer).

Latency at the register clock pins after the second run, placement
parasitics:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - SS (ps)
     - FF (ps)
   * - free-running registers
     - 2,761
     - 328 to 388, median 339
     - 211 to 255, median 220
   * - registers behind a clock gate
     - 3,844
     - 321 to 382, median 353
     - 213 to 264, median 233
   * - register files
     - 6
     - 367 to 399
     - 236 to 259
   * - clock gates (CLK pin)
     - 226
     - 260 to 319
     -

The first run freed ``scan_en`` for the whole repair, so that the scan chains
would be timed for hold. ``repair_design`` then saw the 6,800 loads of
``scan_en`` as a slew and capacitance violation and put 523 buffers on it,
although the net is a constant in both modes. With a hold margin of 5 ps on top
of the SDC's 8 ps, hold repair added 3,391 buffers. The second run frees
``scan_en`` only for hold repair and repairs hold to the SDC's uncertainty
alone. Its hold pass on the functional paths already covered the chains,
because the scan flop's SI hold check has no condition on SE in the Liberty
and is timed in the functional mode too. The pass with ``scan_en`` free then
found nothing left.

.. list-table::
   :header-rows: 1

   * - run
     - buffers on scan_en
     - hold endpoints
     - hold buffers
     - WNS (ps)
     - cells
   * - first
     - 523
     - 2,406
     - 3,391
     - -9.5
     - 51,705
   * - second
     - 0
     - 1,450
     - 2,089
     - -9.8
     - 49,880

Most hold endpoints are scan inputs (worst before repair, -71.5 ps at SS on
``u_desc_store.read_bank$_DFFE_PP_/SI``). The chains are stitched by location
at placement, before the tree exists, so neighbours in a chain often sit on
different leaves up to 60 ps apart, and a Q to SI hop has no logic to absorb
that. Restitching the chains by leaf after the tree would remove most of these
buffers. It was not tried.

The setup misses left after the tree are all clock-gate enables (worst
``_81039_/ENA``, -9.8 ps). The gates are clocked about 150 ps before the
registers that launch their enables (222 ps against 370 ps in the worst path),
and the gating check loses that difference.
