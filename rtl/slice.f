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
