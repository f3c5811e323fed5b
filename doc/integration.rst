Integration notes
=================

``poe_top`` is the persist-order unit as one hardened block in ASAP7 at
900 MHz (``clk``, 1.111 ns). It contains the spine logic and four instances of
the channel slice ``poe_slice``, which is hardened once and placed in the four
quadrants around the spine. The chip places ``poe_top`` only. Its ports,
packet formats and ordering rules are given in the interface specification,
and the reasons behind the floorplan and the budgets in the design plan.

Speed grade 1,000 MHz
---------------------

A faster grade at 1,000 MHz (``clk`` 1.000 ns, the quarter rate of
DDR5-8000) is being built on main as a drop-in for this block: the same die,
the same top pins (placed from a table of release 1.1's, checked exactly),
the same feed points and the same slice outline, signed off at both 1.000
and 1.111 ns on one set of databases. It is not released, and everything
below describes release 1.1 unless it names the 1,000 MHz grade. At
1,000 MHz the top's scan ports are bounded at 445 ps in ``func`` and each
register file counts 2.22 mW; the other port delays are unchanged. The
slice budget of the grade keeps version 2's minimums and, in ``func``,
these maximums (ps), set from flat timing as the design plan's Speed grade
1,000 MHz describes: spine inputs and outputs 556, ``rst_n`` 649,
``scan_in`` and ``scan_out`` 709, media inputs 535, media outputs 475. So far
the slice of that grade is built and passes sign-off at both periods. The
top on main is closed at 900 MHz only, so the grade has no top yet
(``runs/speed_grade.rst``).

Outline and pins
----------------

The die is 276.372 x 221.080 um (aspect 1.2501), and the core sits 0.54 um in
from every edge. The slices stand 2 um in from the west and east edges, the
spine between the two slice columns is 33.9 um wide, and the two slices of a
column are 3.53 um apart (top floorplan of revision 1.1, run t22). Signals use M1 to M7,
the slices only up to M6. Chip wires should not be routed across the block,
because M8 and M9 carry its power grid over the whole die.

Every signal pin other than ``clk`` is synchronous to ``clk``. The pin script
gives each group a span on one edge, and the pin placer chooses the tracks
within it. The exact coordinates are therefore taken from the top's abstract
in the hand-off (``poe_top/poe_top.lef``), whose pins are checked against the
top's final DEF.

.. table:: Signal pins of poe_top (700 in all)

   ======================  ======================================================================  ====  =====  ======  ======================
   group                   ports                                                                   pins  edge   layers  span (um)
   ======================  ======================================================================  ====  =====  ======  ======================
   fabric descriptors      ``fab_desc_valid[1:0]``, ``fab_desc_data[255:0]``, ``fab_desc_ready``   259   north  M5, M7  x = 121.991 to 154.381
   fabric acknowledgments  ``fab_ack_valid``, ``fab_ack_data[31:0]``, ``fab_ack_ready``            34    north  M5, M7  x = 121.991 to 154.381
   channel 0               ``media0_*``                                                            83    west   M4, M6  y = 110.54 to 221.08
   channel 2               ``media2_*``                                                            83    west   M4, M6  y = 0 to 110.54
   channel 1               ``media1_*``                                                            83    east   M4, M6  y = 110.54 to 221.08
   channel 3               ``media3_*``                                                            83    east   M4, M6  y = 0 to 110.54
   clock, reset and scan   ``clk``, ``rst_n``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``  75    south  M5, M7  x = 121.991 to 154.381
   ======================  ======================================================================  ====  =====  ======  ======================

The north and south spans are the width of the spine. Each channel takes the
half of its edge beside its own slice, with 83 pins (``wr_valid``,
``wr_data[71:0]``, ``wr_ready``, ``cpl_valid`` and ``cpl_tag[7:0]``). Their
port buffers are placed in the 2 um edge strip beside the slice, between the
die edge and the slice's media pins (design plan, section Floorplan).

Slice instances
---------------

The slices are 119.232 x 108.000 um and are placed fixed by the top's
floorplan (``flow/poe_top/macros.tcl``). The origin is the lower-left corner
of the placed outline.

.. table:: Slice instances

   ============  ==========  ===========  ==================  ============  =========
   instance      quadrant    orientation  origin (um)         channel       scan bits
   ============  ==========  ===========  ==================  ============  =========
   ``u_slice0``  north-west  R0           (1.998, 112.080)    ``media0_*``  [7:0]
   ``u_slice1``  north-east  MY           (155.142, 112.080)  ``media1_*``  [15:8]
   ``u_slice2``  south-west  MX           (1.998, 0.552)      ``media2_*``  [23:16]
   ``u_slice3``  south-east  R180         (155.142, 0.552)    ``media3_*``  [31:24]
   ============  ==========  ===========  ==================  ============  =========

In its own R0 frame the slice has its 83 media pins on the west edge at
mid-height (y = 48.0 to 60.0 um) and its 207 spine-side pins on the east edge
in the south half (y = 1.0 to 53.9 um), all on M4. Each orientation turns the
spine-side pins toward the die centre and the media pins toward the die edge.
The top's two ledger register files are stacked at the die centre between the
slice columns.

Clock
-----

``clk`` enters on the south edge within the spine's span, on M5 or M7. The
design plan puts it on the spine axis (x = 138.186 um). The pin script only
bounds it to the span, and its track is read from the final DEF. The top's
tree drives the top's registers, the ledger register files and the four slice
``clk`` pins. A slice's ``clk`` pin is at the south end of its spine-side edge
(y = 1.4 um in R0, on M4), which puts all four near the die centre. Each slice
has its own tree behind that pin, and the top's tree is balanced against the
clock-tree delay in the slice's Liberty views. The top's SDCs drive ``clk``,
like every other input, from a ``BUFx2_ASAP7_75t_L``.

Insertion delay is the mean clock arrival at the registers, and skew is the
spread from the earliest to the latest register.

.. table:: Slice clock tree (ps)

   ===================================================================  ===================  ===================
   source                                                               SS insertion / skew  FF insertion / skew
   ===================================================================  ===================  ===================
   flow clock report, final database of run r12-e2 (signed off so-r12)  251.6 / 54.0         150.4 / 33.9
   ===================================================================  ===================  ===================

The top's figures are counted from its ``clk`` pin.

.. table:: Top clock tree, final database of run t22-e2b, extracted wires (ps)

   =======================================  ===========================  ===========================
   sinks                                    SS mean / spread             FF mean / spread
   =======================================  ===========================  ===========================
   the top's 3,772 flops                    437.4 / 36.5                 261.1 / 27.0
   the ledger register files' clock pins    459.7 / 14.2                 273.3 / 13.5
   the four slice ``clk`` pins              214.9 / 12.9                 138.8 / 11.2
   =======================================  ===========================  ===========================

A slice's flops are clocked a slice insertion delay after its pin, at about
466.5 ps at SS (214.9 + 251.6) by the views. Flat timing of the finals
(run flat-t22) puts the slices' means at 419.1 to 433.6 ps against the top's
437.2 ps. The figures come from
``scripts/clock_report.tcl`` (``make own-checks``).

Port budgets of the top
-----------------------

The SDCs ``constraints/poe_top_func.sdc`` and ``constraints/poe_top_shift.sdc``
give the outside a fixed share of the cycle at every port. Each delay is
counted from the top's own mean clock arrival, which the SDC takes from the
register clock pin nearest that mean. The chip's registers at the far end are
therefore assumed to be clocked at that same arrival, and any offset between
the two comes out of the outside share.

.. table:: Port budgets of poe_top (ps, fF)

   =====  =============================================================================================  =====  ===  ====
   mode   ports                                                                                          max    min  load
   =====  =============================================================================================  =====  ===  ====
   func   ``rst_n``, ``fab_desc_valid``, ``fab_desc_data``, ``fab_ack_ready``, ``scan_en``, ``scan_in``  610    0
   func   ``fab_desc_ready``, ``fab_ack_valid``, ``fab_ack_data``, ``scan_out``                          610    0    10
   func   ``mediaN_wr_ready``, ``mediaN_cpl_*``                                                          445    0
   func   ``mediaN_wr_valid``, ``mediaN_wr_data``                                                        445    0    4
   shift  every input and output                                                                         2,000  0    10
   =====  =============================================================================================  =====  ===  ====

The fabric budget assumes the transaction layer's registers across the die,
and the media budget channel controllers that abut the west and east edges.
Every input is driven from the output of a ``BUFx2_ASAP7_75t_L``. The
minimums of 0 ps assume that the outside adds no hold requirement of its own.
An input must not change before the reference arrival, and a chip register
that captures an output must need no hold time beyond it. The budget has no
effect on ``scan_en``, which case analysis holds constant in both modes.

Power
-----

``VDD`` and ``VSS`` are taken on the top's M9 straps, which cover the die in
pairs of 1.9 um straps every 5.8 um, with M8 under them at the same pitch. The
top's M7 straps (pairs every 3.58 um) reach the slices' supply pins, which are
21 M6 straps per net in each slice. There is one supply domain.

The chip's bump map is not given, so we assume one (design plan, section
Power). Each rail is a square lattice of 16 um pads 40 um apart, and the VSS
lattice is the VDD one moved 20 um east and 20 um north, with every pad
inside the die.

.. table:: Assumed bumps (um)

   ====  ==========================  ========================  =====
   rail  x                           y                         bumps
   ====  ==========================  ========================  =====
   VDD   10.886 + 40 i (i = 0 to 6)  22.7 + 40 j (j = 0 to 4)  35
   VSS   30.886 + 40 i (i = 0 to 6)  42.7 + 40 j (j = 0 to 4)  35
   ====  ==========================  ========================  =====

Each pad feeds every M9 strap of its net beneath it at points 3 um apart,
which gives 570 feed points per rail in ``signoff/poe_top.feed.toml``.
``scripts/feed_points.tcl`` writes that file from the top's floorplan, and it
must be written again after any change of the top grid. Once the chip's bumps
are known, the feed points must follow them and the top's static drop must be
measured again.

The specification allows 3% of static drop in all. Because the drops of the
two levels add, the limit is shared between them.

.. table:: Static drop

   =================================  ===============  ==============================
   level                              share of the 3%  measured
   =================================  ===============  ==============================
   ``poe_slice``, inside the slice    1%               0.77% VDD, 0.79% VSS (run so-r12)
   ``poe_top``, from the feed points  2%               1.69% VDD, 1.61% VSS (run so-t22r)
   =================================  ===============  ==============================

The slice drew 53.6 mW and the whole block 237.8 mW at TT in runs so-r12 and
so-t22r. Each register file is counted at the specification's 2 mW at full
load.

Reset
-----

``rst_n`` is synchronous and active low, and it must be held low for at least
8 cycles. It resets the whole memory subsystem, and the channel controllers
take the same reset. The block registers it once in the top and once more at
each slice input, and every output is at its reset value from the 4th rising
edge at which ``rst_n`` is sampled low. There is no asynchronous reset in the
block.

During reset the fabric must hold ``fab_desc_valid`` low and the channels
``mediaN_cpl_valid`` low. From that 4th edge until the post-reset sweep has
ended, ``fab_desc_ready``, ``fab_ack_valid`` and every ``mediaN_wr_valid`` are
low and completions are ignored. After ``rst_n`` rises the block clears the
dependency matrix and the epoch ledger in 64 cycles. Counting the first edge
at which ``rst_n`` is sampled high as edge 0, ``fab_desc_ready`` is first
sampled high at edge 64 to 81. ``scan_out`` is not a functional output, and
each bit follows the last flop of its chain. The interface specification,
section Reset, gives the full rules.

Scan
----

Every flop is a scan flop. The top's ports carry 36 chains, which shift while
``scan_en`` is high, at 10 ns (100 MHz). Each slice's eight chains go straight
to the top's scan ports, and the top adds four chains of its own.

.. table:: Scan chains

   ==========================  ==========================================================  ===============
   chains                      ports                                                       flops per chain
   ==========================  ==========================================================  ===============
   8 in each slice, 32 in all  ``scan_in[8s+7:8s]`` and ``scan_out[8s+7:8s]`` for slice s  817 or 818
   4 in the top                ``scan_in[35:32]`` and ``scan_out[35:32]``                  943
   ==========================  ==========================================================  ===============

These are the lengths in the slice of run r12 (6,540 scan flops) and in the
top of run t22 (3,772). The chains are stitched at placement and again by
clock leaf once the tree is built, which keeps their lengths. The ASAP7 scan
flop has only an inverted output, so every stage inverts. Each chain ends in a
buffer or an inverter, chosen so that the chain from ``scan_in`` to
``scan_out`` does not invert. The clock gates take their test enable from
``scan_en`` and are open while the chains shift. Inside the top, ``scan_en``
drives one buffer for the four slices' pins and another for the spine's own
loads, so the slices receive it early and alike.

The functional SDCs hold ``scan_en`` at 0 by case analysis, and the shift
SDCs hold it at 1. Note that the stand-alone shift SDCs of the hand-off put
this case analysis on the ``SE`` pins of the scan flops instead of the port.
With its test enable held at 1 the clock gate cell passes no rising edge in
OpenSTA, and every register behind a gate would be left unconstrained. The
slice met shift setup with +6.47 ns in run so8.

Slice port budgets, version 2
-----------------------------

The slice's own SDCs budget every slice pin with the delay that the top adds
outside it, counted from the slice's mean clock arrival. Version 2 of these
budgets was set once from the flat timing run flat-t16, which timed the routed
top of run t16 with the routed slice of run r4 on the extracted wires of both
levels, in five sessions (func at SS, TT and FF, shift at SS and FF). Each
figure covers the worst of the four instances. The slice of run so6 was built
and signed off against version 2. The design plan, section Slice port
budgets, version 2, gives the reasons group by group.

.. table:: Slice budgets, version 2, functional mode (ps)

   =============  ====================================================================  ===  ===  ============================
   group          ports                                                                 max  min  worst outside, flat-t16 (SS)
   =============  ====================================================================  ===  ===  ============================
   spine inputs   ``steer_*``, ``grant_*``, ``durable_ready``, ``scan_en``              667  -20  406.0
   reset          ``rst_n``                                                             760  -20  700.3
   scan input     ``scan_in``                                                           820  -20  755.7
   media inputs   ``media_wr_ready``, ``media_cpl_*``                                   535  -35  521.2
   spine outputs  ``steer_ready``, ``durable_*``, ``free_count``, ``error_completion``  667  -65  340.6
   scan output    ``scan_out``                                                          820  0    772.6
   media outputs  ``media_wr_valid``, ``media_wr_data``                                 480  0    451.6
   =============  ====================================================================  ===  ===  ============================

In shift mode every slice port has 3,000 ps, with the minimums of the
functional mode. A negative minimum allows for top registers that launch
early or capture late against the slice's mean clock arrival.

Figures on typical-only models
------------------------------

The register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``) have a
single Liberty view, at the typical corner. The ASAP7 platform holds no other,
and the flow, sign-off and the flat timing script read that view at SS, TT and
FF alike. To cover it, every SDC of both levels derates the register files'
cell delays by 10% early and late (0.90 and 1.10), where the standard cells
get 5%. A register-file read then costs 240 ps from the clock edge instead of
the 218 ps of the typical view.

The following figures are therefore estimates at SS and FF:

* the slack of every path that starts or ends at a register-file pin, in the
  slice's dependency matrix (four 64x64) and descriptor store (two 128x64) and
  in the top's epoch ledger (two 64x64), in the flow, in sign-off (run so6)
  and in flat timing (run flat-t16);
* the register files' own setup and hold requirements, which are the typical
  ones at every corner, since the derate applies to delays only;
* the power and static drop figures, which count each register file at the
  specification's 2 mW instead of a model of its own.

The register files have no layout either, and the GDS merge takes their cells
empty.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` collects both final levels into
``build/handoff`` and checks them. It stops unless each level's views were
made from that level's final database, and the top's views also from the
slice views that go into the same hand-off. ``make views-poe_slice`` and
``make views-poe_top`` make them again, in that order, from the final
databases as they stand, without building the levels again. It needs
``openroad``, ``sta``, ``git``, ``python3``, a Python with the ``klayout``
module (``PYTHON_EXE``) and the final DEF of each level.

.. table:: Contents of build/handoff

   ==============================================================================  =======================================================================
   file                                                                            contents
   ==============================================================================  =======================================================================
   ``poe_slice/poe_slice.lef``, ``poe_top/poe_top.lef``                            abstracts
   ``poe_slice/poe_slice_{SS,TT,FF}.lib``, ``poe_top/poe_top_{SS,TT,FF}.lib``      timing models
   ``poe_slice/poe_slice.v``, ``poe_top/poe_top.v``                                final netlists
   ``poe_slice/poe_slice_{SS,TT,FF}.spef``, ``poe_top/poe_top_{SS,TT,FF}.spef``    parasitics, one file per level under three names
   ``poe_slice/poe_slice_{func,shift}.sdc``, ``poe_top/poe_top_{func,shift}.sdc``  stand-alone SDCs in ps and fF
   ``poe_top/poe_top.gds``                                                         the top with the ``poe_slice`` cell emptied and its four instances kept
   ``poe_top/poe_top_flat.gds``                                                    the top with the four slices merged
   ``check_{poe_slice,poe_top}_{func,shift}.txt``                                  hand-off checks of each level and mode
   ``check_{poe_slice,poe_top}_pins.txt``                                          pin checks of each level's abstract and timing models
   ``check_poe_top_master.txt``                                                    the slice abstract against the master that the top's final database places
   ``MANIFEST.txt``                                                                every file with its contents, size, SHA-256, run name and commit
   ==============================================================================  =======================================================================

Each level's three SPEF names hold the same file, because ASAP7 has one
extraction. The stand-alone SDCs source no script, and the reference clock
pins of the port delays are written out by name. Each check runs in a fresh
sta session on the hand-off files alone and covers the link, the parasitics,
the SDC, unconstrained endpoints, unclocked registers and ``check_setup``. The
top is checked with the slice's Liberty views from the same folder. No
manifest is written if any check fails. The hand-off has no register-file
views, which come from the ASAP7 platform.

The top's abstract and timing models are made in the same way as the slice's,
by ``make views-poe_top`` from the top's final database and extracted wires.
Each corner has a session of its own, since with several corners loaded every
model would get the slow corner's clock-to-output. In each session the four
slices are timed with the slice model of that same corner. The SDC is read
without its driving cell, which the timing model would otherwise count into
every input arc. The abstract draws each routed shape as an obstruction,
except where a pin's own wire runs on from the pin along its track. Such a wire
is moved into the pin's port, so a few pins of an abstract are longer than in
the DEF. The timing models of both levels list ``VDD`` and ``VSS`` as plain
input pins.

The pin check (``scripts/handoff_pins.py``) reads the handed-off abstract and
timing models of each level and compares them with the level's final DEF. In
the abstract, every DEF pin must be present with its direction and use, and
every pin shape of the DEF, placed and oriented as the DEF places it, must
appear with its layer and rectangle. The only further shapes allowed in a pin
are the pin's own wires described above, which lie on the pin's layer, overlap
its shape and have its width across the track. No pin may be missing or added,
and the macro's size must equal the DEF's die area. In each timing model, the
cell must have exactly the DEF's signal pins with the same directions, with
each bus expanded into its bits from its type. The supply pins are set aside.
Anything in the files that the check cannot read makes it fail.

Two ties to the final databases follow. Each level's final database is
written again as DEF in a fresh OpenROAD session (``scripts/handoff_tie.tcl``),
and the final DEF that the pin check read must equal it byte for byte. The
same session writes the ``poe_slice`` master that the top's final database
places (``odb::write_macro_lef``), and ``handoff_pins.py --same-macro``
compares the handed-off slice abstract with it: size, origin, every pin's
direction, use and shapes, and the obstructions, each shape as often as in the
master. One difference is allowed and printed as a note: OpenROAD's
``link_design`` marks the master's ``clk`` pin ``USE CLOCK`` from the timing
model, where the abstract says ``SIGNAL``. The Liberty side still compares pins
and directions only, and the hand-off has no check of the supply pins beyond
setting them aside.

Flat timing against version 2
-----------------------------

``make flat-timing`` times the top and the four slices flat on their final
netlists and extracted wires, one mode and corner a session, and compares
every slice port path with version 2. The margin is the budget less the
measured outside delay for setup, and the outside delay less the budget for
hold. A negative margin is over budget. The table gives the worst margin
of each instance and port group.

.. list-table:: Worst margin against version 2, run flat-t22 (ps): setup at SS / hold at FF, func mode
   :header-rows: 1

   * - port group
     - u_slice0 (R0)
     - u_slice1 (MY)
     - u_slice2 (MX)
     - u_slice3 (R180)
   * - spine inputs
     - +302.7 / +20.3
     - +296.3 / +21.6
     - +416.1 / +16.9
     - +345.1 / +26.9
   * - reset
     - +366.9 / +162.4
     - +350.3 / +172.4
     - +383.2 / +147.2
     - +465.9 / +107.5
   * - scan input
     - +59.4 / +34.3
     - +59.5 / +33.7
     - +94.7 / +25.5
     - +63.3 / +37.5
   * - media inputs
     - +30.6 / +23.0
     - +25.4 / +25.6
     - +36.0 / +17.7
     - +21.1 / +29.5
   * - spine outputs
     - +473.9 / +56.8
     - +472.1 / +57.1
     - +508.5 / +56.4
     - +531.6 / +50.5
   * - scan output
     - +20.3 / +100.0
     - +50.5 / +108.3
     - +146.3 / +58.1
     - +169.9 / +46.5
   * - media outputs
     - +32.1 / +37.5
     - +38.5 / +34.5
     - +28.1 / +42.3
     - +42.2 / +30.6
   * - ``scan_en``, shift setup at SS
     - +857.7
     - +851.6
     - +863.4
     - +847.7

The slices' spine outputs reach the spine with less wire from the south slices
than from the north ones, which is why u_slice2 and u_slice3 have the most
margin there. The media ports face the die edge in every orientation and
differ by about 15 ps. Every slice port path of the four instances meets
version 2 in both modes, and ``scan_en`` reaches every slice with at least
847 ps to spare in shift mode. ``runs/flat_1.1/`` gives the worst margin of
each budget group and instance in every mode and corner, and
``make flat-timing`` writes every port path of the four instances to
``build/flat``.

Open items
----------

Release 1.1 is signed off. One ``make signoff`` from a clean checkout (run
release-1.1) rebuilt both levels and gave SIGNOFF PASS on each with the
release bars, and the flat timing in the same run meets version 2 on every
slice port path of the four instances. Its databases are byte-identical to
those of runs so-r12 and so-t22r, and its flat reports to those of
flat-t22, whose figures this document quotes. The hand-off views in
``build/handoff`` come from that run (run handoff-r1.1), and the manifest
names the commit.

Two area targets of release 1.1 are missed after three attempts: the slice
is 12,877 um2 against at most 11,893, and the die 61,100 um2 against at
most 56,500. The outline above is the one released.

Nothing else fails, but a few points are worth knowing. Four top mutants and
two slice mutants survive the testbench (``runs/mutant_survivors.rst``).
Three of them change no port in any cycle, and three change a port only
where the interface specification leaves the outcome free. The slice's worst
data slew is 317.3 ps at SS against the limit of 320 ps.

Every figure that rests on the register files' typical-only views is an
estimate, as said above.
