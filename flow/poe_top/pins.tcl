# Pins at release 1.1's places, fixed (FIRM), from its table. place_pins inside
# regions moved them on every run, and the chip floorplan holds them where 1.1
# put them.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set table_file flow/poe_top/pins_1.1.tsv
set handle [open $table_file]
set lines [split [read $handle] \n]
close $handle

if {![regexp {\((\S+) x (\S+) um\)} [lindex $lines 0] -> table_width table_height]} {
    error "$table_file: no outline in its first line"
}
if {[poe_dbu $table_width] != [$die dx] || [poe_dbu $table_height] != [$die dy]} {
    error "$table_file is for a $table_width x $table_height um die, not [poe_um [$die dx]] x [poe_um [$die dy]]"
}

set placed {}
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] name direction layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "$table_file: $name is no port of [$block getName]"
    }
    if {[$bterm getIoType] ne $direction} {
        error "$table_file: $name is [$bterm getIoType], not $direction"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "$table_file: no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [poe_dbu $x0] [poe_dbu $y0] [poe_dbu $x1] [poe_dbu $y1]
    $bpin setPlacementStatus FIRM
    dict set placed $name 1
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        error "$table_file has no place for [$bterm getName]"
    }
}
puts "pins: [dict size $placed] fixed from $table_file"
