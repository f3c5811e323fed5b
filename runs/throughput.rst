Throughput under the required workload
======================================

The requirements ask for two admissions a cycle and one release per slice
per cycle, sustained with 64 initiators each closing a barrier every 16
writes. The sign-off bench's workload run measures that workload: admission
with the 64 initiators in turn, their closes staggered and in lockstep, and
release with one write a cycle into each of two slices. Each figure is the
worst of its parts. Releases 1.0 and 1.1 miss both targets under it, for two
causes, one in each level.

Causes and fixes
----------------

In the release picker a grant took the matrix row read of its cycle, and
reserved a row register, whether or not the slice held a write of the
granted epoch. Under this workload an initiator's next write arrives about
64 cycles after its barrier, so most grants find nothing. The empty row then
reached the head and retired in a cycle without a pick, while every queued
row held one write, so each such grant cost a release. The picker now keeps
a flag per initiator, set when a write of an epoch not yet granted is
admitted. A grant reads the row only for a flagged initiator, and a row read
that finds nothing marks its register empty, which the head skips without a
pick. A grant count that loaded no row now only queues its initiator, where
it used to requeue a row that already held the epoch's writes.

In the epoch ledger the close queue held two closes and wrote one a cycle
into the holds file, and ingress held a beat whose barriers outnumbered the
free places. When all 64 initiators close in lockstep, 32 beats in a row
carry two barriers each, and the link stalled every other cycle. The queue
now holds 33 closes. With every initiator closing at most once in 16 of its
writes, a busy stretch of W cycles brings at most the smaller of 2W and
60 + W/8 closes and drains W - 1, so the queue peaks at 33 when W is 32. The
report stage compares its epoch with every queued close and takes the
newest. The register files have one write port each, and a split of the
holds file into two banks stalls again for some orders of the same workload.

Figures
-------

Sign-off bench (``signoff run signoff/poe_top.toml --only
lock,design,bench``), per 1,000 cycles in the lowest slice:

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - admissions
     - releases
     - durable to release (cycles)
   * - release 1.0 (89f6016)
     - bench-r10
     - 1,876
     - 976
     - 10
   * - release 1.1 (fba8394)
     - bench-r11
     - 1,876
     - 976
     - 10
   * - main
     - bench-m1
     - 2,000
     - 999
     - 10

``make model`` on main passes: the message model in 21,576,314 states, the
ledger in 1,009,161 and the picker, which now carries the waiting flag and
writes up to two epochs past the granted one, in 620,965 (run model-m1, two
threads). ``make -C model broken`` gives each of its 12 variants its
expected counterexample. The two new ones, a flag set a cycle late and a flag
cleared from the row alone, each stop with a grant that finds a write of the
previous epoch.

The added bench has a directed case for each cause. ``empty_grant`` holds
one-write rows of 40 initiators in slice 0 while grants arrive for epochs
with no write there, then runs the workload with staggered closes, and
counts cycles in which a ready channel takes nothing while one of its writes
has waited 32 cycles or more. ``close_burst`` sends three bursts of 32 beats
with two barriers each and requires each burst to be taken in 32 cycles. On
release 1.1's RTL they fail with ``grant_stalls=80/1000
workload_stalls=30/1000`` and ``burst=32/60``; on main's RTL both pass. The
bad cases of ``tests/cases/bench_area_bad.sh`` include a picker that skips
its pick in a grant's cycle (caught by ``empty_grant``) and a link ready
every other cycle (caught by ``close_burst``).

Cost
----

Quick Yosys maps of the changed modules alone, with no placement, give the
picker 1,107 um2 against 1,001 (65 more flops) and the ledger 448 um2
against 90 (465 more flops, about 940 cells in the report stage's
comparison). These are estimates only. The layouts of main's RTL are the
next runs of the 1,000 MHz flow.

Open points
-----------

- No bench makes the report stage find two queued closes of one epoch, so
  the choice of the newest hit is not exercised. The ledger model does not
  reach it either, since it never holds more than two closes.
- The queue depth of 33 holds only while each initiator closes at most once
  in 16 writes. Heavier closing still stalls the link through a full queue,
  as the interface specification states.
- A grant still takes a row read, though no pick, when its initiator has a
  write of a later epoch waiting but none of the granted one. The required
  workload never does this.
- The stall count of ``empty_grant`` counts only writes that have waited 32
  cycles. The threshold is the bench's own choice, because the
  specification gives no admission-to-release latency.
- The locked bench does not reach ``release_picker.sv`` lines 466 to 468,
  where a row read that finds nothing passes a pending requeue on to the
  queue. It needs two grants of one initiator in consecutive cycles. Line
  coverage is 99.6% at the top and 99.3% in the slice, branch coverage 99.7%
  and 99.5% (runs mut-m1 and slice-m1, ``--only
  lock,design,bench,coverage``, with mutants at the top).
- One initiator streaming into one slice still leaves a gap after every row
  (``bench_area/row_drain`` in ``signoff/pending``).
