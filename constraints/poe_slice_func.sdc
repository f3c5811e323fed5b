# poe_slice, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Speed grade, from SPEED_GRADE in the environment: 900 (MHz, the default) or
# 1000. The clock and the port budget follow it; the rest is the same.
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

# The register files have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port drivers and loads
set spine_data_inputs [get_ports {steer_valid* steer_data* grant_* durable_ready}]
set spine_data_outputs [get_ports {steer_ready durable_valid durable_initiator* durable_epoch* free_count* error_completion}]
set media_inputs [get_ports {media_wr_ready media_cpl_*}]
set media_outputs [get_ports {media_wr_valid media_wr_data*}]

# Left out when the block's timing views are written, because write_timing_model
# would otherwise count the driver into every arc.
if {![info exists ::poe_block_views] || !$::poe_block_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budget: version 2 at 900 MHz (set from flat timing, see the plan's Slice
# port budgets); at 1,000 MHz the grade's working budget (the plan's Speed
# grade 1,000 MHz), each maximum between version 2's less 111 ps and version
# 2's. The minimums are version 2's in both grades; those below zero cover top
# registers that capture late and top inputs that arrive early against the
# slice's own mean clock arrival.
set max_delay [dict get {
    900  {spine_in 667 spine_out 667 rst_n 760 scan_en 667 scan_in 820 scan_out 820 media_in 535 media_out 480}
    1000 {spine_in 556 spine_out 556 rst_n 649 scan_en 556 scan_in 709 scan_out 709 media_in 535 media_out 475}
} $grade]
set outside [at_mean_arrival clk]

# Spine side
set_input_delay {*}$outside -max [dict get $max_delay spine_in] $spine_data_inputs
set_input_delay {*}$outside -min -20 $spine_data_inputs
set_output_delay {*}$outside -max [dict get $max_delay spine_out] $spine_data_outputs
set_output_delay {*}$outside -min -65 $spine_data_outputs

# Reset and scan enable
set_input_delay {*}$outside -max [dict get $max_delay rst_n] [get_ports rst_n]
set_input_delay {*}$outside -min -20 [get_ports rst_n]
set_input_delay {*}$outside -max [dict get $max_delay scan_en] [get_ports scan_en]
set_input_delay {*}$outside -min -20 [get_ports scan_en]

# Scan chain ends, which cross to and from the top's chains
set_input_delay {*}$outside -max [dict get $max_delay scan_in] [get_ports scan_in*]
set_input_delay {*}$outside -min -20 [get_ports scan_in*]
set_output_delay {*}$outside -max [dict get $max_delay scan_out] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Media side
set_input_delay {*}$outside -max [dict get $max_delay media_in] $media_inputs
set_input_delay {*}$outside -min -35 $media_inputs
set_output_delay {*}$outside -max [dict get $max_delay media_out] $media_outputs
set_output_delay {*}$outside -min 0 $media_outputs
