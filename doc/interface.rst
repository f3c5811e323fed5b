Interface specification
=======================

The persist-order unit (POE) takes write descriptors from the CXL transaction
layer, holds each write until every earlier epoch of its initiator is durable
in every channel, then sends it to its DDR5 channel's write queue. It returns
one durability acknowledgment per epoch and initiator, in epoch order. Write
data never enters the block: a descriptor carries a handle to an outside data
buffer.

This document states what is seen at the ports of ``poe_top`` and of the
channel slice ``poe_slice``. It is the reference for the testbench and the
reference model. Every port is synchronous to ``clk`` (1.111 ns). There is
no other clock.

Terms
-----

Initiator
   One of 64 sources of writes (6-bit ID).

Epoch
   A run of writes of one initiator that ends with a barrier write. The
   descriptor carries the epoch as a 4-bit tag. Inside the block epochs are
   numbered with 5 bits, so 16 outstanding epochs and no outstanding epochs
   are told apart.

Open epoch
   The epoch that an initiator's next write belongs to. A barrier write
   closes it, and the next epoch opens.

Durable
   A write is durable when its channel has returned its completion. An epoch
   is durable when every write of it, in every channel, is durable.

Granted
   Epoch E of initiator i is granted when every epoch of i before E is
   durable. Only writes of a granted epoch are released to a channel. Epoch 0
   of every initiator is granted at reset.

Outstanding
   An epoch is outstanding from the cycle it opens until its acknowledgment
   has left on ``fab_ack``.

Top-level ports (``poe_top``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, of the whole memory subsystem
   * - ``fab_desc_valid``
     - in
     - 2
     - lane valid; lane 0 is older
   * - ``fab_desc_data``
     - in
     - 256
     - lane 0 in [127:0], lane 1 in [255:128]
   * - ``fab_desc_ready``
     - out
     - 1
     - both lanes move together
   * - ``fab_ack_valid``
     - out
     - 1
     - acknowledgment valid
   * - ``fab_ack_data``
     - out
     - 32
     - acknowledgment word
   * - ``fab_ack_ready``
     - in
     - 1
     - acknowledgment ready
   * - ``mediaN_wr_valid`` (N = 0 to 3)
     - out
     - 1
     - release to channel N
   * - ``mediaN_wr_data``
     - out
     - 72
     - release word
   * - ``mediaN_wr_ready``
     - in
     - 1
     - channel N takes the release
   * - ``mediaN_cpl_valid``
     - in
     - 1
     - completion from channel N, never back-pressured
   * - ``mediaN_cpl_tag``
     - in
     - 8
     - entry tag of the completed write
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs (bits [8s+7:8s] for slice s, [35:32] for the top)
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs, low in the RTL until scan insertion

All handshakes follow the usual valid/ready rule: a transfer takes place at a
rising edge at which both are high, and the sender holds valid and data
steady until then. Valid never waits for ready.

Descriptor lane
---------------

A lane carries one 128-bit packet. The two lanes are handled in order, lane 0
first, within the cycle. Lane 1 may be valid without lane 0. A lane may be
raised beside a lane that waits, and a raised lane stays valid, with its data,
until it is taken.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [127:124]
     - opcode
     - 1 write, 2 config write, 3 config read; any other value is an error
   * - [123:118]
     - initiator
     - write only
   * - [117:114]
     - epoch tag
     - write only; must equal the low 4 bits of the initiator's open epoch
   * - [113]
     - barrier
     - write only; this write closes its epoch
   * - [91:80]
     - register address
     - config packets only
   * - [65:20]
     - line address
     - write only; 64-byte lines
   * - [19:0]
     - handle
     - write only; data-buffer handle
   * - [15:0]
     - register data
     - config write only (overlaps the handle field)

All other bits are reserved and ignored.

A descriptor is dropped, and counted in ``DESC_ERRORS``, when its opcode is
not 1, 2 or 3, or when it is a write whose epoch tag is not the low 4 bits of
its initiator's open epoch. A dropped descriptor has no other effect. In
particular a dropped barrier write closes nothing.

Channel select
~~~~~~~~~~~~~~

The channel of a write is two bits of its 46-bit line address ``A``, chosen
by the granule ``g`` in the ``INTERLEAVE`` register: channel = ``A[g+1:g]``.
The channel line address is the line address with those two bits taken out,
``{A[45:g+2], A[g-1:0]}`` (44 bits). With ``g`` = 0, consecutive lines go to
channels 0, 1, 2, 3, 0 and so on.

Epochs and flow control
-----------------------

After reset every initiator has epoch 0 open, granted, and no epoch
outstanding but the open one. Each accepted barrier write closes the open
epoch E and opens E+1.

At most 16 epochs of an initiator are outstanding (the closed ones not yet
acknowledged and the open one). A barrier write that would open a 17th waits
in the block until the oldest acknowledgment has left, and the link stalls
behind it (``fab_desc_ready`` low). Because a 4-bit tag is never reused while
its epoch is outstanding, a tag always names exactly one epoch.

``fab_desc_ready`` is a registered output. It can fall at any cycle; a packet
presented while it is low is simply not taken. Reasons are: a slice that
cannot give entries to its writes as fast as they arrive, the 16-epoch
limit, a full close queue (33 closes, which initiators that close at most once
in 16 writes never fill), config read data waiting to leave, and the reset
sweep. With
``fab_ack_ready`` low the link takes at most 12 config reads before it stalls.
Because the ready is registered, up to two more cycles of packets can be taken
after the cause arises. The 16-epoch limit is checked when the barrier reaches
the head of the block's admission queue, and from then at most two more cycles
of packets are taken. They wait inside the block and take effect in link
order, so a barrier held by the 16-epoch limit also holds the packets taken
behind it. A stall on any lane stops both lanes and every later packet, since
packets are taken in order.

Ordering rules
--------------

These rules are what the scoreboard checks.

1. A write of epoch E of initiator i is presented on its channel only after
   every write of every epoch of i before E has been completed, in every
   channel.
2. Every accepted write is presented on its channel exactly once, with its
   channel line address and handle, and the channel select given by the
   ``INTERLEAVE`` register at the time the write was accepted, in lane order.
3. Writes of one epoch go to their channels in any order, also writes to one
   line. An initiator that needs two writes to one line ordered must place a
   barrier between them. Writes of different initiators are never ordered
   against each other.
4. Each closed epoch gets exactly one durability acknowledgment, after every
   write of it has been completed. The acknowledgments of one initiator leave
   in epoch order. Acknowledgments of different initiators, and config read
   data, leave in any order against each other. Config read data leave in the
   order of the reads.
5. No write is released twice, and none waits forever. While a channel takes a
   write every cycle, a releasable write of its slice is released within
   (1 + ceil(m / 3)) x ENTRIES + 3m + 10 cycles, where m = n + 1 + min(n, 2).
   Here n is the number of other initiators with releasable writes in the
   slice while the write waits, plus the number of grants that arrive
   meanwhile for other initiators with writes in the slice that wait for a
   grant. One other initiator
   streaming writes of its granted epoch into the slice gives n = 1 and
   2 x ENTRIES + 19 cycles (403 at 192 entries, 531 at 256). A write counts
   as releasable from the later of two cycles at the slice pins: the one in
   which the grant of its epoch is at the grant pins (none for epoch 0), and
   the first one whose ``free_count`` reflects its admission. The design
   plan derives the bound (Release wait).

Release and completion (``mediaN_``)
------------------------------------

Release word (``mediaN_wr_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [71:64]
     - entry tag, the slice's entry that holds the write
   * - [63:20]
     - channel line address
   * - [19:0]
     - handle

A write is in flight from the edge after the one at which the channel takes
it until its completion. The completion returns the entry tag on
``mediaN_cpl_tag`` with ``mediaN_cpl_valid`` high for one cycle. The channel
may complete its writes in any order. A completion whose entry is not in
flight in that slice is dropped and counted in ``CPL_ERRORS``. It changes
nothing else. A tag is reused only after its completion, so a channel sees a
tag at most once in flight.

Acknowledgment word (``fab_ack_data``)
--------------------------------------

.. list-table:: Durability acknowledgment
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - kind = 1
   * - [29:24]
     - initiator
   * - [23:20]
     - epoch tag
   * - [19:0]
     - 0

.. list-table:: Config read data
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - kind = 2
   * - [29:28]
     - 0
   * - [27:16]
     - register address
   * - [15:0]
     - register data

Kinds 0 and 3 are never sent.

Holding ``fab_ack_ready`` low loses nothing. Durability acknowledgments wait
in the block, and the link stalls only through the 16-epoch limit and config
reads.

Configuration registers
-----------------------

Config packets travel in descriptor lanes and take effect in lane order: a
config write in lane 0 is seen by a write or read in lane 1 of the same
cycle. A read of an address not listed returns 0, and a write to it, or to a
read-only register, is ignored. Neither is an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``CONTROL``
     - W
     - 0
     - [0] ``clear_errors``: writing 1 clears both error counters; reads 0
   * - 0x001
     - ``INTERLEAVE``
     - RW
     - 0
     - [2:0] granule ``g`` of the channel select
   * - 0x002
     - ``DESC_ERRORS``
     - R
     - 0
     - [15:0] dropped descriptors, saturating at 0xFFFF
   * - 0x003
     - ``CPL_ERRORS``
     - R
     - 0
     - [15:0] dropped completions of all channels, saturating at 0xFFFF
   * - 0x010 + s
     - ``FREE_COUNT`` (s = 0 to 3)
     - R
     - ENTRIES
     - [8:0] free entries in slice s
   * - 0x100 + i
     - ``EPOCH_STATE`` (i = 0 to 63)
     - R
     - 0
     - [14:10] open epoch, [9:5] head epoch (oldest not durable), [4:0]
       oldest outstanding epoch, all as 5-bit numbers

Bits not listed read 0.

``DESC_ERRORS`` read in lane 1 includes an error in lane 0 of the same cycle.
The open epoch in ``EPOCH_STATE`` reflects every write before the read in
link order. ``FREE_COUNT``, ``CPL_ERRORS``, the head epoch and the oldest
outstanding epoch are sampled while the read passes through the block, so
their exact cycle is free. ``clear_errors`` and an error in the same cycle
leave the counter at 0 or 1, either being correct.

Reset
-----

``rst_n`` resets the whole memory subsystem: the channel controllers drop
their queues with it. It is synchronous and active low, and must be held low
for at least 8 cycles. The block registers it once in the top and once more
at each slice input, so every output is at its reset value from the 4th
rising edge at which ``rst_n`` is sampled low. An 8-cycle reset therefore
keeps the channel controllers in reset for at least 5 cycles after the last
release that the slices could still present, and no completion of a write
released before reset can arrive after it.

During reset the sender must hold ``fab_desc_valid`` low and the channels
``mediaN_cpl_valid`` low (they are in reset too). From the 4th rising edge
with ``rst_n`` low, and until the sweep has ended:

* ``fab_desc_ready``, ``fab_ack_valid`` and every ``mediaN_wr_valid`` are low;
* completions are ignored (whether ``CPL_ERRORS`` counts them is free).

After ``rst_n`` rises, the block clears every row of the dependency matrix
and the epoch ledger (the post-reset sweep, 64 cycles). Counting the first
rising edge at which ``rst_n`` is sampled high as edge 0, the first edge at
which ``fab_desc_ready`` is sampled high is edge 64 to edge 81. A packet presented in the first cycle after reset
is taken only once ``fab_desc_ready`` is high, exactly once. The registers
are at their reset values, every initiator has epoch 0 open and granted, and
every slice has ENTRIES free entries.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two writes of one initiator in one cycle
     - Lane 0 first. If lane 0 is a barrier write of epoch E, lane 1 must
       carry tag E+1; a lane 1 write tagged E is dropped as an error.
   * - A barrier and the next epoch's first write in one cycle
     - As above. The second write waits for the grant of E+1 like any other.
   * - Two barrier writes of different initiators in one cycle
     - Both epochs close. The link stalls only if the block's close queue is
       full; nothing is lost.
   * - A close of epoch E and the grant of E reaching a slice in one cycle
     - The slice reports E durable once it has both, with all of its writes
       of E completed, whichever came first. A slice that never held a write
       of E never reports it.
   * - A durable report and a close on one ledger row in one cycle
     - Both take effect. The epoch is acknowledged once every slice holding a
       write of it has reported, no earlier and no later.
   * - Two reports of one epoch, or of one initiator, in consecutive cycles
     - Each one is counted; the epoch retires when the last holder has
       reported.
   * - A write admitted while its initiator's row is being read for release
     - The write is released once, no earlier than its epoch's grant, and is
       never stranded.
   * - An admission and a release clear on one matrix macro
     - The allocator keeps out of the macro being cleared, so in a cycle in
       which every free entry lies in that macro the slice takes no write.
       Admissions and releases can then alternate, and ``steer_ready`` can
       fall with entries free. Nothing is lost.
   * - A config write beside a write
     - Lane order, as stated under Configuration registers.
   * - A completion for an entry not in flight
     - Dropped and counted in ``CPL_ERRORS``; the entry and its epoch are
       unchanged.
   * - A barrier that would open a 17th outstanding epoch
     - The link stalls until the oldest acknowledgment has left, then goes on.
       Nothing is lost or reordered.
   * - A full slice
     - The link stalls until the slice has room; writes to other slices wait
       too, because packets are taken in order.
   * - ``fab_ack_ready`` held low
     - Acknowledgments wait; none is lost or reordered.
   * - ``mediaN_wr_ready`` held low
     - Releases of that slice wait; epochs with writes there do not become
       durable, so later epochs of those initiators wait in every slice.
   * - Two writes to one line in one epoch
     - Released in any order (Ordering rules, item 3).

Slice ports (``poe_slice``)
---------------------------

The slice is a hardened partition, placed four times. Every port is
registered inside the slice next to its pin, except that the two ready
inputs (``durable_ready``, ``media_wr_ready``) drive only the load enable of
their own output register. Its parameter ``ENTRIES`` (192 to 256, a multiple
of 4, 192 as built) sets the pending entries, and entry tags run from 0 to
ENTRIES-1.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; reset already registered once in the top
   * - ``steer_valid``
     - in
     - 2
     - lane valid, lane 0 older
   * - ``steer_data``
     - in
     - 152
     - two 76-bit steer lanes, lane 0 in [75:0]
   * - ``steer_ready``
     - out
     - 1
     - room for more lanes (see below)
   * - ``grant_valid``, ``grant_initiator[5:0]``, ``grant_epoch[3:0]``
     - in
     - 11
     - epoch grant, broadcast to all slices
   * - ``durable_valid``, ``durable_initiator[5:0]``, ``durable_epoch[3:0]``
     - out
     - 11
     - durable report
   * - ``durable_ready``
     - in
     - 1
     - the top takes the report
   * - ``free_count``
     - out
     - 9
     - free entries. A completion at the pin in cycle t shows in cycle t+2.
       An admitted write shows at the earliest three cycles after its lane is
       at the pin, later while lanes wait for an entry.
   * - ``error_completion``
     - out
     - 1
     - one-cycle pulse for each dropped completion, in cycle t+2 for a
       completion at the pin in cycle t
   * - ``media_wr_valid``, ``media_wr_data[71:0]``, ``media_wr_ready``
     - out, out, in
     - 74
     - release to the channel
   * - ``media_cpl_valid``, ``media_cpl_tag[7:0]``
     - in
     - 9
     - completion
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 17
     - scan; ``scan_out`` low in the RTL

Steer lane (76 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [75]
     - kind: 0 write for this slice, 1 close marker
   * - [74:69]
     - initiator
   * - [68:65]
     - epoch tag
   * - [64]
     - barrier (a write that closes its epoch); 1 in a close marker
   * - [63:0]
     - write: [63:20] channel line address, [19:0] handle; marker: 0

The top sends every slice, for every closed epoch, either the barrier write
or a close marker, in link order. The slice counts each initiator's epochs
from these, so it does not read the lane's epoch tag. Close markers take no
entry. A lane's position in the link order is kept: lane 0 before lane 1,
and a cycle before the next.

``steer_ready`` flow control: the slice takes every lane presented at its
pins up to and including the 6th cycle after the first cycle in which
``steer_ready`` is low at its pin. The top must present no lane later than
that until ``steer_ready`` is high again.

Grants: the top sends each grant (i, E) exactly once, in epoch order per
initiator, at most one grant a cycle, when epoch E-1 of i has been found
durable. The grant of epoch 0 is implied by reset.

Durable reports: the slice reports (i, E) once, when E is granted, E is
closed in the slice, every write of (i, E) that it holds has been completed,
and it held at least one write of (i, E). The slice holds
``durable_valid`` and the fields steady until ``durable_ready``.

Latency: without contention, a grant at the slice pin in cycle t gives the
first release of that epoch at the media pin in cycle t+5 at the latest, and
a completion at the pin in cycle t gives the durable report at the pin in
cycle t+2. The durable-to-release latency of the whole block, from the cycle
of slice A's completion of the last write of epoch E (cycle 0) to the cycle of
slice B's first release of E+1, is at most 12 cycles without contention.
Under contention the latency of the head epoch, the grant and the
acknowledgment is free.

At the slice pins every output is at its reset value from the 3rd rising edge
at which ``rst_n`` is sampled low. Counting the first edge at which it is
sampled high as edge 0, completions sampled before edge 64 are ignored, and
``steer_ready`` is first sampled high at edge 66, with ``free_count`` at
ENTRIES.

Memories
--------

The register files are 1R1W macros on one clock, written and read at the
rising edge. A read returns the word as it was before a write in the same
cycle to the same row (read-old-data). The write mask is per bit. A read
with ``ren_in`` low leaves ``rdata_out`` unchanged. The contents after power
on are unknown: the dependency matrix and the epoch ledger are cleared by the
post-reset sweep, and every descriptor store row is written before it is read.
