Flat timing of the final databases
==================================

Run flat-t17c: the top's final database of run t17-e2c (``final/6_final.v``
and its extracted wires) with the slice's final database signed off in so6
and so7, timed flat by ``scripts/flat_timing.tcl`` in five sessions (func at
SS, TT and FF, shift at SS and FF), 4 threads each, about 3.5 minutes a
session, made by ``make own-checks`` on commit 307a180. Every slice port path of the four instances is listed against
budget version 2 in ``func_SS.txt`` (setup and hold at SS), ``func_FF.txt``
(hold at FF), ``shift_SS.txt`` and ``shift_FF.txt``; ``func_TT_head.txt``
is the head of the TT session. The files are the script's summaries, copied
unedited. ``margins.txt`` (worst margin by budget group and instance) and
``port_groups.txt`` (worst outside and inside delay by port bus) are written
from the five summaries by ``scripts/flat_budget.py``.

.. list-table:: Flat figures (ps)
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - port paths over version 2
   * - func SS
     - +3.4
     - +1.7
     - 0
   * - func TT
     - +172.5
     - +2.9
     - 0
   * - func FF
     -
     - -3.1
     - 0
   * - shift SS
     - +4,966.4
     - +2.3
     - 1
   * - shift FF
     -
     - -3.1
     - 0

Two misses remain. At FF the worst hold is inside the west slices, on scan
inputs (``u_release_picker.slot_row[361]`` into
``u_slice_ingress.queue[0][1063]`` SI, -3.1 ps in u_slice2 and -2.4 ps in
u_slice0); the slice alone has +0.9 ps there at FF, so the flat run reads
4.0 ps less, which the slice's hold repair leaves no room for. In shift at
SS, ``scan_en`` reaches u_slice0 17.7 ps after the 3,000 ps that version 2
allows (u_slice2 has 2.5 ps to spare). The top's own shift budget takes
2,000 ps of it, and the top's scan-enable tree reaches the west slices about
150 ps after the east ones.

The orientations show in the wire from each port group to the spine. The
spine outputs leave u_slice3 (R180) with 119 ps outside at SS and u_slice0
(R0) with 253 ps, and the scan outputs of the north slices have 751 to 768
ps outside against 657 in the south, while the media ports, which face the
die edge in every orientation, differ by about 10 ps between instances.
