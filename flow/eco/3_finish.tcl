set corners {SS FF}
source flow/top/libraries.tcl
source flow/top/checks.tcl
source flow/top/reports.tcl

read_def $build_dir/final.def
set core_file [open $build_dir/core_area.txt]
lassign [read $core_file] core_x0 core_y0 core_x1 core_y1
close $core_file
[ord::get_db_block] setCoreArea [odb::new_Rect $core_x0 $core_y0 $core_x1 $core_y1]
set ::clock_tree_built 1
read_checked_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# FINAL CHECKS
check_placement -verbose
check_macros 9_eco
check_supplies 9_eco
set wiring_faults [wiring_faults]
drt::check_drc -output_file $report_dir/9_eco_drc.rpt
set drc_file [open $report_dir/9_eco_drc.rpt]
set drc_markers [llength [regexp -all -inline -line {^\s*violation type:} [read $drc_file]]]
close $drc_file

write_db $build_dir/9_eco.odb
write_verilog -remove_cells $filler_cells $build_dir/vdtlb_top.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/vdtlb_top.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/vdtlb_top.spef
}

# FINAL TIMING
report_stage_timing 9_eco
report_stage_clock 9_eco
report_slice_crossings 9_eco
report_stage_cells 9_eco
set summary [open [summary_file 9_eco] a]
puts $summary "wiring_faults $wiring_faults"
puts $summary "drc_markers $drc_markers"
close $summary

# EDITED NETS
# Length, worst slew at SS and worst slack through each edited net, for the run record.
set source [open $build_dir/touched_nets.txt]
set touched [split [string trim [read $source]] \n]
close $source
set record [open $report_dir/9_eco_nets.txt w]
puts $record [format "%-32s %6s %9s %9s %9s" net pins slew_ps setup_ps hold_ps]
foreach name $touched {
    set net [get_nets $name]
    set pins [get_pins -quiet -of_objects $net]
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set setup_paths [find_timing_paths -through $net -path_delay max -scene ss]
    set hold_paths [find_timing_paths -through $net -path_delay min -scene ff]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : "none"}]
    set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "none"}]
    puts $record [format "%-32s %6d %9.1f %9s %9s" $name [llength $pins] $slew $setup $hold]
}
close $record

if {$drc_markers || $wiring_faults || [sta::worst_slack -min] < 0 || [sta::worst_slack -max] < 0} {
    puts [format "9_eco: NOT CLEAN, %d router markers, %d wiring faults, setup %.1f ps, hold %.1f ps" \
        $drc_markers $wiring_faults [sta::worst_slack -max] [sta::worst_slack -min]]
    exit 1
}
