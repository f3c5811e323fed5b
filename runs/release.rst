Release runs
============

Each release is built and judged by one ``make signoff`` from a clean
checkout, with the sign-off command's release bars, and handed off by
``make handoff`` in the same folder.

Release run release-1.1
-----------------------

Revision 1.1 (the smaller slice and die) was built and judged by one
``make signoff`` from a clean checkout. The repository at commit fba8394
was cloned into a new folder under ``/var/cache`` with an empty build
folder of its own, and the run was started there::

    make signoff NUM_CORES=12 SIGNOFF_ARGS=--release

It took 2 h 44 min (20:09:22 to 22:53:55), with 12 threads for every stage.
HOME was set (the machine's root account), unlike in release-1. The stages
finished at these times:

.. table:: Stage times of release-1.1

   ==============================  =========  =========
   stage                           poe_slice  poe_top
   ==============================  =========  =========
   synthesis                       20:10      21:13
   floorplan                       20:10      21:13
   placement                       20:13      21:15
   clock tree                      20:17      21:18
   route                           20:39      21:40
   ECO round 1                     20:51      22:02
   ECO round 2                     21:09      22:21
   final (fill, netlist, GDS)      21:11      22:23
   views, one corner a session     21:12
   sign-off                        22:31      22:42
   ==============================  =========  =========

The own checks ran from 22:42 to 22:54. Every ECO round at both levels
routed on its first attempt.

Verdicts
~~~~~~~~

Both levels pass with the release bars::

    SIGNOFF PASS poe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS poe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed at both levels (17 of 17 items each) against the
figures that so-r12 and so-t22r wrote to ``runs/signoff.csv``. The lock
check had nothing to compare in the clone's folder;
``signoff run signoff/NAME.toml --only lock`` from the working tree passed at
both levels (3 of 3 items each). ``signoff/pending`` holds three rows of the
project's own checks, none of the sign-off command: the added bench's
``row_drain`` and the two area targets.

.. table:: Timing of release-1.1 by mode and corner, worst slack in ps (TNS 0 everywhere)

   =====  ======  ========  =======  ========  =======
   mode   corner  slice     slice    top       top
                  setup     hold     setup     hold
   =====  ======  ========  =======  ========  =======
   func   SS      +13.6     +28.0    +18.2     +17.9
   func   TT      +99.7     +16.1    +182.9    +11.6
   func   FF      +128.9    +7.9     +222.7    +3.2
   shift  SS      +6,455    +28.0    +7,414    +17.9
   shift  TT      +6,600    +16.1    +7,585    +11.6
   shift  FF      +6,674    +7.9     +7,673    +3.2
   =====  ======  ========  =======  ========  =======

Other figures of the same reports: slice clock slew 53.3 ps and top 19.2 ps
at TT (limit 60), static drop 0.79% in the slice (limit 1%) and 1.69% at the
top on the assumed bump map (limit 2%; the worse rail of each, as the
report's figure gives it), no router violation and no DRC beyond the stock
classes at either level, LVS clean, power 53.6 mW a slice and 237.8 mW in
all (release 1.0: 55.5 and 245.3 mW), mutants 29 of 30 and 19 of 20 in the
slice, 27 of 30 and 19 of 20 at the top, coverage 100%. Die 119.232 x
108.000 um (12,877 um2) for the slice and 276.372 x 221.080 um (61,100 um2)
for the top, against release 1.0's 122.688 x 110.160 um (13,515 um2) and
281.772 x 225.400 um (63,510 um2).

Own checks
~~~~~~~~~~

.. table:: Own checks of release-1.1

   ========================  ==========================================================================
   check                     result
   ========================  ==========================================================================
   layout, poe_slice         0 failed: utilization 56.8%, SLVT 0%, every net routed; outline 12,877 um2
                             a listed miss (target 11,893)
   layout, poe_top           0 failed: outline 1.2501, channels 3.53 um, SLVT 0%, feed points 570 and
                             540 on their straps; die 61,100 um2 a listed miss (target 56,500)
   clock report, poe_slice   insertion 251.6 ps, skew 54.4 ps at SS
   clock report, poe_top     flops 437.4 ps, slice pins 214.9 ps, spread 40.1 ps at SS
   scan shift                slice 8 chains (longest 818 flops), top 36 chains (longest 943)
   four-state                none unknown over 124 cycles
   flat timing               0 slice port paths over version 2 in func SS, TT, FF and shift SS, FF
   ========================  ==========================================================================

Flat setup WNS is +14.5 ps at SS and hold WNS +17.9 ps at SS and +1.3 ps
at FF, as in ``runs/flat_1.1/`` (run flat-t22).

Against the signed-off build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage database of both levels came out byte-identical to the one
that so-r12 and so-t22r signed off, from the synthesized netlists to the
final databases, and so did the final netlists and DEFs, the slice's three
timing views and abstract, both levels' layout check and the top's clock
report. The final SPEFs differ only in their date line and the GDS files
only in the dates of their library and structure headers (read record by
record). The figures of both sign-off reports equal those of so-r12 and
so-t22r but for the RTL simulation's run time. The flat logs and summaries
differ only in the run times and the SDC path that they print. The slice's
clock report of the working build had been made on s2's final, before
r12's ECO rounds; this run's, on r12's, gives the same mean insertion of
251.6 ps at SS, with spread and skew up to 0.5 ps apart (54.4 ps of skew
at SS against 54.0), and the table above gives this run's. All other
figures above are therefore those recorded for so-r12, so-t22r and
flat-t22.

Hand-off
~~~~~~~~

``make handoff HANDOFF_RUN=release-1.1`` (run handoff-r1.1) then ran in the
same clone, pulled forward to commit e28b015, whose changes to fba8394 touch
only the hand-off scripts and their test, the documents and the run records,
none of them an input of a stage (8 threads, 5 minutes, 23:10 to 23:15). It
made the top's views (one corner a session) and wrote 29 files to
``build/handoff``: the four checks of the stand-alone SDCs in fresh sta
sessions, both pin checks (slice 290 signal pins, top 700), both final DEFs
against their final databases and the slice abstract against the master that
the top places (292 pins, 6,697 shapes) passed, and the manifest names
commit e28b015. Against handoff-t22m on the same finals, 17 files carry the
same SHA-256; the SPEFs differ in their date line, the GDS files in header
dates only, and the four stand-alone SDCs in the order of two register-file
derate lines.

Not run
~~~~~~~

``make model`` is outside ``make signoff`` and was not part of this run.
``signoff run`` had no ``--record`` here.

Release run release-1
---------------------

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
~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage database of both levels came out byte-identical to the one that
runs so9 and so-t8 signed off, from the synthesized netlists to the final
databases, and so did the slice's three timing views and abstract, the
clock reports and the five flat path reports. The flat summaries differ
only in the SDC path that they print. All figures above are therefore
those already recorded for so9, so-t8 and flat-t21.

Hand-off
~~~~~~~~

``make handoff HANDOFF_RUN=release-1`` then ran in the same clone (4
threads, 5 minutes, run handoff-r1): 22 files in ``build/handoff``, the four
checks of the stand-alone SDCs in fresh sta sessions passed, and the
manifest names commit 89f6016.

Not run
~~~~~~~

``make model`` is outside ``make signoff`` and was not part of this run.
``signoff run`` had no ``--record`` here, and the figures in
``runs/signoff.csv`` come from the ``--record`` runs so9 and so-t8, whose
figures these equal (the record check passed at both levels).
