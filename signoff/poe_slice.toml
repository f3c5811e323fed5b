include = "signoff/poe_slice.limits.toml"
design = "designs/poe_slice.json"

[files]
synth = "build/poe_slice/synth/1_synth.v"
odb = "build/poe_slice/final/6_final.odb"
gds = "build/poe_slice/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/poe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/poe_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["steer_data[65]", "steer_data[66]", "steer_data[67]", "steer_data[68]", "steer_data[141]", "steer_data[142]", "steer_data[143]", "steer_data[144]"]
reason = "each lane's epoch tag; the slice keeps every initiator's open epoch by counting barriers and close markers in link order"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# Slice port budget, version 2 (the plan's Slice port budgets): the worst
# outside delay of the four instances in flat timing with margin; named groups
# ahead of "*", whose entry binds the rest
[[timing.port]]
name = "media*"
modes = ["func"]
input_ns = [-0.035, 0.535]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.020, 0.760]
output_ns = [-0.065, 0.667]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.020, 0.820]
output_ns = [0.0, 0.820]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [-0.020, 0.820]
output_ns = [0.0, 0.820]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.020, 0.667]
output_ns = [-0.065, 0.667]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "media*"
modes = ["shift"]
input_ns = [-0.035, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [-0.020, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.020, 3.0]
output_ns = [-0.065, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
