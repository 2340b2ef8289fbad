source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl

read_db $build_dir/3_place.odb
read_checked_sdc constraints/vdtlb_top.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# WHOLE DESIGN
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/3_place_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/3_place_hold.txt
report_wns -digits 1 > $report_dir/3_place_summary.txt
report_tns -digits 1 >> $report_dir/3_place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/3_place_summary.txt
check_setup -verbose > $report_dir/3_place_check_setup.txt

# CLOCK CROSSINGS
report_checks -from [get_clocks clk_fab] -to [get_clocks clk_core] -path_delay max -group_path_count 5 \
    -digits 1 > $report_dir/3_place_clock_crossings.txt
report_checks -from [get_clocks clk_core] -to [get_clocks clk_fab] -path_delay max -group_path_count 5 \
    -digits 1 >> $report_dir/3_place_clock_crossings.txt

# SLICE CROSSINGS
# The slice budgets give the top 600 ps of every crossing, counted from the mean register clock, which
# is the ideal edge until the tree is built. Into a slice, the top's part is the arrival at the slice
# pin. Out of a slice, it runs from the slice pin to the top register and holds that register's setup
# time and the uncertainty. Slack by the slice view is left out here, because the view carries the clock
# latency of the slice and the top has no tree yet to match it.
set crossing_budget 600.0
set clock_period [sta::time_sta_ui [[lindex [get_clocks clk_core] 0] period]]
set crossings {
    dispatch_to_slices   to      {u_slice*/lka_* u_slice*/lkb_*}
    fill_to_slices       to      {u_slice*/fl_*}
    walk_to_slices       to      {u_slice*/iv_*}
    reset_to_slices      to      {u_slice*/rst_n}
    responses_to_fifos   through {u_slice*/rs_*}
    status_to_units      through {u_slice*/st_*}
}

set summary [open $report_dir/3_place_crossings.txt w]
puts $summary [format "%-20s %-26s %8s %10s" crossing worst_pin top_ps margin_ps]
set worst_margin 1e9
foreach {name kind patterns} $crossings {
    set pins [get_pins $patterns]
    report_checks -$kind $pins -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
        -digits 1 > $report_dir/3_place_$name.txt
    set ends [find_timing_paths -$kind $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "timing: crossing $name has no timed path"
    }
    set slice_pins {}
    foreach pin $pins {
        dict set slice_pins [get_full_name $pin] 1
    }
    set top_part -1e9
    foreach end $ends {
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        if {$kind eq "to"} {
            set pin_name [get_full_name [$end pin]]
            set top $arrival
        } else {
            foreach point [[$end path] pins] {
                if {[dict exists $slice_pins [get_full_name $point]]} {
                    set pin_name [get_full_name $point]
                }
            }
            set vertex [lindex [[get_pins $pin_name] vertices] 0]
            set at_pin [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex max] arrival]]
            set required [sta::time_sta_ui [$end data_required_time]]
            set top [expr {$arrival - $at_pin + $clock_period - $required}]
        }
        if {$top > $top_part} {
            set top_part $top
            set worst_pin $pin_name
        }
    }
    set margin [expr {$crossing_budget - $top_part}]
    set worst_margin [expr {min($worst_margin, $margin)}]
    puts $summary [format "%-20s %-26s %8.1f %10.1f" $name $worst_pin $top_part $margin]
}
puts $summary ""
puts $summary [format "worst margin against the %.0f ps of the top: %.1f ps" $crossing_budget $worst_margin]
close $summary
puts [exec cat $report_dir/3_place_crossings.txt]
