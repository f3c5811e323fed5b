# poe_slice, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every scan flop takes its scan input and every clock gate is open while the
# chains shift.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port drivers and loads
# Left out when the block's timing views are written, because write_timing_model
# would otherwise count the driver into every arc.
if {![info exists ::poe_block_views] || !$::poe_block_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budget, version 2: the tester's budget at the top's ports plus the top's
# wires, with the functional mode's minimums
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min -20 [all_inputs -no_clocks]
set_input_delay {*}$outside -min -35 [get_ports {media_wr_ready media_cpl_*}]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min -65 [get_ports {steer_ready durable_valid durable_initiator* durable_epoch* free_count* error_completion}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* media_wr_valid media_wr_data*}]
