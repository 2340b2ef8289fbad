# TIMING VIEW OF THE TOP
# One corner a session (TOP_CORNER = SS, TT or FF), since with several loaded the fast view takes the
# slow clock-to-output. The view is written from the final database (8_eco.odb) and its extraction
# (vdtlb_top.spef), and the slices inside are timed by their own view of the same corner, as the top
# flow times them. The SDC is the functional mode's, with constraints/vdtlb_top.sdc copied in without
# set_driving_cell, which the model would otherwise count into every arc.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $env(TOP_BUILD)
set out_dir $env(HANDOFF_DIR)
set work_dir $env(HANDOFF_WORK)
set corner [string toupper $env(TOP_CORNER)]
set view [string tolower $corner]
set design vdtlb_top
set_thread_count $env(THREADS)
file mkdir $out_dir $work_dir

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $env(SLICE_LEF)

# LIBRARIES OF THE ONE CORNER
# The same libraries as flow/top/libraries.tcl, named by their date, since the FF folder holds a later
# SIMPLE RVT library under two names.
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $library_dates {
        set library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*]
        if {[llength $library] != 1} {
            error "timing_view: no single $group $vt library for corner $corner"
        }
        read_liberty $library
    }
}
set slice_view $env(SLICE_VIEW)
if {![regexp -nocase "_${view}\\.lib\$" $slice_view]} {
    error "timing_view: the slice view $slice_view is not the one of corner $corner"
}
read_liberty $slice_view

read_db $build_dir/8_eco.odb

# CONSTRAINTS WITHOUT THE DRIVING CELL
# The view is the functional one, so the mode file's case analysis comes first. The flow constraints
# leave test_mode free, and a view written from them takes the reset bypass path from rst_fab_n,
# which functional mode holds off.
set view_sdc $work_dir/${design}_$view.view.sdc
set source_sdc [open constraints/$design.sdc]
set lines [split [read $source_sdc] \n]
close $source_sdc
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
if {[llength $kept] != [llength $lines] - 1} {
    error "timing_view: expected one set_driving_cell line in constraints/$design.sdc"
}
set mode_sdc [open constraints/${design}_func.sdc]
set mode_lines [split [read $mode_sdc] \n]
close $mode_sdc
set source_line [lsearch -all -regexp $mode_lines "^source .*${design}\\.sdc"]
if {[llength $source_line] != 1} {
    error "timing_view: expected one line in constraints/${design}_func.sdc that sources constraints/$design.sdc"
}
set written [open $view_sdc w]
puts $written [join [lreplace $mode_lines $source_line $source_line {*}$kept] \n]
close $written

# The parasitics are read before the SDC, so that the port budgets count from the mean register arrival
# on the extracted clock tree.
read_spef $build_dir/$design.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Every slice must be timed by its view, or the model loses the paths through the slices.
set slices [get_cells -quiet -filter "ref_name == vdtlb_slice" *]
if {![llength $slices]} {
    error "timing_view: no vdtlb_slice instance in the top"
}
foreach slice $slices {
    if {[get_property [get_lib_cells -of_objects $slice] name] ne "vdtlb_slice"} {
        error "timing_view: [get_full_name $slice] has no timing view"
    }
}
puts "timing_view: $corner, [llength $slices] slices timed by [file tail $slice_view]"
puts [format "timing_view: %s setup %.1f ps, hold %.1f ps on the real database" $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
puts "timing_view: wrote $out_dir/${design}_$view.lib"
