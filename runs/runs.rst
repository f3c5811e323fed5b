Physical runs
=============

Figures at placement are at SS with scan flops, clock gates, 5% OCV, the
register files' 10% and the setup uncertainty, with ideal clocks and
placement parasitics. Overflow and DRC counts come with global and detailed
routing, so they are empty until then. Cells count every instance but the
macros, taps and port buffers included.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - commit, notes
   * - s1
     - poe_slice
     - synthesis stopped
     -
     -
     -
     -
     -
     -
     -
     - FSM extraction ran past half an hour (see ``synth_fsm.rst``)
   * - s2
     - poe_slice
     - placement, checks failed
     - -162.9
     - -143,849
     - 10.8
     -
     -
     - 7,215
     - 53,699
     - ENTRIES 256, ABC speed script, 65,039 cells from synthesis
       (see ``place_checks.rst``)
   * - s3
     - poe_slice
     - placement
     - -105.8
     - -110,970
     - 11.7
     -
     -
     - 7,281
     - 55,770
     - ENTRIES 256, ABC area script, 48,782 cells from synthesis
       (see ``synth_abc.rst``), utilization 50.1%
   * - s4
     - poe_slice
     - placement
     - -80.1
     - -79,784
     - 10.8
     -
     -
     - 6,372
     - 49,283
     - ENTRIES 192, utilization 49.5%
   * - s5
     - poe_slice
     - placement
     - -27.4
     - -7,858
     - 10.8
     -
     -
     - 6,808
     - 53,736
     - spine pins on M4 only (see ``slice_pins.rst``), 49,489 cells from
       synthesis, utilization 48.5%
   * - s6
     - poe_slice
     - placement
     - -6.5
     - -92
     - 10.8
     -
     -
     - 6,213
     - 46,975
     - RTL of 22:10, 44,389 cells from synthesis, 6,601 flops,
       utilization 48.2%, early sign-off checks pass
   * - t1
     - poe_top
     - synthesis
     -
     -
     -
     -
     -
     - 3,263
     - 23,521
     - slice as a black box, 3,772 flops, 11 clock gates
   * - t2
     - poe_top
     - placement
     - -58.3
     - -230
     - 10.6
     -
     -
     - 3,268
     - 27,218
     - slice views of run s5, die 300.1 x 242.7 um, utilization 38.6%;
       only the four ``mediaN_wr_ready`` inputs into the slices fail
   * - s7
     - poe_slice
     - placement
     - -1.4
     - -1
     - 10.7
     -
     -
     - 6,192
     - 46,683
     - commit 0daa5ae, ENTRIES 192 on four matrix files, 44,134 cells and
       6,605 flops from synthesis, utilization 48.1%
   * - t3
     - poe_top
     - placement
     - -4.2
     - -31
     - 10.8
     -
     -
     - 3,284
     - 27,352
     - commit 0daa5ae with slice views of run s7, 23,256 cells from
       synthesis, die 289.7 x 234.0 um, utilization 40.3%; worst path
       ingress ``lane_select`` to ``epoch_tracker.open_epoch``
   * - c1
     - poe_slice
     - clock tree
     - -9.5
     - -12
     - 4.2
     -
     -
     - 6,921
     - 51,705
     - RTL of b43f208, flow of c00549c; placement of 44,171 synthesised
       cells (WNS +13.1 ps, 46,447 cells),
       523 buffers on ``scan_en`` and 3,391 hold buffers (see
       ``slice_cts.rst``); hold at FF
   * - c2
     - poe_slice
     - clock tree
     - -9.8
     - -13
     - -0.1
     -
     -
     - 6,698
     - 49,880
     - flow of c00549c; ``scan_en`` left alone by ``repair_design``, no
       hold margin, 2,089
       hold buffers; insertion delay 321 to 388 ps at SS; hold at FF
   * - r1
     - poe_slice
     - detailed route, stopped
     - -24.8
     -
     - 0.0
     - 0
     - 15,398
     -
     - 50,442
     - flow of c00549c; global route on M2 to M6 without overflow, repair
       on its parasitics
       (230 hold buffers); 15,398 violations after the router's first
       pass of 23 minutes at 8 threads, stopped in the second (see
       ``slice_route.rst``)
   * - s8
     - poe_slice
     - placement
     - -8.2
     - -8
     - 11.0
     -
     -
     - 6,201
     - 46,432
     - flow of 8e9f971; sized for 52% at placement (52.7% measured),
       outline 122.688 x 110.160 um; ``scan_en`` gets a port buffer and
       a tree (134 buffers on four nets)
   * - c3
     - poe_slice
     - clock tree
     - -6.7
     - -207
     - -0.3
     -
     -
     - 6,743
     - 49,875
     - placement s8, flow of 8e9f971; 2,093 hold buffers, 57.3%
       utilization; hold at FF
   * - c4
     - poe_slice
     - clock tree
     - -17.5
     - -122
     - 0.0
     -
     -
     - 6,641
     - 48,489
     - placement s8, flow of 5b8808c; chains re-stitched by clock leaf
       before repair, 728 hold buffers, 56.4% utilization; hold at FF
       (see ``scan_restitch.rst``)
   * - t4
     - poe_top
     - placement
     - -3.6
     - -12
     - 10.5
     -
     -
     - 3,304
     - 27,277
     - flow of 8e9f971, slice views of s8 (placed); die 281.772 x
       225.400 um (exactly 5:4), spine 32.4 um, 39.5% utilization
   * - t5
     - poe_top
     - clock tree, stopped
     -
     -
     -
     -
     -
     -
     -
     - placement t4 with the placed slice's views, whose clock pin is the
       unbuffered 2 nF clock net; the tree builder balanced against it
       with hundreds of delay buffers (hold -1.8 ns, setup -3.4 ns) and
       hold repair ran past 40 minutes, so the run was stopped; the top
       waits for the routed slice's views
   * - t6
     - poe_top
     - clock tree
     - -81.0
     - -305
     - -0.2
     -
     -
     - 3,531
     - 29,416
     - flow of 683eb3c plus the clock-tree views of slice c4 (slice
       clock pin 222 to 226 ps, 288 ps inside); top registers at 552 to
       572 ps; the four worst paths are ``media*_wr_ready``, whose port
       buffers sit in the spine 125 um from their slice pins, because the
       slices' 2 um row halo leaves the 2 um edge strips without rows;
       hold at FF
   * - t7
     - poe_top
     - clock tree, failed
     -
     -
     -
     -
     -
     -
     - 30,565
     - as t6 with 4 um edge strips, so the spine narrows to 28.4 um;
       1,864 hold buffers, and detailed placement failed on 94 cells
       crowded at the spine's north end (DPL-0036); set back to 2 um
   * - t9
     - poe_top
     - placement
     - +15.6
     - 0
     - +10.7
     -
     -
     - 3,395
     - 30,465
     - flow of aa2df8c, slice views of its clock tree (c4): rows with a
       tap at each end in the four edge strips (1,628 rows, 3,256 taps),
       M5 and M7 strap pairs placed into each strip, a soft blockage over
       them; all 332 media port cells in the strips, against 0 in t4 to
       t8; a first try without the blockage failed legalizing (global
       placement had taken the strips for free room)
   * - t10
     - poe_top
     - clock tree
     - -29.8
     - -60
     - -1.6
     -
     -
     - 3,637
     - 32,781
     - placement t9, slice views of c4; 1,927 hold buffers; the worst
       paths are inside the ingress (``lane_select`` to
       ``u_ingress.queue_packet``), whose registers' clocks differ by
       about 50 ps; the media ports no longer appear among them
   * - t11
     - poe_top
     - detailed route
     - -31.2
     - -131
     - -6.9
     - 0
     - 0
     - 3,656
     - 33,016
     - clock tree t10; global route without overflow, -65.6 ps before and
       -16.6 ps after repair on its parasitics; detailed route 6,946 /
       898 / 535 / 13 / 2 / 2 / 0 violations in 40 minutes at 6 threads;
       the slices' views are still those of their clock tree
   * - t12
     - poe_top
     - ECO and final
     - -7.4
     - -7
     - -0.8
     - 0
     - 0
     - 3,659
     - 33,053
     - route t11, flow of aad1bb5; the two ledger clock leaves' drivers to
       BUFx24, repair on the extracted wires added 37 cells (36 hold
       buffers); the first detailed route stopped on DRT-1231 at
       ``steer_data[349]$_SDFF_PN0_/SI``, the second, with the 539 nets
       around that pin opened too (4,356 in all), ended with 0 violations;
       63 minutes at 6 threads for both; own layout check passes (outline
       1.2501, column channels 3.53 um, SLVT 0%, every net routed);
       clock at SS 518.9 ps insertion, 49.0 ps skew
   * - r3
     - poe_slice
     - detailed route
     - -18.3
     - -39
     - -4.5
     - 0
     - 0
     - 6,677
     - 48,735
     - clock tree c4 rebuilt with the scan end cells named without
       brackets, flow of eff652d; repeats r2 figure for figure (global
       route -167.2 ps, -41.5 ps after repair; detailed route 15,416 /
       2,490 / 1,898 / 53 / 0 violations) in about 100 minutes at 8
       threads
   * - e2
     - poe_slice
     - ECO, stopped
     - +0.0 (repair)
     -
     - +0.0 (repair)
     -
     -
     -
     - 48,743
     - route r3, flow of aad1bb5; four clock-leaf drivers to BUFx24; repair
       on the extracted wires reached +9 ps setup (9 cells sized up) and
       hold met with 8 hold buffers; detailed route of 3,225 opened nets:
       10,269 violations after the first pass, stopped after 50 minutes
       on DRT-1231 at ``u_slice_ingress.queue[0][1723]$_DFFE_PP_/D``; the
       restart with 598 more nets opened had 8,145 after its first pass
       (19 minutes) and was stopped by hand for time; no routed ECO
   * - so2
     - poe_slice
     - sign-off
     - -18.3
     - -39
     - -4.5
     - 0
     - 0
     - 6,609
     - 48,735
     - GDS of route r3 (``FINAL_SOURCE = route``), flow of 7998bb1;
       verdict FAIL with 22 checks passed; misses: slack (as so1), clock
       slew 80.8 ps at TT on 6 pins, static drop 1.27% VDD and 1.18% VSS
       at the dependency matrix's register files (limit 1%); parasitics,
       power and the record now pass; figures written to
       ``runs/signoff.csv`` by ``signoff run --record``
   * - so-t1
     - poe_top
     - sign-off
     - -7.4
     - -7
     - -18.4
     - 0
     - 0
     - 3,493
     - 33,053
     - GDS of t12 merged with the slice GDS of r3, flow of 7998bb1 (the
       [[allow]] for the reserved bits came after); the top was built with
       the slice's clock-tree views and abstract, sign-off read the final
       ones. Verdict FAIL with 19 checks passed. Misses: 14 shorts (LVS)
       and 100 DRC items (M3 spacing and width, M5 bends) where top wires
       meet the routed slice's edge shapes that the clock-tree abstract did
       not hold; the abstract itself (7 differences in obstructions);
       hold -18.4 ps at SS on 35 endpoints from the slices' ``free_count``
       into ``u_config_regs``; clock slew 67.5 ps at TT on 4 pins; data
       slew 331 ps on 5 pins (limit 320); static drop 3.43% at u_slice1
       (limit 2%); gate-level simulation, where the slices' RTL stands in
       and an assertion of the slice's steer queue fires before the
       slice's first reset (see ``slice_signoff.rst``); 70 reserved
       descriptor bits not yet listed as unread (now listed)
   * - t13
     - poe_top
     - detailed route, 4 violations
     - +0.2 (GRT)
     -
     - 0.0 (GRT)
     - 0
     - 4
     - 3,622 (tree)
     - 32,766
     - flow of 7998bb1 with the slice's routed abstract and views (so2);
       placement 30,526 cells, +1.0 ps; clock tree +2.0 ps, hold met at
       both corners with 1,674 hold buffers (1,927 in t10); global route
       -22.6 ps, +0.2 ps after repair; detailed route 7,063 / 901 / 593 /
       19 / 5 ... then 4 to the end (M4 end-of-line keep-out of two media
       port nets at the pins of u_slice1 and u_slice3), 34 minutes at 12
       threads, so the stage failed. A repair session that opened the 30
       nets around the violations stopped on DRT-1231 at
       ``u_ingress.input_packet[70]$_DFFE_PP_/SE``, a pin far from them.
       Its final database and GDS were made by hand from the failed route
       for one sign-off run (so-t2)
   * - r2
     - poe_slice
     - detailed route
     - -18.3
     - -39
     - -4.5
     - 0
     - 0
     - 6,677
     - 48,735
     - clock tree c4, flow of 5b8808c; global route without overflow,
       -167.2 ps before and -41.5 ps after repair on its parasitics;
       detailed route 15,416, 2,490, 1,898, 53 and 0 violations in five
       passes (19, 36, 26, 16 and 2 minutes at 8 threads, 19 GB);
       56.7% utilization; timing on extracted wires, hold at FF

   * - t8
     - poe_top
     - global route, failed
     - -327.7
     -
     - -21.2
     - 0
     -
     -
     -
     - clock tree t6; before repair on global-route parasitics setup was
       -327.7 ps and hold -21.2 ps at FF; repair_design put 447 buffers
       on 241 long nets, some over the slices where there are no rows, and
       detailed placement then failed on six of them (DPL-0036); no
       routed top yet
   * - so1
     - poe_slice
     - sign-off
     - -18.3
     - -39
     - -4.5
     - 0
     - 0
     - 6,609
     - 46,391
     - GDS of route r2 without the ECO, flow of 757d562; verdict FAIL,
       21 checks passed; failed structure, parasitics, slack, clocks,
       power, ir, record (see ``slice_signoff.rst``); sign-off counts
       cells without taps and fill
   * - e1
     - poe_slice
     - ECO, failed
     - -18.3
     - -39
     - -4.5
     -
     -
     -
     - 48,746
     - route r2, flow of 7372b17 to 757d562; repair on the extracted
       wires added 11 cells (11 setup and 8 hold endpoints), then three
       detailed routes stopped on DRT-1231 at
       ``u_slice_ingress.queue[0][932]$_DFFE_PP_/SE``, with 77, 2,854 and
       2,875 nets opened
   * - so3
     - poe_slice
     - sign-off
     - -18.3
     - -39
     - -4.5
     - 0
     - 0
     - 6,609
     - 48,735
     - the GDS of so2 with the slice RTL of 3cb017b (the assertions wait
       for the slice's first reset, simulation only; synthesis reads the
       same text, the netlist is byte-identical); ``signoff run
       signoff/poe_slice.toml -j 4 --record``, about 35 minutes. Verdict
       OPEN with 24 checks passed: every miss is a pending row (slack,
       clock slew, static drop, figures as in so2); the same 15 figures in
       ``runs/signoff.csv``. A run on the RTL of 9e8d064 failed design
       (rtl/tool_switches: the flag under SYNTHESIS switches with no
       assertion in them), which 3cb017b answers
   * - t14
     - poe_top
     - detailed route
     - -61.1
     - -5,105
     - -1.5
     - 0
     - 0
     - 3,650
     - 32,896
     - flow of 5c993d5 with the slice abstract of 9e8d064 (the pins'
       own wires moved into their ports) and the dense top grid (M7 pairs
       every 3.58 um, M8/M9 1.9 um straps every 5.8 um, M5 straps over the
       ledger); placement +4.0 ps; clock tree -27.6 ps on one endpoint,
       hold FF -0.2 ps; global route -95.8 ps, +0.2 ps after repair (217
       hold buffers); detailed route 0 violations in 31 minutes at 10
       threads (the 4 end-of-line violations of t13 are gone), extracted:
       -61.1 ps setup; the worst paths run from ``lane_select`` through
       long wires (an INVx1 driving 25.5 fF at 239 ps slew) into
       ``u_ingress.queue_packet``, with 54 ps of clock skew against them
   * - t14-e1
     - poe_top
     - ECO round 1
     - -29.5
     - -105
     - -0.3
     -
     - 0
     - 3,652
     - 32,904
     - ECO of 5c993d5 on t14: two ledger clock leaves to BUFx24; repair on
       the route's wires reached +0.8 ps setup (13 cells resized) and met
       hold (7 buffers); 3,068 nets opened and routed again with no
       violation in 28 minutes, first attempt; on the new wires -29.5 ps
       setup at the same ``queue_packet`` endpoints. A second round, on
       these wires, is the stage eco2 (FINAL_SOURCE = eco2)
   * - t14-e2
     - poe_top
     - ECO round 2
     - -12.6
     - -18
     - -0.9
     -
     - 0
     - 3,652
     - 32,908
     - stage eco2 of 80b7eac on t14-e1 (whose rerun under 80b7eac gave the
       same figures): repair on the first round's wires reached +0.9 ps
       (4 cells resized, 3 hold endpoints), 1,515 nets routed again with
       no violation in about 27 minutes, first attempt; on the new wires
       -12.6 ps setup on 3 endpoints (``u_ingress.queue_packet``), hold FF
       -0.9 ps. The top's final takes this database
   * - so-t3
     - poe_top
     - sign-off
     - -12.6
     - -18
     - -3.2
     - 0
     - 0
     - 3,486
     - 32,908
     - final of t14-e2 made by ``make`` (flow of 80b7eac, GDS merged with
       the slice GDS of r3); ``signoff run signoff/poe_top.toml -j 11``,
       about 23 minutes (DRC 6). Verdict FAIL with 22 checks passed; the
       four failed checks (routing, ir, lvs, drc) fail only on their
       pending rows, which nothing under them fails any more: routing 0,
       LVS clean, DRC nothing beyond the stock block's classes, static
       drop 1.10% VDD and 1.55% VSS (limit 2%) at the 684 and 648 feed
       points of the assumed bumps, gatesim 20 of 20. Open: setup -12.6 ps
       (3 endpoints, SS), hold -3.2 ps (5 endpoints, FF, func and shift),
       clock slew 74.2 ps at TT (3 pins on one ledger leaf), levels (slice
       so3 OPEN), record (run without ``--record``)
   * - c5
     - poe_slice
     - clock tree
     - -5.3
     - -115
     - +0.2
     -
     -
     - 6,640
     - 48,508
     - placement of s8 made again on a new machine with the same figures
       (46,432 cells, 52.7%, -8.2 ps); clock gates split among their
       registers before the tree (226 into 1,015, at most 16 registers in
       16 um) and the tree built on ``clk`` alone; each register file's
       clock pins on a buffer of their own; gates now 18 to 36 ps ahead
       of their registers (75 to 150 before), see ``slice_cts.rst``;
       stage 5 minutes at 12 threads
   * - r4
     - poe_slice
     - detailed route
     - +4.3
     - 0
     - +0.3
     - 0
     - 0
     - 6,657
     - 48,613
     - clock tree c5 and the slice grid with M5 straps over the register
       files; global route without overflow, -108.8 ps before repair and
       -5.7 ps after (hold FF -3.8 to +0.8 ps); detailed route 14,190,
       2,131, ... 1, 0 violations, 33 minutes for the stage at 12
       threads (first pass 7 minutes, 16 GB); extracted: setup +4.3 ps,
       hold +13.5 ps at SS and +0.3 ps at FF, 56.6% utilization
   * - so4
     - poe_slice
     - sign-off
     - +4.3
     - 0
     - +0.3
     - 0
     - 0
     - 6,589
     - 48,613
     - final of r4 (``FINAL_SOURCE = route``), flow of 1e85258; ``signoff
       run signoff/poe_slice.toml -j 12``, 13 minutes. Verdict FAIL with
       24 checks passed. Setup, hold, clock slew (26.8 ps at TT) and
       static drop (0.88% VDD, 0.84% VSS at the register files' clock
       buffers) now pass, so their pending rows fail as stale. One new
       miss, electrical: 157 to 165 SE pins of split clock gates over the
       320 ps data slew limit (544 ps at SS), all on one scan-enable
       buffer that took 177 loads across 47 x 82 um, because each clone
       took its test enable from its gate's net; repair never sees that
       net, since ``scan_en`` is a constant. Record: setup, power and
       endpoint count differ from the recorded row
   * - c6
     - poe_slice
     - clock tree
     - -5.3
     - -115
     - +0.2
     -
     -
     - 6,640
     - 48,508
     - c5 with each split gate's test enable taken from the scan-enable
       net of its own registers; timing as c5
   * - t15
     - poe_top
     - global route, stopped
     - -116.5 (tree)
     -
     - -0.1 (tree)
     -
     -
     - 3,927 (tree)
     - 36,920
     - flow of 1e85258 with the slice views of r4 (final); the top's 11
       clock gates split into 79 and the tree built on ``clk`` alone. The
       builder put the 79 gates and the four slices on one macro tree and
       clocked the slices' pins with the top's registers (267 to 290 ps
       against 303 ps) as if the slices had no insertion delay: hold
       -154.4 ps at SS before repair, 5,394 hold buffers (1,674 in t13).
       Global route was still iterating on congestion after 27 minutes and
       was stopped. The top now keeps its gates whole
       (``CTS_GATE_SINKS = 0``)
   * - r5
     - poe_slice
     - detailed route
     - +4.2
     - 0
     - +0.5
     - 0
     - 0
     - 6,655
     - 48,597
     - clock tree c6; global route -99.8 ps, -19.3 ps after repair;
       detailed route 14,083, 1,962, ... 0 violations, 43 minutes for the
       stage at 8 threads beside the top's route; extracted: setup +4.2
       ps, hold +16.2 ps at SS and +0.5 ps at FF
   * - t16
     - poe_top
     - detailed route
     - -21.9
     - -180
     - -10.9
     - 0
     - 0
     - 3,629
     - 32,677
     - flow of 591e7c1 (gates whole at the top, register files' clock pins
       on their own buffers) with the slice views of r4 (final);
       placement 30,666 cells, +4.0 ps; clock tree 50 delay buffers and
       1,587 hold buffers, -13.9 ps; global route -45.4 ps, -0.2 ps after
       repair; detailed route 6,872, 971, 570, 11, 0 violations at 6
       threads beside the slice's route; extracted: setup -21.9 ps
       (``lane_select`` into ``u_ingress.queue_packet`` again, an INVx1
       driving 24.9 fF at 236 ps of slew and 39 ps of clock skew against
       the path), hold -10.9 ps at FF at the top's ``media*_wr_ready``
       inputs into the slices (their views ask 99.9 ps of hold at the pin).
       No ECO: its slice views are superseded by budget version 2
   * - flat-t16
     - both
     - flat timing
     - -21.9
     - -180
     - -13.8
     -
     -
     -
     -
     - top t16 (route) with slice r4 (final), five sessions at 4 threads,
       12 minutes; hold WNS -6.4 ps at SS and -13.8 ps at FF (u_slice2
       ``media_wr_ready`` into ``taken_valid``); against version 1, 188
       port paths over at SS setup and hold, 106 at FF, 499 in shift at SS
       (the 2,000 ps shift budget). Budget version 2 was set from this run
       (``doc/plan.rst``, Slice port budgets, version 2;
       ``runs/flat_t16/port_groups.txt``)
   * - so5
     - poe_slice
     - sign-off
     - +4.2
     - 0
     - +0.5
     - 0
     - 0
     - 6,587
     - 48,597
     - final of r5 after an ECO round with nothing to repair (flow of
       591e7c1 and the ECO pass-through), budget version 1; ``signoff run
       signoff/poe_slice.toml -j 10 --record``, about 20 minutes beside the
       slice's rebuild. 25 checks passed; the only failures were the seven
       slice pending rows, under which nothing failed any more (removed
       after this run): setup +4.2 ps at SS, hold +0.5 ps at FF, clock
       slew 28.2 ps at TT, static drop 0.88% VDD and 0.84% VSS,
       electrical clean (the split gates' test enables now come from their
       registers' scan-enable nets). Record written to
       ``runs/signoff.csv``
   * - c7
     - poe_slice
     - clock tree
     - -1.4
     - -6
     - +0.1
     -
     -
     - 6,681
     - 49,018
     - the slice with budget version 2 (flow of 2c98a95), placed again from
       the floorplan; hold before repair -71.3 ps at SS and -55.7 ps at FF
       (the ports' negative minimums), 1,012 hold buffers, 510 cells more
       than c6
   * - r6
     - poe_slice
     - detailed route
     - +2.9
     - 0
     - -3.1
     - 0
     - 0
     - 6,690
     - 49,058
     - clock tree c7; global route -62.8 ps, -13.1 ps after repair;
       detailed route 15,002, 2,034, 1,707, 87, 12, 11, 11, 0 violations,
       27 minutes at 10 threads beside CI; extracted: setup +2.9 ps, hold
       +13.0 ps at SS and -3.1 ps at FF
   * - r6-e1
     - poe_slice
     - ECO round 1
     - +3.9
     - 0
     - -0.2
     -
     - 0
     - 6,690
     - 49,065
     - stage eco of 2c98a95 on r6: 7 hold buffers, 944 nets opened and
       routed again with 2,336, 183, 73, 4, 3, 3, 0 violations in 14
       minutes, first attempt, no DRT-1231; on its own wires hold is
       -0.2 ps at FF, so the slice's final takes a second round (eco2)
   * - r6-e2
     - poe_slice
     - ECO round 2
     - +3.4
     - 0
     - +0.8
     -
     - 0
     - 6,690
     - 49,066
     - stage eco2 on r6-e1: 1 hold buffer, 243 nets opened and routed
       again to 0 violations, first attempt; on its own wires setup +3.4
       ps, hold +16.4 ps at SS and +0.8 ps at FF. The slice's final and
       views take this database (``FINAL_SOURCE = eco2``)
   * - so6
     - poe_slice
     - sign-off
     - +3.4
     - 0
     - +0.9
     - 0
     - 0
     - 6,622
     - 49,066
     - final of r6-e2 (slice of budget version 2, flow of 96cd791 with
       ``FINAL_SOURCE = eco2``); ``signoff run signoff/poe_slice.toml -j
       10 --record``, 11 minutes. Verdict SIGNOFF PASS, 28 checks passed
       (frozen, antenna, rebuilt, levels, faults and record not
       applicable). Setup +3.4 ps at SS (func), hold +0.9 ps at FF and
       +16.4 ps at SS; shift setup +6.47 ns; clock slew 26.6 ps at TT,
       latency 248.6 ps and skew 48.8 ps at SS; static drop 0.86% VDD and
       0.83% VSS; power 55.5 mW at TT; DRC 0 beyond the stock markers, LVS
       clean, router violations 0; figures written to ``runs/signoff.csv``
   * - t17
     - poe_top
     - detailed route
     - -36.7
     - -118
     - -7.0
     - 0
     - 0
     - 3,650
     - 32,957
     - flow of 96cd791 against the views of the slice signed off in so6
       (budget version 2); placement 30,653 cells, +15.7 ps; clock tree 49
       delay buffers, 1,737 hold buffers, -20.4 ps, hold FF -0.8 ps;
       global route -38.4 ps, -11.8 ps after repair (hold FF -0.2 ps); the
       first detailed route was stopped with the work; the stage was run
       again from its start at 8 threads (detailed route 7,238, 957, 605,
       23, 0 violations, 35 minutes). Extracted: setup -36.7 ps at SS on
       ``lane_select[47]`` into ``u_ingress.queue_packet[114]`` (the same
       INVx1, now at 154 ps of slew, two hold buffers on the shared tail of
       the path and 27 ps of clock skew against it), hold -3.0 ps at SS and
       -7.0 ps at FF (``close_initiator[6]`` into ``u_steer.initiator_q[6]``)
   * - t17-e1
     - poe_top
     - ECO round 1
     - +13.3
     - 0
     - -1.0
     -
     - 0
     - 3,653
     - 32,972
     - stage eco of ce7aeba on t17, the first with ECO_SETUP_MARGIN = 30:
       repair on the route's wires reached +32.3 ps (41 cells upsized, 3
       cloned, 9 pin swaps) and hold +0.2 ps (8 buffers). The first attempt
       stopped on DRT-1231 at ``u_durable_arbiter.held_epoch[7]`` SI; the
       second opened 561 more nets around it and routed 6,406 nets to 0
       violations. On its own wires: +13.3 ps setup, TNS 0, hold +15.4 ps
       at SS and -1.0 ps at FF (``u_ingress.input_packet[36]`` into
       ``queue_packet[36]``, whose capture clock is 65 ps later at FF). The
       reroute cost 19 ps against the repair's own figure, which the margin
       covered
   * - t17-e2a
     - poe_top
     - ECO round 2, stopped
     -
     -
     -
     -
     -
     -
     -
     - stage eco2 of aff9423 on t17-e1 with the 30 ps margin: the setup
       repair of 3 endpoints stopped within a minute on ``[ERROR RSZ-0074]
       Failed to build tree from global routes for pin 'place3460/Y' and net
       'net3460' ... found route to 1 pins, expected 4``. The net's 11 guides
       in the first round's database reach all five pins, but the driver's
       gcell has an M2 guide and no M1 guide, so the tree found no path from
       the driver's pin. Since 6448e94 the second round repairs to zero
       (ECO2_SETUP_MARGIN = 0), which needs no rebuffering at +13.3 ps
   * - t17-e2b
     - poe_top
     - ECO round 2
     - +10.9
     - 0
     - -0.6
     -
     - 0
     - 3,653
     - 32,976
     - stage eco2 of 6448e94 on t17-e1: no setup repair, 4 hold buffers
       (hold +0.07 ps on the first round's wires); the first attempt
       stopped on DRT-1231 at ``steer_data[538]`` SI, the second opened 479
       nets around it and routed 769 nets to 0 violations. On its own
       wires: setup +10.9 ps, TNS 0, hold +17.0 ps at SS and -0.6 ps at FF
       (``u_durable_arbiter.held_initiator[19]`` into the ledger register
       file's ``raddr_in[1]``, 50 ps of macro hold), which the repair had
       left at +0.07 ps or more and the reroute moved. Its final was
       signed off as so-t4
   * - so-t4
     - poe_top
     - sign-off
     - +10.9
     - 0
     - -0.6
     - 0
     - 2
     - 3,653
     - 32,976
     - final of t17-e2b (flow of 6448e94); ``signoff run
       signoff/poe_top.toml -j 8 --record``, 29 minutes. Verdict FAIL, 24
       checks passed. Passed now: ir (static drop 1.08% VDD and 0.91% VSS
       on the present bump map, limit 2%, with 23.4 mW of power: the slices'
       power was not counted, since no run of their own had judged their
       GDS; so-t5 reads 1.58% and 1.56% with 245.3 mW), electrical,
       routing, record (its row written). Open: slack, hold -0.57 ps at FF on 3 endpoints
       (the path of t17-e2b); clocks, slew 69.7 ps at TT on 2 of 3,772
       pins (``u_epoch_tracker.open_epoch[125]`` and one more on
       ``clknet_leaf_112_clk_regs``, a BUFx12 leaf whose 13 flops stand in
       one spine column from y = 71.6 to 150.4 um); levels, the slice's GDS
       had been streamed again after so6. Failed: lvs and drc on
       ``gds/cells`` (the merge added the kit's cells to the slice a second
       time) and drc M6.AUX.3 (2 markers where a via of the top's drawing
       bent the slice's M6 strap), both mended in fb67226 and 10b5cfd;
       record, whose pending row was then stale
   * - flat-t17
     - both
     - flat timing
     - +3.4
     - 0
     - -3.0
     -
     -
     -
     -
     - top final of t17-e2b with slice final of so6, five sessions at 2
       threads beside so-t4. Setup WNS +3.4 ps at SS; hold WNS +2.0 ps at
       SS and -3.0 ps at FF (inside u_slice2 at a scan input,
       ``u_release_picker.slot_row[361]`` into
       ``u_slice_ingress.queue[0][1063]`` SI, 3.9 ps worse than the slice
       alone, and the top's ledger read address). Against version 2: 0 port
       paths over budget in func (SS, TT, FF) and in shift at FF; in shift
       at SS ``scan_en`` of u_slice0 and u_slice2 is 25.2 and 5.1 ps over
       the 3,000 ps budget (the top's own shift budget takes 2,000 ps of
       it, and its scan-enable tree reaches the west slices 150 ps after
       the east ones). Worst margins in ``runs/flat/margins.txt``
   * - t17-e2c
     - poe_top
     - ECO round 2
     - +12.3
     - 0
     - +0.7
     -
     - 0
     - 3,660
     - 33,065
     - stage eco2 of 307a180 on t17-e1 with ECO2_HOLD_MARGIN = 3,
       built in a scratch copy of the build folder beside so-t4 at 5
       threads and taken into the build folder, whose stamp it matches:
       93 hold buffers on 91 endpoints, 5,090 nets routed again; the first
       attempt stopped on DRT-1231 at ``steer_data[538]`` SI as in
       t17-e2b, the second routed to 0 violations. On its own wires: setup
       +12.3 ps, TNS 0, hold +16.6 ps at SS and +0.7 ps at FF. The top's
       final takes this database
   * - so7
     - poe_slice
     - sign-off
     - +3.4
     - 0
     - +0.9
     - 0
     - 0
     - 6,622
     - 49,066
     - the slice of so6 again: its ECO rounds, final and views were rerun
       under ce7aeba and gave byte-identical databases, netlist, DEF, LEF
       and Liberty (the SPEF differs only in its date line, the GDS in its
       header's dates), and the top's ``levels`` check asks for a sign-off
       of the GDS it merges. ``signoff run signoff/poe_slice.toml -j 8
       --record``, 16 minutes: SIGNOFF PASS, 28 checks passed, the figures
       of so6
   * - so-t5
     - poe_top
     - sign-off
     - +12.3
     - 0
     - +0.7
     - 0
     - 0
     - 3,494
     - 33,065
     - final of t17-e2c with the GDS merge of 10b5cfd; ``signoff run
       signoff/poe_top.toml -j 10 --record`` beside ``make own-checks``,
       19 minutes. Verdict SIGNOFF OPEN, 28 checks passed; the one open
       check is clocks (slew 69.7 ps at TT on 2 of 3,772 pins, the leaf of
       so-t4). Setup +12.3 ps and hold +0.71 ps over every mode and
       corner, DRC nothing beyond the stock classes (134 of 667 windows),
       LVS clean, levels passed on the slice of so7, static drop 1.58% VDD
       and 1.56% VSS at the 570 feed points per rail of the present bump
       map (limit 2%), power 245.3 mW with the four slices; figures written
       to ``runs/signoff.csv``
   * - handoff-t17c
     - both
     - hand-off
     -
     -
     -
     -
     -
     -
     -
     - ``make handoff HANDOFF_RUN="so7 (slice) and t17-e2c (top)"`` on a
       clean tree at 4ff7af4, 4 threads, about 6 minutes: 22 files in
       ``build/handoff`` (slice LEF, Liberty SS/TT/FF, netlists, SPEF,
       stand-alone SDCs of both modes at both levels, the top GDS with the
       slice cell emptied and the flat GDS); the four hand-off checks in
       fresh sta sessions passed (no unconstrained endpoint, no unclocked
       register); manifest written. Not a release: the top is not signed
       off
   * - r6-e2b
     - poe_slice
     - ECO round 2
     - +15.5
     - 0
     - +2.8
     -
     - 0
     - 6,698
     - 49,165
     - stage eco2 on r6-e1 with ``ECO2_HOLD_MARGIN = 6`` (commit 5826c36
       tree): 100 hold buffers, 8,056 nets opened and routed again to 0
       violations; the repair to 6 ps came out at +2.8 ps at FF on the new
       wires, too little for flat timing (see ``flat_closure.rst``)
   * - r6-e2c
     - poe_slice
     - ECO round 2
     - +20.4
     - 0
     - +6.9
     -
     - 0
     - 6,714
     - 49,386
     - stage eco2 on r6-e1 with ``ECO2_HOLD_MARGIN = 10`` (853d144): 321
       hold buffers, 16,390 nets routed again to 0 violations, first
       attempt; hold +29.5 ps at SS and +6.9 ps at FF, utilization 57.1%.
       The slice's clock-tree stage reran under the new script of 5826c36
       and gave a byte-identical database, so route and eco stood
   * - so8
     - poe_slice
     - sign-off
     - +20.4
     - 0
     - +5.7
     - 0
     - 0
     - 6,645
     - 49,386
     - final of r6-e2c; ``signoff run signoff/poe_slice.toml -j 6
       --record``, 14 minutes. Verdict SIGNOFF PASS, 28 checks passed.
       Setup +20.4 ps at SS, +88.7 at TT, +117.6 at FF; hold +29.5 ps at
       SS, +16.1 at TT, +5.7 at FF (``scan_in[5]`` to
       ``durable_initiator[4]``); shift setup +6.47 ns; clock slew 25.9
       ps at TT; port skew 31.1 ps at SS; static drop 0.86% VDD, 0.84%
       VSS; power 55.5 mW at TT; DRC nothing beyond the stock markers (36
       of 156 windows), LVS clean, router 0. A first run on the same
       database failed DRC and LVS only, on a GDS left from r6-e2: ``make
       views-poe_slice`` builds the final database but not its GDS, so the
       GDS is made by ``make final-poe_slice``
   * - t18a
     - poe_top
     - clock tree (trial)
     -
     -
     -
     -
     -
     -
     -
     - scratch copy, slice views of so7, top scan enable of b0e71f5 in its
       first form (two buffers on the port): clock tree with
       ``-sink_clustering_max_diameter 25``; the builder chose a size of
       30 (99 clusters) and leaves up to 94.5 um. Placement put the slices'
       ``scan_en`` 147 ps after the port's input delay (see
       ``flat_closure.rst``)
   * - t18b
     - poe_top
     - clock tree (trial)
     - +1.3
     - 0
     - -0.0
     -
     -
     - 3,610
     - 32,292
     - as t18a with the port buffer of b0e71f5, cluster size 10 and
       diameter 25: 331 leaves against 221, still one of 86.1 um; the
       slices' ``scan_en`` 137 ps after the port's input delay (984 ps in
       t17)
   * - t18c
     - poe_top
     - clock tree (trial)
     - +6.6
     - 0
     - -0.1
     -
     -
     - 3,584
     - 32,197
     - as t18b with the builder's own clustering and the leaf split of
       5826c36: no leaf over 50 um on this placement, none split
   * - t18d
     - poe_top
     - clock tree (trial)
     - -20.4
     - -30
     - -0.8
     -
     -
     - 3,635
     - 32,758
     - the leaf split of 5826c36 on t17's placement: the 80.3 um leaf
       ``clknet_leaf_112_clk_regs`` gave 2 of its 13 registers to
       ``clknet_leaf_96_clk_regs``; no leaf over 50 um after
   * - t19
     - poe_top
     - ECO round 1, stopped
     - -38.2
     - -3,520
     - -1.8
     - 0
     -
     - 3,597
     - 32,359
     - flow of 0114f92 against the slice of r6-e2c: placement +2.4 ps
       (30,474 cells), clock tree +1.4 ps and hold -0.2 ps at FF, no leaf
       over 50 um (none split); global and detailed route -38.2 ps. Stopped
       in the first ECO round's detailed route: the new ``scan_en``
       buffers had their nets' names, and SPEF maps instance and net names
       into one space, so every reader took those nets' nodes for the
       buffers' pins (``STA-1652 pin scan_enable_spine:418 not found``,
       over 1,000 times) and lost their parasitics. The buffers are now
       named ``*_buffer`` (t20)
   * - t20
     - poe_top
     - ECO round 1
     - -0.7
     - -1.6
     - -1.6
     - 0
     - 0
     - 3,599
     - 32,368
     - flow of 366650b against the slice of r6-e2c, 12 threads: placement,
       clock tree and route as in t19, figure for figure (route -38.2 ps,
       TNS -3,520 ps, hold -1.8 ps at FF); the first ECO round repaired to
       +32.6 ps and came out at -0.7 ps on its own wires, 6,360 nets routed
       again to 0 violations on the first attempt. The slices' ``scan_en``
       buffers now carry names of their own, and no STA-1652 remains
   * - t20-e2a
     - poe_top
     - ECO round 2
     - -1.2
     - -1.3
     - +3.5
     -
     - 0
     - 3,617
     - 32,610
     - one pin swap (setup estimate +6.0 ps), 242 hold buffers to 6 ps;
       6,415 nets routed again to 0 violations, first attempt. On its own
       wires setup -1.2 ps (``lane_select[93]`` to
       ``u_epoch_tracker.holds[220]``, 3 endpoints), hold +25.6 ps at SS
       and +3.5 ps at FF. The top's final takes this round. A rerun with a
       setup margin of 5 ps (t20-e2b) made the same single swap and was
       stopped
   * - t20-e3
     - poe_top
     - ECO round 3, taken out
     - -8.5
     - -152
     - +2.5
     -
     - 0
     - 3,617
     - 32,610
     - a third round on t20-e2a's wires (setup margin 10 ps, hold 3 ps): 2
       resized cells and a pin swap (+11.4 ps on the estimate), no hold
       buffer; its detailed route stopped twice on DRT-1231
       (``u_durable_arbiter.held_epoch[7]``, then ``held_initiator[0]``),
       and the third attempt routed all 27,796 nets again on the kept
       guides, to 0 violations but -8.5 ps. The round was taken out of the
       flow (commit reverted)
   * - so-t6
     - poe_top
     - sign-off
     - -1.2
     - -1.3
     - +1.0
     - 0
     - 0
     - 3,451
     - 32,610
     - final of t20-e2a with the slice of so8 (flow of 366650b, the third
       round taken out); ``signoff run signoff/poe_top.toml -j 10
       --record`` beside ``make own-checks``, 19 minutes. Verdict SIGNOFF
       OPEN, 28 checks passed; the one open check is slack (setup at SS
       -1.17 ps on 3 of 8,547 endpoints, ``lane_select[93]`` into
       ``u_epoch_tracker.holds[220]``). Hold +1.0 ps at FF and +21.0 ps
       at SS, shift setup +7.43 ns; clock slew 21.6 ps at TT (69.7 in
       so-t5); static drop 1.58% VDD and 1.56% VSS; power 245.3 mW with
       the four slices; DRC nothing beyond the stock classes (134 of 667
       windows), LVS clean, router 0; levels passed on so8; mutants 26 of
       30 and 18 of 20 in control logic; figures written to
       ``runs/signoff.csv``
   * - flat-t20
     - both
     - flat timing
     - -1.2
     - -1.3
     - +1.9
     -
     -
     -
     -
     - ``make own-checks NUM_CORES=4`` on the finals of t20-e2a and
       r6-e2c (commit 366650b): 0 slice port paths over budget version 2
       in all five sessions; setup WNS -1.2 ps at SS (the top path of
       so-t6), hold WNS +2.5 ps at SS and +1.9 ps at FF, ``scan_en``
       +838.6 to +853.2 ps against its 3,000 ps in shift at SS. Layout
       checks, clock reports, scan shift (8 and 36 chains) and four-state
       passed in the same run. Report in ``runs/flat/``
   * - handoff-t20
     - both
     - hand-off
     -
     -
     -
     -
     -
     -
     -
     - ``make handoff HANDOFF_RUN="so8 (slice) and t20-e2a (top)"`` on a
       clean tree at 1be887e, 4 threads, about 5 minutes: 22 files in
       ``build/handoff``; the four hand-off checks in fresh sta sessions
       passed (no unconstrained endpoint, no unclocked register); manifest
       written. Not a release: the top is not signed off
   * - t20-e2c
     - poe_top
     - ECO round 2
     - +4.9
     - 0
     - +3.4
     -
     - 0
     - 3,617
     - 32,610
     - second round again on t20's first-round wires, with pin swaps off
       (``ECO2_PIN_SWAP = 0``, commit eca64d6), 12 threads: 2 cells
       upsized (``place3106`` BUFx2 to BUFx3 on ``lane_select[93]``,
       ``_35176_`` INVx1 to INVx2), estimate +6.0 ps; 242 hold buffers to
       6 ps; 6,685 nets routed again to 0 violations, first attempt. On its
       own wires setup +4.9 ps (``lane_select[93]`` to
       ``u_epoch_tracker.holds[220]``), hold +25.9 ps at SS and +3.4 ps at
       FF. The slice's ECO rounds and the top's first round were not run
       again: the change leaves their commands as they were, and their
       stamps were recomputed. Run again under the new script in a scratch
       folder, the top's first round (12 threads) and the slice's first and
       second rounds (5 threads) gave byte-identical databases and SPEF but
       for the SPEF's date line, and the same metrics
   * - so-t7
     - poe_top
     - sign-off
     - +4.9
     - 0
     - +1.1
     - 0
     - 0
     - 3,451
     - 32,610
     - final of t20-e2c with the slice of so8; ``signoff run
       signoff/poe_top.toml -j 8 --record`` on a clean clone of eca64d6
       beside ``make own-checks``, 22 minutes. SIGNOFF PASS, 28 checks.
       Setup at SS +4.88 ps, TT +196.3, FF +253.2; hold SS +21.3, TT
       +9.7, FF +1.1 ps; shift setup +7.43 ns; clock slew 21.5 ps at TT;
       static drop 1.58% VDD and 1.56% VSS; power 245.3 mW; DRC nothing
       beyond the stock classes (134 of 667 windows), LVS clean; levels
       passed on so8; mutants 26 of 30 and 18 of 20 in control logic (the
       six survivors of so-t6); figures written to ``runs/signoff.csv``
   * - flat-t21
     - both
     - flat timing
     - +4.9
     - 0
     - +1.7
     -
     -
     -
     -
     - ``make own-checks NUM_CORES=4`` on the finals of t20-e2c and
       r6-e2c (commit eca64d6): 0 slice port paths over budget version 2
       in all five sessions, no register below zero in any; setup WNS
       +4.9 ps at SS, hold WNS +2.5 ps at SS, +1.7 ps at FF, +1.3 ps in
       shift at SS; ``scan_en`` +838.3 to +852.7 ps against its 3,000 ps
       in shift at SS. Layout checks, clock reports, scan shift (8 and 36
       chains) and four-state passed in the same run. Report in
       ``runs/flat/``
   * - so9
     - poe_slice
     - sign-off
     - +20.4
     - 0
     - +5.7
     - 0
     - 0
     - 6,645
     - 49,386
     - final of r6-e2c again, with the bench of 46adf5e (run
       ``test=reports`` and the drain-rate check); ``signoff run
       signoff/poe_slice.toml -j 10 --record`` on a clean clone, 13
       minutes. SIGNOFF PASS, 27 checks (lock had nothing to compare in the
       clone's folder; ``--only lock`` from the working tree passed).
       Figures as so8; bench 14 of 14, gatesim 22 of 22, coverage 100%;
       mutants 29 of 30 and 19 of 20, survivors as in so8
       (``runs/mutant_survivors.rst``)
   * - so-t8
     - poe_top
     - sign-off
     - +4.9
     - 0
     - +1.1
     - 0
     - 0
     - 3,451
     - 32,610
     - final of t20-e2c with the bench of 46adf5e, after so9; ``signoff run
       signoff/poe_top.toml -j 12 --record`` on the same clone, 20 minutes.
       SIGNOFF PASS, 28 checks (lock as in so9). Figures as so-t7; mutants
       27 of 30 and 19 of 20: 27 and 109 are now caught, 8, 11, 17 and 94
       survive (``runs/mutant_survivors.rst``)
   * - handoff-t21
     - both
     - hand-off
     -
     -
     -
     -
     -
     -
     -
     - ``make handoff HANDOFF_RUN="so9 (slice) and t20-e2c (top)"`` on a
       clean clone of 568a5e6, 3 threads, about 6 minutes: 22 files in
       ``build/handoff``; the four hand-off checks in fresh sta sessions
       passed; manifest names that commit. Not a release: ``make signoff``
       has not yet been run from a clean checkout
   * - clean-1
     - poe_slice
     - ECO round 2, stopped
     -
     -
     -
     -
     -
     -
     -
     - ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--release`` on a clean clone
       of dc79e77 with an empty build folder, to time the clean build; stopped
       in the slice's second ECO round at the end of the session. Synthesis
       21:27 to 21:29, floorplan, placement, clock tree and route by 22:17,
       first ECO round 22:17 to 22:39. The synthesized netlist and the
       floorplan, placement, clock tree, route and first ECO databases are
       byte-identical to those that so9 signed off. From these times the
       whole run takes 4.5 to 5 hours
   * - release-1
     - both
     - sign-off, release
     - +4.9
     - 0
     - +1.1
     - 0
     - 0
     -
     -
     - ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--release`` on a clean clone
       of 89f6016 with an empty build folder and no HOME, 3 h 48 min (see
       ``release.rst``). SIGNOFF PASS at both levels with the release bars:
       poe_slice 28 checks, poe_top 29 checks (lock run apart from the
       working tree, passed). Own checks passed: layout targets, clock
       reports, scan shift, four-state, flat timing with 0 slice port paths
       over version 2. Every stage database of both levels byte-identical to
       those of so9 and so-t8, so all figures equal theirs. WNS and hold are
       the top's; the slice has +20.4 and +5.7
   * - handoff-r1
     - both
     - hand-off
     -
     -
     -
     -
     -
     -
     -
     - ``make handoff HANDOFF_RUN=release-1`` in the same clone after
       release-1, 4 threads, 5 minutes: 22 files in ``build/handoff``, the
       four hand-off checks in fresh sta sessions passed, manifest names
       commit 89f6016
   * - a1-p
     - poe_slice
     - placement
     - -14.4
     -
     -
     -
     -
     - 5,878
     -
     - revision 1.1 RTL of r6 (commit 4c98707 with the lane releasable
       lookup) in the 50-group outline, scratch worktree, 6 threads: the
       lookup put three gate levels on ``lane_releasable`` into the durable
       output gate's enable; the lookup was taken back (27077b0)
   * - a2-p
     - poe_slice
     - placement, stopped
     - -191.7
     -
     -
     -
     -
     -
     -
     - the same RTL mapped by ABC ``amap`` (4,672 um2 at synthesis) in the
       48-group outline: -245.7 ps on 2,476 endpoints before repair; stopped
   * - r11
     - poe_slice
     - route
     - -59.4
     - -8,300
     - -4.4
     - 0
     - 0
     - 6,362
     - 46,138
     - commit 27077b0 in the 50-group outline (119.232 x 108.000 um), 8
       threads, route 51 min: placement -7.1 ps (53.4%), clock tree -6.2 ps
       (57.0%), global route -2.3 ps after repair, extracted -59.4 ps on the
       picker's ``head`` to ``queued`` paths. The first ECO round stopped on
       RSZ-0074 at net4293; routing that net globally again took its repair
       to +0.1 ps (2654954), the round's reroute then stopped on DRT-1231
       and went on to its last attempt (see ``area_recovery.rst``)
   * - r11-e1
     - poe_slice
     - ECO round 1
     - -30.6
     - -786
     - +0.3
     -
     - 0
     - 6,367
     -
     - three attempts: RSZ-0074, DRT-1231, then all 44,422 nets routed
       again; 12 threads
   * - r11-e2
     - poe_slice
     - ECO round 2
     - -57.2
     - -3,559
     - +7.5
     -
     - 0
     - 6,391
     - 46,494
     - first attempt, 17,381 nets routed again: repair to +10 ps on
       estimates, lost again on the reroute; final GDS written, picture
       ``layout_slice_r11.png``. Not signed off
   * - a2c
     - poe_slice
     - clock tree
     - -0.8
     - -0.8
     - +0.1
     -
     -
     - 6,296
     - 45,863
     - 27077b0 with clock gates split within 32 um, 50 groups, scratch
       worktree, 6 threads: 488 split copies in place of 631
   * - a2d
     - poe_slice
     - clock tree
     - -0.2
     - -0.2
     - +0.4
     -
     -
     - 6,182
     - 44,985
     - as a2c with a 22-place steer queue, 49 groups: 58.8%
   * - a1-p48
     - poe_slice
     - placement
     - +3.4
     - 0
     -
     -
     -
     - 5,937
     - 43,700
     - first attempt at the area targets: 27077b0 in the 48-group outline
       (114.048 x 103.680 um), 4 threads: 58.8% at placement, a miss
   * - a2-48
     - poe_slice
     - clock tree
     - -0.4
     - -0.4
     - +0.4
     -
     -
     - 6,146
     - 44,618
     - second attempt: as a2d in the 48-group outline, 4 threads: 57.4% at
       placement, 60.9% at the clock tree, a miss
   * - s2
     - poe_slice
     - route
     - -2.2
     - -2.2
     - -4.0
     - 0
     - 0
     - 6,306
     - 45,804
     - commit a310245 (main's RTL) with clock gates split within 32 um, in
       the 50-group outline, 10 threads: clock tree 6,297.5 um2 (56.6%),
       -1.1 ps; global route -68.4 ps, -5.1 ps after repair; extracted
       -2.2 ps. The 57 ps that r11 lost in detailed routing are not lost here
   * - s2-e1
     - poe_slice
     - ECO round 1
     - +7.4
     - 0
     - -3.9
     -
     - 0
     - 6,307
     - 45,811
     - first attempt, 7 cells added, 1,013 nets routed again; utilization
       56.6%. The second round (hold to 10 ps) was running at the end of
       the session

