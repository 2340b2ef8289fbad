set corners {SS FF}
source flow/slice/setup.tcl
source flow/slice/reports.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
load_session_settings
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# M2 carries the cell pins and the rails, so it gets the largest cut. Over the SRAMs only M5 and M6 are
# free, and M6 is the only horizontal layer there, so M5 and M6 keep nearly all their tracks.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M4 0.2
set_global_routing_layer_adjustment M5-M6 0.05

# Without -allow_congestion the route stops on any gcell edge that is short of real tracks. Edges over
# the adjusted capacity that still have free tracks are let through and counted here.
file delete -force $report_dir/5_route_congestion.rpt
global_route -congestion_iterations 100 -verbose -congestion_report_file $report_dir/5_route_congestion.rpt
set over_adjusted 0
if {[file exists $report_dir/5_route_congestion.rpt]} {
    set congestion [open $report_dir/5_route_congestion.rpt]
    set over_adjusted [llength [regexp -all -inline -line {^violation type} [read $congestion]]]
    close $congestion
}

estimate_parasitics -global_routing
report_stage_timing 5_global_route
set summary [open [summary_file 5_global_route] a]
puts $summary "overflow_edges 0"
puts $summary "edges_over_adjusted_capacity $over_adjusted"
close $summary

# JUDGE THE GLOBAL ROUTE
# Setup more than a tenth of the period behind at global route is not worth a detailed route.
set far_off [expr {-0.1 * 833}]
if {[sta::worst_slack -max] < $far_off} {
    error [format "5_route: setup is %.1f ps at global route, beyond %.1f ps" [sta::worst_slack -max] $far_off]
}

# REPAIR ON GLOBAL ROUTES
# Hold keeps the 10 ps margin of the clock tree stage in every repair here.
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 5_global_route_repaired

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this is expected to find nothing.
set antenna_violations [check_antennas -report_file $report_dir/5_route_antennas.txt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
# The database is written before extraction, which drops the router's patches.
detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
write_stage 5_route

# ROUTED TIMING
set rules $platform/rcx_patterns.rules
extract_for_timing $rules
report_stage_timing 5_detailed_route
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_margin} {
    repair_routed $hold_margin $rules M6
    write_stage 5_route
    extract_for_timing $rules
}
drt::check_drc -output_file $report_dir/5_route_drc_check.rpt
set router_violations [drc_markers $report_dir/5_route_drc_check.rpt]

# REPORTS
report_stage_timing 5_route
report_stage_cells 5_route
set summary [open [summary_file 5_route] a]
puts $summary "edges_over_adjusted_capacity $over_adjusted"
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
