# LAYOUT TOOL HOOKS
# The layout stages call these procedures where they need a command that the layout tool has beyond
# OpenROAD's own set.

proc balance_clock_skew {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

proc repair_routed {hold_margin rules top_layer} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}

proc wiring_faults {} {
    check_wiring
}

# Repair may close paths within reach by sizing alone, and trades 20 um2 of area for each ps of period.
proc repair_reach {args} {
    set_opt_config -close_reachable 1 -area_per_period 20 {*}$args
}

# Repair for the limits that sign-off checks only, with no buffers for the edges of nets over the slices.
proc skip_noise_cures {} {
    set_signoff_parts -noise_cures 0
}

proc build_clock_trees {buffers root max_skew max_slew {ndr {}}} {
    set rule [expr {$ndr eq {} ? {} : [list -apply_ndr $ndr]}]
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew -max_slew $max_slew {*}$rule
}

proc place_globally {seed args} {
    global_placement {*}$args -random_seed $seed
}

proc repair_reach_at_effort {effort args} {
    repair_reach {*}$args -effort $effort
}

proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Extraction refuses a layout with shorts unless told to let them through.
proc extract_despite_shorts {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}
