# The 1,000 MHz speed grade of the top: the same design, files and layout as
# signoff/poe_top.toml, timed at 1.000 ns, placing the slice as judged by its
# own 1,000 MHz run.
include = ["signoff/poe_top_1000.limits.toml", "signoff/poe_top.feed.toml"]
design = "designs/poe_top.json"
patience = 3

# The sign-off workload at this grade's period (the bench's default is 1.111 ns)
[power]
workload = "test=workload +period_ns=1.000"

[files]
synth = "build/poe_top/synth/1_synth.v"
odb = "build/poe_top/final/6_final.odb"
gds = "build/poe_top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/poe_top_func.sdc"]
vars = { SPEED_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/poe_top_shift.sdc"]
vars = { SPEED_GRADE = "1000" }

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
report = "build/signoff/poe_slice_1000/report.json"

[[allow]]
what = "unread_input"
names = ["fab_desc_data[66]", "fab_desc_data[67]", "fab_desc_data[68]", "fab_desc_data[69]", "fab_desc_data[70]", "fab_desc_data[71]", "fab_desc_data[72]", "fab_desc_data[73]", "fab_desc_data[74]", "fab_desc_data[75]", "fab_desc_data[76]", "fab_desc_data[77]", "fab_desc_data[78]", "fab_desc_data[79]", "fab_desc_data[92]", "fab_desc_data[93]", "fab_desc_data[94]", "fab_desc_data[95]", "fab_desc_data[96]", "fab_desc_data[97]", "fab_desc_data[98]", "fab_desc_data[99]", "fab_desc_data[100]", "fab_desc_data[101]", "fab_desc_data[102]", "fab_desc_data[103]", "fab_desc_data[104]", "fab_desc_data[105]", "fab_desc_data[106]", "fab_desc_data[107]", "fab_desc_data[108]", "fab_desc_data[109]", "fab_desc_data[110]", "fab_desc_data[111]", "fab_desc_data[112]", "fab_desc_data[194]", "fab_desc_data[195]", "fab_desc_data[196]", "fab_desc_data[197]", "fab_desc_data[198]", "fab_desc_data[199]", "fab_desc_data[200]", "fab_desc_data[201]", "fab_desc_data[202]", "fab_desc_data[203]", "fab_desc_data[204]", "fab_desc_data[205]", "fab_desc_data[206]", "fab_desc_data[207]", "fab_desc_data[220]", "fab_desc_data[221]", "fab_desc_data[222]", "fab_desc_data[223]", "fab_desc_data[224]", "fab_desc_data[225]", "fab_desc_data[226]", "fab_desc_data[227]", "fab_desc_data[228]", "fab_desc_data[229]", "fab_desc_data[230]", "fab_desc_data[231]", "fab_desc_data[232]", "fab_desc_data[233]", "fab_desc_data[234]", "fab_desc_data[235]", "fab_desc_data[236]", "fab_desc_data[237]", "fab_desc_data[238]", "fab_desc_data[239]", "fab_desc_data[240]"]
reason = "the reserved bits [112:92] and [79:66] of each descriptor lane, which the interface specification (Descriptor lane) says are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
