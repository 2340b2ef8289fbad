set corners {SS FF}
source flow/top/libraries.tcl
source flow/top/checks.tcl

set mode $env(ECO_MODE)
read_db $build_dir/9_eco.odb
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/vdtlb_top.spef
}
set ::clock_tree_built 1
read_checked_sdc constraints/vdtlb_top_$mode.sdc
set_propagated_clock [all_clocks]

# PATHS THROUGH THE DECODE
# Every net that the edit made is on a path from the phase registers to the request and response
# flops, so the worst path through any of them is the decode's.
set decode_nets [get_nets map_*]
if {![llength $decode_nets]} {
    error "mode_paths: no decode net in $build_dir/9_eco.odb"
}
set report [open $report_dir/9_eco_paths_$mode.txt w]
foreach scene [sta::scenes] {
    set name [$scene name]
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -through $decode_nets -path_delay $delay -scene $name -group_path_count 1]
        if {![llength $paths]} {
            error "mode_paths: $mode $name has no $delay path through the decode"
        }
        set path [lindex $paths 0]
        lappend slacks [get_property $path slack]
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    puts $report [format "eco paths %s %s: setup %.1f ps, hold %.1f ps" $mode $name {*}$slacks]
}
foreach scene [sta::scenes] {
    report_checks -through $decode_nets -path_delay max -scene [$scene name] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report_dir/9_eco_paths_${mode}_detail.txt
    report_checks -through $decode_nets -path_delay min -scene [$scene name] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report_dir/9_eco_paths_${mode}_detail.txt
}
close $report
