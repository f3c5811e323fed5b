Woodstockite-POE design plan
============================

The persist-order unit (POE) sits between the CXL transaction layer and the
four DDR5 channel controllers of a persistent-memory expander. Writes arrive as
descriptors tagged with an initiator and an epoch. A write may go to its
channel only once every earlier epoch of its initiator is durable in every
channel, and the initiator gets one acknowledgment per epoch, in epoch order,
once all of its writes are durable. Write data stays in a buffer outside the
block and is named by a handle. The ports, formats and ordering rules are in
the interface specification (``doc/interface.rst``).

The block is built in ASAP7 at 900 MHz (``clk``, 1.111 ns) as two levels:

* ``poe_slice``, one per DDR5 channel, hardened once and placed four times
  (``u_slice0`` NW at R0, ``u_slice1`` NE at MY, ``u_slice2`` SW at MX,
  ``u_slice3`` SE at R180);
* ``poe_top``, the spine logic between the slice columns, with the four slices.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clock
     - ``clk`` 1.111 ns (``func``), 10 ns (``shift``, ``scan_en`` = 1)
   * - uncertainty
     - 33 ps setup, 8 ps hold; 5% OCV derate, 10% on typical-only macro views
   * - corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF
   * - throughput
     - two descriptors admitted a cycle, one release per slice a cycle
   * - durable-to-release latency
     - at most 12 cycles without contention
   * - slice utilization
     - 56% at the end of routing
   * - channel between slices
     - at most 10 um
   * - outline
     - 5:4, wide east-west
   * - SLVT share
     - at most 32% of cells at each level
   * - static IR drop
     - 3% in all: 1% inside a slice, 2% at the top
   * - macro power
     - 2 mW for each 64x64 or 128x64 register file at full load
   * - layers
     - slice signals M1 to M6, top signals M1 to M7, M8 and M9 power only
   * - top port budgets
     - fabric and reset 610 ps, media 445 ps, shift 2 ns

Units
-----

Top (spine):

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``ingress``
     - input registers for both lanes, opcode decode, epoch-tag check, channel
       select from ``INTERLEAVE``, in lane order
   * - ``config_regs``
     - the register map of the interface specification
   * - ``epoch_tracker``
     - per initiator the oldest outstanding, head and open epoch (5-bit
       numbers) and the holds vector of the open epoch, in flops
   * - ``steer``
     - per slice a two-lane register with the slice's write or a close marker
   * - ``epoch_ledger``
     - holds and durable bits per initiator and epoch in two 64x64 register
       files, the close queue and the report pipeline
   * - ``durable_arbiter``
     - one durable report a cycle from the four slices, round robin
   * - ``ack_sequencer``
     - one acknowledgment a cycle, in epoch order per initiator, merged with
       config read data
   * - reset pipeline
     - registered ``rst_n`` and the post-reset sweep

Slice:

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``slice_ingress``
     - allocates up to two entries a cycle, writes the store and the matrix
   * - ``entry_state``
     - per entry valid, state, initiator and epoch in flops; per initiator the
       granted epoch, the last closed epoch, the count of writes of the granted
       epoch not yet durable and the held flag
   * - ``dep_matrix``
     - one row of ENTRIES bits per initiator over four 64x64 register files
       (entry bits [1:0] select the file, bits [7:2] the bit)
   * - ``release_picker``
     - picks one releasable write a cycle by find-first-set over a masked row
   * - ``desc_store``
     - the 64-bit payload of each entry in two 128x64 register files
   * - ``completion``
     - completion lookup, count update, durable report and entry free

Epoch accounting
----------------

Each slice reports (i, E) once, when E is granted, E is closed in the slice,
the slice held at least one write of E, and all of them are durable. The
count of writes of the granted epoch is loaded at grant from the popcount of
the epoch-masked matrix row, since every write of that epoch is still blocked
then, and counts up for each later admission. The picker keeps a flag per
initiator that is set when a write of an epoch not yet granted is admitted,
and a grant reads the row only for a flagged initiator. Without the flag the
slice holds no write of the epoch, so the count stays at zero and the row
read goes to the picker queue instead. A slice that held no write of E
never reports it: the ledger's holds bits already say which slices must
report, and a report from another slice could arrive after the epoch retired
and leave a stale durable bit for the epoch that reuses the tag 16 epochs
later.

The top finds an epoch durable when it is closed and its durable bits cover
its holds bits. It then clears the epoch's bits in the same ledger write,
advances the head and broadcasts the grant of the next epoch.

Epoch numbers inside the block carry 5 bits. An epoch stays outstanding until
its acknowledgment has left, so at most 16 are outstanding per initiator and
a 4-bit tag is never reused while its epoch is outstanding.

Protocol model findings
~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models (``model/README.rst`` gives their sizes and what they leave
out) found no error in the rules above, and every deliberately broken variant
gave a counterexample. Writing them fixed these rules:

* A slice keeps its own 5-bit granted and closed epoch numbers per initiator,
  and epoch E counts as closed in the slice when the closed number less E,
  modulo 32, is between 1 and 16. A grant can reach a slice before the close
  marker of the epoch before it, when that slice held no write of it. The
  16-epoch limit keeps a slice less than 16 closes behind the tracker, so the
  comparison never wraps.
* Writes and close markers are handled in link order inside the slice, so a
  marker never passes a write that waits for an entry.
* The count loaded at grant is the popcount of the row as loaded, including
  writes admitted while the row read was in flight. Those are not counted a
  second time, and each later admission of the granted epoch adds one.
* The ledger's report stage bypasses the durable and holds writes made at the
  edge that captures its row read, and every close still in the queue. Holds
  bits of a retired epoch stay until the next close of the same tag
  overwrites them, which is harmless because retiring clears the durable bits.
* Without the 16-epoch limit a close can land on a ledger slot that is still
  in use, so the limit is part of the protocol, not only of flow control.
* A grant may skip its row read only while the initiator's waiting flag is
  clear. The admission sets the flag in its own cycle, and the grant's read
  clears it only when neither its row nor an admission of its own cycle holds
  a write of a later epoch.

Durable-to-release latency
--------------------------

Every crossing between the levels is register to register, so it costs one
cycle. Cycle 0 is the completion of the last write of epoch E at slice A's pin.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - step
   * - 1
     - A
     - completion registered, entry looked up, count reaches zero with E closed
   * - 2
     - A
     - durable report registered at A's output
   * - 3
     - top
     - report registered at the arbiter, granted
   * - 4
     - top
     - ledger row read
   * - 5
     - top
     - epoch found durable, head advanced, grant registered at the spine output
   * - 6
     - B
     - grant registered at B's input
   * - 7
     - B
     - row read address captured by the matrix register files
   * - 8
     - B
     - masked row registered
   * - 9
     - B
     - find-first-set, store read address captured
   * - 10
     - B
     - release registered, visible at B's media pin

This leaves two cycles of the 12-cycle budget for extra port registers. The
picker queue is bypassed when empty, so that it costs no cycle here.

Release wait
------------

The release picker serves the initiators that have releasable writes in
round-robin order, one snapshot row each. A row read is issued in one cycle,
at whose end the matrix register files take the row address. In the next
cycle the row is masked to the blocked writes of the granted epoch and loaded
into one of the three row registers, and from the cycle after that the head
row gives one write a cycle, which is at the media pin two cycles after its
pick. With three row registers, rows of one write each follow one another
without a bubble. A write admitted after its initiator's row was read sets
that row's requeue flag, so the initiator joins the queue again when the row
is done. A grant takes one row read when its initiator has writes in the
slice that wait for a grant (the waiting flag). It loads a row of its own
when a row register is free, and otherwise the initiator is queued at the
latest when the grant's count arrives, three cycles after the read. A row
that the read finds empty is skipped without a pick.

Rows held at the same time belong to different initiators, so they hold
different blocked entries. A row is read no earlier than the cycle after the
row three ahead of it is done, and at that read it and the two rows still
held ahead of it hold at most ENTRIES writes between them. We can therefore
group the rows in threes, and each group takes at most ENTRIES + 1 cycles
after the group before it, plus one cycle for each empty row and for each
read that a grant takes from the queue.

Now take a write W of initiator i that becomes releasable at the slice pins
in cycle P. By cycle P + 4 at the latest, i is queued for W or its row is
marked for requeue, the four cycles being the grant's path through the row
read and the count. The rows held then hold at most ENTRIES - 1 writes
besides W and are done within ENTRIES + 3 cycles. Initiator i is queued again
when its own row, read before W, is done, and at most two more rows are read
before then. From there the queue reaches i before any other initiator gets a
second row, and each grant that takes a row read adds at most one row. With n other initiators and grants, counted as in rule 5, the row that
holds W is therefore at most the m-th row read after cycle P + 4, with
m = n + 1 + min(n, 2). These rows make ceil(m / 3) groups, so W is at the
media pin within

    (1 + ceil(m / 3)) x ENTRIES + 3m + 10

cycles of P. The constant collects a cycle for each group, the empty rows,
the reads taken by grants, the four-cycle grant path and the two cycles from
pick to pin. This is the bound of ordering rule 5 in the interface
specification.

For example, one other initiator streaming writes of its granted epoch gives
n = 1 and m = 3. W waits for the rows already held and then for one row of
the streamer, which can have refilled the slice meanwhile, so the bound is
2 x ENTRIES + 19 cycles, 403 at 192 entries and 531 at 256. Each further
three initiators can add up to ENTRIES cycles, because a row read just after
the row three ahead of it is done can again hold nearly every entry.

Timing budget
-------------

At SS a stage has 1,111 ps less 33 ps of setup uncertainty. Of the remaining
1,078 ps, the launching flop's clock-to-output (about 60 ps in LVT at SS),
the capturing flop's setup (about 25 ps), the 5% derate on data and on the
clock paths that do not share a tree (about 45 ps and 15 ps) leave about
900 ps for logic and wire, which is 18 to 20 gates. A register-file read
costs 218 ps from the clock edge in its typical view, 240 ps with the 10%
derate that a typical-only view carries, and its inputs need 50 ps of setup.
The find-first-set over a row (192 bits as built) with the clear of the picked bit is the
deepest planned logic.

Slice port budgets, version 1
-----------------------------

Every crossing between the spine and a slice starts and ends at a register,
so the two levels share the period. The top gets 60% of the usable period
outside a slice pin and the slice 40% inside. The slice's constraint set
therefore places 0.6 x 1,111 = 667 ps outside each spine-side pin, as input
delay on ``steer_``, ``grant_``, ``durable_ready`` and ``rst_n``, and as
output delay on ``steer_ready``, ``durable_``, ``free_count`` and
``error_completion``. The media ports take the top's 445 ps plus the top's
wire and buffer between the die edge and the slice pin, about 20 ps for the
2 um strip and one port buffer, so 465 ps. These figures are version 1 of the
slice budget, set before the first flat run. Version 2 below replaced them.

Slice port budgets, version 2
-----------------------------

Version 2 was set once, from the flat timing run flat-t16 (``runs/flat_t16/``):
the routed top of run t16, built against the routed slice's views, with the
routed slice of run r4, both on their extracted wires, five sessions (func at
SS, TT and FF, shift at SS and FF). It is not changed again. Each figure below
is the worst over the four instances. "Outside" is the delay that the top adds
between the slice pin and the register across the boundary, counted from the
slice's own mean clock arrival, as the slice's SDC counts its port delays.
"Inside" is what the slice itself spends on the same path. Setup figures are
at SS, where a stage has 1,078 ps to share between the two (the period less
the setup uncertainty). For hold, the least outside delay is given at FF, and
at SS where that is lower.

.. list-table:: Spine and media ports, functional mode (ps)
   :header-rows: 1

   * - group
     - ports
     - max, v1 / v2
     - worst outside / inside (SS)
     - min, v1 / v2
     - least outside, FF (SS)
   * - spine inputs
     - ``steer_valid``, ``steer_data``, ``grant_*``, ``durable_ready``
     - 667 / 667
     - 406.0 / 173.2 (``grant_initiator``, u_slice1)
     - 0 / -20
     - -5.4 (41.3), ``steer_data``
   * - reset
     - ``rst_n``
     - 667 / 760
     - 700.3 / 153.7 (u_slice3)
     - 0 / -20
     - 221.2
   * - scan input
     - ``scan_in``
     - 667 / 820
     - 755.7 / 220.7 (u_slice0)
     - 0 / -20
     - 11.3
   * - media inputs
     - ``media_wr_ready``, ``media_cpl_*``
     - 465 / 535
     - 521.2 / 137.9 (``media_cpl_tag``, u_slice0); ``media_wr_ready`` 509.6 / 568.7
     - 0 / -35
     - -20.8 (-18.2), ``media_wr_ready``
   * - spine outputs
     - ``steer_ready``, ``durable_*``, ``free_count``, ``error_completion``
     - 667 / 667
     - 340.6 / 161.1 (``durable_valid``, u_slice1)
     - 0 / -65
     - -18.9 (-48.4), ``free_count``
   * - scan output
     - ``scan_out``
     - 667 / 820
     - 772.6 / 232.2 (u_slice1)
     - 0 / 0
     - 46.4
   * - media outputs
     - ``media_wr_valid``, ``media_wr_data``
     - 465 / 480
     - 451.6 / 179.4 (``media_wr_data``, u_slice2)
     - 0 / 0
     - 26.5

The reasons, group by group:

- Spine inputs keep their maximum, which leaves 261 ps for the top's wires to
  move. Their minimum goes to -20 ps because the top's launching registers sit
  up to 5 ps ahead of the slice's mean clock at FF.
- The reset is a synchronous input that the top buffers along the spine to
  all four slices, and it arrives 700 ps after the clock at SS. The slice
  spends at most 154 ps on it, so 760 ps outside still leaves it 318 ps.
- The spine outputs' minimum goes to -65 ps because the top's capturing
  registers are clocked up to 48 ps after the slice's mean at SS. The slice
  then holds its outputs for at least 73 ps after its mean clock arrival
  (the uncertainty included), which at FF takes a few hold buffers on
  ``free_count`` and ``durable_*``, since their own delay there is 46 to 58 ps.
- Media inputs come from the top's ports, whose locked budget is 445 ps, and
  then through a port buffer and the spine's offset from the slice's mean
  clock, 76 ps in all at SS. Version 2 takes 535 ps, so the slice keeps 543
  ps and must take about 26 ps out of its ``media_wr_ready`` path (568.7 ps in
  r4). They arrive up to 21 ps before the slice's mean clock at FF, which
  broke hold in the flat run at u_slice0 and u_slice2 (-10.9 and -13.8 ps
  at ``taken_valid``) while each level passed on its own: the slice assumed
  they come no earlier than its mean clock. With -35 ps the slice delays
  them itself.
- Media outputs go to the top's output ports through one buffer; 480 ps keeps
  28 ps above the worst measured.

Scan ports are budgeted in both modes. Each slice's eight chain ends go
straight to the top's own scan ports (``scan_in[7:0]`` and ``scan_out[7:0]``
for u_slice0, and so on), which sit on the south edge. In the functional
mode these pins are still constrained by the top's port budget, so a slice's
``scan_in`` and ``scan_out`` paths carry that budget plus a port buffer and the wire along the spine to the slice pin: 755.7 and
772.6 ps outside at SS in the flat run, against 667 ps in version 1. They
take 820 ps, which leaves the slice 258 ps for the register and its wire to
the pin (at most 232 ps measured). ``scan_en`` is a constant in both modes
(case analysis) and keeps the spine inputs' figures. In shift mode the clock
runs at 10 ns and every input and output is budgeted at 3,000 ps: the
tester's 2,000 ps at the top's ports plus the top's scan-enable tree and
wires, measured at up to 2,821.9 ps (``scan_en``, u_slice3) and 2,166.0 ps
(``scan_out``). The minimums in shift mode are those of the functional mode.

The budget is written in ``constraints/poe_slice_func.sdc`` and
``constraints/poe_slice_shift.sdc``, checked by sign-off from the slice's
configuration, and compared with flat timing by ``scripts/flat_timing.tcl``.

Floorplan
---------

First estimate, from the plan sizes, to be redone from the first synthesis:
a slice of 24,000 cells is about 4,000 um2 of cells after scan, tree and
repair (0.165 um2 a cell), plus 1,498 um2 of register files (two 128x64 at
281 um2 and four 64x64 at 234 um2). Utilization is standard-cell area (logic,
buffers, tree and taps, no fill or decap) over the core area less the macro
area, 56% at the end of routing, so placement starts near 48%. The slice core
is then 4,000 / 0.56 + 1,498 = 8,641 um2, near 98 x 88 um.

The top holds about 15,000 cells (2,500 um2) and two ledger register files in
a spine near 30 um wide. With two slice columns of 98 um, 2 um strips at the
west and east edges, and a 4 um channel between the two slices of a column,
the die is about 2 + 98 + 30 + 98 + 2 = 230 um wide and 2 x 88 + 4 = 180 um
high (5:4 is 230 x 184).

The first synthesis changed these figures (``runs/entries.rst``). Every
allowed ``ENTRIES`` gives a slice above 24,000 cells, so ``ENTRIES`` is 192,
and the slice maps to 44,134 cells (about 6,200 um2 placed with taps and
repair buffers) and the top to 23,256. The first slice clock tree and route
added about 9% to the placed cell area, so the slice is sized for 52% at
placement to end near 56% after routing. Its outline is then 122.7 x 110.2 um.
The top's height is two slices, the column channel and the core margins, and
its width is exactly 5:4 of that, 281.772 x 225.400 um, which leaves a spine of
32.4 um. Placed utilization, outline and channels are measured on each
placement and recorded in ``runs/runs.rst``.

Edge strips. Each slice stands 2 um in from its die edge; with the 0.54 um
core margin that leaves 1.458 um (27 sites) of core between the slice and the
edge. The slices' 2 um row halo would take all of it, so beside each slice
the strip gets rows of its own, with a well tap at both ends of each row (27
sites less four), and a soft placement blockage keeps global placement out
while port buffers, repair and legalizing use the rows. Supply reaches the
strip rows from an M5 and an M7 strap pair standing in each strip: the M5
pitch (about 5.37 um) and the M7 pitch (about 10.74 um) are set from the
strip positions so that one pair falls in the middle of each, and the
slices' supply grid keeps a halo on the west and east sides narrow enough to
leave them. Every media port's buffer then sits in its slice's strip (floorplan
check ``edge_strip`` and ``strip_port_cells``, design review DR-11).

Slice, drawn in R0 with the media edge west and the spine edge east:

* every orientation puts the slice's south-east corner at the die centre, so
  all spine-side pins sit on the east edge in the half nearest that corner;
* media pins on the west edge, mid-height;
* the two store register files near the west edge, pins facing east, beside
  the release output registers;
* the four matrix register files as two columns of two in the middle, pins
  facing a channel that holds the picker's row registers and find-first-set;
* ingress, allocation and completion logic in the east part near the pins;
* halos around the register files leave room for hold buffers on their
  inputs.

Register-file pins are on one long side on M4, so they are never rotated by
90 degrees. Those facing east are mirrored (MY).

Top, north to south along the spine: fabric input registers and decode,
config registers and the acknowledgment register at the north edge; epoch
tracker and steer; at the die centre the ledger register files, durable
arbiter, acknowledgment sequencer and the steer and grant output registers
facing the four slice pin clusters; reset pipeline and scan pins at the south
edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - contents
   * - top, north
     - 293
     - ``fab_desc_`` (259), ``fab_ack_`` (34)
   * - top, west
     - 166
     - ``media0_`` and ``media2_``, 83 each
   * - top, east
     - 166
     - ``media1_`` and ``media3_``
   * - top, south
     - 75
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` (36), ``scan_out`` (36)
   * - slice, east
     - 207
     - steer, grant, durable, free count, error, scan, clock and reset
   * - slice, west
     - 83
     - media

Fabric pins stay within the spine's width on the north edge, on the vertical
layers M5 and M7, alternating. Above the slices no horizontal signal layer is
left (M7 is vertical, M8 carries power only), so a fabric pin over a slice
could not reach the spine. M5 has a 48 nm pitch and M7 64 nm, so 293 pins
on alternate tracks fill about 2 x 293 x 0.056 = 33 um, close to the spine's
width; the spine widens at its north end if they do not fit. Slice spine-side
pins run on the horizontal M4 along the south half of the east edge. M6 is
not used for pins, because the M4 and M6 track grids have different offsets,
and a slice mirrored about the x axis can put only one of the two layers on
the top's grid.

Clocks
------

``clk`` enters at the south edge on the spine axis. The top's tree drives its
own registers and the four slice clock pins, which sit at the die centre.
Each slice builds its own tree, and the top's tree allows for the slices'
insertion delay from their timing views. Clock gates are inferred in synthesis
on the ASAP7 ICG cell with its test enable on ``scan_en``, so every gated
register still scans. In ``shift`` mode the clock runs at 10 ns. A register
leaf of the top's tree spans at most 50 um (half perimeter), because the
spine is narrow and a leaf that the builder stretched along it, across the
ledger, broke the clock slew limit at its far end.

Power
-----

Slices have M1/M2 rails and M5/M6 straps, and their supply pins on M6. The top
grid adds M7 straps, which reach the slices' M6, and M8 and M9 straps for
power only. The top is fed at points on its M9 straps, about 40 um apart per
rail, because the chip's bump map is not given. The 3% static drop is shared
out: 1% inside a slice and 2% at the top, since the two add. Each register
file counts 2 mW.

The assumed bump map, which sign-off's static drop reads as the top's feed
points (``signoff/poe_top.feed.toml``, written by ``scripts/feed_points.tcl``):
each rail is a square lattice of bumps 40 um apart, and the VSS lattice is
the VDD one moved 20 um east and 20 um north, so both rails have the same
pattern and each bump's nearest neighbours are of the other rail. The two
lattices together are centred on the die with every pad inside it: on the
281.772 x 225.400 um top, VDD bumps at x = 10.886 + 40 i um (i = 0 to 6) and
y = 22.7 + 40 j um (j = 0 to 4), VSS bumps at x = 30.886 + 40 i um and
y = 42.7 + 40 j um, 35 bumps per rail. Each bump is a 16 um pad that joins
every M9 strap of its net beneath it. (The first map, VDD columns from
x = 20.9 um with VSS 20 um east of them in the same rows, put the last VSS
column's pads half outside the die's east edge and gave the rails unequal
patterns.) No static drop has been measured on the present map yet; the
figures that follow are from the first one. Against its points the top grid of the
first full pass (M7 pairs every 10.8 um, M8 and M9 pairs of 1.6 um straps every
20 um) dropped about 10%, in a trial on the placed top with sign-off's drop
script and its per-instance power of run so-t1 (single points, no pads). The
grid is therefore M7 pairs of 0.416 um straps about every 3.6 um (a third of
M7's tracks), M8 and M9 pairs of 1.9 um straps every 5.8 um (the widest and
closest that the deck's 1 um spacing for long M8 and M9 edges allows), and M5
straps every 1.08 um over the ledger's register files, whose M4 rails reached
too few M5 straps before. The same trial with 16 um pads gave 1.25% VDD and
1.67% VSS at the slices.

Scan
----

Every flop is a scan flop, with no asynchronous reset anywhere. The slice has
8 chains and the top 4 of its own, 36 in all at the top's ports. Flops are
swapped for ASAP7 scan flops and stitched by placement by the project's own
OpenROAD scripts, because the stock replacement fails on ASAP7. The ASAP7
scan flop has only an inverted output, so each stage inverts. A chain ends in
a buffer or an inverter, chosen by its length so that no chain inverts from
``scan_in`` to ``scan_out``. At the top, ``scan_en`` feeds two buffers: one
for the four slices' pins at the die centre and one for the tree to the
spine's own scan flops and clock gates, so that the slices see it within the
3,000 ps that budget version 2 allows in ``shift`` mode.

Vt mix
------

Flops, the tree and most logic are LVT. SLVT is used only on critical paths,
at or below 32% of cells at each level. DFFHQx4 is barred, since it has no
scan twin.

Revision 1.1, slice area
------------------------

Die cost sets the expander's margin, so revision 1.1 shrinks the slice and
the die around it with the same function, ports, register map, ``ENTRIES`` =
192, register files and port budget version 2. Its own targets are a slice
outline at least 12% below 1.0's 122.688 x 110.160 um (13,515 um2) and a die
of at most 56,500 um2, 5:4 as before. Every other target of 1.0 still holds
at both levels and flat. The area table and the measured savings are in
``runs/area_recovery.rst``.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - saving at synthesis
     - effect on the pipeline
   * - counts of writes in ``COUNT_BITS`` = clog2(ENTRIES + 1) bits, 8 at 192
       entries (9 before); a count never passes ENTRIES, which an assertion
       checks in simulation
     - 127 um2, 64 flops
     - none
   * - the lane epoch of an admitted write from its initiator's granted epoch
       and distance, looked up once a lane, in place of an adder at every
       initiator
     - 62 um2 (33 um2 on the flat synthesis)
     - none
   * - the head row clears its picked bit from its own register, so the
       one-cycle loop no longer passes the head row's 3:1 mux on its way back
     - 148 um2
     - none, the loop is shorter
   * - each matrix register file decodes the bit position of its one write,
       in place of one decoder a source ANDed into every file
     - 81 um2
     - none; the address stays an AND-OR of the sources, so the late
       admission signals stay shallow there
   * - allocation decodes one entry a store bank, as two writes of one cycle
       are in different banks
     - 44 um2
     - none

The savings are on the synthesis with the hierarchy kept, each on the one
before. On the flow's flat synthesis the slice goes from 5,567 um2 of
standard cells (44,165 cells) to 5,266 um2 (41,164 cells), 5.4% less. None of
the changes moves a register or adds a cycle, so the durable-to-release
latency stays at 10 cycles, one release per slice a cycle and two admissions
a cycle stay as they are, and the picker and ledger pipelines of the
cycle-level model are unchanged.

These were measured and dropped:

* A steer queue of 20 places (threshold 2) saves 109 um2, but the link then
  stalls behind a held slice before the write that would release it gets
  through, and the locked bench's ``stale_report`` case waits in vain. At
  22 places (threshold 4) the bench passes with two places to spare, for
  55 um2 (65 um2 flat). It is kept for the second attempt below, not for the
  first.
* Two row registers instead of three would save about 190 um2 after routing
  (an estimate from the area table: 192 flops and a third of the row logic),
  but a row with one write would then cost a bubble, against one release per
  slice a cycle.
* Updating counts and distances through three shared ports a cycle, and
  popcounts as explicit adder trees, came out larger.
* The releasable test by lookup (with the lane epoch) put three more gate
  levels on ``lane_releasable`` into ``last_completion``: -14.4 ps at
  placement against +1.7 ps for 1.0. It is back on per-initiator compares.
* ABC's area mappers (``amap``, ``map -a``) give up to 11% less area at
  synthesis, but placement then missed setup by 246 ps on 2,476 endpoints.

Outline
~~~~~~~

The slice height is a whole number of row groups (2.16 um) and its width a
multiple of 1.728 um. The die is two slices and the column channel high,
``H = 2h + 4 + 1.08`` um with the core margins, and exactly 5:4 wide on the
site grid. The spine takes the width that the slices and the two 2 um edge
strips leave, ``W - 4 - 2w``, and must stay at 32.4 um or more, since the
top's logic failed detailed placement in a 28.4 um spine (run t7) and closed
in 32.4 um in 1.0. Utilization is standard cells with taps over the core less
the register files' 1,498 um2, 56% after routing (53 to 59% in the own
check).

.. list-table::
   :header-rows: 1

   * - slice (um)
     - row groups
     - slice area
     - die (um)
     - die area
     - spine
     - cells at 56% (um2)
   * - 122.688 x 110.160 (1.0)
     - 51
     - 13,515
     - 281.772 x 225.400
     - 63,510
     - 32.4
     - 6,589
   * - 119.232 x 108.000
     - 50
     - 12,877 (-4.7%)
     - 276.372 x 221.080
     - 61,100 (-3.8%)
     - 33.9
     - 6,235
   * - 115.776 x 105.840
     - 49
     - 12,254 (-9.3%)
     - 270.972 x 216.760
     - 58,736 (-7.5%)
     - 35.4
     - 5,890
   * - 114.048 x 103.680
     - 48
     - 11,824 (-12.5%)
     - 265.572 x 212.440
     - 56,418 (-11.2%)
     - 33.5
     - 5,652

A 5:4 die of 56,500 um2 is at most 212.6 um high, so the targets need the
48-group slice, and that slice holds 5,652 um2 of routed cells at 56% (5,955
at 59%). The 1.0 slice routed at 6,714 um2, so the targets need 16% less
(11% at the top of the band). The clock tree, split clock gates, hold and
repair buffers, taps and scan flops added 20.6% to the flat synthesis in 1.0
and shrink only with the wires. At that ratio the changes above give about
6,360 um2 routed, which the 50-group slice holds at 57%. The planned saving
does not reach the two area targets.

Attempts at the area targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each attempt is a different way to close the gap, and each is judged in the
48-group outline (114.048 x 103.680 um) at placement or the clock tree, since
only that outline meets both targets:

1. The changes above.
2. The changes above with fewer copies of the split clock gates and the
   22-place steer queue. 608 of 1.0's 790 copies drive the entries' ten-flop
   initiator and epoch registers, whose flops the placer puts apart, and a
   gate split within 32 um in place of 16 um leaves fewer copies.
3. Two row registers, with the next row read committed late: the read is
   issued every cycle that an initiator waits, and a row register takes it
   at the end of the cycle in which it frees, so that a row with one write
   still costs no bubble. This saves about 190 um2 after routing and changes
   the picker pipeline, so the cycle-level model (``ROW_DEPTH``) and
   ``make model`` come before its RTL.

Only the two area targets may end as misses. Any other miss means that there
is no release 1.1 and 1.0 stays the release. If the three attempts leave the
area targets unmet, the smallest outline that was routed and signed off is
released, and its figures and what limits them go into the pending list and
the README. Until then the layout is built in the 50-group outline, the
smallest that holds the first attempt's cells inside the utilization band,
with the second attempt's clock gates split within 32 um, which gave fewer
cells and better slack at the clock tree there too (runs a2c and r11).

All three attempts missed in the 48-group outline: 58.8% at placement for
the first (a1-p48), 60.9% and 61.8% at the clock tree for the second and
third (a2-48, a3-48). The two row registers saved 20.5 um2 at the clock tree,
not 190, since the logic that takes a row late grew by about as much as the
192 scan flops that came off (``runs/area_recovery.rst``, Third attempt).
Revision 1.1 is therefore laid out in the 50-group outline with main's RTL,
and the two area targets stay listed as misses.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Budget version 2 counts the media budgets and hold minimums from the slice's
mean clock arrival, with about 14 ps left on the media inputs and the spine
inputs' hold in 1.0. A smaller slice and a shorter die move both trees, so
the slice's insertion delay at SS stays within 10 ps of 1.0's 248.9 ps and
the top's arrival at the slice pins within 10 ps of 205.0 ps.
``scripts/clock_report.tcl`` reads both on the top's first clock tree,
before detailed routing, and the flat check of every slice port against
version 2 follows on the first routed top.

The top's supply feed points are regenerated for the new die, both rails on
one pattern (``signoff/poe_top.feed.toml``).

RTL freeze
----------

The RTL is frozen at commit 683eb3c, which removed the ack sequencer's
unreachable skid refill. The testbench then covers every
line and branch of both levels that the sign-off coverage check counts. From
here on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message. The testbench may still grow.

Changes after freeze, each with its reason:

- 9e8d064 and 3cb017b: the slice's assertions wait for the slice's first
  reset, in simulation only (the top's gate-level simulation failed: from a
  random start the top's reset pipeline holds the slices' rst_n high before
  their first reset). Synthesis reads the same text as before, so both
  synthesized netlists are byte-identical to the frozen ones.
- 4c98707 and 27077b0 (revision 1.1, slice area; reason: the slice area
  target and the area table of ``runs/area_recovery.rst``): counts of writes
  in ``COUNT_BITS`` bits, the lane epoch by lookup, the head row cleared from
  its own register, one matrix mask decoder a register file and one
  allocation decoder a store bank (Revision 1.1, slice area).

Speed grade 1,000 MHz
---------------------

The expander's next product runs DDR5-8000 channels, whose quarter rate is
1,000 MHz. The 1,000 MHz grade is the same block as release 1.1: the same
function, ports and register files, the same slice outline (119.232 x
108.000 um), die (276.372 x 221.080 um), top pins and supply feed points, so
that it drops into the chip floorplan in 1.1's place. One set of final
databases is closed at 1.000 ns and signed off at both 1.000 and 1.111 ns, by
four configurations: ``poe_slice`` and ``poe_top`` with the 900 MHz limits and
slice budget version 2, and ``poe_slice_1000`` and ``poe_top_1000`` with the
1,000 MHz limits and the grade's own slice budget. The 1,000 MHz limits are
the 900 MHz ones with these changes:

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz
     - 1,000 MHz
   * - ``clk`` in ``func``
     - 1.111 ns
     - 1.000 ns
   * - top ports ``scan_*`` in ``func``
     - 610 ps, as the fabric's
     - 445 ps
   * - register-file power at full load
     - 2 mW
     - 2.22 mW

Shift stays at 10 ns, the uncertainty at 33 ps setup and 8 ps hold, and the
fabric and media port delays at 610 and 445 ps, since those come from wire
across the die and from the abutting channel controllers. The constraint
files are shared by both grades: ``SPEED_GRADE`` (900 or 1000, read from the
environment) picks the period, the top's scan-port bound and the slice's
port budget, and the 1,000 MHz configurations set it for every mode.

Where release 1.1 fails at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed at 1.000 ns on their own wires, 1.1's finals miss setup at SS by
97.4 ps in the slice (2,209 failing endpoints, TNS -94.1 ns) and 92.8 ps at the
top (965 endpoints, -54.0 ns), and by 96.5 ps flat. Hold and shift pass. The
slice also misses at TT by 11.3 ps (``scan_in[7]`` into a scan input) and its
``scan_out`` outputs at SS by 18.1 ps, both port paths timed with version 2's
maximums, which the working budget below relaxes by 111 ps. The top's ten
worst paths are deep logic: 24 to 31 stages, 849 to 915 ps of cell delay and
53 to 106 ps of wire. Eight of the slice's ten are alike (23 to 30 stages,
836 to 904 ps), and two are ``durable_ready`` into the completion unit
(8 stages, 270 ps, behind the 667 ps input delay). No register-file access is
among the ten worst at either level. On all twenty the launching register is
clocked 31 to 72 ps after the capturing one. At the top, every
one of the ten worst runs from a ``lane_select`` register of the ingress,
behind a clock gate and launched at 475 ps, to the epoch tracker's
``open_epoch`` registers, captured at 407 ps. In the slice, the worst run from
``free_entry`` and the ingress ``read_row`` into the entry state and its clock
gates. The figures, tables and paths are in ``runs/speed_grade.rst`` (runs
sg1-slice, sg1-top and sg1-flat).

A trial in the same STA session made every LVT combinational cell and buffer
on the worst path to each failing endpoint SLVT, three rounds, with the wires
as routed and no sizing. It left the slice at -45.7 ps with 8.8% of its cells
SLVT and the top at -26.7 ps with 13.8%. What is left is mostly not logic
depth. In the slice it is port paths (``durable_ready`` into the completion
unit, ``scan_in`` through its hold buffers), which the 1,000 MHz budget below
decides, one clock-gate enable at -45.7 ps and ten register paths within
7.6 ps. At the top it is ``media_wr_ready`` into the slices, whose own path
inside was closed for 1.111 ns, and 14 paths into ``open_epoch`` within
7.2 ps. After the swaps, hold at FF was still +2.0 ps in the slice and +2.5 ps
at the top before any repair.

Vt plan
~~~~~~~

Synthesis still maps to LVT alone, now against the 1.000 ns clock. Every
stage that sizes or repairs (placement, clock tree, routing and the ECO
rounds) reads both the LVT and the SLVT libraries, so that setup repair can
move a combinational cell or buffer to its SLVT twin as well as size it or
buffer its net. Flops and clock gates stay LVT, since every scan flop and
clock gate is ``dont_use`` to the resizer at every stage, and the clock trees
are built from the LVT buffers named in the flow settings. Hold repair runs
with every SLVT cell barred, and in every stage it comes after the last setup
repair, so that the hold buffers it adds are LVT. A later stage's setup
repair may still swap a hold buffer that lies on a failing setup path, so the
own layout check reports hold buffers by flavour. It also counts cells by Vt
at each level and fails above 32% SLVT.

The trial needed 8.8% in the slice and 13.8% at the top, so sizing and
buffering have room before the share matters. If a level passes 25% at
placement or the tree, its later stages bar SLVT buffers and repair by sizing
and gates alone. If the final share is over 32%, an ECO round runs
``repair_timing -recover_power`` to hand slack back as LVT.

The cost of SLVT is mostly internal power, not leakage. The trial added
0.036 mW of leakage at TT to a slice (the standard cells' leakage was only
about 0.06 mW), but 1.1 mW of internal power at the tool's default activity.
On the sign-off workload the standard cells are about 13 mW of a slice's
59.4 mW at 1.000 ns, so the trial's swaps add about 0.26 mW a slice, some
0.06 mV or 0.008% of drop at the slice's terminal at the top. No leakage
recovery is planned.

RTL
~~~

No RTL change is planned. After the trial the worst register-to-register
paths are within 8 ps at both levels with no sizing at all, and the rest are
port paths and one clock-gate enable. An RTL change follows only from a path
report of a 1,000 MHz placement that Vt swap and sizing cannot close, and its
commit names the report. The first candidates are the slice's clock-gate
enable from ``free_entry`` (``_74913_``, -45.7 ps after the trial and captured
56 ps before its launch) and its ``media_wr_ready`` path, which must lose
70 ps inside the slice (below). No pipeline stage is added, so the durable-to-release
latency stays at 10 cycles (at most 12), and the cycle-level model is
unchanged.

Slice port budget of the 1,000 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay outside a slice pin does not depend on the period, and one layout
must meet both budgets. A 1,000 MHz maximum above version 2's would fail the
900 MHz flat check for good, and one more than 111 ps below version 2's would
hand the slice more time inside than version 2 gives it at 1.111 ns. Each
group's maximum therefore lies between version 2's less 111 ps and version
2's, and each minimum is version 2's, which rests on 1.1's clock bounds (slice
insertion and the top's arrival at the slice pins). Within that range the
maximum is the worst outside delay of the four instances in flat timing at SS
plus 20 ps, rounded up to 5 ps:

    max = min(v2, max(v2 - 111, ceil5(worst outside at SS + 20)))

The working budget applies this rule to 1.1's finals timed flat at 1.000 ns
(run sg1-flat, with the top's scan ports at 445 ps). The grade's budget is set
once by the same rule from flat timing of the first routed 1,000 MHz top, by
port group with reasons, in ``signoff/poe_slice_1000.toml``, and is not
changed again.

.. list-table:: Working budget, functional mode (ps)
   :header-rows: 1

   * - group
     - v2 max
     - allowed
     - worst outside, sg1-flat
     - working max
     - inside at 1.000 ns
   * - spine inputs
     - 667
     - 556 to 667
     - 370.7 (``grant_initiator[3]``, u_slice1)
     - 556
     - 411
   * - spine outputs
     - 667
     - 556 to 667
     - 194.9 (``durable_valid``, u_slice1)
     - 556
     - 411
   * - reset
     - 760
     - 649 to 760
     - 409.7 (u_slice1)
     - 649
     - 318
   * - scan enable
     - 667
     - 556 to 667
     - (constant)
     - 556
     - 411
   * - scan input
     - 820
     - 709 to 820
     - 595.6 (u_slice0)
     - 709
     - 258
   * - scan output
     - 820
     - 709 to 820
     - 634.7 (u_slice0)
     - 709
     - 258
   * - media inputs
     - 535
     - 424 to 535
     - 513.9 (``media_cpl_tag[3]``, u_slice3)
     - 535
     - 432
   * - media outputs
     - 480
     - 369 to 480
     - 451.9 (``media_wr_data[31]``, u_slice2)
     - 475
     - 492

"Inside" is what the slice keeps at 1.000 ns, the period less the setup
uncertainty and the maximum. Every group but the media ports keeps the same
inside time as version 2 at 1.111 ns. The media inputs take the whole 111 ps
inside the slice and the media outputs 106 ps, since the top's 445 ps and its
port buffer already fill their outside share. The slice's ``media_wr_ready``
path spent 501.8 ps inside in sg1-flat against the 432 ps it now has, which
the slice's own closure must take out. Shift mode keeps version 2's 3,000 ps.

The scan ports are the exception to a period-free outside delay, because the
top's bound on its scan ports is 610 ps at 900 MHz and 445 ps at 1,000 MHz.
``u_slice0``'s ``scan_out`` has 799.7 ps outside at 900 MHz (flat-t22, 20.3 ps
under version 2's 820) and 634.7 ps at 1,000 MHz. The 900 MHz check binds
there: 820 ps at 610 is 655 ps at 445, below the 709 ps that the range allows,
so the scan margin that counts is the one against version 2, and the
1,000 MHz scan budget protects nothing beyond it.

Clocks
~~~~~~

The trees are built as in 1.1, from LVT buffers (BUFx12, with a BUFx16f
root), and keep 1.1's bounds at SS: the slice's insertion within 10 ps of
248.9 ps (251.6 ps in 1.1) and the top's arrival at the slice pins within
10 ps of 205.0 ps (214.9 ps in 1.1, 0.1 ps inside the band). The clock report
(``scripts/clock_report.tcl``) judges both on the first tree and on the final,
and a miss stops the level there.

The clock's entry at the top belongs to the clock stage, and it stays as 1.1
built it. The ``clk`` pin is fixed at 1.1's place on the south edge (M5,
x = 125.388 um). Its net drives the tree's root (``clkbuf_0_clk``, 148 um away
at the die's centre) and the head of the delay chain that feeds the top's own
registers (``delaybuf_39_clk``, beside the pin). In 1.1 the entry cost 78.7 ps
at SS with the port's driver, and the root's slow input slew another 20 ps.
That time is part of the 214.9 ps arrival that the bound rests on. A buffer
at the pin would move every arrival by tens of ps (a faster entry below
195 ps, a slower one above 215 ps), and the tree builder balances skew, not
absolute latency, so it would not bring the arrival back. The tree stage
therefore records the port's loads once the tree is built and fails if its
repair changes them, as a repair did at run t21. At the top that repair runs
in a session of its own on the tree's database, since in the session that
built the top's tree ``repair_design`` stopped with a segmentation fault
(run t23). The skew on the
worst paths (launch 31 to 72 ps after capture) is read on the first
1,000 MHz tree, and a branch is only delayed or advanced by hand where a path
report shows that sizing cannot close the path.

The tree builder balances the top's registers against each slice pin plus
the view's ``max_clock_tree_path``, the mean of its rise and fall values.
For a slice that is its latest register with the fall edge counted, 277 ps
at SS against a mean rise latency of 206 ps (a view of r13's layout). On
that figure the first 1,000 MHz top (t23) clocked its registers 48 ps after
the slices' mean, and 57 spine-output hold paths broke the -65 ps minimum in
flat timing. The top's tree session therefore reads copies of the slice
views whose clock tree paths are ``CTS_BLOCK_LATENCY``. Only the tree is
built on the copies. In 1.1 the top's registers sat 222 ps after the slice
pins (214.9 and 437.4 ps) with a slice insertion of 251.6 ps. The slice of
main's RTL (r14) has an insertion of 238.9 ps, so the target is 209 ps, to
keep the top's registers about 10 ps after the slices' mean. On the tree of
the 900 MHz top t25 (placement estimate) the slice pins were at 205.8 ps
and the top's registers at 405.3 ps at SS, and on its final wires at
181.9 and 380.2 ps, 198.3 ps apart. The routed tree is thus about 24 ps
earlier than its estimate, and its slice pins fall under the band. The
remedy is a delay at the root, which moves the whole tree later and keeps
the balance. It has not been built.

Hold
~~~~

SLVT cells go on setup-critical paths, and some of those are hold-buffered
port paths. The trial's swaps alone took hold at FF from +7.9 to +2.0 ps in
the slice, 5.9 ps of the second ECO round's 10 ps margin, and from +3.2 to
+2.5 ps at the top. Hold is therefore repaired with LVT buffers at 1.1's
margins, 10 ps in the slice's and 6 ps in the top's second ECO round at FF,
after the last setup repair of each stage. Flat hold at FF, +1.3 ps in 1.1
(``u_ingress.queue_packet``), is watched on each routed top.

Power budget
~~~~~~~~~~~~

The top's static drop limits the grade's power, and it is set by each
slice's own power. On 1.1's grid and feed points the top's worst node is
``u_slice0``'s supply terminal, 11.84 mV (1.69%) below VDD at 53.6 mW a slice
(TT, sign-off workload, 900 MHz). The spine's own worst node, at the ledger's
register files, dropped 0.81%. Static drop adds linearly, so the slice
terminal's drop scales with that slice's power alone: the 2% limit (14.0 mV)
is reached at 53.6 x 14.0 / 11.84 = 63.4 mW a slice. At 1.000 ns 1.1's slice
draws 59.44 mW (run sg1-power), which drops about 1.87% there and leaves
3.95 mW a slice for what the faster grade adds. The slice's own 1% is reached
at about 67.7 mW (0.878% at 59.44 mW), so the top's limit binds first.

.. list-table:: Budget at TT, 1,000 MHz (mW)
   :header-rows: 1

   * - item
     - a slice
     - the spine and ledger
   * - 1.1's netlists at 1,000 MHz (sg1-power)
     - 59.44
     - 26.03
   * - SLVT internal power and leakage
     - 0.5
     - 0.3
   * - sizing, buffering and hold buffers
     - 2.5
     - 3.0
   * - reserve
     - 0.95
     -
   * - limit
     - 63.4 (2% at the slice terminal)
     - 2% at its worst node (0.90% at 26.03 mW, sg1-power)

The slice's closure is held to 63.4 mW at TT on the 1,000 MHz workload, and
the block's total (about 264 mW now) follows from the two columns. The
feed-point map stays 1.1's. A denser map for this grade alone would be a
listed drop-in miss.

Pins and floorplan
~~~~~~~~~~~~~~~~~~

The top's pins are placed from a committed table of release 1.1's top pins
(``flow/poe_top/pins_1.1.tsv``: name, direction, layer and rectangle),
written by ``scripts/pin_table.py`` from 1.1's top abstract, as fixed pins.
``place_pins`` is no longer used at the top, since inside its regions it moved
the pins on every run. The own layout check compares the final top's pins
with the table exactly. The slice's pins face only the top and may move with
its floorplan. Outlines, macro places, the grid and the feed points are 1.1's.

The outline leaves little room to grow. The slice routed at 56.8% in 1.1
against the 53 to 59% band, which leaves about 245 um2 (3.9% of its 6,329 um2
of cells) for sizing and hold buffers, and SLVT swaps are area-neutral. The
cell limits leave 4,193 cells in the slice (43,807 of 48,000) and 2,984 at the
top (27,016 of 30,000).
