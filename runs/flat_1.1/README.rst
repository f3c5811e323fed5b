Flat timing of the revision 1.1 finals
======================================

Run flat-t22: the top's final database of run t22-e2b with the slice's final
of run r12-e2 (signed off as so-r12), timed flat by
``scripts/flat_timing.tcl`` in five sessions (func at SS, TT and FF, shift
at SS and FF), 4 threads, 11 minutes in all (``make flat-runs``). No slice
port path of the four instances is over budget version 2 in any session.
``margins.txt`` gives the worst margin by budget group and instance, written
from the five summaries by ``scripts/flat_budget.py --margins``.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - ports over budget
   * - func SS
     - +14.5
     - +17.9
     - 0
   * - func TT
     - +178.0
     - +11.6
     - 0
   * - func FF
     -
     - +1.3
     - 0
   * - shift SS
     - +5,939.9
     - +17.9
     - 0
   * - shift FF
     -
     - +1.3
     - 0

The mean clock arrival at SS is 437.2 ps at the top's registers and 419.1
to 433.6 ps at the four slices' (1.0: 442.5 ps, and about 454 ps at the
slices).
