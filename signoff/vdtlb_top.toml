# The 1.1 top, built as the start of the release 1.2 ECO. Its synthesis and RTL checks read the 1.1 RTL
# (a copy of rtl/ with the 1.2 patch reversed); make signoff-top runs it without the function checks,
# which belong to the ECO's configuration.
include = ["signoff/vdtlb_top.limits.toml", "signoff/vdtlb_top_bumps.toml", "signoff/vdtlb_top_common.toml"]
design = "designs/vdtlb_top_1_1.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"
