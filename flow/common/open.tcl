# Shared procedures of the OpenROAD stages

proc poe_read_kit {corner} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
        read_lef $lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(${corner}_LIB_FILES) {
        read_liberty $lib
    }
    foreach lib $::env(MACRO_LIB_FILES) {
        read_liberty $lib
    }
    foreach lib [poe_block_libs $corner] {
        read_liberty $lib
    }
}

# Timing views of hardened blocks, one per corner
proc poe_block_libs {corner} {
    set libs {}
    foreach lib [expr {[info exists ::env(BLOCK_LIB_FILES)] ? $::env(BLOCK_LIB_FILES) : ""}] {
        lappend libs [string map [list _SS.lib _${corner}.lib] $lib]
    }
    return $libs
}

proc poe_set_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc poe_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Standard-cell area in um2: logic, buffers, tree and taps, no fill or decap
proc poe_cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc poe_macro_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [poe_macros] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc poe_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc poe_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nearest multiple of step, in um
proc poe_snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Half-density strips in front of each macro's pin edge during global
# placement, so that hold buffers on the macro inputs find room later. The pins
# are on the west edge in R0 and MX and on the east edge when mirrored.
proc poe_hold_strips {width} {
    set block [ord::get_db_block]
    set strips {}
    foreach inst [poe_macros] {
        set box [$inst getBBox]
        if {[$inst getOrient] in {MY R180}} {
            set x0 [$box xMax]
            set x1 [expr {$x0 + [poe_dbu $width]}]
        } else {
            set x1 [$box xMin]
            set x0 [expr {$x1 - [poe_dbu $width]}]
        }
        set strip [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
        $strip setMaxDensity 50
        lappend strips $strip
    }
    return $strips
}
