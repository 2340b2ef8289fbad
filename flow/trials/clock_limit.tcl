set flat_procedures_only 1
source checks/flat_timing.tcl

set level $::env(CLOCK_LEVEL)
set out_dir $::env(CLOCK_OUT)
set path_count [setting CLOCK_PATHS 200]
set count_limit [setting CLOCK_COUNT_PATHS 5000]
file mkdir $out_dir

# DESIGN
# Each level is read from its routed netlist and extracted SPEF at SS. The slice alone and the top alone
# keep their own port budgets, and the top sees each slice through its SS timing view.
switch $level {
    slice {
        read_corner_libraries SS
        read_verilog $::env(FLAT_SLICE_NETLIST)
        link_design vdtlb_slice
        read_spef $::env(FLAT_SLICE_SPEF)
        set ::clock_tree_built 1
        read_sdc constraints/vdtlb_slice_func.sdc
        set_propagated_clock [all_clocks]
    }
    top {
        read_corner_libraries SS
        read_liberty $::env(CLOCK_SLICE_LIB)
        read_verilog $::env(FLAT_TOP_NETLIST)
        link_design vdtlb_top
        read_spef $::env(FLAT_TOP_SPEF)
        set ::clock_tree_built 1
        read_sdc constraints/vdtlb_top_func.sdc
        set_propagated_clock [all_clocks]
    }
    flat {
        set slices [load_flat_design SS]
        apply_top_constraints func $slices
    }
    default {
        error "clock_limit: CLOCK_LEVEL is slice, top or flat, not $level"
    }
}
sta::find_timing 1

# SUMMARY
set summary [open $out_dir/summary.txt w]
puts $summary "level $level"
puts $summary "wns_ps [worst_slack -max]"
puts $summary "tns_ps [total_negative_slack -max]"

# Slack of every clk_core endpoint, to count those that a shorter period would fail.
set ends [find_timing_paths -path_delay max -to [get_clocks clk_core] -group_path_count $count_limit \
    -endpoint_path_count 1]
set slacks [open $out_dir/endpoint_slack.txt w]
foreach path $ends {
    puts $slacks "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $slacks
puts $summary "clk_core_endpoints_listed [llength $ends]"
close $summary

# WORST PATHS
report_checks -path_delay max -to [get_clocks clk_core] -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin fanout} -digits 2 > $out_dir/worst_paths.txt

# REGISTER AND SRAM PATHS
# The same report without the port budgets.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set sram_clocks [get_pins -of_objects $srams -filter "name == clk"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
set starts [concat [all_registers -edge_triggered -clock_pins] $sram_clocks]
set ends [concat [all_registers -data_pins] $sram_inputs]
report_checks -path_delay max -from $starts -to $ends -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin fanout} -digits 2 > $out_dir/worst_internal.txt
