First slice route
=================

Global routing on M2 to M6, with 30% of each layer's capacity held back,
finished without overflow, so no congestion report was written. Repair on the
global-route parasitics then started from an unexpectedly deep miss at the
clock-gate enables, recovered most of it, and added 230 hold buffers::

    global route: setup -157.6 ps, hold SS -0.8 ps, hold FF -8.5 ps
    [INFO RSZ-0094] Found 849 endpoints with setup violations.
    [INFO RSZ-0046] Found 227 endpoints with hold violations.
    after repair: setup -24.8 ps, hold SS 5.9 ps, hold FF 0.0 ps, cells 50442

The same enables had closed to -9.8 ps at the clock tree stage on placement
parasitics. Where the extra 150 ps comes from was not traced, but it is close
to the gap between the gates' clock pins and the registers' (see
``slice_cts.rst``).

Detailed routing took 2 minutes for pin access and 23 minutes for its first
pass at 8 threads, at 15 GB::

    [INFO DRT-0199]   Number of violations = 15398.

The part of the layer table that reached the log before the stop shows M3
spacing (1,098), M2 end-of-line (795) and V3 and V4 cut spacing (173 and 176)
as the largest groups. The run was stopped
24 minutes into the second pass, so there is no routed database, fill or GDS
yet, and the sign-off run was not started. The global-route database is
``route/5_1_grt.odb``.

Second slice route
==================

The second attempt (run r2) started from clock tree c4: the slice sized for
52% at placement, ``scan_en`` buffered, and the chains re-stitched by clock
leaf, so 1,400 fewer hold buffers. Global routing again had no overflow, and
repair on its parasitics went from -167.2 ps to -41.5 ps. The misses before
repair are the clock-gate enables again (the gates are clocked 75 to 150 ps
ahead of their registers) and a group of ``u_completion.pending`` and
``entry_epoch`` registers at -10 to -26 ps.

Detailed routing converged in five passes at 8 threads::

    pass              0       1      2     3    4
    violations   15,416   2,490  1,898    53    0
    minutes          19      36     26    16    2

On the extracted wires the routed slice has setup -18.3 ps (TNS -38.9 ps)
at SS and hold -4.5 ps at FF, with 48,735 cells at 56.7% utilization. The
clock tree has 287.0 ps of mean insertion and 60.8 ps of skew at SS (172.7
ps and 42.6 ps at FF, ``scripts/clock_report.tcl`` on the routed database).
What is left goes to the ECO stage.

The picture of r2 that stood here has been replaced by that of the slice
signed off in so6 (r6 after two ECO rounds, with fill), drawn by
``scripts/layout_image.py`` from ``final/6_final.gds``, with M1 to M5. The
register files have no layout and show only the wires over them:

.. image:: ../doc/layout_slice.png

Slice ECO route
===============

The slice's ECO rounds of runs e1 and e2 never finished. Run e2 opened 3,225
nets for 9 resized cells and 8 hold buffers, had 10,269 violations after its
first pass and stopped after 50 minutes with::

    [ERROR DRT-1231] Pin u_slice_ingress.queue[0][1723]$_DFFE_PP_/D does not have access point.

Most of those nets were not near the repair at all. The round opened every
net of the scan-enable tree (a rule added after an earlier DRT-1231 at an SE
pin) and, through the register files' clock leaves that it upsized to
BUFx24, the leaves' nets with their registers. The scan-enable tree spans the
whole slice, so the router worked over all of it, among the dense
``u_slice_ingress.queue`` flops too. The logs of e2 did not survive, so the
pin access at that flop was not examined further.

Three changes took these opened nets away: the register files' clock pins now
have buffers of their own built with the tree, so the ECO no longer upsizes
leaf drivers; the scan-enable tree is no longer opened, since a pin that the
router cannot reach is still caught by the stage's retry (its nets and those
around it are opened on the next attempt, and the third attempt routes every
net on the kept guides); and a round that opens no net passes its source's
wires through instead of running the router over the whole level. The last
was seen on r4 and r5, where a round with nothing to repair spent more than
100 CPU minutes in the router before it was stopped.

.. list-table::
   :header-rows: 1

   * - round
     - cells added or resized
     - nets opened
     - violations after each pass
     - result
   * - e2 (r3)
     - 17
     - 3,225 (3,823 on the retry)
     - 10,269 after the first; 8,145 on the retry
     - DRT-1231, stopped
   * - r6-e1
     - 7
     - 944
     - 2,336, 183, 73, 4, 3, 3, 0
     - routed in 14 minutes, first attempt

Where r2's first detailed-route pass left its 15,416 violations was not
recorded, and the routes of this session (r4 to r6, first passes of 14,083 to
15,002) were not mapped either.
