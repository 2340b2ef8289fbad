include = ["signoff/vdtlb_top.limits.toml", "signoff/vdtlb_top_bumps.toml", "signoff/vdtlb_top_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# METAL-ONLY CHANGE
# The start is the 1.1 routed top, which the ECO stage accepts only when its components match the
# committed fingerprint of the 1.1 release.
[frozen]
start = "build/top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.2 rewires spare cells of the 1.1 top in metal only, with the supply mesh on M8 and M9 left as it is"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit touches 30 nets: the 14 outputs of the spares used, the 14 nets that feed them (phase_word
# among them, which loses its inverter to the decoded word) and the tie nets of groups 18 and 19.
[[goal]]
figure = "nets_rerouted"
max = 30

# The clock tree and its wiring are kept, so the port registers' mean clock arrival may move only by the
# coupling of the new wires: within 1 ps of release 1.1 (364.1 ps for clk_core, 113.0 ps for clk_fab, at SS).
[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
min = 0.3631
max = 0.3651

[[goal]]
figure = "clock_arrival_clk_fab_func_SS_ns"
min = 0.1120
max = 0.1140
