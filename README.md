# Woodstockite-POE

The persist-order unit of a CXL persistent-memory expander. It takes write
descriptors from the fabric, two a cycle, holds each write until every
earlier epoch of its initiator is durable in every DDR5 channel, sends it to
its channel's write queue, and returns one durability acknowledgment per
epoch, in epoch order. It is built in ASAP7 at 900 MHz (`clk`, 1.111 ns) as
four hardened channel slices (`poe_slice`, 192 pending entries each) around
a spine of top logic (`poe_top`).

![poe_top after placement (run t14): four slices at R0, MY, MX and R180 around the spine, edge strips at the west and east](doc/layout_top.png)

## Status

The design is not signed off. The RTL is frozen (see `doc/plan.rst`, RTL
freeze), and the testbench covers every line and branch that sign-off counts
at both levels. The slice port budget is at version 2, set once from flat
timing (`doc/plan.rst`, Slice port budgets, version 2); the slice has been
rebuilt with it and the top has not yet.

- Slice: the clock gates are now split among their registers before the tree
  is built, so that a gate is clocked 18 to 36 ps ahead of its registers
  instead of 75 to 150 (`runs/slice_cts.rst`), and each register file's clock
  pins have a buffer of their own. With the M5 straps over the register
  files, the slice of run r5 passed every sign-off check on budget version 1
  (run so5: setup +4.2 ps at SS, hold +0.5 ps at FF, clock slew 28.2 ps at
  TT, static drop 0.88% VDD and 0.84% VSS, DRC and LVS clean); the verdict
  was FAIL only on the pending rows it had made stale, which are removed.
  With budget version 2 the slice was built again (runs c7, r6 and two
  ECO rounds, whose detailed routes now finish) and signed off: run so6,
  SIGNOFF PASS with 28 checks passed (setup +3.4 ps at SS, hold +0.9 ps at
  FF, clock slew 26.6 ps at TT, static drop 0.86% VDD and 0.83% VSS, DRC
  and LVS clean, commit 96cd791).
- Top: not yet rebuilt against the slice of version 2. Run t16 (against the
  slice of r4) routed with no violation at -21.9 ps setup (`lane_select`
  into `u_ingress.queue_packet`) and -10.9 ps hold at FF at the media
  inputs into the slices; its last sign-off is so-t3 (`runs/top_signoff.rst`).
  The assumed bump map is now one 40 um lattice per rail, the VSS lattice
  moved 20 um in x and y, every pad inside the die; the top's static drop
  on it has not been measured yet.
- Flat timing (`runs/flat/`, run flat-t16: top t16 with slice r4): setup WNS
  -21.9 ps at SS, hold WNS -13.8 ps at FF at the west slices' media inputs;
  every slice port path within budget version 2, which was set from this run.

| item | target | measured | run |
|---|---|---|---|
| descriptors admitted per 1,000 cycles | at least 1,990 | 2,000 | sign-off bench, run so2 |
| releases per 1,000 cycles, lowest slice | at least 990 | 1,000 | sign-off bench, run so2 |
| durable-to-release latency | at most 12 cycles | 10, every slice pair and initiator | sign-off bench, run so2 |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | sign-off `coverage`, runs so6 and so-t1 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 26 of 30 and 18 of 20 (commit 52ff5e9); slice 29 of 30 and 19 of 20 | sign-off `mutants` |
| slice cells | 48,000 at most (72,000 synthesized) | 44,165 synthesized, 49,066 routed | runs so6, r6-e2 |
| top cells (own logic) | 30,000 at most (45,000 synthesized) | 23,408 synthesized, 32,908 routed | runs so-t3, t14-e2 |
| slice setup slack at SS | 0 | +3.4 ps (func), +6.47 ns (shift) | sign-off so6 |
| slice hold slack at FF | 0 | +0.9 ps (func and shift) | sign-off so6 |
| slice DRC and LVS | no violation | 0 and 0 | sign-off so6 |
| slice clock slew at TT | at most 60 ps | 26.6 ps | sign-off so6 |
| slice static drop | at most 1% | 0.86% VDD, 0.83% VSS | sign-off so6 |
| top setup and hold slack | 0 | -12.6 ps setup (3 endpoints), -3.2 ps hold at FF (5 endpoints) | sign-off so-t3 |
| top DRC and LVS | no violation | 0 router violations, LVS clean, DRC nothing beyond the stock classes (134 of 667 windows) | sign-off so-t3 |
| top static drop | at most 2% | 1.10% VDD, 1.55% VSS at the first bump map (42 bumps per rail); not measured on the present map | sign-off so-t3 |
| flat timing, slice ports | budget version 2 | none over (set from this run); hold WNS -13.8 ps at FF | `runs/flat/`, run flat-t16 (top t16, slice r4) |
| slice utilization | 56% after routing | 56.9% | run r6-e2, `scripts/check_layout.tcl` |
| outline | 5:4 | 281.772 x 225.400 um (1.2501), column channels 3.53 um | run t14-e2, `scripts/check_layout.tcl` |
| media port cells in the edge strips | all | 332 of 332 | runs t9 to t13, `scripts/check_floorplan.tcl` |
| slice clock tree at SS | no bound in the plan | insertion 248.7 ps, skew 48.8 ps | run r6-e2, `scripts/clock_report.tcl` |
| top clock tree at SS | no bound in the plan | insertion 481.3 ps, skew 39.2 ps | run t14-e2, `scripts/clock_report.tcl` |
| scan shift through every chain | every chain its stitched length | slice 8 chains (826 flops at most), top 36 chains (943) | `scripts/scan_shift.sh`, placed netlists |
| control outputs after reset (four-state) | never unknown | none unknown over 124 cycles | `scripts/four_state.sh` |
| SLVT share | at most 32% | 0% (LVT only) at both levels | `scripts/check_layout.tcl`, runs r2 and t14-e2 |

Figures from the flow are the flow's own timing, with the register files'
typical-only views; sign-off extracts and times every level afresh.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, latency, budgets, floorplan, clocking |
| `doc/interface.rst` | ports, packet formats, ordering rules, reset, registers |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `model/README.rst` | the Murphi models of the protocol and pipelines |
| `runs/runs.rst` | every decisive run with its figures |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels; `rtl/files.f` and `rtl/slice.f` list it |
| `model/` | register-file models, the reference model, Murphi models |
| `tb/` | the self-checking testbench and its runs |
| `constraints/` | SDC for the modes `func` and `shift` of each level |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and final stages |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `designs/` | design descriptions for sign-off, written by `scripts/design_json.py` |
| `scripts/` | landing checks, own target checks, scan shift, four-state and flat timing runs, layout picture |
| `tests/cases/` | the failing inputs of the project's own checks |

## Tools

The build needs the tools installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator and
KLayout. `make model` also needs the Debian package `rumur`.

## Building

    make final-poe_slice              # the slice to GDS, stage by stage
    make views-poe_slice              # its abstract and timing views, one corner a session
    make final-poe_top                # the top with the four hardened slices
    make signoff                      # all of the above, sign-off on each level, own checks
    make own-checks                   # layout targets, clock reports, scan shift, four-state, flat timing
    make model                        # Murphi models, a few minutes each
    make bench                        # testbench through the sign-off command
    make handoff HANDOFF_RUN=NAME     # integration views of both final levels into build/handoff

The build folder is `build/`. Each stage is redone when the hash of its
inputs changes. The stages are synth, floorplan, place, cts, route, eco
and eco2 (timing repair on the extracted wires, then detailed routing of the
nets it touched; eco2 is a second round on the first one's wires) and final
(fill, DEF, netlist, GDS). Each level's `FINAL_SOURCE` names the database that
final takes: at both levels the second ECO round. Only SIGNOFF PASS from
`signoff run` counts as sign-off.

## Test command

    make check

It runs sign-off on the RTL of both levels (lock, design, bench, and mutants
on the top), takes the slice through global placement, runs the early
constraint checks on the placed slice and the synthesized top, and runs the
project's own checks with their failing cases: the four-state reset
simulation, the floorplan check and the scan shift simulation of the placed
slice. It ends with an `N passed, N failed`
line.

Four failing-input cases need a routed or placed top and are not in
`make check`; each was run once by hand and failed as it should:
`tests/cases/check_layout_bad.sh`, `tests/cases/clock_report_bad.sh`,
`tests/cases/flat_timing_bad.sh` and `tests/cases/check_floorplan_top_bad.sh`
(a top without rows in an edge strip, and a media port buffer outside it).
Where the sign-off command is the judge, the project writes no check of its
own; the own checks cover what it does not measure (utilization band,
outline, channels, SLVT share, clock figures, scan shift, four-state reset,
flat port timing against the budget).
