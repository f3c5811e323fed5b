# poe_top, scan shift mode (times in ps, loads in fF)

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

# The ledger register files have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port drivers and loads
# Left out when the block's timing views are written, because write_timing_model
# would otherwise count the driver into every arc.
if {![info exists ::poe_block_views] || !$::poe_block_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
# The tester loads every output alike, media ports included.
set_load 10 [all_outputs]

# Every port, tester budget
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
