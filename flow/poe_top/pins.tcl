# Pins: fabric on the north edge within the spine, media beside their slices
# on the west and east edges, scan, clock and reset on the south edge within
# the spine

set die [[ord::get_db_block] getDieArea]
set width [poe_um [$die xMax]]
set height [poe_um [$die yMax]]
set spine_west [expr {$width / 2 - $::env(TOP_SPINE_WIDTH) / 2}]
set spine_east [expr {$width / 2 + $::env(TOP_SPINE_WIDTH) / 2}]

set groups {fabric {} media0 {} media1 {} media2 {} media3 {} south {}}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[string match fab_* $name]} {
        dict lappend groups fabric $name
    } elseif {[regexp {^(media[0-3])_} $name -> channel]} {
        dict lappend groups $channel $name
    } else {
        dict lappend groups south $name
    }
}

set_io_pin_constraint -pin_names [dict get $groups fabric] -region top:$spine_west-$spine_east
set_io_pin_constraint -pin_names [dict get $groups south] -region bottom:$spine_west-$spine_east
set_io_pin_constraint -pin_names [dict get $groups media0] -region left:[expr {$height / 2}]-$height
set_io_pin_constraint -pin_names [dict get $groups media2] -region left:0-[expr {$height / 2}]
set_io_pin_constraint -pin_names [dict get $groups media1] -region right:[expr {$height / 2}]-$height
set_io_pin_constraint -pin_names [dict get $groups media3] -region right:0-[expr {$height / 2}]
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers $::env(FABRIC_PIN_LAYERS) -corner_avoidance 1
