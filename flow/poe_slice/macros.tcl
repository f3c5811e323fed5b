# Register-file placement
#
# The store banks stand flush with the west core edge, one above and one below
# the media pins, with their pins facing east (MY). The matrix macros stand as
# two columns of two either side of the picker channel at the centre, pins
# facing the channel. None is turned by 90 degrees, since their pins are on one
# long side on M4.

set core [[ord::get_db_block] getCoreArea]
set core_x0 [poe_um [$core xMin]]
set core_y0 [poe_um [$core yMin]]
set core_x1 [poe_um [$core xMax]]
set core_y1 [poe_um [$core yMax]]
set mid_x [expr {($core_x0 + $core_x1) / 2}]
set mid_y [expr {($core_y0 + $core_y1) / 2}]
set halo $::env(MACRO_HALO)

proc place_rf {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "macros: no instance $name"
    }
    set x [poe_snap $x 0.054]
    set y [poe_snap $y 0.27]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return $inst
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [poe_um [$master getWidth]] [poe_um [$master getHeight]]]
}

# Store banks
set store_gap $::env(MEDIA_PIN_SPAN)
lassign [macro_size u_desc_store.u_bank0.u_macro] store_width store_height
place_rf u_desc_store.u_bank0.u_macro $core_x0 [expr {$mid_y + $store_gap / 2}] MY
place_rf u_desc_store.u_bank1.u_macro $core_x0 [expr {$mid_y - $store_gap / 2 - $store_height}] MY
if {$mid_y + $store_gap / 2 + $store_height > $core_y1} {
    error "macros: the store banks do not fit beside the media pins"
}

# Matrix columns
lassign [macro_size u_dep_matrix.u_macro0.u_macro] matrix_width matrix_height
set west_x [expr {$mid_x - $::env(MATRIX_CHANNEL) / 2 - $matrix_width}]
set east_x [expr {$mid_x + $::env(MATRIX_CHANNEL) / 2}]
set north_y [expr {$mid_y + $halo}]
set south_y [expr {$mid_y - $halo - $matrix_height}]
place_rf u_dep_matrix.u_macro0.u_macro $west_x $north_y MY
place_rf u_dep_matrix.u_macro1.u_macro $west_x $south_y MY
place_rf u_dep_matrix.u_macro2.u_macro $east_x $north_y R0
place_rf u_dep_matrix.u_macro3.u_macro $east_x $south_y R0
