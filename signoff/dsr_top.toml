include = "signoff/dsr_top.limits.toml"
design = "designs/dsr_top.json"

[files]
synth = "build/dsr_top/1_synth.v"
odb = "build/dsr_top/6_final.odb"
gds = "build/dsr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsr_top_shift.sdc"]

[[macro]]
name = "dsr_slice"
lef = "build/dsr_slice/views/dsr_slice.lef"
gds = "build/dsr_slice/6_final.gds"
lib = { slow = "build/dsr_slice/views/dsr_slice_ss.lib", fast = "build/dsr_slice/views/dsr_slice_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the flow; the RTL declares the ports only"
