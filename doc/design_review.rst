Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the levels, the clock and power plans, and the protocol's own hazards. A
second review of the plan added cases R-1 to R-4. Each finding below states
the failing case as it stood in the plan, its severity, what the design does
about it, and the test or run that covers it. Bench cases are named as the
testbench prints them, with the run that holds them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A slice kept one closed flag and one count for its granted epoch only.
       Close markers for epochs 0 and 1 of initiator 3 reach slice 2 before
       epoch 0 is granted, and a write of epoch 1 lands there. At the grant of
       epoch 1 the count is 0 and the close of epoch 1 is lost, so the slice
       either reports epoch 1 before its write is released or never reports
       it.
     - serious
     - Per initiator the slice keeps its own 5-bit open epoch, counted up by
       every close it sees, so any number of closed epochs is remembered. The
       count of writes of the granted epoch is loaded at grant from the
       popcount of the epoch-masked matrix row.
     - Murphi message model (``model/poe_messages.m``); bench case ``dr1`` (run ``test=collide``)
   * - DR-2
     - With ``fab_ack_ready`` held low while one initiator makes 16 epochs
       durable, 4-bit epoch numbers wrap and all 16 acknowledgments are lost.
     - serious
     - Epoch numbers are 5 bits inside the block, and an epoch stays
       outstanding until its acknowledgment has left, so a 17th stalls the
       link.
     - bench case ``dr2`` (run ``test=limits``)
   * - DR-3
     - Each ledger register file has one write port, yet two closes can come in
       one cycle and close writes collide with report writes. A lost holds
       write lets an epoch retire early; a lost clear deadlocks.
     - serious
     - One writer per register file: a close queue of 33 entries writes the
       holds file, the report pipeline alone writes the durable file and
       clears an epoch's bits in the write that retires it, with bypass of its
       own writes in flight and of the close queue.
     - Murphi pipeline model (``model/poe_pipeline.m``); bench case ``dr3`` (run ``test=collide``)
   * - DR-4
     - Two admissions and a release clear can hit one matrix register file in
       one cycle; a lost set strands a write and a lost clear releases a reused
       entry under the wrong initiator.
     - serious
     - The clear is registered and written a cycle after the pick, and the
       allocator keeps out of the register file being cleared.
     - assertion of one write per matrix register file a cycle in
       ``dep_matrix``; bench case ``dr4`` (run ``test=collide``)
   * - DR-5
     - A write admitted in the cycle its initiator's row is read is missed and
       stranded; requeueing the row released a write twice; ORing every
       admission released open-epoch writes early.
     - serious
     - A row is held from the cycle its read is issued and drained as a
       snapshot. An admission of the granted epoch to a held row sets a
       requeue flag, and the initiator goes to the tail of the picker queue
       when its row empties. The load mask drops entries picked since the
       read.
     - Murphi pipeline model; bench case ``dr5`` (run ``test=collide``); assertion that no entry is
       released twice
   * - DR-6
     - After a reset of the block while a channel still holds released
       writes, a stale completion matches a reused entry and acknowledges a
       write before its data is written.
     - serious
     - ``rst_n`` resets the whole memory subsystem, and the interface
       specification gives a minimum reset length (see R-3). A completion
       whose entry is not in flight is dropped and counted in
       ``CPL_ERRORS``.
     - bench case ``dr6`` (run ``test=reset``)
   * - DR-7
     - Fabric pins spread along the north edge over the slices could not reach
       the spine, since no horizontal signal layer is left above M6.
     - serious
     - All fabric pins stay within the spine's width on M5 and M7.
     - floorplan check script (pin sides and spans) on the placed top
   * - DR-8
     - The latency table counted a register-file read as no cycle.
     - minor
     - Table corrected to 10 cycles; the picker queue is bypassed when empty.
     - bench run ``test=latency`` (``FIGURE durable_to_release_cycles``)
   * - DR-9
     - The first slice outline gave 50% utilization, not 56%.
     - minor
     - Outline recomputed, and redone from the first synthesis.
     - floorplan check script (utilization)
   * - DR-10
     - ``fab_desc_ready`` as an AND of four slices' ready signals is not
       register to register.
     - minor
     - ``fab_desc_ready`` is a register computed a cycle ahead, and each slice
       takes lanes for six cycles after lowering ``steer_ready``.
     - top timing in ``func`` at SS; bench back-pressure cases
   * - DR-11
     - Slices touching the die edges leave no rows for the top's port
       buffers.
     - minor
     - Slices sit about 2 um in from the west and east edges. The
       strip beside each slice has rows of its own with a tap at each
       end (the slices' row halo would otherwise empty it), M5 and M7
       supply straps placed into it, and a soft placement blockage
       that leaves it to port buffers and repair; all 332 media port
       cells sit in the strips (run t9).
     - floorplan check script (``edge_strip``, ``strip_port_cells``,
       each seen to fail on a bad input by
       ``tests/cases/check_floorplan_top_bad.sh``); sign-off electrical
       check at the top
   * - DR-12
     - A 64-cycle sweep cannot clear the 128-row descriptor store.
     - minor
     - The store is not swept, since every entry is written before it is
       read.
     - gate-level simulation from random memory contents (sign-off gatesim)
   * - R-1
     - A slice that held no write of an epoch still reported it. Its late
       report reached the ledger after the epoch retired and left a stale
       durable bit, which completed the epoch that reused the tag 16 epochs
       later while another slice's write was still pending.
     - serious
     - A slice reports an epoch only if it held a write of it (a per-initiator
       held flag, set by a nonzero count at grant or by a later admission).
       The holds bits alone say which slices must report.
     - Murphi message model; bench case ``stale_report`` (run ``test=collide``)
   * - R-2
     - An initiator streaming writes of its granted epoch into one slice kept
       its matrix row from ever emptying, because each new write was ORed into
       the held row, so other initiators were never served.
     - serious
     - Snapshot drain with a requeue flag and tail requeue (as in DR-5). The
       interface specification bounds the wait of a releasable write by
       ordering rule 5, a function of ENTRIES and of the competing
       initiators.
     - bench case ``starvation`` (run ``test=limits``)
   * - R-3
     - With no minimum reset length, a one-cycle reset let the channel
       controllers accept a release the slice still presented after they had
       left reset, and its completion later hit a reused entry.
     - serious
     - The interface specification sets the minimum ``rst_n`` length at 8
       cycles. Outputs are at their reset value from the 4th edge at which
       ``rst_n`` is sampled low, so the controllers stay in reset for at
       least 5 cycles after the last release the block could present.
     - bench case ``short_reset`` (run ``test=reset``)
   * - R-4
     - Two writes to one line in one epoch had no stated order, and the
       picker can send them in either order.
     - minor
     - The interface specification states that writes of one epoch, also to
       one line and also of different initiators, are unordered, and that a
       barrier between them orders them. The reference model accepts either
       order.
     - bench case ``same_line`` (run ``test=collide``)

Revision 1.1, slice area
------------------------

The work order for the slice area recovery was reviewed before it was issued
(AR-1 to AR-6), and the plan (Revision 1.1, slice area) with its RTL change
was reviewed once more against the specification (RV-1 to RV-9). The second
review found no functional fault: equivalence checks of the three changed
slice units against 1.0 were proven, under the two rules that the allocator
keeps and the assertions check (two writes of one cycle in different banks,
at most one write a cycle to each matrix register file).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - AR-1
     - A 5:4 die of 55,000 um2 leaves a 48-group slice only a 31.5 um spine,
       near the 28.4 um that failed detailed placement.
     - serious
     - The outline is derived in the plan before any RTL, with the spine at
       32.39 um or more, which the top's floorplan enforces. The die target is
       56,500 um2, which a 48-group slice with a 33.5 um spine meets.
     - plan (Revision 1.1, Outline); top floorplan check of the spine
   * - AR-2
     - A target on standard-cell area alone rewards moving entry state into
       extra register files.
     - serious
     - Targets on the slice outline and the die. No register file is added
       and every entry's state stays in flops.
     - sign-off ``macros`` and the lock's limits; ``runs/area_recovery.rst``
   * - AR-3
     - A smaller slice and a shorter die move both clock trees, and a 15 ps
       shift breaks version 2's 14 ps on the media inputs.
     - serious
     - The slice's insertion delay at SS stays within 10 ps of 1.0's
       248.9 ps and the top's arrival at the slice pins within 10 ps of
       205.0 ps. Both are read by ``scripts/clock_report.tcl`` on the top's
       first clock tree, before detailed routing, with flat timing of every
       slice port against version 2 on the same tree
       (``make flat-timing-cts``), and again on the routed top.
     - run flat-t21c: slice 251.6 ps, inside its bound; the top's arrival
       at the slice pins 248.1 ps, 43 ps over 1.0's routed figure, with the
       clock port's net not yet buffered; no slice port over version 2
       (11.9 ps or more). Routed top t22-e2b: slice pins 214.9 ps, inside
       the bound; flat-t22 on the finals: no port over version 2, 13.8 ps
       or more (``runs/area_recovery.rst``)
   * - AR-4
     - A three-attempt rule over every target would let 1.1 ship with a hold
       or budget miss.
     - serious
     - Only the two area targets may end as misses. Any other miss means no
       release 1.1, and 1.0 stays the release. An outline counts as reached
       once it is routed and signed off.
     - plan (Attempts at the area targets); the release run of 1.1
   * - AR-5
     - Pipeline changes go untried by the model, and the locked bench cannot
       take new tests.
     - serious
     - No change of revision 1.1 moves a register of the picker or ledger
       pipelines, and ``make model`` passed unchanged. New tests are in
       ``tb/poe_tb_area.sv`` with ``tb/runs_area.txt``, run by ``make check``.
     - ``make model`` (messages, ledger and picker passed); bench runs
       ``count_bound``, ``grant_race``, ``row_drain`` and ``same_cycle_macros``
   * - AR-6
     - 1.0's supply feed points reach x = 274.1 um, outside a smaller die.
     - minor
     - ``signoff/poe_top.feed.toml`` is generated again from the new top
       floorplan by ``scripts/feed_points.tcl``, both rails on one lattice.
     - the file's points lie inside the 276.372 x 221.080 um die (x 4.4 to
       274.1 um, y 13.0 to 208.0 um). ``scripts/check_layout.tcl`` checks
       that every point lies on an M9 strap of its own net in the top's
       database, and fails on a point moved off the die
       (``tests/cases/check_layout_bad.sh``)
   * - RV-1
     - The first plan judged two of its three attempts in 50 and 49 row
       groups, where neither can meet the targets.
     - serious
     - Each attempt is judged in the 48-group outline (114.048 x 103.680 um).
     - runs a1-p48 and a2d (``runs/area_recovery.rst``)
   * - RV-2
     - The clock-arrival answer to AR-3 had no bound and no check that could
       run before detailed routing.
     - serious
     - The 10 ps bounds of AR-3, read on the top's first clock tree.
     - as AR-3
   * - RV-3
     - The lane epoch lookup was kept without a measured saving of its own.
     - minor
     - Measured apart: 1.0's per-initiator epoch adders on the final RTL
       cost 33 um2 on the flat synthesis and 62 um2 with the hierarchy kept.
     - runs c8 and flat4
   * - RV-4
     - Some figures were given as measured that no run recorded (two row
       registers, the 22-place queue, the final RTL at placement).
     - minor
     - The two-register figure is marked as an estimate. The 22-place queue
       and the final RTL were measured (runs d22, r11, a1-p48).
     - ``runs/area_recovery.rst``
   * - RV-5
     - The locked bench never fills a count beyond 105, so the narrower count
       was not reached at its bound.
     - minor
     - Bench run ``count_bound`` fills one initiator's epoch to all 192
       entries of a slice, with the grant before, after and during the
       stream.
     - run ``test=count_bound`` of ``tb/runs_area.txt``
   * - RV-6
     - Nothing held the feed points to the new die.
     - minor
     - Generated again, and checked against the top's straps (AR-6).
     - as AR-6
   * - RV-7
     - The plan did not say that any miss but the two area targets means no
       release 1.1.
     - minor
     - Stated (AR-4).
     - plan (Attempts at the area targets)
   * - RV-8
     - The 1.1 area targets are checked by no script; the locked limits hold
       1.0's outline.
     - minor
     - ``scripts/check_layout.tcl`` checks the slice outline (at most
       11,893 um2) and the die (at most 56,500 um2); a listed miss prints as
       MISS, an unlisted one fails.
     - own layout check; rows ``check_layout/slice_area`` and
       ``check_layout/die_area`` in ``signoff/pending``
   * - RV-9
     - The new spine floor of 32.4 um refused 1.0's own 32.396 um spine.
     - minor
     - The floor is 32.39 um.
     - top floorplan

Speed grade 1,000 MHz
---------------------

The work order for the 1,000 MHz grade was reviewed before it was issued
(SG-1 to SG-5). The plan (Speed grade 1,000 MHz) was then read once against
the specification, the plan and the work order, with the step-one figures of
``runs/speed_grade.rst`` to hand, before any flow change (SG-6 to SG-16). The
plan section was revised for every finding below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - SG-1
     - The release rule stopped 2.0 on any miss but the clock, while the
       added bench's ``row_drain`` and 1.1's two area rows stay listed, and the
       drop-in outline fails 1.1's area check by construction. The fallback
       outline was given as rounded areas.
     - serious
     - The rows listed at 1.1 stay listed and do not hold up 2.0. The fallback
       is 1.0's 122.688 x 110.160 and 281.772 x 225.400 um.
     - ``signoff/pending``; own layout check
   * - SG-2
     - The top's drop of 1.69% at 900 MHz scales to about 1.88% from the clock
       alone, which leaves little for SLVT, sizing and hold buffers on a grid
       already at the deck's widest straps.
     - serious
     - A power budget at TT from the 2% drop on 1.1's grid and feed points,
       first estimated on 1.1's top at 1.000 ns with the SLVT trial. The feed
       map stays 1.1's.
     - plan (Power budget); run sg1-power; sign-off ``ir`` of
       ``poe_top_1000``
   * - SG-3
     - A 1,000 MHz budget group above version 2's maximum, or with a minimum
       below version 2's, fails the 900 MHz flat check for good, and 1.1's
       clock bounds were dropped.
     - serious
     - Each maximum lies between version 2's less 111 ps and version 2's, each
       minimum is version 2's, and 1.1's bounds stay.
     - plan (Slice port budget of the 1,000 MHz grade);
       ``signoff/poe_slice_1000.toml``; flat runs of both grades
   * - SG-4
     - The top's func entry ``"*"`` held the scan ports to 610 ps, which at
       1.000 ns leaves ``u_slice0``'s last flop about 170 ps to ``scan_out``
       after 190 ps of spine wire, against some 225 ps measured.
     - serious
     - ``poe_top_1000.limits.toml`` bounds ``scan_*`` at 445 ps in func; the
       top's SDC binds them so at 1,000 MHz.
     - ``constraints/poe_top_func.sdc``; sign-off ``sdc`` of
       ``poe_top_1000``
   * - SG-5
     - Release 1.1's pin positions could be neither kept nor measured:
       ``place_pins`` moved them on every run, and no file recorded them.
     - serious
     - A committed table of 1.1's top pins, from its abstract, placed as fixed
       pins, and an exact check of the final top's pins against it.
     - ``flow/poe_top/pins_1.1.tsv``; own layout check ``top_pins`` (and
       its bad input ``moved_pin``)
   * - SG-6
     - Buffering the clock's entry at the pin moves every arrival by tens of
       ps, and the top's arrival at the slice pins was 214.9 ps against a band
       of 195 to 215 ps. The tree builder balances skew, not latency, so the
       band would be met by chance.
     - serious
     - The entry stays as 1.1 built it (the port's net drives the root and the
       register branch's delay chain), and the tree stage fails if its repair
       changes the port's loads. The clock report judges both 1.1 bounds on
       the first tree and the final.
     - plan (Clocks); ``scripts/clock_report.tcl``
   * - SG-7
     - The top's drop is set at each slice's terminal by that slice's power,
       not by the block's total: 17.6 mW spread over the slices alone would
       put ``u_slice0`` at 63.8 mW and 2.01%.
     - minor
     - A budget of 63.4 mW a slice at TT and a separate one for the spine.
     - plan (Power budget); sign-off ``power`` of ``poe_slice_1000``
   * - SG-8
     - The scan ports' outside delay depends on the grade (610 against
       445 ps at the top's ports), so the 900 MHz check binds them.
     - minor
     - Stated; the scan margin that counts is the one against version 2.
     - plan (Slice port budget); flat runs at 900 MHz
   * - SG-9
     - Setup repair's Vt swap can turn an earlier hold buffer SLVT (the trial
       did so on ``scan_in[1]``), a ``dont_use`` set late in a session may not
       reach hold repair, and only the final check held the share.
     - minor
     - The layout check reports hold buffers by flavour; an action is named
       for a share over 25% early or 32% at the end.
     - plan (Vt plan); own layout check ``slvt_share`` and its hold-buffer
       line
   * - SG-10
     - The trial's swaps alone took the slice's hold at FF from +7.9 to
       +2.0 ps, so SLVT paths do not all have hold to spare.
     - minor
     - The measured loss is the reason for keeping the second ECO round's
       margins; hold repair follows the last setup repair in every stage;
       flat hold at FF is watched.
     - plan (Hold); flat runs at FF
   * - SG-11
     - The Vt plan gave leakage but not the drop, while SLVT costs mostly
       internal power.
     - minor
     - Internal power and drop of the trial stated (about 0.26 mW and 0.008%
       a slice).
     - plan (Vt plan)
   * - SG-12
     - The failure summary left out the slice's TT and ``scan_out`` misses
       and two of the ten worst path shapes.
     - minor
     - Corrected, with the budget in force named.
     - plan (Where release 1.1 fails); ``runs/speed_grade.rst``
   * - SG-13
     - The utilization and cell headroom for sizing and hold buffers were not
       stated.
     - minor
     - About 245 um2 and 4,193 cells in the slice, 2,984 cells at the top.
     - plan (Pins and floorplan); own layout check ``utilization``
   * - SG-14
     - The media outputs lose 106 ps inside, not 111.
     - note
     - Corrected.
     - plan (Slice port budget)
   * - SG-15
     - The first RTL candidates were not named.
     - note
     - The clock-gate enable from ``free_entry`` and ``media_wr_ready``.
     - plan (RTL)
   * - SG-16
     - Flow changes stood in the working tree while the plan was being read.
     - note
     - None was committed or run before the review; the entry buffer that
       SG-6 rejects was taken out before the first run.
     - this table
