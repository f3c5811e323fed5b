Setting ENTRIES from the first synthesis
========================================

The plan sized the slice at about 24,000 cells with 256 entries. The first
synthesis of each level, with the flow's area script, gave:

.. list-table::
   :header-rows: 1

   * - level
     - ENTRIES
     - cells
     - flops
     - clock gates
     - area with macros (um2)
   * - poe_slice
     - 256
     - 48,782
     - 7,756
     - 294
     - 7,668
   * - poe_slice
     - 192
     - 44,134
     - 6,605
     - 226
     - 7,044
   * - poe_top
     - (slice as a black box)
     - 23,256
     - 3,772
     - 11
     - 3,243

ENTRIES may be set from 192 to 256. Every value gives more than 24,000 slice
cells, so we set it to 192, the nearest. The 256-entry slice was also over the
specification's 48,000-cell bound. The 192-entry count is from commit
0daa5ae, which also moved the matrix mapping to entry bits [1:0] so that all
four matrix register files hold 48 bits of each row.

The slice is still about 1.8 times the planned size. A generic synthesis
with the hierarchy kept puts it in these units (commit 0daa5ae, assertions
read, so a little above the mapped count):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``entry_state``
     - 22,083
   * - ``release_picker``
     - 11,519
   * - ``slice_ingress``
     - 6,993
   * - ``completion``
     - 4,639
   * - ``dep_matrix``
     - 1,597
   * - ``desc_store``
     - 219

Most of it is per-initiator state (64 counts, epoch distances and flags with
their update logic), 12 flops per entry, the 24-lane steer queue, and the
three row registers with their mask, find-first-set and popcount. Moving the
per-entry initiator and epoch into register files, a shallower steer queue or
two row registers would cut it, and each changes the pipeline, so they are
left for a later revision of the plan. The placed slice (run s7) has 46,683
cells with taps and repair buffers, close to the 48,000 bound, so clock tree
and routing repair may cross it.
