# poe_top, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Speed grade, from SPEED_GRADE in the environment: 900 (MHz, the default) or
# 1000. The clock and the scan ports' bound follow it; the rest is the same.
set grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 900}]
if {$grade ni {900 1000}} {
    error "SPEED_GRADE is $grade, not 900 or 1000"
}

# Clock
create_clock -name clk -period [dict get {900 1111 1000 1000} $grade] [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in this mode, so the scan-enable side of every scan flop and
# clock gate is held at its functional value.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ledger register files have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port drivers and loads
set fabric_inputs [get_ports {rst_n fab_desc_valid* fab_desc_data* fab_ack_ready}]
set fabric_outputs [get_ports {fab_desc_ready fab_ack_valid fab_ack_data*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set media_inputs [get_ports {media*_wr_ready media*_cpl_*}]
set media_outputs [get_ports {media*_wr_valid media*_wr_data*}]

# Left out when the block's timing views are written, because write_timing_model
# would otherwise count the driver into every arc.
if {![info exists ::poe_block_views] || !$::poe_block_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 $fabric_outputs
set_load 10 $scan_outputs
set_load 4 $media_outputs

# Transaction layer, across the die
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 610 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 610 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Scan ports, which carry nothing while scan_en is held at 0: at 900 MHz timed
# as the transaction layer's, at 1,000 MHz bounded as the channel controllers'
set scan_max [dict get {900 610 1000 445} $grade]
set_input_delay {*}$outside -max $scan_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_max $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Channel controllers, abutting the west and east edges
set_input_delay {*}$outside -max 445 $media_inputs
set_input_delay {*}$outside -min 0 $media_inputs
set_output_delay {*}$outside -max 445 $media_outputs
set_output_delay {*}$outside -min 0 $media_outputs
