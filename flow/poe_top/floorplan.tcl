# poe_top floorplan: scan flops, outline from the slice, slices, ledger macros,
# taps, pins and grid

source flow/common/open.tcl
source flow/common/scan.tcl

poe_read_kit SS
read_verilog build/poe_top/synth/1_synth.v
link_design poe_top
read_sdc $::env(SDC_FUNC)

# Scan flops
puts "scan flops: [scan_swap_flops scan_en]"

# Scan enable
# The port's buffer drives one buffer for the slices' scan_en pins and one for
# the spine's loads. On one net with every load, repair_design strung its
# buffers in a chain, and the slices came twelfth in it (1,017 ps from the port
# to u_slice0 at SS in shift, over the slice's budget, run flat-t17c).
# A buffer's name differs from its net's, since SPEF maps both into one space
# and a reader then takes the net's nodes for the buffer's pins (t19).
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set enable_nets {}
foreach name {scan_enable scan_enable_slices scan_enable_spine} {
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    dict set enable_nets $name $net
}
set loads {scan_enable_slices 0 scan_enable_spine 0}
foreach iterm [$port_net getITerms] {
    set branch [expr {[[[$iterm getInst] getMaster] isBlock] ? "scan_enable_slices" : "scan_enable_spine"}]
    $iterm disconnect
    $iterm connect [dict get $enable_nets $branch]
    dict incr loads $branch
}
[[$block findInst scan_enable_buffer] findITerm A] connect $port_net
foreach name {scan_enable_slices scan_enable_spine} {
    [[$block findInst ${name}_buffer] findITerm A] connect [dict get $enable_nets scan_enable]
}
puts "scan enable: [dict get $loads scan_enable_slices] slice pins, [dict get $loads scan_enable_spine] spine pins"
if {[dict get $loads scan_enable_slices] != 4} {
    error "floorplan: scan_en reaches [dict get $loads scan_enable_slices] slice pins, not 4"
}

# Outline
# Two slice columns with the spine between them and a strip of rows at the
# west and east edges, two slices and the column channel high inside the core
set slice [[ord::get_db] findMaster poe_slice]
set slice_width [poe_um [$slice getWidth]]
set slice_height [poe_um [$slice getHeight]]
set strip $::env(TOP_EDGE_STRIP)
set channel $::env(TOP_COLUMN_CHANNEL)
set margin $::env(CORE_MARGIN)
set height [expr {2 * $slice_height + $channel + 2 * $margin}]

# The die is exactly 5:4 (width on the site grid), and the spine takes what
# the slices and strips leave, so never less than its planned width
set width [expr {ceil($::env(ASPECT) * $height / 0.054) * 0.054}]
set spine [expr {$width - 2 * $strip - 2 * $slice_width}]
if {$spine < $::env(TOP_SPINE_WIDTH)} {
    error [format "floorplan: spine %.3f um is under %s um" $spine $::env(TOP_SPINE_WIDTH)]
}
puts [format "outline: %.3f x %.3f um, aspect %.4f, spine %.3f um" $width $height [expr {$width / $height}] $spine]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
source flow/poe_top/macros.tcl

# Taps, with rows cut around the slices and the ledger
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Rows in the edge strips
# The macro halo cuts every row beside the slices, and at 2 um it takes the
# whole strip, so the media port buffers would be placed in the spine, far from
# their slice pins. Beside each slice the strip gets its rows back, with a tap
# at both ends. The register files keep their halo.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_orients {}
foreach row [$block getRows] {
    set row_site [$row getSite]
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set tap [[ord::get_db] findMaster $::env(TAP_CELL)]
set strip_rows 0
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
        set x_min [$core xMin]
        set x_max [$box xMin]
    } else {
        set x_min [$box xMax]
        set x_max [$core xMax]
    }
    set x_min [expr {[$core xMin] + int(ceil(double($x_min - [$core xMin]) / $site_width)) * $site_width}]
    set sites [expr {($x_max - $x_min) / $site_width}]
    if {$sites * $site_width < 2 * [$tap getWidth] + $site_width} {
        error "floorplan: the strip beside $name is too narrow for a row"
    }
    foreach y [lsort -integer [dict keys $row_orients]] {
        if {$y < [$box yMin] || $y + $row_height > [$box yMax]} {
            continue
        }
        set orient [dict get $row_orients $y]
        set row [odb::dbRow_create $block "STRIP_ROW_${name}_$y" $row_site $x_min $y $orient HORIZONTAL $sites $site_width]
        foreach {x side} [list $x_min west [expr {$x_min + $sites * $site_width - [$tap getWidth]}] east] {
            set cell [odb::dbInst_create $block $tap "STRIP_TAP_${name}_${y}_$side"]
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus LOCKED
        }
        incr strip_rows
    }
}
puts "edge strip rows: $strip_rows"

# A soft blockage over each strip keeps global placement out of it (it took
# the strips for free room, and legalizing then failed), while port buffers,
# repair and legalizing still use its rows
set blockages 0
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set boxes [lmap row [$block getRows] {
        if {![string match STRIP_ROW_${name}_* [$row getName]]} continue
        $row getBBox
    }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
    incr blockages
}
puts "edge strip soft blockages: $blockages"

# Pins and grid
source flow/poe_top/pins.tcl
source flow/poe_top/pdn.tcl

write_db $::env(STAGE_DIR)/2_floorplan.odb
write_verilog $::env(STAGE_DIR)/2_floorplan.v
