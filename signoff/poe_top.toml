include = "signoff/poe_top.limits.toml"
design = "designs/poe_top.json"
patience = 3

[files]
synth = "build/poe_top/synth/1_synth.v"
odb = "build/poe_top/final/6_final.odb"
gds = "build/poe_top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/poe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/poe_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "poe_slice"
lef = "build/poe_slice/views/poe_slice.lef"
gds = "build/poe_slice/final/6_final.gds"
lib = { slow = "build/poe_slice/views/poe_slice_SS.lib", typical = "build/poe_slice/views/poe_slice_TT.lib", fast = "build/poe_slice/views/poe_slice_FF.lib" }
report = "build/signoff/poe_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
