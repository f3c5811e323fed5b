ABC script for the slice
========================

With the platform's speed script the slice came out of synthesis at 65,039
cells, against a planned 24,000 and the specification's 48,000. About 6,800 of
them were BUFx2 cells that ABC adds for fanout. The area script, which also
maps for delay, gave 48,782 cells on the same RTL.

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - area (um2, with macros)
     - WNS at placement (ps)
   * - speed
     - 65,039
     - 9,176
     - -162.9
   * - area
     - 48,782
     - 7,668
     - -105.8

The flow now uses the area script. The flops themselves (7,756 at ENTRIES 256,
6,756 at 192) are the larger part of the slice, so the cell count follows
ENTRIES more than any synthesis setting.
