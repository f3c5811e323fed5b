# poe_slice floorplan: scan flops, outline, macros, taps, pins and grid

source flow/common/open.tcl
source flow/common/scan.tcl

poe_read_kit SS
read_verilog build/poe_slice/synth/1_synth.v
link_design poe_slice
read_sdc $::env(SDC_FUNC)

# Scan flops
set start [clock seconds]
puts "scan flops: [scan_swap_flops scan_en] ([expr {[clock seconds] - $start}] s)"

# Outline
# The slice is sized from the standard-cell area with scan at the target
# utilization. Its shape is solved so that four slices around the spine, with
# the edge strips and the column channel, fill a die of the set aspect ratio:
# die width = aspect x die height, with width 2w + spine + 2 strips and height
# 2h + channel.
set cell_area [poe_cell_area]
set macro_area [poe_macro_area]
set core_area [expr {$cell_area / $::env(UTILIZATION) + $macro_area}]
set margin $::env(CORE_MARGIN)
set aspect $::env(ASPECT)
set slice_area [expr {$core_area + 2 * $margin * sqrt($core_area) * 2}]
set b [expr {($aspect * $::env(TOP_COLUMN_CHANNEL) - $::env(TOP_SPINE_WIDTH) - 2 * $::env(TOP_EDGE_STRIP)) / 2.0}]
set height [expr {(-$b + sqrt($b * $b + 4 * $aspect * $slice_area)) / (2 * $aspect)}]
set width [expr {$aspect * $height + $b}]

# Never lower than the store column with the media pins between its banks
set store [[ord::get_db] findMaster fakeregfile_128x64]
set least [expr {2 * [poe_um [$store getHeight]] + $::env(MEDIA_PIN_SPAN) + 2 * $::env(MACRO_HALO) + 2 * $margin}]
if {$height < $least} {
    set height $least
    set width [expr {$slice_area / $height}]
}

# Width on the common grid of the vertical tracks and sites, height on whole
# groups of eight rows
set width [poe_snap $width 1.728]
set height [expr {ceil($height / 2.16) * 2.16}]

# An outline set by the plan (SLICE_WIDTH and SLICE_HEIGHT in um) stands in for
# the derived one, on the same grids
if {$::env(SLICE_WIDTH) ne "" || $::env(SLICE_HEIGHT) ne ""} {
    set width $::env(SLICE_WIDTH)
    set height $::env(SLICE_HEIGHT)
    if {abs($width / 1.728 - round($width / 1.728)) > 1e-6 || abs($height / 2.16 - round($height / 2.16)) > 1e-6} {
        error "floorplan: slice outline $width x $height um is off the 1.728 um and 2.16 um grids"
    }
    if {$height < $least} {
        error [format "floorplan: slice height %s um is under the store column's %.3f um" $height $least]
    }
}
puts [format "outline: cells %.0f um2, macros %.0f um2, slice %.3f x %.3f um" $cell_area $macro_area $width $height]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
source flow/poe_slice/macros.tcl

# Taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pins and grid
source flow/poe_slice/pins.tcl
source flow/poe_slice/pdn.tcl

write_db $::env(STAGE_DIR)/2_floorplan.odb
write_verilog $::env(STAGE_DIR)/2_floorplan.v
