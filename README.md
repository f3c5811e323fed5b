# Woodstockite-POE

The persist-order unit of a CXL persistent-memory expander. It takes write
descriptors from the fabric, two a cycle, holds each write until every
earlier epoch of its initiator is durable in every DDR5 channel, sends it to
its channel's write queue, and returns one durability acknowledgment per
epoch, in epoch order. It is built in ASAP7 at 900 MHz (`clk`, 1.111 ns) as
four hardened channel slices (`poe_slice`, 192 pending entries each) around
a spine of top logic (`poe_top`).

![poe_top of main after routing (final of run t25-e2), M1 to M5: the four slices merged at R0, MY, MX and R180 around the spine's cells; the register files, which have no layout of their own, show only the wires over them, the two ledger files at the centre of the spine](runs/layout_top_t25.png)

## Status

Two releases stand, and release 1.1 (commit fba8394) is the release. Main
holds the RTL that meets the throughput targets under the required workload,
64 initiators each closing a barrier every 16 writes. It is laid out and
signed off at 900 MHz at both levels, with flat timing against budget
version 2, but it is not released. Its slice was laid out by the flow of
commit c308beb and its top by the flow of commit 301132f. Main's flow
rebuilds both. No slice stage has changed since, and the top's rename stage,
changed at commit 1fca599, gives the same final database, DEF and netlist
byte for byte. The 1,000 MHz speed grade (`doc/plan.rst`, Speed grade 1,000 MHz)
is paused with its slice built and signed off at both periods. Its top is
not built, so `poe_top_1000` is not signed off and `make signoff` leaves it
out.

Main's RTL differs from release 1.1 in the two units that limit throughput.
A grant takes a row read in the release picker only for an initiator whose
writes wait in the slice for a grant, and a row read that finds nothing
costs no pick. The epoch ledger's close queue holds 33 closes, so two
barriers a beat no longer stall the link (`runs/throughput.rst`).

- Slice (run r14, final of its third ECO round, closed at 1.000 ns): SIGNOFF
  PASS with 28 checks in `poe_slice` and `poe_slice_1000` (runs so-r14 and
  so-r14g, `--record`). Setup +13.1 ps at SS at 1.111 ns and +6.7 ps at
  1.000 ns, hold +28.1 ps at SS and +9.2 ps at FF, shift setup +6.55 ns,
  clock slew 35.2 ps at TT, static drop 0.77% VDD and 0.85% VSS at 900 MHz,
  53.2 mW, DRC and LVS clean. 57.4% utilization and 1.5% SLVT
  (`scripts/check_layout.tcl`).
- Top (run t25, final of its second ECO round t25-e2, closed at 1.111 ns
  on r14's views): SIGNOFF PASS with 29 checks, levels passed on so-r14
  (run so-t25, `--record`). Setup +18.6 ps at SS, hold +21.8 ps at SS and
  +4.6 ps at FF, shift setup +7.52 ns, clock slew 18.1 ps at TT, static
  drop 1.68% VDD and 1.60% VSS, DRC and LVS clean, 237.6 mW for the whole
  block, 27,528 cells synthesized. 48.4% utilization, 0.5% SLVT, the die,
  pins and feed points of release 1.1 (`scripts/check_layout.tcl`).
- Flat (run flat-t25, `runs/flat_t25/`): no slice port path of the four
  instances over budget version 2 in any of the five sessions. Setup WNS
  +18.6 ps at SS, hold WNS +4.6 ps at FF, worst port margins +20.5 ps setup
  (`u_slice3` `media_wr_data[30]`) and +16.1 ps hold (`u_slice3`
  `media_wr_ready`), 1.1: +20.3 and +13.8 ps.
- Sign-off bench: 2,000 admissions and 999 releases per 1,000 cycles in the
  lowest slice, 10 cycles from durable to release (so-t25; release 1.1's
  RTL gives 1,876 and 976, run bench-r11). Top mutants 26 of 30 and 19 of 20
  in control logic, line and branch coverage 99.6% and 99.7% (so-t25).

The own clock report misses both of release 1.1's clock bounds, and both
misses are listed in `signoff/pending`. The slice's insertion is 238.9 ps
at SS, just under its band of 238.9 to 258.9 ps. The top's arrival at the
slice pins is 181.9 ps, under its band of 195 to 215 ps. The top's tree is
balanced 209 ps after the slice pins to follow the slice's earlier tree,
and its registers sit at 380.2 ps. The routed tree is about 24 ps earlier
than its placement estimate. Flat timing shows that budget version 2 holds
on these arrivals. The delay at the root that would move the top's tree back
into the band has not been built.

The added bench lists one miss, `row_drain`. A write admitted while its
initiator's row is held waits for a fresh row read, so one initiator
streaming into one slice leaves a gap after every row. 192 writes at one lane
a cycle are released over 225 cycles, and a long stream gives 954 releases
per 1,000 cycles. At two lanes a cycle, and for sequential lines at an
interleave granule of 7, the figures are 204 cycles and 982. A held backlog
of 192 writes of one initiator drains in 195 cycles.

Main against its targets:

| target | limit | main measured | run | state |
|---|---|---|---|---|
| slice outline | at most 11,893 um2 | 12,877 um2 (119.232 x 108.000 um) | r14-e3, `scripts/check_layout.tcl` | missed, listed as in 1.1 |
| die | at most 56,500 um2, 5:4, channels at most 10 um | 61,100 um2, 1.2501, 3.53 um | t25-e2, `scripts/check_layout.tcl` | area missed and listed; shape and channels met |
| slice utilization after routing | 53 to 59% | 57.4% | r14-e3, `scripts/check_layout.tcl` | met |
| slice setup SS, hold SS and FF, both modes | 0 | +13.1 ps; +28.1 and +9.2 ps | so-r14 | met |
| top setup SS, hold SS and FF, both modes | 0 | +18.6 ps; +21.8 and +4.6 ps | so-t25 | met |
| clock slew at TT | at most 60 ps | slice 35.2 ps, top 18.1 ps | so-r14, so-t25 | met |
| static drop | slice 1%, top 2% | 0.77% / 0.85%, 1.68% / 1.60% | so-r14, so-t25 | met |
| DRC and LVS | no violation | clean at both levels | so-r14, so-t25 | met |
| SLVT share | at most 32% | slice 1.5%, top 0.5% | `scripts/check_layout.tcl` on r14-e3 and t25-e2 | met |
| bench admission, release, latency (the required workload) | 1,990, 990, 12 cycles | 2,000, 999, 10 | so-t25 | met |
| budget version 2, every port of four instances | no port over | none over, 16.1 ps or more | flat-t25 | met |
| slice and top clock arrival at SS | within 10 ps of 248.9 and 205.0 ps | 238.9 and 181.9 ps | r14-e3 and t25-e2, `scripts/clock_report.tcl` | missed, listed |
| power, reported | none | 53.2 mW a slice, 237.6 mW in all | so-r14, so-t25 | reported |

Release 1.1 is the design at commit fba8394: the same function, budgets and
targets as 1.0 in a smaller slice and die (`doc/plan.rst`, Revision 1.1,
slice area; `runs/area_recovery.rst`). One `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of that commit (run
release-1.1, 2 h 44 min, `runs/release.rst`) rebuilt both levels to GDS and
gave SIGNOFF PASS on the slice and on the top with the release bars, and the
project's own checks passed, flat timing against budget version 2 among
them. Two targets are missed after three attempts and listed in
`signoff/pending`: the slice outline and the die area. That bench measured
admission with initiators drawn at random and release from a backlog of one
granted epoch; under the required workload the same RTL misses admission and
release (1,876 and 976, run bench-r11). Every database of
that run is byte-identical to the one that runs so-r12 and so-t22r signed
off, so the figures below, which name those runs, are the release's. Its
hand-off views were built in the same checkout by `make handoff` at commit
e28b015, which changes only the hand-off scripts, documents and records (run
handoff-r1.1, 29 files).

Release 1.0 is the design at commit 89f6016. One `make signoff` from a
clean checkout of that commit (run release-1, 3 h 48 min, `runs/release.rst`)
rebuilt both levels to GDS and gave SIGNOFF PASS on the slice and on the top
with the release bars, and the project's own checks passed. Under the
required workload its RTL gives 1,876 admissions and 976 releases (run
bench-r10). Every database of that run is byte-identical to the one that
runs so9 and so-t8 signed off. Its hand-off views were built from it by `make handoff` (run
handoff-r1). Main no longer builds release 1.0's layout; it rebuilds from
commit 89f6016 with `make signoff`.

Release 1.1 against release 1.0:

- The slice RTL is restructured for area with the same function and cycle
  behaviour: 5.4% less standard-cell area at synthesis (5,266 um2, 41,164
  cells). The locked bench, coverage (100%), mutants (29 of 30 and 19 of 20),
  `make model` and the added bench `tb/poe_tb_area.sv` pass, but for one
  listed miss of the added bench (`row_drain`, which release 1.0 misses in
  the same way).
- Slice (run r12, signed off as so-r12): 119.232 x 108.000 um, 12,877 um2
  (4.7% below 1.0), 56.8% utilization. SIGNOFF PASS, 28 checks. Setup
  +13.6 ps at SS, hold +7.9 ps at FF, shift setup +6.46 ns, clock slew
  53.3 ps at TT, static drop 0.77% VDD and 0.79% VSS, DRC and LVS clean,
  53.6 mW (1.0: 55.5 mW).
- Top (run t22, final of its second ECO round t22-e2b, sign-off so-t22r):
  die 276.372 x 221.080 um, 61,100 um2 (3.8% below 1.0), spine 33.9 um,
  column channels 3.53 um. SIGNOFF PASS, 29 checks, levels passed on
  so-r12. Setup +18.2 ps at SS, hold +3.2 ps at FF, shift setup +7.41 ns,
  clock slew 19.2 ps at TT, static drop 1.69% VDD and 1.61% VSS, DRC and
  LVS clean, 237.8 mW for the whole block (1.0: 245.3 mW). Clock at SS:
  the top's flops 437.4 ps, the slice pins 214.9 ps (1.0: 442.5 and
  205.0), the slice's own insertion 251.6 ps (248.9).
- Flat (run flat-t22, `runs/flat_1.1/`): no slice port path of the four
  instances over budget version 2 in any mode or corner; setup WNS
  +14.5 ps at SS, hold WNS +1.3 ps at FF (a top path in the ingress queue),
  worst port margins +20.3 ps setup and +13.8 ps hold.
- The two area targets are missed and listed in `signoff/pending`: a slice
  of 11,893 um2 and a die of 56,500 um2 need the 48-group slice, which all
  three attempts overfill (58.8% at placement, then 60.9% and 61.8% at the
  clock tree against the 53 to 59% band; runs a1-p48, a2-48 and a3-48).
  Revision 1.1 is laid out in the 50-group outline, the smallest that holds
  the design inside the band.
- ECO rounds no longer swap gate inputs, split nets that break the slew
  limit on their extracted wires, and route again nets that an earlier
  round left without any route. `make handoff` also hands off the top's
  abstract and its SS, TT and FF timing models, checks the pins of both
  levels' views against their final DEFs, each final DEF against its final
  database, and the slice abstract against the master that the top places.

Release 1.1 against its targets (layouts made by the flow of commit
b7aaf58 on the RTL of a310245, whose databases release-1.1 rebuilt byte
for byte at fba8394):

| target | limit | 1.1 measured | run | state |
|---|---|---|---|---|
| slice outline | at most 11,893 um2 (12% below 1.0) | 12,877 um2 (119.232 x 108.000 um) | r12-e2, `scripts/check_layout.tcl` | missed after three attempts, listed in `signoff/pending` |
| die | at most 56,500 um2, 5:4, channels at most 10 um | 61,100 um2 (276.372 x 221.080 um), 1.2501, 3.53 um | t22-e2b, `scripts/check_layout.tcl` | area missed and listed; shape and channels met |
| slice utilization after routing | 56% (53 to 59%) | 56.8% | r12-e2, `scripts/check_layout.tcl` | met |
| slice setup SS, hold SS and FF, both modes | 0 | +13.6 ps; +28.0 and +7.9 ps | so-r12 | met |
| top setup SS, hold SS and FF, both modes | 0 | +18.2 ps; +17.9 and +3.2 ps | so-t22r | met |
| clock slew at TT | at most 60 ps | slice 53.3 ps, top 19.2 ps | so-r12, so-t22r | met |
| static drop | slice 1%, top 2% | 0.77% / 0.79%, 1.69% / 1.61% | so-r12, so-t22r | met |
| DRC and LVS | no violation | clean at both levels | so-r12, so-t22r | met |
| SLVT share | at most 32% | 0% at both levels | `scripts/check_layout.tcl` on r12-e2 and t22-e2b | met |
| bench admission, release (64 initiators each closing every 16 writes, staggered and in lockstep), latency | 1,990, 990, 12 cycles | 1,876, 976, 10 | bench-r11 (sign-off bench at release 1.1's RTL) | admission and release missed; main's RTL gives 2,000, 999, 10 (bench-m1) |
| budget version 2, every port of four instances | no port over | none over, 13.8 ps or more | flat-t22 | met |
| slice and top clock arrival at SS | within 10 ps of 248.9 and 205.0 ps | 251.6 and 214.9 ps | r12-e2 and t22-e2b, `scripts/clock_report.tcl` | met |
| power, reported | none | 53.6 mW a slice, 237.8 mW in all (1.0: 55.5, 245.3) | so-r12, so-t22r | reported |
| release from a clean checkout | one `make signoff SIGNOFF_ARGS=--release`, SIGNOFF PASS at both levels, own checks passing | SIGNOFF PASS (28 and 29 checks), own checks passed with the two listed area misses | release-1.1 | met |

Some things stay open outside sign-off. Every figure on a path through a
register file is an estimate, because the register files have typical-only
timing and power views (`doc/integration.rst`, Figures on typical-only
models). Four top mutants and two slice mutants survive the testbench in
release 1.1, and five top mutants on main, for the reasons in
`runs/mutant_survivors.rst`. In release 1.0 the ECO rounds of the
slice and the top's first round may still swap pins, which leaves the timer
reading the old pin's wire until the next extraction
(`runs/flat_closure.rst`).

Release 1.0's figures, which the tables below also give:

- Slice (release-1; so9, final of run r6-e2c): SIGNOFF PASS, 28 checks in
  release-1, lock in a run of its own. Setup +20.4 ps at SS, hold +5.7 ps at
  FF, shift setup +6.47 ns, clock slew 25.9 ps at TT, static drop 0.86% VDD
  and 0.84% VSS, DRC and LVS clean, utilization 57.1%.
- Top (release-1; so-t8, final of run t20-e2c): SIGNOFF PASS, 29 checks in
  release-1. Setup +4.9 ps at SS, hold +1.1 ps at FF, shift setup +7.43 ns,
  clock slew 21.5 ps at TT, static drop 1.58% VDD and 1.56% VSS on the
  assumed bump map (limit 2%), DRC and LVS clean, levels passed on the
  slice of the same run.
- Flat (`runs/flat/`, run flat-t21, repeated in release-1 with the same
  path reports): no slice port path over budget version 2 in any mode or
  corner; setup WNS +4.9 ps at SS (the top path `lane_select[93]` into
  `u_epoch_tracker.holds[220]`), hold WNS +1.7 ps at FF, `scan_en` 838.3 ps
  or more inside its shift budget.

Worst margin of each slice port group against budget version 2 in the flat
run of the final databases (`runs/flat/`, run flat-t21), in ps, func mode,
setup at SS / hold at FF:

| port group | u_slice0 (R0) | u_slice1 (MY) | u_slice2 (MX) | u_slice3 (R180) |
|---|---|---|---|---|
| spine inputs | +229.0 / +29.6 | +226.9 / +37.6 | +359.9 / +27.6 | +354.3 / +43.8 |
| reset | +302.5 / +204.1 | +277.6 / +229.4 | +329.0 / +180.5 | +237.8 / +215.9 |
| scan input | +77.8 / +32.4 | +77.6 / +44.3 | +78.1 / +29.7 | +60.0 / +43.8 |
| media inputs | +31.5 / +21.0 | +26.7 / +30.9 | +36.0 / +16.9 | +22.6 / +34.2 |
| spine outputs | +463.6 / +49.8 | +409.0 / +42.2 | +530.9 / +53.5 | +540.0 / +43.4 |
| scan output | +72.6 / +96.1 | +40.9 / +83.4 | +160.9 / +58.9 | +162.7 / +46.4 |
| media outputs | +32.5 / +39.2 | +38.5 / +29.3 | +29.5 / +43.3 | +42.3 / +25.9 |
| scan_en, shift setup at SS | +847.9 | +841.7 | +852.7 | +838.3 |

| item | target | measured | run |
|---|---|---|---|
| descriptors admitted per 1,000 cycles, 64 initiators each closing every 16 writes, staggered and in lockstep | at least 1,990 | 1,876 (missed) | sign-off bench at release 1.0's RTL, run bench-r10 |
| releases per 1,000 cycles, lowest slice, the same workload | at least 990 | 976 (missed) | sign-off bench at release 1.0's RTL, run bench-r10 |
| durable-to-release latency | at most 12 cycles | 10, every slice pair and initiator | sign-off bench, runs so2 and release-1 |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | sign-off `coverage`, runs so9, so-t8 and release-1 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 27 of 30 and 19 of 20; slice 29 of 30 and 19 of 20 (survivors in `runs/mutant_survivors.rst`) | sign-off `mutants`, runs so9, so-t8 and release-1 |
| slice cells | 48,000 at most (72,000 synthesized) | 44,165 synthesized, 49,386 routed | runs so8, r6-e2c |
| top cells (own logic) | 30,000 at most (45,000 synthesized) | 23,408 synthesized, 32,610 routed | runs so-t7, t20-e2c |
| slice setup slack at SS | 0 | +20.4 ps (func), +6.47 ns (shift) | sign-off so9 and release-1 |
| slice hold slack at FF | 0 | +5.7 ps (func and shift) | sign-off so9 and release-1 |
| slice DRC and LVS | no violation | 0 and 0 | sign-off so9 and release-1 |
| slice clock slew at TT | at most 60 ps | 25.9 ps | sign-off so9 and release-1 |
| slice static drop | at most 1% | 0.86% VDD, 0.84% VSS | sign-off so9 and release-1 |
| top setup and hold slack | 0 | +4.9 ps setup at SS, +1.1 ps hold at FF | sign-off so-t8 and release-1 |
| top clock slew at TT | at most 60 ps | 21.5 ps | sign-off so-t8 and release-1 |
| top DRC and LVS | no violation | 0 router violations, LVS clean, DRC nothing beyond the stock classes (134 of 667 windows) | sign-off so-t8 and release-1 |
| top static drop | at most 2% | 1.58% VDD, 1.56% VSS (35 bumps per rail, 570 feed points) | sign-off so-t8 and release-1 |
| flat timing, slice ports | budget version 2 | none over in func and shift; setup WNS +4.9 ps at SS (a top path), hold WNS +1.7 ps at FF | `runs/flat/`, runs flat-t21 and release-1 |
| slice utilization | 56% after routing | 57.1% | final of r6-e2c, `scripts/check_layout.tcl`, also in release-1 |
| outline | 5:4 | 281.772 x 225.400 um (1.2501), column channels 3.53 um | final of t20-e2c, `scripts/check_layout.tcl`, also in release-1 |
| media port cells in the edge strips | all | 332 of 332 | runs t9 to t13, `scripts/check_floorplan.tcl` |
| slice clock tree at SS | no bound in the plan | insertion 248.9 ps, skew 51.4 ps | run r6-e2c, `scripts/clock_report.tcl`, also in release-1 |
| top clock tree at SS | no bound in the plan | insertion 442.5 ps, spread 41.6 ps (the top's flops; its slice pins at 205.0 ps) | final of t20-e2c, `scripts/clock_report.tcl`, also in release-1 |
| scan shift through every chain | every chain its stitched length | slice 8 chains (826 flops at most), top 36 chains (943) | `scripts/scan_shift.sh`, final netlists of r6-e2c and t20-e2c, also in release-1 |
| control outputs after reset (four-state) | never unknown | none unknown over 124 cycles | `scripts/four_state.sh`, release-1 |
| SLVT share | at most 32% | 0% (LVT only) at both levels | `scripts/check_layout.tcl`, finals of r6-e2c and t20-e2c, also in release-1 |

Figures from the flow are the flow's own timing, with the register files'
typical-only views; sign-off extracts and times every level afresh.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, latency, budgets, floorplan, clocking |
| `doc/interface.rst` | ports, packet formats, ordering rules, reset, registers |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | for chip integration: outline, pins, clock, power, reset, scan, budgets, hand-off views |
| `model/README.rst` | the Murphi models of the protocol and pipelines |
| `runs/runs.rst` | every decisive run with its figures |
| `runs/release.rst` | the release runs of 1.1 and 1.0: verdicts, own checks, stage times, hand-off |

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
    make views-poe_top                # its abstract and timing views for the chip
    make signoff                      # all of the above, sign-off of both levels at 900 MHz and of the slice at 1,000 MHz, own checks
    make own-checks                   # layout targets, clock reports, scan shift, four-state, flat timing
    make model                        # Murphi models, a few minutes each
    make bench                        # testbench through the sign-off command
    make handoff HANDOFF_RUN=NAME     # integration views of both final levels into build/handoff
    make signoff SIGNOFF_ARGS=--release   # the release run: sign-off with its release bars
    make image                        # layout pictures of both final levels for the documents

The build folder is `build/`. Each stage is redone when the hash of its
inputs changes. The stages are synth, floorplan, place, cts, route, eco,
eco2 and eco3 (timing repair on the extracted wires, then detailed routing of
the nets it touched; each later round works on the one before's wires),
rename (nets that share an instance's name get their own, and the wires are
extracted again) and final (fill, DEF, netlist, GDS). Each level's
`FINAL_SOURCE` names the database that final takes: the third ECO round at
the slice, the second round renamed at the top. The slice closes to the
1,000 MHz constraints and the top to the 900 MHz ones (`FLOW_SPEED_GRADE`).
Only SIGNOFF PASS from `signoff run` counts as sign-off.

## Test command

    make check

It runs sign-off on the RTL of both levels (lock, design, bench, and mutants
on the top), the added bench `tb/poe_tb_area.sv` with its listed miss and its
failing case, takes the slice through global placement, runs the early
constraint checks on the placed slice and the synthesized top, and runs the
project's own checks with their failing cases: the four-state reset
simulation, the floorplan check, the scan shift simulation of the placed
slice, and the hand-off's stand-alone SDC, pin and placed-master checks. It ends with an
`N passed, N failed` line.

Four failing-input cases need a routed or placed top and are not in
`make check`; each was run once by hand and failed as it should:
`tests/cases/check_layout_bad.sh`, `tests/cases/clock_report_bad.sh`,
`tests/cases/flat_timing_bad.sh` and `tests/cases/check_floorplan_top_bad.sh`
(a top without rows in an edge strip, and a media port buffer outside it).
On the finals of t25-e2 and r14-e3, `tests/cases/flat_timing_bad.sh` failed
flat timing on a missing and a truncated slice SPEF, on a 100 ps
spine-output budget (5 port paths over it, all `durable_valid`) and on a pending row that gives
4. `tests/cases/clock_report_bad.sh` caught 7 of 7, among them pending rows
that give another figure than the one measured. `make own-checks` runs the
flat script after the flat runs.
Where the sign-off command is the judge, the project writes no check of its
own; the own checks cover what it does not measure (utilization band,
outline, channels, SLVT share, the top's pins against release 1.1's table,
1.1's clock bounds, scan shift, four-state reset, flat port timing against
the budget of each grade).
