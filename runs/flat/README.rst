Flat timing of the final databases
==================================

Run flat-t20: the top's final database of run t20-e2a (``final/6_final.v``
and its extracted wires) with the slice's final database of run r6-e2c
(signed off in so8), timed flat by ``scripts/flat_timing.tcl`` in five
sessions (func at SS, TT and FF, shift at SS and FF), 4 threads each, about
3.5 minutes a session, made by ``make own-checks`` on commit 366650b with the
top's final of eco2. Every slice port path of the four instances is listed
against budget version 2 in ``func_SS.txt`` (setup and hold at SS),
``func_FF.txt`` (hold at FF), ``shift_SS.txt`` and ``shift_FF.txt``;
``func_TT_head.txt`` is the head of the TT session. The files are the
script's summaries, copied unedited. ``margins.txt`` (worst margin by budget
group and instance) and ``port_groups.txt`` (worst outside and inside delay
by port bus) are written from the five summaries by
``scripts/flat_budget.py``.

.. list-table:: Flat figures (ps)
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - port paths over version 2
   * - func SS
     - -1.2
     - +2.5
     - 0
   * - func TT
     - +157.6
     - +3.4
     - 0
   * - func FF
     -
     - +1.9
     - 0
   * - shift SS
     - +5,864.4
     - +1.5
     - 0
   * - shift FF
     -
     - +1.7
     - 0

Every slice port path of the four instances meets version 2 in both modes.
The one miss is inside the top: setup at SS on ``lane_select[93]`` into
``u_epoch_tracker.holds[220]`` (-1.2 ps) and one more endpoint, as in the
top's own sign-off. The two misses of run flat-t17c are gone. Hold inside the
slices is +2.8 ps at worst at FF (``media_wr_data[60]`` of u_slice2), since
the slice now repairs hold to 10 ps, and ``scan_en`` reaches every slice
with 838.6 to 853.2 ps to spare at SS in shift, since the top gives the
slices' pins a buffer of their own.

The orientations show in the wire from each port group to the spine. The
spine outputs leave u_slice3 (R180) with 127 ps outside at SS and u_slice1
(MY) with 258 ps, and the scan outputs of the north slices have 748 to 779
ps outside against 657 to 659 in the south, while the media ports, which face the
die edge in every orientation, differ by about 10 ps between instances.
