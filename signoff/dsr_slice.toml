include = "signoff/dsr_slice.limits.toml"
design = "designs/dsr_slice.json"

[files]
synth = "build/dsr_slice/1_synth.v"
odb = "build/dsr_slice/final.odb"
gds = "build/dsr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsr_slice_shift.sdc"]

# Slice port budgets, derived from the top's spine registers next to the slice
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
