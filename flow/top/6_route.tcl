set corners {SS FF}
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_checked_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# M1 holds the cell pins and the rails, so signal wires start on M2. M7 is the only layer over a slice.
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# Every east-west wire of the top runs in the spine on M2, M4 and M6, so those keep most of their
# tracks. M2 carries the cell pins and the rails and gets the largest cut.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.05

# Without -allow_congestion the router stops on any gcell edge that is short of real tracks, which is
# the overflow that stops this stage. Edges over the adjusted capacity that still have free tracks are
# let through and counted here.
file delete -force $report_dir/6_route_congestion.rpt
global_route -congestion_iterations 100 -verbose -congestion_report_file $report_dir/6_route_congestion.rpt
set over_adjusted 0
if {[file exists $report_dir/6_route_congestion.rpt]} {
    set congestion [open $report_dir/6_route_congestion.rpt]
    set over_adjusted [llength [regexp -all -inline -line {^violation type} [read $congestion]]]
    close $congestion
}

# SPINE CUT
# The busiest cut is the spine between slice columns 0 and 1, where every east-west net to the west end
# crosses. Nets are counted by the layer of their route guide across the middle of the channel, against
# the tracks of that layer between the two slice rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_box [[$block findInst u_slice0] getBBox]
set east_box [[$block findInst u_slice1] getBBox]
set north_box [[$block findInst u_slice4] getBBox]
set cut_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set spine_bottom [$west_box yMax]
set spine_top [$north_box yMin]
set crossings [dict create M2 {} M4 {} M6 {}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        if {![dict exists $crossings $layer] || [$box xMin] > $cut_x || [$box xMax] < $cut_x ||
                [$box yMax] < $spine_bottom || [$box yMin] > $spine_top} continue
        dict set crossings $layer [$net getName] 1
    }
}
set summary_lines {}
foreach layer {M2 M4 M6} {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set tracks [expr {($spine_top - $spine_bottom) / $pitch}]
    set used [dict size [dict get $crossings $layer]]
    lappend summary_lines "spine_cut_${layer}_nets $used"
    lappend summary_lines "spine_cut_${layer}_tracks $tracks"
    puts [format "6_route: spine cut at x %.1f um, %s: %d nets over %d tracks (%.0f%%)" \
        [expr {double($cut_x) / $dbu}] $layer $used $tracks [expr {100.0 * $used / $tracks}]]
}

estimate_parasitics -global_routing
report_stage_timing 6_global_route
report_slice_crossings 6_global_route
set summary [open [summary_file 6_global_route] a]
puts $summary "edges_over_adjusted_capacity $over_adjusted"
puts $summary [join $summary_lines \n]
close $summary

# JUDGE THE GLOBAL ROUTE
# Setup more than a tenth of the period behind at global route is not worth a detailed route.
# The judgement takes the placement estimate, since the global routes read some paths of the spine 60 to
# 150 ps worse than their routed wires (u_inv.state[0] to itself at -63.3 ps).
set far_off [expr {-0.1 * 833}]
estimate_parasitics -placement
set judged_slack [sta::worst_slack -max]
estimate_parasitics -global_routing
if {$judged_slack < $far_off} {
    error [format "6_route: setup is %.1f ps at global route on placement estimates, beyond %.1f ps" $judged_slack \
        $far_off]
}

# REPAIR ON GLOBAL ROUTES
# Hold is left to the routed repair. The global routes price some clock nets of the spine several times
# slower than their routed wires (56.7 ps of wire at FF on one leaf net, against about 20 ps at SS routed),
# and a hold repair on them put 3,235 buffers on 248 endpoints.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_stage_timing 6_global_route_repaired

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this is expected to find nothing.
set antenna_violations [check_antennas -report_file $report_dir/6_route_antennas.txt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
# The database is written before extraction, which drops the router's patches.
detailed_route -output_drc $report_dir/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_stage 6_route

# ROUTED TIMING
set rules $platform/rcx_patterns.rules
extract_for_timing $rules

# CONSTRAINTS ON THE EXTRACTED TREE
# The port budgets count from the mean arrival of a reference register, which the SDC finds on the
# timing of the moment. Read again on the extracted wires, they pick the register that sign-off picks,
# and the repair below works on sign-off's budgets.
read_checked_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]
report_stage_timing 6_detailed_route

set hold_margin 10.0
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_margin} {
    repair_routed $hold_margin $rules M7
    write_stage 6_route
    extract_for_timing $rules
    read_checked_sdc constraints/vdtlb_top.sdc
    set_propagated_clock [all_clocks]
}
drt::check_drc -output_file $report_dir/6_route_drc_check.rpt
set check_file [open $report_dir/6_route_drc_check.rpt]
set router_violations [llength [regexp -all -inline -line {^\s*violation type:} [read $check_file]]]
close $check_file

# REPORTS
report_stage_timing 6_route
report_stage_clock 6_route
report_slice_crossings 6_route
report_stage_cells 6_route
set summary [open [summary_file 6_route] a]
puts $summary "edges_over_adjusted_capacity $over_adjusted"
puts $summary [join $summary_lines \n]
puts $summary "antenna_violations $antenna_violations"
puts $summary "router_violations $router_violations"
close $summary
