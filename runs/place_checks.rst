First slice placement checks
============================

The first placement of the slice stopped in its own checks::

    CHECK FAIL: 12834 supply pins unconnected
    [WARNING DPL-0004] Placed in rows check failed (666).
    CHECK FAIL: placement is not legal: DPL-0033

The supply pins were those of the cells added after the grid (scan flops,
port buffers, repair buffers). The placement script now runs
``global_connect`` after repair.

The 666 cells out of rows were the endcaps beside the register files. The
half-density strips for hold buffers in front of the macro pins covered them,
and the legalizer counts a blockage as no row. The strips now exist only during
global placement, so they leave room without binding the legalizer, and the
halo alone keeps rows away from the macros. The next run passed every check.
