# The 1,000 MHz speed grade of the slice: the same design, files and layout as
# signoff/poe_slice.toml, timed at 1.000 ns with the grade's own port budget.
include = "signoff/poe_slice_1000.limits.toml"
design = "designs/poe_slice.json"

# The sign-off workload at this grade's period (the bench's default is 1.111 ns)
[power]
workload = "test=workload +period_ns=1.000"

[files]
synth = "build/poe_slice/synth/1_synth.v"
odb = "build/poe_slice/final/6_final.odb"
gds = "build/poe_slice/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/poe_slice_func.sdc"]
vars = { SPEED_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/poe_slice_shift.sdc"]
vars = { SPEED_GRADE = "1000" }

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

# Slice port budget of the 1,000 MHz grade, working values (the plan's Speed
# grade 1,000 MHz): the worst outside delay at SS of 1.1's layout timed flat at
# 1.000 ns plus 20 ps, rounded up to 5 ps, each maximum kept between version
# 2's less 111 ps and version 2's; minimums and shift mode as version 2. The
# grade's budget is set once by the same rule from flat timing of its first
# routed top.
[[timing.port]]
name = "media*"
modes = ["func"]
input_ns = [-0.035, 0.535]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.020, 0.649]
output_ns = [-0.065, 0.556]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.020, 0.709]
output_ns = [0.0, 0.709]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [-0.020, 0.709]
output_ns = [0.0, 0.709]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.020, 0.556]
output_ns = [-0.065, 0.556]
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
