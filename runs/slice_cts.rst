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

Clock gates split among their registers
=======================================

In routes r2 and r3 the setup misses were the clock-gate enables: the tree
builder gave every gated net a subtree of its own and clocked the gate earlier
by that subtree's delay, 75 to 150 ps ahead of the registers that launch its
enable. From clock tree c5 on, the tree stage (``flow/common/clock_gates.tcl``)
splits each gate by location, before the tree is built, into clones that each
drive at most 16 registers within a 16 um square. Each clone sits at its
group's centre and is sized for its group (ICGx2 to ICGx5). The tree is then
built on ``clk`` alone (``-clk_nets``), so the gated nets get no subtree and
each gate drives its registers directly::

    clock gates: 226 split into 1015, at most 16 registers and 16 um a side
    [INFO CTS-0011]  Clock net "clk" for macros has 1015 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2761 sinks.

The register files' clock pins now get a buffer of their own (one per file,
both pins), placed beside the pins and fed from the net above the nearest
free-running register leaf, instead of joining that leaf. On a register leaf a
file's two 25 fF pins had broken the clock slew limit (80.8 ps at TT on 6 pins,
so3).

Clock arrival at SS on placement parasitics, after the tree (c4 from the table
above, c5 from this stage's database):

.. list-table::
   :header-rows: 1

   * - sinks
     - c4 (ps)
     - c5 (ps)
   * - free-running registers (2,761)
     - 328 to 388, median 339
     - 295 to 315, median 303
   * - registers behind a gate (3,844)
     - 321 to 382, median 353
     - 286 to 331, median 310
   * - register-file clock pins (12)
     - 367 to 399
     - 324 to 333, median 331
   * - clock-gate CLK pins
     - 260 to 319 (226 gates)
     - 267 to 298, median 279 (1,015 gates)
   * - gate ahead of its own registers
     - 75 to 150
     - 18 to 36, median 20

After the tree's repair, setup at SS is -5.3 ps (TNS -115.4 ps) against -9.8
ps in c4, hold is met at both corners (FF +0.2 ps), with 48,508 cells against
48,489. The worst endpoints are no longer gate enables but the entry state's
``released`` registers, behind a 28-level path from the release picker's head
pointer. Each split gate adds an ENA pin to its enable net, 789 in all, which
repair buffers like any other load.
