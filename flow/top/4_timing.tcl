source [file dirname [info script]]/libraries.tcl

read_db $build_dir/3_place.odb
read_sdc constraints/vdtlb_top.sdc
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

# SLICE CROSSINGS
# The slice budgets give the top 600 ps of every crossing, counted from the mean register clock. Into
# a slice, that is the arrival at the slice pin. Out of a slice, it is the wire and logic from the slice
# pin to the top register plus its setup and the clock uncertainty.
set crossing_budget 600.0
set crossings {
    dispatch_to_east_slices  to      {u_slice3/lka_* u_slice3/lkb_* u_slice7/lka_* u_slice7/lkb_*}
    east_slices_to_responses through {u_slice3/rs_* u_slice7/rs_*}
    fill_to_west_slices      to      {u_slice0/fl_* u_slice4/fl_*}
    walk_to_west_slices      to      {u_slice0/iv_* u_slice4/iv_*}
    west_slices_to_fill      through {u_slice0/st_* u_slice4/st_*}
    status_to_dispatch       through {u_slice3/st_slot_req u_slice7/st_slot_req}
}

set summary [open $report_dir/3_place_crossings.txt w]
puts $summary [format "%-26s %-38s %10s %10s" crossing worst_pin top_ps margin_ps]
set worst_margin 1e9
foreach {name kind patterns} $crossings {
    set pins [get_pins $patterns]
    report_checks -$kind $pins -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
        -digits 1 > $report_dir/3_place_$name.txt
    set ends [find_timing_paths -$kind $pins -path_delay max -group_path_count 1]
    if {![llength $ends] && $kind eq "to"} {
        # Without the slice timing view its inputs are no endpoints, but their arrival is still known.
        set used -1e9
        foreach pin $pins {
            set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
            if {$path eq "NULL"} continue
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$arrival > $used} {
                set used $arrival
                set worst_pin [get_full_name $pin]
            }
        }
        if {$used > -1e9} {
            set margin [expr {$crossing_budget - $used}]
            set worst_margin [expr {min($worst_margin, $margin)}]
            puts $summary [format "%-26s %-38s %10.1f %10.1f" $name $worst_pin $used $margin]
            continue
        }
    }
    if {![llength $ends]} {
        puts $summary [format "%-26s %-38s %10s %10s" $name "(not timed)" - -]
        continue
    }
    set end [lindex $ends 0]
    set period [sta::time_sta_ui [[$end target_clk] period]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set required [sta::time_sta_ui [$end data_required_time]]
    if {$kind eq "to"} {
        set used $arrival
        set pin [get_full_name [$end pin]]
    } else {
        set slice_pin ""
        set slice_arrival 0.0
        foreach point [[$end path] pins] {
            if {[lsearch -exact $pins $point] >= 0} {
                set slice_pin [get_full_name $point]
            }
        }
        set vertex [lindex [[get_pins $slice_pin] vertices] 0]
        set slice_arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex max] arrival]]
        set used [expr {$arrival - $slice_arrival + $period - $required}]
        set pin $slice_pin
    }
    set margin [expr {$crossing_budget - $used}]
    set worst_margin [expr {min($worst_margin, $margin)}]
    puts $summary [format "%-26s %-38s %10.1f %10.1f" $name $pin $used $margin]
}
puts $summary ""
if {$worst_margin < 1e9} {
    puts $summary [format "worst margin against the %.0f ps of the top: %.1f ps" $crossing_budget $worst_margin]
} else {
    puts $summary "no crossing is timed"
}
close $summary
puts [exec cat $report_dir/3_place_crossings.txt]

# DEF FOR EARLY SIGN-OFF
write_def $build_dir/3_place.def
