source flow/slice/setup.tcl

read_db $build_dir/3_place.odb

# The view leaves out the input driving cell, which would otherwise be counted into every arc.
set view_sdc $build_dir/$design.view.sdc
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

read_sdc $view_sdc
load_session_settings
estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
