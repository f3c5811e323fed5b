# Hardened-block views of a placed level: the abstract LEF, or the timing
# model of one corner. One corner a session, since with several loaded every
# view gets the slow corner's clock-to-output.

source flow/common/open.tcl

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(STAGE_DIR)

poe_read_kit $corner
read_db build/$level/place/3_place.odb

# The driving cell is left out of the SDC here, because write_timing_model
# would count it into every arc.
set ::poe_block_views 1
read_sdc $::env(SDC_FUNC)
poe_set_rc
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef $out/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
