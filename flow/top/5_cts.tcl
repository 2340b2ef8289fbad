set corners {SS FF}
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl

read_db $build_dir/3_place.odb
read_checked_sdc constraints/vdtlb_top.sdc
source $platform/setRC.tcl
set_routing_layers -signal M1-M7 -clock M4-M7

# CLOCK WIRES
# The platform estimates clock wires at about 2.5 times the resistance of any clock layer. The trunk and
# branches run mostly on M5, so the estimate takes M5.
set_wire_rc -clock -layer M5

# CLOCK TREES
# clk_core enters over the centre channel, which with the spine holds the only rows, so the trunk runs
# down the channel to the middle of the spine and branches along it. The builder balances the top flops
# against the clock tree inside each slice, which the slice view gives as the insertion delay of its
# clk_core pin, so the top flops are clocked at the mean register arrival of the slices. SLVT buffers
# keep the slice pins under 300 ps at SS.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
build_clock_trees $clock_buffers BUFx12f_ASAP7_75t_SL 40 55
global_connect

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# SCAN CHAINS BY LEAF
estimate_parasitics -placement
source [file dirname [info script]]/restitch_chains.tcl

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean register arrival, which the SDC reads once the tree is there.
read_checked_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 5_cts_before_repair
report_stage_clock 5_cts_before_repair

# TIMING REPAIR
# Setup binds at SS and hold at FF. The hold margin of 5 ps covers the gap between these estimates
# and extracted wires at the short crossings next to the slices.
repair_reach
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 5

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros 5_cts
check_supplies 5_cts

write_stage 5_cts

# REPORTS
estimate_parasitics -placement
report_cts -out_file $report_dir/5_cts_tree.txt
report_stage_timing 5_cts
report_stage_clock 5_cts
report_slice_crossings 5_cts
report_stage_cells 5_cts
