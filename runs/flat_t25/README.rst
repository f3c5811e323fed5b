Flat timing of main's finals at 900 MHz
=======================================

Run flat-t25: the top's final database of run t25-e2 with the slice's final
of run r14-e3 (signed off as so-r14), timed flat by
``scripts/flat_timing.tcl`` in five sessions at 900 MHz (func at SS, TT and
FF, shift at SS and FF), 4 threads (``make flat-timing``). No slice port
path of the four instances is over budget version 2 in any session.
``margins.txt`` gives the worst margin by budget group and instance, written
from the five summaries by ``scripts/flat_budget.py --margins``.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - ports over budget
   * - func SS
     - +18.6
     - +21.0
     - 0
   * - func TT
     - +183.9
     - +12.5
     - 0
   * - func FF
     -
     - +4.6
     - 0
   * - shift SS
     - +6,319.3
     - +21.8
     - 0
   * - shift FF
     -
     - +4.6
     - 0

The worst port of each instance, setup at SS and hold at FF in func mode:

.. list-table::
   :header-rows: 1

   * - instance
     - setup (ps)
     - hold (ps)
   * - u_slice0
     - +26.6 (``scan_out[6]``)
     - +29.2 (``media_wr_data[47]``)
   * - u_slice1
     - +21.4 (``media_cpl_valid``)
     - +25.7 (``media_wr_data[57]``)
   * - u_slice2
     - +28.0 (``media_wr_data[42]``)
     - +26.1 (``media_wr_ready``)
   * - u_slice3
     - +20.5 (``media_wr_data[30]``)
     - +16.1 (``media_wr_ready``)

On the top's final wires the slice pins are clocked at 181.9 ps and the
top's registers at 380.2 ps at SS (``scripts/clock_report.tcl``), 33 and
57 ps earlier than in release 1.1 (214.9 and 437.4 ps), and the margins
above are the same or wider than 1.1's (+20.3 ps setup, +13.8 ps hold).
