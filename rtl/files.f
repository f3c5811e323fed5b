rtl/mem/rf_64x64.sv
rtl/mem/rf_128x64.sv
rtl/slice/find_first.sv
rtl/slice/slice_ingress.sv
rtl/slice/entry_state.sv
rtl/slice/dep_matrix.sv
rtl/slice/release_picker.sv
rtl/slice/desc_store.sv
rtl/slice/completion.sv
rtl/poe_slice.sv
rtl/top/reset_pipeline.sv
rtl/top/config_regs.sv
rtl/top/epoch_tracker.sv
rtl/top/ingress.sv
rtl/top/steer.sv
rtl/top/epoch_ledger.sv
rtl/top/round_robin.sv
rtl/top/durable_arbiter.sv
rtl/top/rotating_priority.sv
rtl/top/ack_sequencer.sv
rtl/poe_top.sv
