# Checks that stop a stage: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies

set ::poe_failures {}

proc poe_fail {message} {
    puts "CHECK FAIL: $message"
    lappend ::poe_failures $message
}

proc poe_read_sdc {file} {
    tee -quiet -variable text [list read_sdc $file]
    puts $text
    foreach line [split $text \n] {
        if {[regexp {not found|matched no|no match} $line]} {
            poe_fail "constraint matches nothing: $line"
        }
    }
}

proc poe_check_constrained {} {
    tee -quiet -variable text {check_setup -verbose}
    puts $text
    foreach line [split $text \n] {
        if {[regexp {There (?:are|is) (\d+) (unconstrained endpoints?|register/latch pins? with no clock|combinational loops?|unclocked)} $line -> count what]} {
            poe_fail "$count $what"
        }
    }
}

proc poe_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [poe_macros]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            poe_fail "macro $name is not placed"
            continue
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            poe_fail "macro $name is turned by 90 degrees ([$inst getOrient])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            poe_fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            poe_fail "macro $name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                poe_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            }
        }
    }
}

proc poe_check_supplies {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unconnected
                if {$unconnected <= 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$unconnected} {
        poe_fail "$unconnected supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            poe_fail "grid $net: $message"
        }
    }
}

proc poe_check_legal {} {
    if {[catch {check_placement -verbose} message]} {
        poe_fail "placement is not legal: $message"
    }
}

# Exits non-zero after the listed failures, leaving the database under
# another name for a look
proc poe_finish {database} {
    if {[llength $::poe_failures]} {
        write_db [file rootname $database].failed.odb
        puts "CHECKS FAILED: [llength $::poe_failures]"
        foreach message $::poe_failures {
            puts "  $message"
        }
        exit 1
    }
    file delete -force [file rootname $database].failed.odb
    write_db $database
}
