include = "signoff/vdtlb_slice.limits.toml"
design = "designs/vdtlb_slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdtlb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdtlb_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# budgets of the slice ports, from the mean register clock
[[timing.port]]
name = "*"
input_ns = [0.030, 0.600]
output_ns = [-0.030, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or clock mux for test_mode to bypass; the pin keeps the slice's test ports those of the plan, and its clock gates take scan_en"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the two chains stitched by location after the first placement"
