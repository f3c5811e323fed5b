# Bad input for the floorplan check: media_wr_valid moved to the east edge
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach pin [[$block findBTerm media_wr_valid] getBPins] {
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set y [$box yMin]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm media_wr_valid]]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$pin setPlacementStatus PLACED
write_db $::env(BAD_DB)
