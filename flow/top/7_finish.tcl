set corners {SS FF}
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl

read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_checked_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# FILL
filler_placement $filler_cells
global_connect

# FINAL CHECKS
check_placement -verbose
check_macros 7_finish
check_supplies 7_finish
set wiring_faults [wiring_faults]
drt::check_drc -output_file $report_dir/7_finish_drc.rpt
set drc_file [open $report_dir/7_finish_drc.rpt]
set drc_markers [llength [regexp -all -inline -line {^\s*violation type:} [read $drc_file]]]
close $drc_file

# The database is written before extraction, which drops the router's patches. The ECO round starts
# from it and writes the final DEF and netlist.
write_stage 7_finish

# EXTRACTION
# One extraction serves both corners, because ASAP7 has one set of rules. It is read back for each
# corner on its own, since a single read leaves the fast corner a few ps off. Extraction refuses a
# layout with shorts, which are counted above, so they are let through here to keep the timing reports.
extract_despite_shorts $platform/rcx_patterns.rules
write_spef $build_dir/7_finish.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/7_finish.spef
}

# The port budgets are read again on the extracted tree, as sign-off reads them.
read_checked_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]

# FINAL TIMING
report_stage_timing 7_finish
report_stage_clock 7_finish
report_slice_crossings 7_finish
report_stage_cells 7_finish
set summary [open [summary_file 7_finish] a]
puts $summary "wiring_faults $wiring_faults"
puts $summary "drc_markers $drc_markers"
close $summary

# VERDICT
# A layout with markers or wiring faults still goes on to the ECO round and the GDS for inspection, and
# the summary and this line say that it is not clean.
if {$drc_markers || $wiring_faults} {
    puts "7_finish: NOT CLEAN, $drc_markers router markers and $wiring_faults wiring faults"
}
