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

[[allow]]
what = "constant_output"
names = ["out_desc[1]", "out_desc[2]", "out_desc[3]", "out_desc[6]", "out_desc[7]", "out_desc[15]", "out_desc[16]", "out_desc[17]", "out_desc[18]", "out_desc[19]", "out_desc[20]", "out_desc[21]", "out_desc[22]", "out_desc[23]", "out_desc[24]", "out_desc[25]", "out_desc[26]", "out_desc[27]", "out_desc[28]", "out_desc[29]", "out_desc[30]", "out_desc[31]"]
reason = "out_desc bits 3:1 carry the slice number, which the top's release merge inserts, so the slice drives them 0; bits 7:6 and 31:15 are reserved and driven 0"

[[allow]]
what = "unread_input"
names = ["in_meta[2]", "in_meta[3]", "in_meta[17]", "in_meta[18]", "in_meta[19]", "in_meta[20]", "in_meta[21]", "in_meta[22]", "in_meta[23]", "in_meta[24]", "in_meta[25]", "in_meta[26]", "in_meta[27]", "in_meta[28]", "in_meta[29]", "in_meta[30]", "in_meta[31]"]
reason = "in_meta bits 3:2 are part of the slice number, which the top's steering has already used; bits 31:17 are reserved"
