name,figure,value
poe_slice,bench_admit_per_kcycle,2000
poe_slice,bench_durable_to_release_cycles,10
poe_slice,bench_release_per_kcycle,999
poe_slice,cell_area_um2,6320.69
poe_slice,core_area_um2,12632.8
poe_slice,die_area_um2,12877.1
poe_slice,excepted_endpoints,0
poe_slice,exceptions,2
poe_slice,hold_slack_ns,0.009231
poe_slice,period_ns,1.111
poe_slice,power_mw,53.227
poe_slice,setup_slack_ns,0.013103
poe_slice,synth_cells,42164
poe_slice,timed_endpoints,29000
poe_slice,wire_length_um,294717
poe_slice_1000,bench_admit_per_kcycle,2000
poe_slice_1000,bench_durable_to_release_cycles,10
poe_slice_1000,bench_release_per_kcycle,999
poe_slice_1000,cell_area_um2,6320.69
poe_slice_1000,core_area_um2,12632.8
poe_slice_1000,die_area_um2,12877.1
poe_slice_1000,excepted_endpoints,0
poe_slice_1000,exceptions,2
poe_slice_1000,hold_slack_ns,0.009231
poe_slice_1000,period_ns,1
poe_slice_1000,power_mw,59.0296
poe_slice_1000,setup_slack_ns,0.006652
poe_slice_1000,synth_cells,42164
poe_slice_1000,timed_endpoints,29000
poe_slice_1000,wire_length_um,294717
poe_top,bench_admit_per_kcycle,2000
poe_top,bench_durable_to_release_cycles,10
poe_top,bench_release_per_kcycle,999
poe_top,cell_area_um2,3963.75
poe_top,core_area_um2,60503.7
poe_top,die_area_um2,61100.3
poe_top,excepted_endpoints,0
poe_top,exceptions,2
poe_top,hold_slack_ns,0.0046
poe_top,period_ns,1.111
poe_top,power_mw,237.6
poe_top,setup_slack_ns,0.018584
poe_top,synth_cells,27528
poe_top,timed_endpoints,19678
poe_top,wire_length_um,222771
