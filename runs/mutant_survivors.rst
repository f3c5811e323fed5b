Mutant survivors of so8 and so-t7
=================================

The sign-off mutants check passed its bars at both levels, but left
survivors: two in the slice's draw (so8) and six in the top's (so-t6 and
so-t7, the same draw). Each was worked through at the ports. Two got a
better test. The other six change no port, or change a port only where the
interface specification leaves the outcome free, so no test can be written
for them from the specification.

Caught by the new tests
-----------------------

.. list-table::
   :header-rows: 1

   * - mutant (top's draw)
     - effect at the ports
     - test
   * - 27, ``entry_state.sv:176``, ``lane1_hit`` of initiator 11 in
       u_slice2 stuck at 1
     - every lane-1 write of u_slice2 counts for initiator 11, so the slice
       reports initiator 11's epochs durable although it holds none of
       their writes. Normally the report reaches the ledger first and is
       cleared as the epoch retires. When the slice's report queue is
       backed up, the epoch retires first, and the late report retires the
       next epoch under its tag while it is still open
     - run ``test=reports`` (case ``foreign_reports``): from reset, for
       each slice, initiators 32 to 63 put one barrier write each into it
       with completions held, all 32 completions are then released in one
       burst, and initiators 0 to 31 close epochs in the other slices
       meanwhile. The scoreboard's rule that an acknowledgment needs a
       closed and durable epoch fails under the mutant ("acknowledgment of
       initiator 11 tag 3, but its oldest outstanding epoch 3 is still
       open")
   * - 109, ``release_picker.sv:314``, ``read_valid`` stuck at 0 in
       ``head_done`` of u_slice0
     - a matrix row that ends with a pick is freed a cycle late, so every
       row costs media0 one idle cycle. Nothing is lost, only throughput
     - ``backlog_drain`` (run ``test=workload``) now requires one release
       a cycle from each slice while its channel is always ready, the
       throughput target of the plan. Each slice drains 184 writes in 184
       cycles. Under the mutant u_slice0 takes 250

Left as survivors
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - slice 95 and top 8, ``desc_store.sv:70``, bank 0's read enable
       taken from ``read_valid`` alone
     - bank 0 is also read on picks of odd entries. ``read_data`` is the
       output of the bank that ``read_bank`` names, and ``read_bank`` is
       loaded at the same edge as every read. Where it names bank 0, the
       last read was of an even entry, and the design read bank 0 at that
       same edge and address, so both hold the same word. Where it names
       bank 1, bank 0 is not selected. No port differs in any cycle
   * - top 17, ``rf_128x64.sv:13``, write clock of u_slice2's bank 0
       inverted
     - the write lands half a cycle early with the same address and data,
       which change only at rising edges. It would show only on a read of
       the same row in the same cycle, and that row's entry would have to
       be allocated and picked at once, which the allocator never does
   * - top 94, ``desc_store.sv:81``, bank 1's read enable of u_slice3
       stuck at 1
     - release words with ``media3_wr_valid`` high are unchanged. Only
       ``media3_wr_data`` while valid is low differs (the design holds the
       last word, the mutant shows a row read again). The specification
       defines the data only while valid is high
   * - top 11, ``rotating_priority.sv:77``, bit 9 of the ack sequencer's
       upper mask stuck at 1
     - initiator 9 gains priority among the initiators whose
       acknowledgments are ready, which changes their order between
       initiators and the timing of ``fab_desc_ready`` at the 16-epoch
       limit. The specification leaves the order between initiators free
       (rule 4 of the ordering rules) and bounds no acknowledgment latency
   * - slice 27, ``slice_ingress.sv:227``, a clear of macro 0 also
       blocking allocation in macro 1
     - the allocator only becomes more cautious: entry tags and the timing
       of releases and ``steer_ready`` change, with no collision, loss or
       stall. The specification leaves the choice of entry tag and the
       admission timing free

A probe build with every output checksummed each cycle gave identical
results with and without mutants 8, 17 and 95 over the runs
``test=random``, ``test=workload``, ``test=fill`` and ``test=reports``. It
was a scratch build, not part of the repository.

With the new bench (commit 46adf5e), sign-off of the same databases caught
29 of 30 and 19 of 20 in the slice (so9, survivors 27 and 95) and 27 of 30
and 19 of 20 at the top (so-t8, survivors 8, 11, 17 and 94). Its ``gatesim``
check passed 22 of 22 items at both levels, the new run among them.

Revision 1.1
------------

On the slice RTL of revision 1.1 (commit 27077b0) the sign-off mutants check
caught 29 of 30 and 19 of 20 in control logic, with the same two survivors
under new numbers: 24 is 1.0's slice 27 (``slice_ingress.sv:227``) and 92 is
slice 95 (``desc_store.sv:70``). Neither line changed, so the reasons above
stand. Coverage stayed at 100% of lines and branches (run slice-rtl3,
``--only lock,design,bench,coverage,mutants``). The RTL of commit a310245,
changed in text for Icarus, gave the same draw, figures and survivors (run
slice-rtl4).

At the top, the sign-off mutants check on the revision 1.1 RTL (runs
so-t22r and release-1.1, the same draw) caught 27 of 30 and 19 of 20 and
left four survivors: 8 (``desc_store.sv:70``), 11
(``rotating_priority.sv:77``), 17 (``rf_128x64.sv:13``) and 93
(``desc_store.sv:81``, bank 1's read enable of u_slice3 stuck at 1). They
are the four top survivors of the table above, 93 being 94 under a new
number with the same line, instance and fault, so the reasons above stand.

Throughput mends
----------------

On main's RTL, with the release picker's waiting flag and the 33-deep close
queue, the top's sign-off mutants check (run mut-m1) caught 26 of 30, with
one more proved equivalent, and 19 of 20 in control logic. Four survivors
are the ones above under new numbers, on unchanged lines: 9
(``desc_store.sv:70``), 12 (``rotating_priority.sv:77``), 17
(``rf_128x64.sv:13``) and 93 (``desc_store.sv:81``).

The new survivor is 8: the reset of the close queue's valid bits
(``epoch_ledger.sv:98``) is removed, so the queue keeps its closes through a
reset. The post-reset sweep does not clear them, and once it ends they drain
into the holds file. Each stale close only rewrites holds bits that the next
close of the same initiator and tag overwrites first, so acknowledgments and
their order do not change. What changes is the queue's room: a block that
comes out of reset with closes still queued stalls the link under the burst
of 64 first closes, which a freshly reset block takes at two a beat. The
locked bench has no reset during such a burst, and it cannot take new tests,
so the added bench's ``reset_closes`` covers it. That case fills the close
queue, resets for the minimum 8 cycles, and requires the 32 beats of two
barriers after reset to be taken in 32 cycles. On main it passes, and on the
mutant it fails with the burst taken in 54 cycles
(``tests/cases/bench_area_bad.sh``, case ``close_queue_kept``). The sign-off
figure stays at 26 of 30, since the sign-off check runs only the locked
bench.

In the slice's draw on main's RTL (runs so-r14g and so-r14, the same draw)
the check caught 28 of 30, with one more proved equivalent, and 19 of 20 in
control logic. Two survivors are the ones above on unchanged lines: 25
(``slice_ingress.sv:227``) and 92 (``desc_store.sv:70``). Survivor 18 is new
to the draw, on a line that did not change: ``entry_state.sv:172``, bit 0 of
the constant in ``distance[i] == 5'd1`` inverted, in the logic of
``open_granted``.

That term tells whether a write admitted in the current cycle belongs to a
granted epoch. In a cycle with a grant for the write's initiator, the open
epoch is granted when it lies one past the granted one (distance 1). The
mutant asks for distance 0 there, which never meets a grant, because the top
grants an epoch only after the one before it is closed and durable. So a
write that opens an epoch in exactly the cycle that the epoch's grant reaches
the slice is taken as waiting for a later grant. It is neither counted in its
epoch nor queued for release, and a row read of the grant misses the
admissions of its own cycle. What the ports then show depends on the rest of
the epoch:

* A write that is the only one of its epoch is never released, its epoch is
  never acknowledged, and the block goes idle with it outstanding (rule 5 of
  the ordering rules). A scratch run with the release wait raised to 20,000
  cycles ended in the bench's watchdog after 3,000 idle cycles.
* Beside other writes of the epoch that wait for the same grant, the slice
  counts those and not the stranded one, so the epoch is acknowledged with a
  write not completed (rule 4).

The added bench's ``grant_same_cycle`` aims at the first case. An initiator
closes epoch E with a barrier in one slice whose completion is held, and the
single barrier write of E+1 goes to another slice, sent at each offset from
-8 to 24 cycles from the completion that grants E+1. That runs for lane 0
alone and for lane 1 beside another initiator's barrier to the same slice,
66 epochs in all. Each write must be released within the release wait bound
of rule 5, counted from the later of its admission and that completion, and
each epoch must be acknowledged. A scratch probe of the entry state showed
that offset 0 lands the write on its grant, in lane 0 (initiator 8, u_slice3)
and in lane 1 (initiator 41, u_slice3). On main's RTL the run passes with
every write released within 13 cycles ("66 epochs opened at offsets -8 to
24, each released within 13 cycles of the later of its admission and the
completion granting it"). Under the mutant u_slice3 never
releases initiator 8's write of epoch 1, and the run fails at offset 0 in
lane 0 ("release of epoch 1 handle 00012: not reached within 429 cycles").
In a scratch build with the lane 0 runs left out, the lane 1 run fails the
same way. The case ``open_grant_missed`` of
``tests/cases/bench_area_bad.sh`` applies the mutant and expects this
failure. At commit 966ec7e the script caught 11 of 11, and
``scripts/bench_area.sh`` on main's RTL passed 12 runs with the two listed
misses of ``row_drain`` ("12 passed, 0 failed, 2 listed misses").

The added bench caught the mutant before this case too. Run on a copy of the
RTL that carries it (``BENCH_AREA_RTL``, same commit), the whole added bench
fails 8 of its 14 runs. Beside
``grant_same_cycle``, ``same_cycle_macros`` (both seeds) and
``empty_grant`` fail the scoreboard's rule that an acknowledgment needs
every write of its epoch completed ("acknowledgment of initiator 48 epoch 1
before its writes completed (3 of 4)"), ``count_bound`` and ``close_burst``
(both seeds) stop on the entry state's count assertion with a count of 255,
and ``reset_closes`` ends in the watchdog. ``grant_race`` and ``row_drain``
pass. The sign-off mutants check runs only the locked bench, which cannot
take new tests, so the mutant still survives there and the slice's sign-off
figure stays at 28 of 30.
