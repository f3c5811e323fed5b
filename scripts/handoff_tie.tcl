# Writes what a level's final database holds, for the hand-off to compare with
# the files it hands off: the DEF, and the LEF of each block master that the
# level places (HANDOFF_BLOCKS), as odb::write_macro_lef gives it.
# Environment: HANDOFF_DB (the final database), HANDOFF_OUT (a folder),
# HANDOFF_BLOCKS (block names, may be empty)

foreach name {HANDOFF_DB HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HANDOFF TIE FAIL: $name is not set"
        exit 1
    }
}
set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : ""}]
file mkdir $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_DB)
write_def $::env(HANDOFF_OUT)/6_final.def
foreach block $blocks {
    set lib [[ord::get_db] findLib $block]
    set master [[ord::get_db] findMaster $block]
    if {$lib eq "NULL" || $master eq "NULL" || [$master getLib] ne $lib || [llength [$lib getMasters]] != 1} {
        puts "HANDOFF TIE FAIL: $::env(HANDOFF_DB) has no library $block holding the one master $block"
        exit 1
    }
    odb::write_macro_lef $lib $::env(HANDOFF_OUT)/$block.lef
}
puts "HANDOFF TIE: [file tail $::env(HANDOFF_DB)] written as DEF[expr {$blocks eq "" ? "" : " and the LEF of $blocks"}]"
