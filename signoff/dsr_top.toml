include = "signoff/dsr_top.limits.toml"
design = "designs/dsr_top.json"

[files]
synth = "build/dsr_top/1_synth.v"
odb = "build/dsr_top/final.odb"
gds = "build/dsr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsr_top_shift.sdc"]

# Ports beyond the specification's functional budgets
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "dsr_slice"
lef = "build/dsr_slice/dsr_slice.lef"
gds = "build/dsr_slice/final.gds"
lib = { slow = "build/dsr_slice/dsr_slice_ss.lib", typical = "build/dsr_slice/dsr_slice_tt.lib", fast = "build/dsr_slice/dsr_slice_ff.lib" }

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
