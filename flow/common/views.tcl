# Hardened-block views of a level: the abstract LEF, or the timing
# model of one corner. One corner a session, since with several loaded every
# view gets the slow corner's clock-to-output.

source flow/common/open.tcl

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(STAGE_DIR)

poe_read_kit $corner

# The driving cell is left out of the SDC here, because write_timing_model
# would count it into every arc.
set ::poe_block_views 1

# Views of the routed level carry its extracted wires and built tree. Those of
# the clock tree or placement stage only serve to start the top early.
set stage $::env(VIEW_STAGE)
set databases {place place/3_place.odb cts cts/4_cts.odb final final/6_final.odb}
if {![dict exists $databases $stage]} {
    error "views: VIEW_STAGE is $stage, not place, cts or final"
}
read_db build/$level/[dict get $databases $stage]
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

if {$stage eq "final"} {
    read_spef build/$level/final/6_final.spef
    # Drivers whose net has no load (unread inputs, unused register-file
    # outputs) have no wire and need none; any other driver without
    # parasitics stops the stage.
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
        error "views: unreadable parasitic annotation report"
    }
    # Split on white space, not as a Tcl list, which would drop the
    # backslashes of escaped bus brackets in instance names
    set names [regexp -all -inline {\S+} $names]
    set block [ord::get_db_block]
    set missing {}
    foreach name $names {
        if {[string first / $name] < 0} {
            set term [$block findBTerm $name]
        } else {
            set inst [$block findInst [file dirname $name]]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
        }
        if {$term eq "NULL"} {
            error "views: no pin or port $name"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $names] != $count} {
        error "views: $count unannotated drivers reported, [llength $names] read"
    }
    puts "views: $count unannotated drivers, [expr {$count - [llength $missing]}] of them without a load, $partial partially annotated"
    if {[llength $missing] || $partial} {
        error "views: nets without parasitics: [lrange $missing 0 9]"
    }
} else {
    poe_set_rc
    if {$stage eq "cts"} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}

if {$corner eq "SS"} {
    write_abstract_lef $out/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
