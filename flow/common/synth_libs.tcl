# Liberty of a synthesis, read by flow/common/synth.tcl and area.tcl:
# standard cells first, then macros as black boxes
foreach lib $::env(LIB_FILES) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(LIB_FILES) {
    lappend liberty -liberty $lib
}
set macro_liberty {}
foreach lib $::env(MACRO_LIB_FILES) {
    lappend macro_liberty -liberty $lib
}
