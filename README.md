# Woodstockite-POE

The persist-order unit of a CXL persistent-memory expander. It takes write
descriptors from the fabric, two a cycle, holds each write until every
earlier epoch of its initiator is durable in every DDR5 channel, sends it to
its channel's write queue, and returns one durability acknowledgment per
epoch, in epoch order. It is built in ASAP7 at 900 MHz (`clk`, 1.111 ns) as
four hardened channel slices (`poe_slice`, 192 pending entries each) around
a spine of top logic (`poe_top`).

![poe_top after placement: four slices at R0, MY, MX and R180 around the spine](doc/layout_top.png)

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their floorplans. The slice has a clock tree (run c2) and a global
route without overflow, but its detailed routing did not converge in its
first attempt (run r1). The top has no clock tree or routing yet, and no
level has GDS or a full sign-off run. The testbench passes on the RTL.

| item | target | measured | run |
|---|---|---|---|
| descriptors admitted per 1,000 cycles | at least 1,990 | 2,000 | bench `test=workload`, commit 5a88d16 |
| releases per 1,000 cycles, lowest slice | at least 990 | 1,000 | bench `test=workload`, commit 5a88d16 |
| durable-to-release latency | at most 12 cycles | 10, every slice pair and initiator | bench `test=latency`, commit 5a88d16 |
| slice cells | 24,000 planned, 48,000 at most | 44,134 synthesized, 46,683 placed | runs s7 (`runs/entries.rst`) |
| top cells (own logic) | 15,000 planned, 30,000 at most | 23,256 synthesized, 27,352 placed | run t3 |
| slice setup slack at SS, placed | no worse than -55 ps at placement, 0 at sign-off | -1.4 ps (TNS -1.4 ps) | run s7 |
| top setup slack at SS, placed | as above | -4.2 ps (TNS -31 ps) | run t3 |
| hold slack at SS, placed | 0 | +10.7 ps slice, +10.8 ps top | runs s7, t3 |
| slice utilization | 56% after routing | 48.1% at placement | run s7 |
| outline | 5:4 | 289.7 x 234.0 um (1.238) | run t3 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 18 of 20 | sign-off `mutants`, commit 5a88d16 |
| scan shift through every chain | every chain its stitched length | slice 8 chains (826 flops at most), top 36 chains (943) | `scripts/scan_shift.sh`, commit 132b8af |
| control outputs after reset (four-state) | never unknown | none unknown over 124 cycles | `scripts/four_state.sh`, commit 0d80fcc |
| slice clock tree at SS | skew within 5% of the period or 30 ps at port registers | insertion 328 to 388 ps, about 60 ps skew over all registers | run c2 |
| slice cells after the clock tree | 48,000 at most | 49,880 with 2,089 hold buffers | run c2 |
| static IR drop, SLVT share, DRC, LVS | specification | not measured yet | |

Figures at placement rest on ideal clocks, placement parasitics and the
register files' typical-only timing views, so they are estimates.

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
| `flow/` | synthesis, scan, floorplan, power grid and placement scripts |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `designs/` | design descriptions for sign-off, written by `scripts/design_json.py` |
| `scripts/` | landing checks, floorplan check, layout picture |

## Tools

The build needs the tools installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator and
KLayout. `make model` also needs the Debian package `rumur`.

## Building

    make place-poe_slice views-poe_slice place-poe_top   # both levels through placement
    make model                                           # Murphi models, a few minutes each
    make bench                                           # testbench through the sign-off command

The build folder is `build/`. Each stage is redone when the hash of its
inputs changes.

## Test command

    make check

It runs sign-off on the RTL of both levels (lock, design, bench, and mutants
on the top), takes the slice through global placement, runs the early
constraint checks on the placed slice and the synthesized top, and runs the
project's own checks with their failing cases: the four-state reset
simulation, the floorplan check and the scan shift simulation of the placed
slice. It ends with an `N passed, N failed`
line.
