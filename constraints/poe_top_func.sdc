# poe_top, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 1111 [get_ports clk]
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
set fabric_inputs [get_ports {rst_n fab_desc_valid* fab_desc_data* fab_ack_ready scan_en scan_in*}]
set fabric_outputs [get_ports {fab_desc_ready fab_ack_valid fab_ack_data* scan_out*}]
set media_inputs [get_ports {media*_wr_ready media*_cpl_*}]
set media_outputs [get_ports {media*_wr_valid media*_wr_data*}]

# Left out when the block's timing views are written, because write_timing_model
# would otherwise count the driver into every arc.
if {![info exists ::poe_block_views] || !$::poe_block_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 $fabric_outputs
set_load 4 $media_outputs

# Transaction layer, across the die
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 610 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 610 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Channel controllers, abutting the west and east edges
set_input_delay {*}$outside -max 445 $media_inputs
set_input_delay {*}$outside -min 0 $media_inputs
set_output_delay {*}$outside -max 445 $media_outputs
set_output_delay {*}$outside -min 0 $media_outputs
