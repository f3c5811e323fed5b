Flat timing of the final databases
==================================

Run flat-t21: the top's final database of run t20-e2c (``final/6_final.v``
and its extracted wires) with the slice's final database of run r6-e2c
(signed off in so8), timed flat by ``scripts/flat_timing.tcl`` in five
sessions (func at SS, TT and FF, shift at SS and FF), 4 threads each, about
3.5 minutes a session, made by ``make own-checks`` on commit eca64d6 with the
top's final of eco2. Every slice port path of the four instances is listed
against budget version 2 in ``func_SS.txt`` (setup and hold at SS),
``func_FF.txt`` (hold at FF), ``shift_SS.txt`` and ``shift_FF.txt``;
``func_TT_head.txt`` is the head of the TT session. The files are the
script's summaries, copied unedited. ``margins.txt`` (worst margin by budget
group and instance) and ``port_groups.txt`` (worst outside and inside delay
by port bus) are written from the five summaries by
``scripts/flat_budget.py``.

The release run release-1 (``make signoff`` from a clean checkout of
89f6016) timed the same databases again. Its five path reports are
byte-identical to flat-t21's, and its summaries differ only in the path of
the SDC that they print, so these files stand for the release too.

.. list-table:: Flat figures (ps)
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - port paths over version 2
   * - func SS
     - +4.9
     - +2.5
     - 0
   * - func TT
     - +160.5
     - +6.2
     - 0
   * - func FF
     -
     - +1.7
     - 0
   * - shift SS
     - +5,864.2
     - +1.3
     - 0
   * - shift FF
     -
     - +1.6
     - 0

Every slice port path of the four instances meets version 2 in both modes,
and no register of either level misses setup or hold. The worst setup path
is the top's ``lane_select[93]`` into ``u_epoch_tracker.holds[220]``
(+4.9 ps, as in the top's own sign-off). The worst hold paths are top
inputs into their first register (``fab_desc_valid[1]`` at FF, +1.7 ps, and
``fab_desc_data[252]`` in shift at SS, +1.3 ps). Hold inside the slices is
+2.8 ps at worst at FF (``media_wr_data[60]`` of u_slice2), and ``scan_en``
reaches every slice with 838.3 to 852.7 ps to spare at SS in shift.

The orientations show in the wire from each port group to the spine. The
spine outputs leave u_slice3 (R180) with 127 ps outside at SS and u_slice1
(MY) with 258 ps, and the scan outputs of the north slices have 748 to 779
ps outside against 657 to 659 in the south, while the media ports, which face the
die edge in every orientation, differ by about 10 ps between instances.
