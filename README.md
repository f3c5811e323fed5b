# Woodstockite-POE

The persist-order unit of a CXL persistent-memory expander. It takes write
descriptors from the fabric, two a cycle, holds each write until every
earlier epoch of its initiator is durable in every DDR5 channel, sends it to
its channel's write queue, and returns one durability acknowledgment per
epoch in epoch order. It is built in ASAP7 at 900 MHz as four hardened
channel slices (`poe_slice`) around a spine of top logic (`poe_top`).

(layout picture: see Results)

## Results

Not signed off. The table gives each target and the figure measured so far,
with the run that produced it.

| target | goal | measured | run |
|---|---|---|---|

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification with floorplan, clocking and budgets |
| doc/interface.rst | ports, formats, ordering rules, reset, registers |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/runs.rst | every decisive run with its figures |

## Tools

The flow needs the tools installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and the ASAP7 PDK (`$PDK_ROOT`). `make model` also needs the Debian package
`rumur`.

## Test command

    make check

It runs sign-off on the RTL (lock, design, bench and mutants), takes the slice
through global placement, runs the early constraint checks on both levels and
the floorplan check, and ends with a `N passed, N failed` line.
