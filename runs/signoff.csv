name,figure,value
poe_slice,bench_admit_per_kcycle,2000
poe_slice,bench_durable_to_release_cycles,10
poe_slice,bench_release_per_kcycle,1000
poe_slice,cell_area_um2,6622.05
poe_slice,core_area_um2,13265
poe_slice,die_area_um2,13515.3
poe_slice,excepted_endpoints,0
poe_slice,exceptions,2
poe_slice,hold_slack_ns,0.00091
poe_slice,period_ns,1.111
poe_slice,power_mw,55.4571
poe_slice,setup_slack_ns,0.003382
poe_slice,synth_cells,44165
poe_slice,timed_endpoints,29986
poe_slice,wire_length_um,300081
