First top sign-off run, and the slice's second
==============================================

Slice, run so2
--------------

The routed slice of run r3 (the same figures as r2, now with the scan chain
end cells named without brackets) went to GDS from the routed database,
since its ECO route did not finish (run e2). ``signoff run
signoff/poe_slice.toml -j 7 --record`` took about 11 minutes. Verdict FAIL,
22 checks passed. Against run so1, structure (the epoch tags now listed as
unread on purpose), parasitics, power and the record pass; the failures
named parasitics, power and record in the verdict line are stale pending
rows that this run showed were no longer needed, and are removed.

What is still missed, each in ``signoff/pending``::

    fail setup/func/SS: -0.018349 ns, free_entry[1]$_DFF_P_/QN to _81039_/ENA; 11 of 14100 endpoints miss
    fail hold/func/FF: -0.004527 ns, clear_initiator[0]$_DFF_P_/QN to u_dep_matrix.u_macro1.u_macro/waddr_in[0]; 8 of 14100
    fail slew/func/TT: 80.806 ps (at most 60), clear_entry[6]$_DFF_P_/CLK; 6 of 6605 pins over
    fail drop/VDD: 1.2689 % (at most 1), 8.88 mV at u_dep_matrix.u_macro1.u_macro (49.162, 39.072)
    fail drop/VSS: 1.1794 % (at most 1), 8.26 mV at u_dep_matrix.u_macro0.u_macro (49.162, 70.896)

The slow clock pins are the registers on the clock leaves that the register
files' clock pins join after the tree is built: the clock-tree stage hangs
both clock pins of a register file (25 fF each) on the nearest register leaf,
so six such leaves drive about 59 fF with a BUFx12. The ECO stage now gives
those leaves' drivers BUFx24, and its repair reached +9 ps setup with hold
met on the extracted wires (run e2), but its detailed route did not finish.
The static drop is highest at the dependency matrix's register files, whose
supply reaches the M5 straps only through their M4 rails.

Top, run so-t1
--------------

The top of run t12 (clock tree, route and ECO built against the slice's
clock-tree abstract and views), its GDS merged with the slice GDS of r3.
``signoff run signoff/poe_top.toml -j 8`` took 21 minutes, 14 of them in
DRC. Verdict FAIL, 19 checks passed::

    PASS  equiv, bench, coverage, mutants, crossings, placement, size, grid,
          routing, parasitics, corners, power, rtl, exceptions, constrained,
          sdc, goals, lock, design
    FAIL  lvs          fail shorts: 14 shorts: VSS to durable_epoch[10] ..., net32 to steer_valid[0], ...
    FAIL  drc          M3.S.2 1, M3.S.6 2, M3.W.1 1, M5.AUX.3 96 (M5 may not bend), all in poe_top near slice edges
    FAIL  macros       lef/poe_slice: 7 differences from the LEF that the layout was made with (obstructions)
    FAIL  slack        setup/func/SS -0.00735 ns (1 endpoint); hold/func/SS -0.018402 ns,
                       u_slice3/free_count[8] to u_config_regs.free_count_q[35]$_DFF_P_/D, 35 endpoints
    FAIL  clocks       slew/func/TT 67.453 ps (at most 60), u_epoch_tracker.holds[44]$_SDFFE_PN0P_/CLK; 4 pins
    FAIL  electrical   slew/func/SS 0.3311 ns (at most 0.32) at _24285_/B2; 5 pins
    FAIL  ir           drop/VDD 3.4327 % (at most 2), 24 mV at u_slice1
    FAIL  structure    70 unread inputs: the reserved descriptor bits (listed under [[allow]] since)
    FAIL  gatesim      0 of 20: slice_ingress.sv:127 steer queue overflow, in every run

The shorts, the DRC items and the abstract's differences have one cause: the
top was routed against the slice's clock-tree abstract, which does not hold
the routed slice's shapes near its edges, and sign-off reads the routed one.
The hold misses at the ``free_count`` outputs come from the same mismatch of
views (the top's registers were balanced to the clock-tree views' latency).
The top is therefore rebuilt from its clock tree against the routed slice's
abstract and views (run t13).

Gate-level simulation of the top
--------------------------------

In the top's gate-level runs the slices are their RTL (the [[macro]] entry
has no model). Sign-off starts every register at random values or at ones.
The slice's reset comes from the top's reset pipeline, which then starts
with its output high, so for a few cycles the slice RTL runs with ``rst_n``
high before any reset reached it, and the steer queue's fill assertion fires
on the arbitrary starting state (``[1000] %Error: slice_ingress.sv:127:
Assertion failed in poe_tb.dut.u_u_slice1.u_slice_ingress``). The design
makes no claim before reset, so the assertions are wrong, not the logic.

A fix was tried: each slice module with assertions keeps a simulation-only
``reset_seen`` flag (set by the first low ``rst_n``, initial value 0) and
its assertions wait for it. With it, ``signoff run signoff/poe_top.toml
--only gatesim`` passed 20 of 20. It was not kept: the slice's synthesized
netlist changed with it (44,165 to 43,778 cells with the flag's code left out
under ``SYNTHESIS``; the unchanged RTL reproduces the old netlist byte for
byte), so it needs a new slice layout, which did not fit in this pass. The
gatesim miss stays listed in ``signoff/pending`` until the slice is rebuilt
with it.

Top, run so-t2
--------------

The top of run t13 (built against the routed slice's abstract and views),
whose detailed route ended with 4 violations. Its final database and GDS
were made by hand from the failed route for this one run, and the GDS merge
was run from the final folder, where the relative LEF paths in the layer
file did not resolve: the three mirrored slices were then placed by their
GDS outline and landed off their places. ``signoff run
signoff/poe_top.toml -j 12`` took 25 minutes. Verdict FAIL, 21 checks
passed. What the run can say about t13 itself::

    PASS  structure, macros, electrical (the abstract now matches the slice; no data slew miss)
    FAIL  slack        setup/func/SS -0.030898 ns, 155 endpoints (no ECO); hold/func/FF -0.000775 ns, 3 endpoints
    FAIL  routing      4 Lef58EolKeepOut on M4 at the media pins of u_slice1 and u_slice3
    FAIL  clocks       slew/func/TT 73.357 ps (at most 60), 4 epoch-tracker clock pins
    FAIL  ir           drop/VDD 3.4327 %, drop/VSS 3.4794 % at u_slice1 (at most 2)
    FAIL  gatesim      the slices' steer-queue assertion before their first reset, as in so-t1

LVS (gds/cells: u_slice1, u_slice2, u_slice3 not at their places) and DRC
(ACTIVE items by the ten thousand where the misplaced slices overlap the
spine) judge the hand merge, not the layout. Against so-t1, the hold misses
at the slices' ``free_count`` outputs are gone, which bears out the cause
given above.

Top, run so-t3
--------------

The top rebuilt from its floorplan (run t14) against the slice's routed
views, with three changes: the slice abstract now draws a pin's own wire that
runs on from the pin along its track as part of the pin (``media_cpl_tag[2]``
and ``steer_ready``; the cause of t13's four end-of-line violations), the top
grid is dense enough for feed points 40 um apart per rail (plan, Power), and
two ECO rounds (t14-e1, t14-e2). Every stage ran under ``make``, the GDS merge
too. ``signoff run signoff/poe_top.toml -j 11`` took about 23 minutes::

    PASS  lock, design, placement, size, structure, grid, crossings, coverage,
          parasitics, electrical, equiv, corners, bench, macros, gatesim (20 of 20),
          power (236.0 mW), rtl, exceptions, constrained, sdc, mutants, goals
    FAIL  routing, ir, lvs, drc: only "nothing fails under the pending row": router
          violations 0, LVS traced clean, DRC nothing beyond the stock block's
          classes (134 of 667 windows), static drop 1.10% VDD, 1.55% VSS
    OPEN  slack        setup/func/SS -12.6 ps, lane_select[7] to u_ingress.queue_packet[110], 3 of 8547
                       hold/func/FF and hold/shift/FF -3.2 ps, scan_in[33] to u_ack_sequencer.durable_tag[2] SI, 5
    OPEN  clocks       slew/func/TT 74.2 ps (at most 60), steer_data[105] CLK, 3 of 3772 pins
    OPEN  levels       the slice's run so3 is OPEN
    OPEN  record       no runs/signoff.csv row for the top (the run had no --record)

The gate-level simulation passes since the slice assertions wait for the
slice's first reset (simulation only, inside assertion regions; both
synthesized netlists are byte-identical to the earlier ones). The remaining
setup misses are the paths of t14-e1 (long wires from ``lane_select``, and
54 ps of clock skew against them); the clock slew miss is one ledger leaf
that already has BUFx24, so its register file's clock pins need a leaf of
their own. The slice's rows stand as in so2 (run so3 on the new RTL).
