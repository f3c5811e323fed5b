# Pins: media on the west edge at mid-height, everything else on the east
# edge in the south half, which every orientation turns toward the die centre

set die [[ord::get_db_block] getDieArea]
set height [poe_um [$die yMax]]
set media_low [expr {$height / 2 - $::env(MEDIA_PIN_SPAN) / 2}]
set media_high [expr {$height / 2 + $::env(MEDIA_PIN_SPAN) / 2}]

set media_ports {}
set spine_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match media_* [$bterm getName]]} {
        lappend media_ports [$bterm getName]
    } else {
        lappend spine_ports [$bterm getName]
    }
}

set_io_pin_constraint -pin_names $media_ports -region left:$media_low-$media_high
set_io_pin_constraint -pin_names $spine_ports -region right:1-[expr {$height / 2}]
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance 1
