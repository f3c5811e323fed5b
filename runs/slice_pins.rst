Slice pins on M4 only
=====================

The first top floorplan stopped when the south-west slice was placed::

    [ERROR MPL-0005] Couldn't align pin u_slice2/media_cpl_tag[6] from the
    RightWayOnGridOnly layer M6 with the track-grid.

The slice's pins were on M4 and M6. M4 tracks run at 48 nm from an offset of
12 nm and M6 tracks at 64 nm from 16 nm, so a copy mirrored about the x axis
(MX, R180) can put the pins of one layer on the top's grid but never both. We
now place every slice pin on M4. There are 207 spine-side pins along about 57
um of the east edge, which leaves each pin two M4 tracks or more.
