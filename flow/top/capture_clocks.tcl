set corners {SS FF}
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl

read_db $build_dir/8_eco.odb
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/vdtlb_top.spef
}
set ::clock_tree_built 1
read_checked_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# HOST INPUT REGISTERS AGAINST THE MEAN
# Arrivals are midway between early and late, as the port budgets count them. The reference register
# is the one that the budgets of the fill and invalidation ports count from.
set report [open $report_dir/capture_clocks.txt w]
set reference [lindex [at_mean_arrival clk_core] end]
foreach scene {ff ss} {
    set mean [mean_clock_arrival clk_core $scene]
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $reference}
    regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts $report [format "%s mean register arrival %.1f ps, reference %s at %.1f ps early and %.1f ps late" \
        $scene $mean [get_full_name $reference] $early $late]
    foreach group {u_fill.incoming u_inv.desc u_fill.held} {
        set arrivals [lmap pin [get_pins -of_objects [get_cells "$group\\\[*"] -filter "lib_pin_name == CLK"] {
            rise_arrival $pin $scene
        }]
        lassign [spread $arrivals] average low high
        set after_mean [llength [lsearch -all -inline -not [lmap arrival $arrivals {expr {$arrival > $mean}}] 0]]
        puts $report [format "%s %-16s %3d flops, %.1f to %.1f ps, average %+.1f ps from the mean, %d after it, widest gap %.1f ps" \
            $scene $group [llength $arrivals] $low $high [expr {$average - $mean}] $after_mean \
            [expr {max($mean - $low, $high - $mean)}]]
    }
}
close $report
set report [open $report_dir/capture_clocks.txt]
puts [read $report]
close $report
