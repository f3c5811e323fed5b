# Slices in the four quadrants around the spine, each with its south-east
# corner (in its own R0 frame) toward the die centre. Ledger register files at
# the centre of the spine, stacked, with their pins facing the west and east
# slice columns.

set die [[ord::get_db_block] getDieArea]
set width [poe_um [$die xMax]]
set height [poe_um [$die yMax]]
set strip $::env(TOP_EDGE_STRIP)

proc place_block {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "macros: no instance $name"
    }
    place_macro -macro_name $name -location [list [poe_snap $x 0.054] [poe_snap $y 0.27]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set core [[ord::get_db_block] getCoreArea]
set east_x [expr {$width - $strip - $slice_width}]
set north_y [expr {floor(([poe_um [$core yMax]] - $slice_height) / 0.27) * 0.27}]
set south_y [expr {ceil([poe_um [$core yMin]] / 0.27) * 0.27}]
place_block u_slice0 $strip $north_y R0
place_block u_slice1 $east_x $north_y MY
place_block u_slice2 $strip $south_y MX
place_block u_slice3 $east_x $south_y R180

set ledger [[ord::get_db] findMaster fakeregfile_64x64]
set ledger_width [poe_um [$ledger getWidth]]
set ledger_height [poe_um [$ledger getHeight]]
set ledger_x [expr {$width / 2 - $ledger_width / 2}]
place_block u_epoch_ledger.u_holds.u_macro $ledger_x [expr {$height / 2 + $::env(MACRO_HALO)}] R0
place_block u_epoch_ledger.u_durable.u_macro $ledger_x [expr {$height / 2 - $::env(MACRO_HALO) - $ledger_height}] MY
