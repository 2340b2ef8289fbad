source flow/slice/setup.tcl

read_db $build_dir/6_finish.odb

# The view leaves out the input driving cell, which would otherwise be counted into every arc. Each
# corner writes its own copy, since the corners are written side by side.
set view [string tolower $corner]
set view_sdc $build_dir/${design}_$view.view.sdc
set source_sdc [open constraints/$design.sdc]
set lines [split [read $source_sdc] \n]
close $source_sdc
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set written [open $view_sdc w]
puts $written [join $kept \n]
close $written
if {[llength $kept] != [llength $lines] - 1} {
    error "timing_view: expected one set_driving_cell line in constraints/$design.sdc"
}

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
load_session_settings
read_spef $build_dir/$design.spef

write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
