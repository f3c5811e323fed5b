# Bad inputs for the floorplan check's edge strips: from the placed top
# (FLOORPLAN_DB), write BAD_DB with either the west strip rows of u_slice0 and
# their taps removed (BREAK=rows), or one media0 port buffer moved into the
# spine (BREAK=buffer).

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
switch $::env(BREAK) {
    rows {
        set removed 0
        foreach row [$block getRows] {
            if {[string match STRIP_ROW_u_slice0_* [$row getName]]} {
                odb::dbRow_destroy $row
                incr removed
            }
        }
        foreach inst [$block getInsts] {
            if {[string match STRIP_TAP_u_slice0_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        puts "removed $removed rows"
    }
    buffer {
        set moved 0
        foreach iterm [[[$block findBTerm media0_wr_ready] getNet] getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {[lindex [[$block getDieArea] ll] 0] + [[$block getDieArea] dx] / 2}] [lindex [$inst getLocation] 1]
                incr moved
            }
        }
        puts "moved $moved cells"
    }
}
write_db $::env(BAD_DB)
