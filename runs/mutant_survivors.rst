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
``open_granted``. It has not yet been worked through at the ports, and no
test has been written for it.
