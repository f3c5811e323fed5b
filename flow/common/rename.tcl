# Nets named as an instance get a name of their own. An ECO round names a
# split net and its buffer from one counter, so the two can coincide
# (eco_slew6597 in run t25-e1), and OpenSTA then reads the net's nodes in the
# SPEF as pins of the instance and drops their parasitics.

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/layout.tcl

set level $::env(LEVEL)
set out $::env(STAGE_DIR)

poe_read_corners
read_db build/$level/$::env(RENAME_SOURCE).odb
poe_read_sdc_built $::env(SDC_FUNC)

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    puts "rename: net $name is now $new"
    incr renamed
}
puts "rename: $renamed nets renamed"

poe_check_constrained
poe_check_supplies
poe_check_legal
poe_finish $out/5_eco.odb

# Extracted again, so that the SPEF carries the new names
poe_extract $out/5_eco.spef
set metrics [open build/$level/[file dirname $::env(RENAME_SOURCE)]/metrics.txt]
if {![regexp -line {^drc (\d+)$} [read $metrics] -> violations]} {
    error "rename: no routing violation count in the source's metrics"
}
close $metrics
poe_write_reports $out/reports.txt
poe_write_metrics $out/metrics.txt [list "drc $violations" "renamed_nets $renamed"]
