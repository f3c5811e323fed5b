Speed grade 1,000 MHz
=====================

The 1,000 MHz grade closes the release 1.1 design at 1.000 ns in the same
slice outline, die, top pins and feed points. This record starts from 1.1's
final databases (r12-e2 for the slice, t22-e2b for the top, the databases
that release-1.1 rebuilt byte for byte) timed at the new period, and follows
the grade's closure.

Release 1.1 at 1.000 ns
-----------------------

Each level was timed at SS in ``func`` by ``scripts/speed_grade_sta.tcl`` in
OpenROAD, on its final database and SPEF, with ``SPEED_GRADE=1000`` set for
the constraint files (runs sg1-slice and sg1-top). The sign-off command's
timing group on the same databases with ``signoff/poe_slice_1000.toml`` and
``signoff/poe_top_1000.toml`` gave the same worst slack (runs sg1-so-slice
and sg1-so-top). Flat timing (``make flat-runs`` with ``SPEED_GRADE=1000``,
func SS and FF, shift SS) is run sg1-flat. The slice was timed with version 2's port
budget, before the grade's working budget was derived from sg1-flat.

.. list-table:: Setup at SS, func, 1.000 ns (ps)
   :header-rows: 1

   * - level
     - WNS
     - TNS
     - failing endpoints
     - hold WNS (SS)
   * - poe_slice (sg1-slice)
     - -97.4
     - -94,100
     - 2,209
     - +28.0
   * - poe_top (sg1-top)
     - -92.8
     - -53,953
     - 965
     - +17.9
   * - flat (sg1-flat)
     - -96.5
     - -404,459
     -
     - +17.9

The sign-off runs also failed the slice at TT by 11.3 ps (``scan_in[7]`` into
a scan input) and its ``scan_out`` outputs at SS by 18.1 ps. Every other mode
and corner passed, shift among them. Flat timing found no slice port over
version 2's budget, since the delay outside a slice pin does not change with
the period.

Failing endpoints by unit and kind (slice, sg1-slice). "No unit" counts
registers and clock gates that synthesis named after the slice's own
signals (``free_entry``, ``entry_epoch``, ``durable_epoch``) and the clock
gates' enables.

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - TNS (ps)
     - WNS (ps)
   * - no unit
     - 1,321
     - -58,719
     - -97.4
   * - u_entry_state
     - 372
     - -15,938
     - -85.3
   * - u_dep_matrix
     - 212
     - -5,142
     - -50.9
   * - u_release_picker
     - 211
     - -8,966
     - -79.6
   * - u_completion
     - 71
     - -4,544
     - -90.5
   * - u_desc_store
     - 11
     - -340
     - -66.0
   * - u_slice_ingress
     - 7
     - -403
     - -72.7
   * - output ports
     - 4
     - -48
     - -18.1

By kind: 1,286 register to register, 558 register to clock gate, 222 register
to register file, 123 port to register, 8 port to clock gate, 8 register file
to register and 4 register to port.

At the top (sg1-top), 576 of the 965 are in the epoch tracker (WNS -92.8 ps),
191 in the ingress, 130 in the ack sequencer, 31 in the configuration
registers, 30 in the epoch ledger, one in the steer unit and six in the
spine's own registers. All but five are register to register. The four
``media*_wr_ready`` ports into their slices miss by up to 30.6 ps, on the
slice's timing view.

The ten worst paths of each level, by shape (``scripts/path_shapes.py``;
``runs/speed_grade/sg1_*_shapes.txt``). Launch and capture are the clock
latencies at the two registers; skew is capture less launch.

.. list-table:: Ten worst paths (ps)
   :header-rows: 1

   * - level
     - slack
     - stages
     - cell delay
     - wire
     - register file
     - skew
     - hold buffers
   * - poe_slice
     - -97.4 to -87.2
     - 8 to 30
     - 270 to 904
     - 27 to 157
     - 0
     - -31 to -65
     - 0
   * - poe_top
     - -92.8 to -84.4
     - 24 to 31
     - 849 to 915
     - 53 to 106
     - 0
     - -68 to -72
     - 0

The top's ten worst all start at an ingress ``lane_select`` register and end
at the epoch tracker's ``open_epoch``:

::

    Startpoint: lane_select[3]$_SDFFCE_PP0P_
    Endpoint: u_epoch_tracker.open_epoch[248]$_SDFF_PN0_
       0.8  474.9 ^ lane_select[3]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     109.6  584.5 v lane_select[3]$_SDFFCE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
       0.1 1443.2 ^ u_epoch_tracker.open_epoch[248]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
           1443.2   data arrival time
       0.6 1406.9 ^ u_epoch_tracker.open_epoch[248]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     -33.0 1373.9   clock uncertainty
     -23.5 1350.3   library setup time
           -92.8   slack (VIOLATED)

The slice's worst run from ``free_entry`` and the ingress ``read_row`` into
the entry state, its epoch registers and its clock gates (28 to 30 stages),
and two of its ten are ``durable_ready`` into the completion unit's
``pending`` registers (8 stages, 270 ps, behind the 667 ps input delay).

SLVT trial
----------

In the same sessions, every LVT combinational cell and buffer on the worst
path to each failing endpoint was swapped for its SLVT twin, round by round,
with the wires as routed and no sizing. Flops and clock gates stayed LVT, as
the plan's Vt mix has them, and the capturing cell was left alone. The lists
of swapped cells were then applied in sessions of their own at TT (power) and
FF (hold).

.. list-table:: SLVT trial, func, 1.000 ns
   :header-rows: 1

   * - level, round
     - SLVT cells
     - share
     - setup WNS SS (ps)
     - TNS SS (ps)
     - failing
   * - poe_slice, 1
     - 3,319
     - 7.6%
     - -55.3
     - -6,766
     - 467
   * - poe_slice, 3
     - 3,842
     - 8.8%
     - -45.7
     - -1,343
     - 103
   * - poe_top, 1
     - 2,865
     - 10.6%
     - -52.8
     - -10,794
     - 644
   * - poe_top, 3
     - 3,724
     - 13.8%
     - -26.7
     - -130
     - 18

After the third round the slice's failing endpoints are 90 port paths
(``scan_in`` into scan inputs through five to seven hold buffers, and
``durable_ready`` into ``u_completion``, at -43.5 ps at worst), one clock-gate
enable at -45.7 ps, ten register paths within 7.6 ps and two outputs within
2.8 ps. The top's are the four ``media*_wr_ready`` paths into the slices
(-26.7 ps) and 14 paths into ``open_epoch`` within 7.2 ps.

With the same swaps, the slice's setup at TT was +1.3 ps and at FF +25.1 ps,
hold at FF +2.0 ps (1.1: +7.9 ps); the top's setup was +125.4 and +179.4 ps,
hold at FF +2.5 ps (1.1: +3.2 ps). Power at TT from ``report_power`` with the
tool's default activity (not the sign-off workload) rose from 92.2 to 93.5 mW
in the slice and from 42.4 to 43.0 mW at the top, mostly in the combinational
cells' internal power. Leakage rose by 0.036 mW a slice and 0.032 mW at the
top.

Power at 1.000 ns
-----------------

The sign-off command's power and drop checks on 1.1's finals with the
1,000 MHz configurations (run sg1-power, workload at 1.000 ns):

.. list-table::
   :header-rows: 1

   * - level
     - power at TT (mW)
     - of which leakage
     - static drop
   * - poe_slice
     - 59.44 (1.1 at 900 MHz: 53.60)
     - 0.834
     - 0.878% (0.79%)
   * - poe_top, own logic and ledger
     - 26.03
     - 0.292
     - see below

The top run with ``--only`` counted the slices by their Liberty, which has no
power, so its own figure holds only the spine and the ledger. With four
slices the block draws 26.03 + 4 x 59.44 = 263.8 mW, as the plan's scaling
gave. The trial's swaps add about 2% of the standard cells' power, some
1.2 mW for the whole block on the workload's activity, so 265 mW in all and
a top drop of about 1.69 x 265 / 237.8 = 1.88% on 1.1's grid.

Records
-------

- ``runs/speed_grade/sg1_slice_SS.txt``, ``sg1_top_SS.txt``: the STA
  summaries with the trial.
- ``runs/speed_grade/sg1_*_TT.txt``, ``sg1_*_FF.txt``: the trial's swaps at
  TT and FF.
- ``runs/speed_grade/sg1_*_shapes.txt``: the ten worst paths before and after
  the trial.

The slice at 1,000 MHz (run r13)
--------------------------------

The slice was built again from synthesis with the 1,000 MHz flow (commit
5b872d5: synthesis at 1.000 ns in LVT, every later stage with LVT and SLVT,
hold repair with SLVT barred) in 1.1's outline, and signed off with both
configurations on the same final database (runs so-r13 and so-r13g).

.. list-table:: poe_slice, func, worst slack (ps)
   :header-rows: 1

   * - corner
     - setup, 1.000 ns (so-r13g)
     - setup, 1.111 ns (so-r13)
     - hold (both)
   * - SS
     - +0.2
     - +19.5
     - +24.6
   * - TT
     - +97.7
     - +97.7
     - +15.8
   * - FF
     - +134.9
     - +134.9
     - +7.3

Shift setup is +6,546 ps at SS. TT and FF setup are port paths at both grades,
since their outside delays do not shrink with the corner. Both runs passed
every check but ``record``, which had no row yet for the new layout (900 MHz:
wire length 311,060 um against 304,190 recorded; 1,000 MHz: no row). Run again
with ``--record``, both gave SIGNOFF PASS with 28 checks. The final layout is
in ``layout_slice_r13.png``.

.. list-table:: poe_slice, 1.1 (so-r12) against r13
   :header-rows: 1

   * - figure
     - 1.1
     - r13
   * - SLVT cells (own layout check)
     - 0
     - 1,013 of 44,775 (2.3%)
   * - hold buffers
     - not counted
     - 1,365, all LVT
   * - utilization after routing
     - 56.8%
     - 57.6%
   * - insertion at SS (bound 238.9 to 258.9 ps)
     - 251.6 ps
     - 248.6 ps
   * - clock slew at TT (limit 60 ps)
     - 53.3 ps
     - 56.6 ps
   * - power at TT, 900 / 1,000 MHz workload
     - 53.6 mW / 59.4 mW
     - 53.65 mW / 59.50 mW (budget 63.4)
   * - leakage at TT
     - 0.834 mW
     - 0.848 mW
   * - static drop, 900 / 1,000 MHz (limit 1%)
     - 0.79% / 0.878%
     - 0.841% / 0.934%

The repair needed far less SLVT than the trial, because it also sized and
buffered: 633 SLVT cells after the tree, 1,013 at the end.

The top at 1,000 MHz (run t23)
------------------------------

The top was synthesized at 1.000 ns (23,414 cells, 3,257 um2) and placed on
r13's views with its 700 pins fixed from 1.1's table: -4.8 ps at placement
(40.0%). Its tree stage then stopped five times in the repair that follows
the tree, with a segmentation fault in OpenROAD's
``dbNetwork::findFlatDbNet`` under ``RepairDesign::repairDriver``:

- with the clock port's net marked ``dont_touch`` after the tree, and
  without the mark;
- with 1.1's slice views (VDD and VSS still plain pins) in place of r13's;
- with the SDC read again just before the repair;
- with the LVT libraries alone, and with every SLVT cell barred.

``repair_design`` on the placed database in a session of its own ran through,
and so did ``repair_design`` on the database that the tree session wrote just
before its repair, read afresh. The fault is therefore in what the tree
session's own edits (the tree, the split leaf, the register files' clock
buffers and the chains stitched again by leaf) leave in the timer, not in the
database. The top's repair now runs in a session of its own
(``CTS_REPAIR_SESSION = fresh``, ``flow/common/cts_repair.tcl``); the slice
keeps one session, with the same commands as before.

With its repair in a session of its own, the top's tree stage ran through:
+2.8 ps setup at SS and -0.1 ps hold at FF on placement parasitics, 32,796
cells, 435 of them SLVT (1.6%), 1,786 hold buffers all LVT, and all 700 pins
as in 1.1's table (run t23-cts). The repair took 65 minutes, against under 4
for 1.1's tree, which started from -36.5 ps instead of -121.3 ps.

The clock report on the tree's database with the placement estimate clocks
the slice pins at 248.7 ps at SS (the top's flops at 510.0 ps). The same
report on 1.1's tree database gives 246.4 ps (and 469.8 ps), where the
extracted final gave 214.9 ps. If the offset holds, t23's final lands near
217 ps, above the 215 ps bound, so the bound is the first figure to read on
the routed top. The top's own registers are clocked about 40 ps later
against the slice pins than in 1.1, from the delay buffers that balance them
with the slices' insertion.

Routed (run t23-route), the top misses setup by 17.4 ps at SS (TNS -1.49 ns)
and hold by 4.8 ps at FF on its own wires, with no overflow and no router
violation, before its ECO rounds. The clock report on the routed wires puts
the slice pins at 220.7 ps at SS (214.7 to 226.9 ps), 5.7 ps above 1.1's band,
and the top's flops at 478.0 ps. The tree stage is where that is mended: the
arrival at the slice pins is the top's own latency to its four macro sinks,
and the ECO rounds do not move it.

A flat preview on the routed top (run flat-t23r, func SS only, before the
ECO rounds) shows what the clock shift costs. Setup margins against the
working budget are +15.8 ps or more, but 57 hold paths of the spine outputs
(``free_count``, ``durable_*``) are over the -65 ps minimum, by up to 31.5 ps
at u_slice3. The top's registers are clocked 48 ps after the slices' mean
(477.8 against 419.8 to 433.9 ps), where flat-t22 had 9 ps, so a top register
now captures a slice output late enough that the slice's own hold margin no
longer covers it. Version 2's minimums rest on 1.1's clock relation, which
is why its bounds stay. The fix belongs to the top's tree: its own registers
must come back to about 1.1's offset from the slice pins (437.4 against
214.9 ps) and the slice pins into their band, before the grade's budget is
set from a routed top.

The top's first ECO round (run t23-e1) reached +11.4 ps setup at SS and
-0.4 ps hold at FF on its own wires, with no router violation. Its second
round was not finished.

The grade is paused here. Main's top is now closed at 900 MHz alone (run
t25, signed off as so-t25 with flat timing against version 2 in flat-t25),
on the slice of r14, which is signed off at both periods. No top is closed
at 1.000 ns, so the grade's slice budget is not yet set from a routed
1,000 MHz top, and ``poe_top_1000`` is not signed off. The tree of t25
carries the change that this section asks for at the top: its registers are
balanced 209 ps after the slice pins. On its final wires they sit 198.3 ps
after them, at 380.2 and 181.9 ps at SS. The slice pins are now under the
band rather than above it, by the 24 ps that the routed tree lost against
its placement estimate.
