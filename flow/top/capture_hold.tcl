set corners FF
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/hold_margins.tcl

read_db $build_dir/7_finish.odb

# CAPTURE MODE AT FF
# The flow times the flow constraints alone, in which rst_core_n has no hold check. In capture the
# bypass makes it a clocked input into the core flops and the first synchronizer stage, and sign-off
# times its hold there. This session lists every capture endpoint under the round's target for its worst
# path, the port margin where that path starts at an input port, so that the round buffers them too. It
# reads the same parasitics as the round.
set spef $build_dir/7_finish.spef
if {[info exists env(TOP_ECO_PARASITICS)] && $env(TOP_ECO_PARASITICS) ne ""} {
    set spef [lindex [glob -nocomplain -directory $env(TOP_ECO_PARASITICS) -types f FF.spef ff.spef] 0]
    if {$spef eq {}} {
        error "capture_hold: no SPEF for corner FF in $env(TOP_ECO_PARASITICS)"
    }
}
read_spef $spef
set ::clock_tree_built 1
read_checked_sdc constraints/vdtlb_top_capture.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

puts [format "capture_hold: FF setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set listed {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $port_hold_margin -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set target [hold_target $path]
    if {$slack < $target && ![dict exists $listed $pin]} {
        set start [get_full_name [get_property $path startpoint]]
        dict set listed $pin [list [format %.2f $slack] [format %.1f $target] $start]
        puts [format "capture_hold: %s hold slack %.1f ps, target %.1f ps, from %s" $pin $slack $target $start]
    }
}
set output [open $report_dir/7_finish_capture_hold.txt w]
dict for {pin fields} $listed {
    puts $output [list $pin {*}$fields]
}
close $output
puts "capture_hold: [dict size $listed] endpoints under a hold margin of $hold_margin ps ($port_hold_margin ps from input ports)"
