include = "signoff/vdtlb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdtlb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdtlb_top_shift.sdc"]

[[macro]]
name = "vdtlb_slice"
lef = "build/slice/vdtlb_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/vdtlb_slice_ss.lib", fast = "build/slice/vdtlb_slice_ff.lib", typical = "build/slice/vdtlb_slice_tt.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops join the 16 chains after the first placement, ahead of the slice chains"
