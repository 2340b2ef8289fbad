include = ["signoff/vdtlb_top.limits.toml", "signoff/vdtlb_top_bumps.toml", "signoff/vdtlb_top_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"
