Slice area recovery for revision 1.1
====================================

Release 1.0 (commit 89f6016, run release-1) signs off a slice of
122.688 x 110.160 um (13,515 um2) in a die of 281.772 x 225.400 um
(63,510 um2). Revision 1.1 aims at a slice outline at least 12% smaller and a
die of at most 56,500 um2 with the same function, budgets and targets. This
record gives where the slice's area goes, what each change saved, and the
attempts at the outline. The plan derives the outline (``doc/plan.rst``,
Revision 1.1, slice area).

Release 1.0 baseline
--------------------

The flow's flat synthesis of 1.0 gives 44,165 standard cells and 6 register
files, 5,567.2 um2 of standard cells (7,034.9 um2 with the register files),
with 6,605 flops and 226 clock gates. The placed and routed figures below
come from the databases of release-1 (``scripts/area_layout.tcl``, which
counts taps but no fill or decap; the register files measure 1,498.1 um2 by
their LEF outlines).

.. list-table:: Standard cells of the 1.0 slice by stage
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - utilization
   * - synthesis
     - 44,165
     - 5,567.2
     -
   * - placement
     - 46,555
     - 6,213.3
     - 52.8%
   * - clock tree
     - 49,018
     - 6,680.7
     -
   * - route
     - 49,058
     - 6,689.8
     -
   * - final
     - 49,386
     - 6,713.7
     - 57.1%

.. list-table:: The routed 1.0 slice by class
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - scan flops
     - 6,605
     - 2,407.5
   * - logic
     - 34,764
     - 3,431.8
   * - clock gates, synthesized
     - 226
     - 64.3
   * - clock gates, split copies
     - 790
     - 226.7
   * - clock tree buffers
     - 639
     - 154.9
   * - hold buffers
     - 1,349
     - 98.3
   * - repair buffers
     - 2,388
     - 241.2
   * - port buffers
     - 281
     - 20.6
   * - taps
     - 2,344
     - 68.4

Of the 790 split copies, 608 come from the 192 gates of the entries'
initiator and epoch registers (ten flops each, placed apart beside the
completion lookup and the picker's mask) and 168 from the 24 gates of the
steer queue's places (72 flops each).

Where the area goes
-------------------

``make area-poe_slice`` synthesizes the slice with the hierarchy kept and the
flow's mapping (``flow/common/area.tcl``) and tables it by unit and kind
(``scripts/area_kinds.py``). A register's kind follows its name, and a
combinational cell is counted to the registers, unit outputs and macro pins
that it feeds, split evenly where it feeds several kinds. Buffers are
counted apart. Each unit is mapped on its own, so the total is 287 um2 above
the flat synthesis. For 1.0 (commit 89f6016):

.. list-table:: 1.0 slice with the hierarchy kept, by unit and kind (um2)
   :header-rows: 1

   * - unit
     - kind
     - flops
     - flop area
     - logic cells
     - logic area
     - total
   * - ``entry_state``
     - per-initiator state and update
     - 1,216
     - 354.6
     - 8,368
     - 809.9
     - 1,164.5
   * -
     - per-entry initiator and epoch
     - 1,920
     - 559.9
     - 3,614
     - 315.9
     - 875.7
   * -
     - per-entry state and update
     - 384
     - 112.0
     - 1,989
     - 183.3
     - 295.3
   * -
     - per-initiator lookups
     -
     -
     - 2,302
     - 228.6
     - 228.6
   * -
     - per-initiator report compare
     -
     -
     - 1,784
     - 175.7
     - 175.7
   * -
     - fanout buffers
     -
     -
     - 1,089
     - 80.9
     - 80.9
   * -
     - grant, event and free-count registers
     - 41
     - 11.9
     - 619
     - 48.1
     - 60.1
   * - ``release_picker``
     - row registers with mask, load and clear
     - 576
     - 168.0
     - 3,427
     - 340.9
     - 508.8
   * -
     - popcount
     - 69
     - 20.1
     - 2,202
     - 232.9
     - 253.1
   * -
     - initiator queue
     - 71
     - 20.7
     - 2,069
     - 180.0
     - 200.7
   * -
     - row issue, slots and control
     - 69
     - 20.1
     - 1,062
     - 100.0
     - 120.1
   * -
     - output skid and register
     - 228
     - 66.5
     - 616
     - 48.0
     - 114.5
   * -
     - fanout buffers
     -
     -
     - 772
     - 60.9
     - 60.9
   * -
     - find-first-set and encode
     - 8
     - 2.3
     - 632
     - 53.8
     - 56.1
   * - ``slice_ingress``
     - steer queue (24 places of 72 bits)
     - 1,728
     - 503.9
     - 442
     - 40.8
     - 544.7
   * -
     - lane selection and macro choice
     -
     -
     - 2,611
     - 245.8
     - 245.8
   * -
     - free-entry search
     - 28
     - 8.2
     - 1,042
     - 85.0
     - 93.2
   * -
     - steer input register
     - 146
     - 42.6
     - 2
     - 0.2
     - 42.7
   * -
     - fanout buffers, queue pointers and fill
     - 20
     - 5.8
     - 556
     - 44.9
     - 50.7
   * - ``completion``
     - durable report queue
     - 71
     - 20.7
     - 1,776
     - 164.7
     - 185.4
   * -
     - durable output, lookup, control and buffers
     - 21
     - 6.1
     - 2,768
     - 263.4
     - 269.6
   * - ``dep_matrix``
     - write ports, sweep and buffers
     - 7
     - 2.0
     - 1,292
     - 154.9
     - 156.9
   * - ``desc_store``
     - store ports and buffers
     - 1
     - 0.3
     - 697
     - 70.0
     - 70.3
   * - all
     -
     - 6,605
     - 1,926.0
     - 41,731
     - 3,928.4
     - 5,854.4

Flops are a third of it, and most of them hold state that the specification
asks for: 12 bits for each of the 192 entries, 19 for each of the 64
initiators, the 24-place steer queue and the three row registers. The
per-initiator logic is 64 small copies (a count with its step, a distance, a
granted epoch, report and last-write tests), each near the size that its
function needs (a single copy maps to about 11 um2 on its own).

What each change saved
----------------------

Each candidate was tried on the hierarchical synthesis (about a minute),
each on the one before, and kept only if the locked bench passed. Per-unit
figures of two runs vary by up to 52 um2 where the unit itself did not
change (``release_picker``, runs e1 and v1), so small differences are noise.
The flow's flat synthesis is the figure that counts.

.. list-table:: Candidates, standard-cell area of the hierarchical synthesis (um2)
   :header-rows: 1

   * - run
     - change
     - area
     - change
     - outcome
   * - 1.0
     - release 1.0
     - 5,854.4
     -
     -
   * - e1
     - counts of writes in 8 bits (``COUNT_BITS``), 9 before
     - 5,727.6
     - -126.8
     - kept
   * - e3
     - steer queue of 20 places (threshold 2), on e1
     - 5,618.3
     - -109.3
     - dropped: the locked bench's ``collide`` run fails (``stale_report``: an
       epoch not acknowledged within 2,000 cycles, since the link stalls behind
       the held slice with fewer free places)
   * - e2
     - popcount as a tree of adders, on e1
     - 5,923.7
     - +196.1
     - dropped
   * - e2b
     - popcount as a tree of full and half adders, on e1
     - 5,774.1
     - +46.5
     - dropped
   * - r2
     - count and distance updated through three shared ports a cycle, on e1
     - 5,863.6
     - +136.0
     - dropped: the ports' 64:1 muxes and the per-initiator selects cost more
       than the adders they replace
   * - v1
     - each lane looks up its initiator's distance and grant, on e1
     - 5,690.7
     - -36.9
     - epoch lookup kept, releasable test dropped (timing, below)
   * - r4
     - the head row clears its picked bit from its own register, on v1
     - 5,542.7
     - -148.0
     - kept
   * - r5
     - each matrix macro decodes the bit position of its one write, on r4
     - 5,462.2
     - -80.5
     - kept
   * - r6
     - allocation decodes one entry a store bank, on r5
     - 5,418.5
     - -43.7
     - kept
   * - c7
     - the releasable test back on per-initiator compares, on r6
     - 5,503.9
     - +85.4
     - kept
   * - c8
     - 1.0's per-initiator epoch adders in place of the lane epoch lookup,
       on c7
     - 5,565.6
     - +61.7
     - not kept: the lookup saves 62 um2 here and 32.9 um2 on the flat
       synthesis
   * - d22
     - steer queue of 22 places (threshold 4), on c7
     - 5,448.5
     - -55.4
     - bench passes; 65.0 um2 less on the flat synthesis; used in the second
       attempt

The releasable test was dropped from v1 after placement: looking up the
distance first put three more gate levels on ``lane_releasable``, which
reaches ``last_completion`` and the enable of the durable output registers'
clock gate. Placement of r6 (run a1-p) read -14.4 ps there, against +1.7 ps
for 1.0 at the same stage::

    Startpoint: u_slice_ingress.read_row[4]$_SDFFE_PN0P_
    Endpoint: _75307_ (rising clock gating-check end-point clocked by clk)
                                -14.4   slack (VIOLATED)

ABC scripts were tried on the flat synthesis of r6 (5,261.0 um2 with the
flow's area script):

.. list-table:: ABC scripts on the flat synthesis of r6
   :header-rows: 1

   * - script
     - cells
     - area (um2)
     - outcome
   * - the flow's (``abc_area.script``)
     - 41,361
     - 5,261.0
     - kept
   * - the same without ``buffer -c``
     - 38,425
     - 5,036.4
     - no gain: placement removes ABC's buffers and buffers afresh
   * - ``map -a`` in place of ``map``
     - 38,737
     - 4,946.0
     - not placed (maps for area alone, as ``amap``)
   * - ``amap`` in place of ``map``
     - 35,310
     - 4,671.9
     - dropped: placement read -245.7 ps at SS on 2,476 endpoints, -191.7 ps
       after repair (run a2-p, stopped)

The ABC script ignores the delay target: 1,111, 1,500 and 2,500 ps gave the
same netlist.

With c7 the flat synthesis is 41,199 cells and 5,277.5 um2 of standard cells,
5.2% below 1.0, at 6,540 flops and 229 clock gates. The bench, coverage (100%
of lines and branches) and mutants (29 of 30 and 19 of 20, the same two
survivors as 1.0) pass (commit 4c98707; c7 passed the bench again).

Before and after by unit
------------------------

``make area-poe_slice`` on release 1.0 (commit 89f6016) and on main
(commit a310245, the RTL of r11 changed in text for the four-state check):

.. list-table:: Standard cells by unit with the hierarchy kept (um2)
   :header-rows: 1

   * - unit
     - 1.0
     - 1.1
     - change
   * - ``entry_state``
     - 2,880.7
     - 2,721.9
     - -158.8
   * - ``release_picker``
     - 1,314.2
     - 1,214.6
     - -99.6
   * - ``slice_ingress``
     - 977.0
     - 974.1
     - -2.9
   * - ``completion``
     - 455.0
     - 455.0
     - 0
   * - ``dep_matrix``
     - 156.9
     - 69.9
     - -87.0
   * - ``desc_store`` and the reset register
     - 70.7
     - 70.7
     - 0
   * - all (cells)
     - 5,854.4 (48,336)
     - 5,506.1 (45,350)
     - -348.3 (-5.9%)

The flow's flat synthesis of a310245 gives 41,164 cells and 5,265.7 um2 of
standard cells, 5.4% below 1.0's 5,567.2 um2.

Layouts of revision 1.1
-----------------------

Run r11 builds the slice of commit 27077b0 in the 50-group outline
(119.232 x 108.000 um), 8 threads; the other runs were placed beside it in
scratch worktrees, 4 to 6 threads. Figures are the flow's own at SS.

.. list-table:: Slice layouts of revision 1.1
   :header-rows: 1

   * - run
     - design and outline
     - stage
     - cells (um2)
     - utilization
     - WNS (ps)
     - hold SS / FF (ps)
   * - a1-p
     - RTL of r6, 50 groups
     - placement
     - 5,878.2
     - 52.8%
     - -14.4
     -
   * - a2-p
     - r6 mapped by ``amap``, 48 groups
     - placement, stopped
     -
     -
     - -191.7
     -
   * - r11
     - 27077b0, 50 groups
     - placement
     - 5,942.7
     - 53.4%
     - -7.1
     - -13.5 (ideal clock)
   * - r11
     -
     - clock tree
     - 6,342.8
     - 57.0%
     - -6.2
     - +9.2 / -0.0
   * - r11
     -
     - route
     - 6,362.1
     - 57.1%
     - -59.4
     - +15.8 / -4.4
   * - a2c
     - 27077b0, clock gates split within 32 um, 50 groups
     - clock tree
     - 6,295.6
     - 56.5%
     - -0.8
     - +15.7 / +0.1
   * - a2d
     - as a2c with the 22-place steer queue, 49 groups
     - clock tree
     - 6,182.2
     - 58.8%
     - -0.2
     - +16.1 / +0.4
   * - a1-p48
     - 27077b0, 48 groups (first attempt)
     - placement
     - 5,936.9
     - 58.8%
     - +3.4
     - -14.2 (ideal clock)
   * - a2-48
     - as a2d, 48 groups (second attempt)
     - placement
     - 5,796.9
     - 57.4%
     - -0.7
     -
   * - a2-48
     -
     - clock tree
     - 6,145.6
     - 60.9%
     - -0.4
     - +8.5 / +0.4

First attempt. In the 48-group outline the slice of 27077b0 places at 58.8%.
From placement to the clock tree r11 grew by 6.7%, so the first attempt would
reach about 62.8% at the clock tree and more after routing, above the own
check's 53 to 59%. It misses.

Second attempt. Splitting clock gates within 32 um left 488 copies in place
of r11's 631 (142.0 um2 in place of 182.1) and 476 tree buffers in place of
512, with better slack at the clock tree (a2c). With the 22-place queue the
49-group slice holds 6,182.2 um2 at the clock tree, 58.8% (a2d). In the
48-group outline the same design reaches 60.9% at the clock tree (a2-48),
above the band before routing adds its hold and repair buffers. It misses.
The third attempt has a section of its own below.

r11's route lost 57 ps between the global route (-2.3 ps after repair) and
the extracted wires (-59.4 ps, TNS -8,300 ps), on the picker's paths from
``head`` into ``queued``, where the head select's buffer tree has a 141 ps
stage. 1.0's route gained 4 ps there. Its first ECO round stopped on RSZ-0074
at net4293 (a 13-load buffer net of that tree) in every attempt: with the net
and its driver left untouched, with no buffering and with no buffer removal
in the setup repair, and on Steiner trees with no global route loaded (a
crash in the global router's pin lookup). Routing net4293 globally again
before the repair let it run, and the repair reached +0.1 ps on the
estimated wires (commit 2654954). The round's reroute then stopped on
DRT-1231 at ``entry_initiator[506]``, and its last attempt routed every net
again.

.. list-table:: ECO rounds of r11
   :header-rows: 1

   * - round
     - cells (um2)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - nets routed again
   * - route
     - 6,362.1
     - 57.1%
     - -59.4
     - -8,300.1
     - +15.8 / -4.4
     -
   * - ECO 1
     - 6,366.6
     - 57.2%
     - -30.6
     - -786.3
     - +16.0 / +0.3
     - 44,422 (all)
   * - ECO 2
     - 6,391.2
     - 57.4%
     - -57.2
     - -3,559.3
     - +27.7 / +7.5
     - 17,381

Each round's repair reaches zero on global-route estimates, and each reroute
loses it again on a few heavily loaded buffer nets: after ECO 2 the worst path
runs from the steer queue's ``read_row[1]`` through a 40-load BUFx5 whose
output slews at 115 ps into the entry epoch registers::

    Startpoint: u_slice_ingress.read_row[1]$_SDFFE_PN0P_
    Endpoint: entry_epoch[518]$_DFFE_PP_
        40   41.8  114.7   70.2  503.5 ^ place4316/Y (BUFx5_ASAP7_75t_L)
         1    1.7   25.7  120.5  851.4 v _52826_/Y (AO21x1_ASAP7_75t_L)
         3   16.0  211.7   98.2 1177.4 ^ _53838_/Y (OAI21x1_ASAP7_75t_L)
                                 -57.2   slack (VIOLATED)

The 1.0 slice at 57.1% in a larger outline did not show this. The picture
of r11's final database is ``layout_slice_r11.png``.

Run s2 lays out main's RTL (commit a310245, the same function as r11's,
with a netlist that maps 11.8 um2 smaller) with the clock gates split within
32 um, in the same outline. It loses nothing in detailed routing: -5.1 ps
after the global route's repair, -2.2 ps on the extracted wires, and +7.4 ps
after the first ECO round, which routed 1,013 nets again on its first
attempt. The second round repaired hold and ended at +14.7 ps setup, +27.5
and +8.3 ps hold at SS and FF, 56.8% utilization, no routing violation (the
flow's own timing). Which of the two differences spared s2 the heavily
loaded nets of r11 was not tried. The worst paths of its second round (flow
report, SS for setup and FF for hold)::

    Startpoint: free_entry[0]$_DFF_P_
    Endpoint: durable_epoch[3]$_DFFE_PP_
                                  14.7   slack (MET)
    Startpoint: u_entry_state.g_entry[174].waiting$_SDFFE_PN0P_
    Endpoint: entry_epoch[559]$_DFFE_PP_
                                   8.3   slack (MET)

The picture of s2's final database is ``layout_slice_s2.png``.

Sign-off of s2 failed the slew limit. Its 23 worst pins are all loads of
``net4403``, a BUFx10 that placement repair put in front of 57 AND and AO
gates spread over 32 x 35 um. Its routed wires reach 4.2 kOhm to the farthest
load, so the loads see 343.7 ps at SS where the global-route estimate, from
which repair_design works, gives 108 ps. The net already broke the limit on
the routed wires (349 ps) and after the first round (339 ps), and neither
round's repair_design saw it::

    Pin                                    Limit    Slew   Slack
    _59285_/A2                            320.00  343.72  -23.72 (VIOLATED)
    _59386_/A2                            320.00  343.58  -23.58 (VIOLATED)

Each ECO round now reads the max-slew violations on the extracted wires and
gives every such net a buffer per group of up to 24 neighbouring loads
(BUFx6f at the group's centre, loads grouped along the net's longer side),
ahead of its repair, and reports the pins still over the limit on its own
extracted wires. Run r12 is s2 with that change.

Clock arrivals before detailed routing
--------------------------------------

The plan bounds the slice's insertion delay and the top's clock arrival at
the slice pins at SS to within 10 ps of 1.0's 248.9 and 205.0 ps, read on the
top's first clock tree. ``make flat-timing-cts`` reads t21's clock-tree
database with placement-estimated wires against the final slice, and runs
the clock report and the flat check of every slice port against version 2.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - 1.0 (routed)
     - 1.1 (s2 routed slice, t21 top at the clock tree)
   * - slice insertion delay (own clock report, mean)
     - 248.9 ps
     - 251.6 ps
   * - top's arrival at the slice pins (mean of four)
     - 205.0 ps
     - 248.1 ps
   * - top's flops (mean)
     - 442.5 ps
     - 467.1 ps
   * - worst slice port margin, func setup SS
     - +22.6 ps
     - +23.4 ps
   * - worst slice port margin, func hold SS
     - +11.4 ps
     - +18.4 ps
   * - worst slice port margin, func hold FF
     - +16.9 ps
     - +11.9 ps

1.0's margins are those of its flat run on the routed top (flat-t21).

The slice stays inside its bound. At the clock tree the top's arrival at the
slice pins is 43 ps over 1.0's routed figure. At the clock tree the clock port's net still
runs unbuffered 132 um from the die's south edge to the root buffer, with a
232 ps slew at the root's input and 111 ps of wire delay. 1.0's routed top
has a BUFx12f (``wire4373``) half way, added after the tree. Both figures are
read again on the routed top (below). Version 2 holds at every port of the four
instances, with 11.9 ps or more (flat-t21c)::

    side  slice     worst port               margin    slack  timed   over  no path
    setup u_slice0  media_cpl_tag[3]           28.9    332.0    280      0       10
    setup u_slice3  media_cpl_tag[3]           23.4    326.7    280      0       10
    hold  u_slice3  durable_epoch[0]           18.4     96.9    280      0       10
    hold  u_slice2  steer_data[4]              11.9     37.1    280      0       10   (FF)

On the routed top (t22-e2b) a BUFx12f now stands on the clock port's net,
and the top's arrival at the slice pins is 214.9 ps at SS, 9.9 ps over 1.0's
205.0 ps and inside the bound, with the top's flops at 437.4 ps (1.0: 442.5).
The flat run of the finals (flat-t22) puts the slices' mean arrivals at
419.1 to 433.6 ps against the top's 437.2 ps, so both levels are balanced
more closely than in 1.0.

Revision 1.1 against 1.0
------------------------

Both levels of revision 1.1 were signed off level by level (so-r12 and
so-t22r) and timed flat (flat-t22). The release run release-1.1 rebuilt
every database of both from a clean checkout byte for byte and passed
(``release.rst``), so the figures below are release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (so9, so-t8, flat-t21)
     - 1.1 (so-r12, so-t22r, flat-t22)
   * - slice outline
     - 122.688 x 110.160 um, 13,515 um2
     - 119.232 x 108.000 um, 12,877 um2 (-4.7%)
   * - die
     - 281.772 x 225.400 um, 63,510 um2
     - 276.372 x 221.080 um, 61,100 um2 (-3.8%)
   * - slice cells, synthesized / routed
     - 44,165 / 49,386
     - 41,164 / 46,118
   * - slice standard-cell area (sign-off)
     - 6,645.4 um2
     - 6,261.7 um2
   * - slice utilization (own check)
     - 57.1%
     - 56.8%
   * - slice setup SS / hold FF
     - +20.4 / +5.7 ps
     - +13.6 / +7.9 ps
   * - slice clock slew at TT, static drop
     - 25.9 ps, 0.86% / 0.84%
     - 53.3 ps, 0.77% / 0.79%
   * - slice power (TT, workload)
     - 55.5 mW
     - 53.6 mW
   * - top setup SS / hold FF
     - +4.9 / +1.1 ps
     - +18.2 / +3.2 ps
   * - top power, four slices included
     - 245.3 mW
     - 237.8 mW
   * - slice insertion delay at SS
     - 248.9 ps
     - 251.6 ps
   * - top's clock at the slice pins / its flops, SS
     - 205.0 / 442.5 ps
     - 214.9 / 437.4 ps
   * - flat setup WNS SS / hold WNS FF
     - +4.9 / +1.7 ps
     - +14.5 / +1.3 ps
   * - worst slice port margin, setup SS / hold FF
     - +22.6 / +16.9 ps
     - +20.3 / +16.9 ps

The slice's clock slew at TT is 53.3 ps against 25.9 ps in 1.0 (limit
60 ps), at ``entry_initiator[1013]``. Its clock gates are split within 32 um
in place of 16 um, which leaves longer leaves; whether that alone makes the
difference was not isolated.

Third attempt
-------------

The third attempt's model and RTL (commits e45960f and dc6f69a) are on the
side branch of the merge that brought this section. Main keeps the picker and
model of a310245, since the attempt misses.

Commit dc6f69a builds the picker with two row registers on main's RTL, with
the 22-place steer queue. A row read is issued every cycle that an initiator
waits and reserves no register. The tail register takes the masked row at the
end of the read stage if it is free or if the head row is used up in that
cycle. A read that finds both registers held is dropped, and its initiator
stays queued.

The cycle-level model describes this picker first (commit e45960f). Its
picker check needs three initiators to find both registers held when a read
returns, and it takes 927 s in place of 15 s. All three units pass, and each
of the eleven broken variants stops with its own error, among them a new one
whose dropped read loses its initiator (``model/README.rst``).

The locked bench, unchanged from main, passes at both levels with 2,000
admissions and 1,000 releases per kcycle and a durable-to-release latency of
at most 10 cycles, and so does the coverage check. The added bench drains
rows of one write at one release a cycle, and its listed miss ``row_drain``
still fails as on main (192 writes of one row in 195 cycles). Its two faulted
copies are still caught, and the four-state check passes. The top's mutants
check passes its bars with 26 of 30 caught and 19 of 20 in control logic (29
of 30 on main). One survivor is in the new logic, ``grant_read`` stuck at 0.
It guards a grant to an initiator whose read is in its read stage, whose
requeue the grant count's mark also gives. The other three are in unchanged
RTL and come with the new draw.

.. list-table:: Flat synthesis of the slice
   :header-rows: 1

   * - run
     - RTL
     - cells
     - area (um2)
     - flops
     - clock gates
   * - main
     - a310245
     - 41,164
     - 5,265.7
     - 6,540
     - 229
   * - a2m-syn
     - a310245 with the 22-place steer queue
     - 41,010
     - 5,234.3
     - 6,396
     - 227
   * - a3-syn
     - dc6f69a
     - 41,559
     - 5,206.2
     - 6,191
     - 225

With the hierarchy kept (run a3-area, against main's table above), the slice
maps to 5,441.8 um2 in 45,502 cells, ``release_picker`` to 1,208.4 um2
(1,214.6 on main) and ``slice_ingress`` to 913.9 um2 (974.1). The picker
sheds 205 flops (59.7 um2), and its logic maps 53 um2 larger. Mapped on its
own, main's picker gives 1,386.4 um2 and this one 1,217.2 um2, so ABC moves
the picker by more than the change itself, and only the layouts decide.

Attempt 2 was laid out again on main's RTL by the same flow (a2m-48), so that
the two row registers are the only difference. Both runs use 4 threads in the
48-group outline.

.. list-table:: Third attempt in the 48-group outline
   :header-rows: 1

   * - run
     - design and outline
     - stage
     - cells (um2)
     - utilization
     - WNS (ps)
     - hold SS / FF (ps)
   * - a2m-48
     - a310245 with the 22-place steer queue, 48 groups
     - placement
     - 5,885.3
     - 58.3%
     - +6.5
     - -14.7 (ideal clock)
   * - a2m-48
     -
     - clock tree
     - 6,259.4
     - 62.0%
     - -2.9
     - +10.2 / +0.1
   * - a3-48
     - dc6f69a, 48 groups (third attempt)
     - placement
     - 5,861.7
     - 58.1%
     - -17.1
     - -16.0 (ideal clock)
   * - a3-48
     -
     - clock tree
     - 6,238.9
     - 61.8%
     - -7.6
     - +17.2 / +0.1

.. list-table:: Standard cells at the clock tree by class (um2)
   :header-rows: 1

   * - class
     - a2m-48
     - a3-48
     - change
   * - scan flops
     - 2,331.3
     - 2,256.6
     - -74.7
   * - logic
     - 3,143.0
     - 3,209.8
     - +66.8
   * - repair buffers
     - 279.9
     - 267.4
     - -12.5
   * - hold buffers
     - 75.9
     - 70.2
     - -5.7
   * - clock tree buffers
     - 111.1
     - 118.3
     - +7.2
   * - clock gates and split copies
     - 232.1
     - 230.5
     - -1.6
   * - taps and port buffers
     - 86.1
     - 86.1
     - 0
   * - all
     - 6,259.4
     - 6,238.9
     - -20.5

The worst path at placement runs from ``head`` through the find-first-set of
the head row to the take select of the 384 row flops, which waits for the
head row to be used up. The clock tree's repair brings it to -7.6 ps.

At the clock tree the third attempt holds 6,238.9 um2, 61.8%. That is above
the 58% up to which it would have gone on to routing, and 284 um2 above the
5,955 um2 that the 48-group slice holds at 59%. It misses, and it was not
routed. The 192 scan flops of the third register come off, but the logic
grows by about as much, so the slice lands 20.5 um2 below attempt 2 of the
same flow, not the 190 um2 estimated. Two layouts of attempt 2 differ by more
than that: a2m-48 reaches 62.0% where a2-48, built from 27077b0, read 60.9%.

A late take is not what keeps rows of one write free of bubbles. With two
registers, the one that the head frees in a cycle is there for the read of
the next cycle, so a register that takes a read only if it is free at the
start of the read stage gives the same drains. That variant passed the locked
bench (10 cycles) and the added bench with the same release cycles, and it
keeps the head row's find-first-set off the row registers' select. It was not
laid out.
