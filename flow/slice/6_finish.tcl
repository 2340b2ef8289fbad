set corners {SS FF}
source flow/slice/setup.tcl
source flow/slice/reports.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
load_session_settings

# FILL
filler_placement $filler_cells
global_connect

# FINAL CHECKS
check_placement -verbose
set wiring_faults [wiring_faults]
drt::check_drc -output_file $report_dir/6_finish_drc.rpt
set drc_markers [drc_markers $report_dir/6_finish_drc.rpt]

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 6_finish
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/$design.v

# EXTRACTION
# One extraction serves both corners, since ASAP7 has one set of rules. It is read back for each corner
# on its own, because a single read left the fast corner a few ps off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$design.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/$design.spef
}

# FINAL TIMING
report_stage_timing 6_finish
report_stage_clock 6_finish
report_stage_cells 6_finish
set summary [open [summary_file 6_finish] a]
puts $summary "wiring_faults $wiring_faults"
puts $summary "drc_markers $drc_markers"
close $summary
