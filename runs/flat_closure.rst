Flat misses of flat-t17c, the top's long clock leaf and its last setup path
===========================================================================

Flat run flat-t17c left two misses against budget version 2, and the top's
sign-off so-t5 one. Each was traced to its cause and fixed in the flow; the
slice was then rebuilt from its second ECO round and the top from its
floorplan (runs r6-e2b, r6-e2c and t19).

Hold inside the slice
---------------------

Flat timing read hold at FF 3.3 to 4.0 ps worse inside a slice than the slice
alone, on the same path in u_slice2 and u_slice0::

    hold  -3.1  u_slice2/u_slice_ingress.queue[0][1063]$_DFFE_PP_/SI from u_slice2/u_release_picker.slot_row[361]$_DFF_P_/QN
    hold  -2.4  u_slice0/u_slice_ingress.queue[0][1063]$_DFFE_PP_/SI from u_slice0/u_release_picker.slot_row[361]$_DFF_P_/QN

The slice alone had +0.9 ps there (so7). Both levels pass on their own, so the
slice keeps a margin for the difference: its second ECO round repairs hold
above zero by ``ECO2_HOLD_MARGIN``. A repair to 6 ps (r6-e2b, 100 hold
buffers) came out at +2.8 ps once its 8,056 opened nets were routed again, so
the round now repairs to 10 ps (r6-e2c).

.. list-table::
   :header-rows: 1

   * - run
     - hold margin
     - hold buffers
     - nets routed again
     - setup SS
     - hold SS
     - hold FF
     - utilization
   * - r6-e2
     - 0 ps
     - 1
     - 243
     - +3.4 ps
     - +16.4 ps
     - +0.8 ps
     - 56.9%
   * - r6-e2b
     - 6 ps
     - 100
     - 8,056
     - +15.5 ps
     - +20.4 ps
     - +2.8 ps
     - 56.9%
   * - r6-e2c
     - 10 ps
     - 321
     - 16,390
     - +20.4 ps
     - +29.5 ps
     - +6.9 ps
     - 57.1%

Scan enable to the slices
-------------------------

In shift at SS, ``scan_en`` reached u_slice0 17.7 ps over its 3,000 ps
budget, and u_slice2 with 2.5 ps to spare. The top's ``scan_en`` was one net
to all 3,787 loads, and repair_design built it as a chain of BUFx24, each
driving about 50 scan enables and the next. The slices' pins, which stand
together at the die's centre, were on the twelfth buffer (t17, routed,
shift at SS)::

    1082.6 v scan_en (in)
    1126.6 v input4102/Y (BUFx8_ASAP7_75t_L)          34 loads
    1181.3 v load_slew4586/Y (BUFx24_ASAP7_75t_L)      50
    ...                                                 nine more
    2027.9 v load_slew4553/Y (BUFx24_ASAP7_75t_L)      52
    2064.3 v u_slice0/scan_en (poe_slice)

The top's floorplan now gives the port a buffer that drives two others, one
for the four slice pins and one for the spine's loads, so that repair_design
builds its tree behind the second. At placement (trial t18b on the slice
views of so7) u_slice0's pin was reached 137 ps after the port's input delay,
against 984 ps in t17.

The top's long clock leaf
-------------------------

so-t5 missed the clock slew limit at TT (69.7 ps, limit 60) on two pins of
``clknet_leaf_112_clk_regs``, a BUFx12 whose 13 registers stand in one spine
column from y = 71.6 to 150.4 um: two groups, south and north of the ledger.
The tree builder's own clustering (size 10, diameter 50) made that leaf.
Trials at the clock-tree stage, on the slice views of so7:

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - result
   * - t18a
     - ``-sink_clustering_max_diameter 25``
     - the builder chose a size of 30: 99 clusters, leaves up to 94.5 um
       (half perimeter)
   * - t18b
     - size 10 and diameter 25
     - 295 clusters and 331 leaves against 221, still one leaf of 86.1 um
       (two registers at y = 79, eight at y = 145 to 161)
   * - t18c
     - leaf split (below), builder's own clustering
     - no leaf over 50 um on that placement, nothing split
   * - t18d
     - leaf split, on t17's placement
     - ``clknet_leaf_112_clk_regs`` (80.3 um): 2 of 13 registers joined
       ``clknet_leaf_96_clk_regs``; half perimeters 10.0 and 23.6 um

The cluster settings were dropped, since they did not bound the leaves. The
clock-tree stage now checks every free-running register leaf after the tree
is built (``CTS_LEAF_SPAN``, 50 um at the top, unset for the slice): a longer
one is cut at the widest gap between its registers along its longer side, and
the smaller part joins the nearest leaf that then stays within the span, or
else gets a buffer of its own on the leaf's parent net. The slice's clock-tree
database was byte-identical with the new script.

Top, runs t19 and t20
---------------------

Run t19 (flow of 0114f92 against the slice of r6-e2c) was stopped in its
first ECO round. The three new buffers had the names of the nets they drive,
and SPEF writes instance and net names through one name map, so OpenSTA read
each net's internal nodes as pins of the buffer of that name::

    [WARNING STA-1652] build/poe_top/route/5_route.spef line 66986, pin scan_enable_spine:418 not found.

Those nets then had no parasitics, and the flat figure for ``scan_en`` would
have rested on them. The buffers are now named ``scan_enable_buffer``,
``scan_enable_slices_buffer`` and ``scan_enable_spine_buffer``, and the top
was built again from its floorplan (t20).


Run t20 reproduced t19 figure for figure up to its first ECO round
(placement +2.4 ps, clock tree +1.4 ps, route -38.2 ps with TNS -3,520 ps,
all on ``lane_select`` into the ledger's queue and the epoch tracker). The
first round repaired to +32.6 ps and came out at -0.7 ps on its own wires.
The second round (t20-e2a) found one pin swap enough for its setup
estimate (+6.0 ps), then put in 242 hold buffers; on their wires setup was
-1.2 ps (``lane_select[93]`` to ``u_epoch_tracker.holds[220]``) and hold
+3.5 ps at FF. A rerun with a setup margin of 5 ps made the same single swap,
since its estimate was already above 5 ps, and was stopped. A third round
on the second round's wires (t20-e3, setup to 10 ps and hold to 3 ps)
stopped twice on pin access (DRT-1231), and its last attempt routed every
net again and came out at -8.5 ps, so it was taken out of the flow.

Flat timing of t20-e2a with the slice of r6-e2c (func at FF and shift at SS,
scratch run): 0 slice port paths over budget version 2, hold WNS +1.9 ps at
FF (``fab_desc_valid[1]`` into ``u_ingress.input_valid[1]``, a top path;
inside the slices +2.8 ps at worst), and ``scan_en`` 838.6 to 853.2 ps
inside its 3,000 ps budget at SS in shift.

Sign-off of t20-e2a (so-t6) passed 28 checks with one open, setup at SS
(-1.17 ps on 3 endpoints). The clock slew at TT is 21.6 ps, against 69.7 ps
in so-t5, with no register leaf of the top over 50 um. Flat timing of the
finals (flat-t20, ``runs/flat/``) has no slice port path over budget
version 2 in either mode.

Top setup after the second ECO round, run t20-e2c
-------------------------------------------------

The path that so-t6 left at -1.17 ps is 27 cells long and runs from the
ingress's ``lane_select`` register, on a gated branch of the tree, into the
epoch tracker. The source (t20's first round) already had it at -0.3 ps.
The second round's single pin swap was on ``_22235_``, an AO22 fed by the
10-load net of ``place2931``. Timed on the first round's extracted wires
straight after the swap, the path read::

    before  33.5   68.1   40.2  630.1 v place2931/Y (BUFx5_ASAP7_75t_L)
             3.7   30.5  133.7  763.9 v _22235_/Y (AO22x2_ASAP7_75t_L)
    after   33.4   68.1   40.2  630.1 v place2931/Y (BUFx5_ASAP7_75t_L)
             3.7   27.8   47.4  677.5 v _22235_/Y (AO22x2_ASAP7_75t_L)

The extracted network still names the old pin, so the timer lost the
67.8 ps of wire to the moved input. Once routed, the swapped gate took 133.5 ps and
the path ended at -1.2 ps. Sizing keeps every pin name, and a probe that
upsized the same path and then read the same wires in again gave the same
figure as the repair's own estimate (+7.3 ps on ``holds[220]``). The top's
second round now makes no pin swaps (``ECO2_PIN_SWAP = 0``).

Run t20-e2c repeated the second round with that setting. It upsized two
cells (``place3106`` from BUFx2 to BUFx3, ``_35176_`` from INVx1 to INVx2),
put in the same 242 hold buffers and routed 6,685 nets again without a
DRT-1231 stop. On its own wires setup is +4.9 ps and hold at FF +3.4 ps.
The slice's rounds keep pin swaps, since their commands, and so their
databases, stay as they were. Sign-off of the new final (so-t7) gave SIGNOFF
PASS, and the flat run of the two finals (flat-t21) has no slice port path
over budget version 2 and no register below zero.

.. list-table::
   :header-rows: 1

   * - figure
     - before (so-t5, flat-t17c)
     - so-t6, so8, flat-t20
     - so-t7, so8, flat-t21
   * - top clock slew at TT
     - 69.7 ps on 2 pins
     - 21.6 ps
     - 21.5 ps
   * - flat hold WNS at FF
     - -3.1 ps (inside u_slice2)
     - +1.9 ps (a top port path)
     - +1.7 ps (the same path)
   * - ``scan_en`` margin, u_slice0, shift at SS
     - -17.7 ps
     - +848.4 ps
     - +847.9 ps
   * - slice hold at FF (sign-off)
     - +0.9 ps
     - +5.7 ps
     - +5.7 ps
   * - top setup at SS (sign-off)
     - +12.3 ps
     - -1.2 ps
     - +4.9 ps
