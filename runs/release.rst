Release run release-1
=====================

Release 1.0 was built and judged by one ``make signoff`` from a clean
checkout. The repository at commit 89f6016 was cloned into a new folder with
an empty build folder, and the run was started without HOME::

    make signoff NUM_CORES=12 SIGNOFF_ARGS=--release

It took 3 h 48 min (23:15 to 03:03, ``real 227m54s``), with 12 threads for
every stage. The stages finished at these times:

.. table:: Stage times of release-1

   ==============================  =========  =========
   stage                           poe_slice  poe_top
   ==============================  =========  =========
   synthesis and floorplan         23:16      00:49
   placement                       23:20      00:51
   clock tree                      23:24      00:54
   route                           23:59      01:22
   ECO round 1                     00:18      01:54
   ECO round 2                     00:45      02:20
   final (fill, netlist, GDS)      00:46      02:22
   views, one corner a session     00:48
   sign-off                        02:32      02:48
   ==============================  =========  =========

The own checks ran from 02:48 to 03:03. Every ECO round at both levels
routed on its first attempt.

Verdicts
--------

Both levels pass with the release bars::

    SIGNOFF PASS poe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS poe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone's folder.
``signoff run signoff/NAME.toml --only lock`` from the working tree passed
at both levels (2 of 2 items each). ``signoff/pending`` is empty.

.. table:: Timing of release-1 by mode and corner, worst slack in ps (TNS 0 everywhere)

   =====  ======  ========  =======  ========  =======
   mode   corner  slice     slice    top       top
                  setup     hold     setup     hold
   =====  ======  ========  =======  ========  =======
   func   SS      +20.4     +29.5    +4.9      +21.3
   func   TT      +88.7     +16.1    +196.3    +9.7
   func   FF      +117.6    +5.7     +253.2    +1.1
   shift  SS      +6,471    +29.5    +7,426    +21.3
   shift  TT      +6,619    +16.1    +7,589    +9.7
   shift  FF      +6,699    +5.7     +7,683    +1.1
   =====  ======  ========  =======  ========  =======

Other figures of the same reports: slice clock slew 25.9 ps and top 21.5 ps
at TT (limit 60), static drop 0.86% VDD and 0.84% VSS in the slice (limit
1%) and 1.58% and 1.56% at the top on the assumed bump map (limit 2%), no
router violation and no DRC beyond the stock classes at either level, LVS
clean, power 55.5 mW a slice and 245.3 mW in all, mutants 29 of 30 and 19 of
20 in the slice, 27 of 30 and 19 of 20 at the top, coverage 100%.

Own checks
----------

.. table:: Own checks of release-1

   ========================  ========================================================
   check                     result
   ========================  ========================================================
   layout, poe_slice         0 failed: utilization 57.1%, SLVT 0%, every net routed
   layout, poe_top           0 failed: outline 1.2501, channels 3.53 um, SLVT 0%
   clock report, poe_slice   insertion 248.9 ps, skew 51.4 ps at SS
   clock report, poe_top     flops 442.5 ps, spread 41.6 ps at SS
   scan shift                slice 8 chains (826 flops), top 36 chains (943)
   four-state                none unknown over 124 cycles
   flat timing               0 slice port paths over version 2 in func SS, TT, FF and shift SS, FF
   ========================  ========================================================

Flat setup WNS is +4.9 ps at SS and hold WNS +1.7 ps at FF, as in
``runs/flat/``.

Against the signed-off build
----------------------------

Every stage database of both levels came out byte-identical to the one that
runs so9 and so-t8 signed off, from the synthesized netlists to the final
databases, and so did the slice's three timing views and abstract, the
clock reports and the five flat path reports. The flat summaries differ
only in the SDC path that they print. All figures above are therefore
those already recorded for so9, so-t8 and flat-t21.

Hand-off
--------

``make handoff HANDOFF_RUN=release-1`` then ran in the same clone (4
threads, 5 minutes, run handoff-r1): 22 files in ``build/handoff``, the four
checks of the stand-alone SDCs in fresh sta sessions passed, and the
manifest names commit 89f6016.

Not run
-------

``make model`` is outside ``make signoff`` and was not part of this run.
``signoff run`` had no ``--record`` here, and the figures in
``runs/signoff.csv`` come from the ``--record`` runs so9 and so-t8, whose
figures these equal (the record check passed at both levels).
