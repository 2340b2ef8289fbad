# TRIAL TIMING VIEW OF THE TOP
# The release view step (flow/top/timing_view.tcl) up to the model writer, with the view written as
# the writer gives it. Nothing in the view is corrected.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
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

read_db $env(TOP_DB)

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
read_spef $env(TOP_SPEF)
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

# ARCS BETWEEN TWO OUTPUTS
# The model writer leaves out every arc from one output of a cell to another, so a port path through
# one reads short in the view. Every port is timed with these arcs and without them. A port that they
# make worse stops the step after the view is written, because the view reads that port too well.
proc edge_slacks {} {
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[llength [get_clocks -quiet $name]]} continue
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            dict set found $name $property [get_property $port $property]
        }
    }
    return $found
}
proc timed {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

set masters {}
foreach master [lsort -unique [lmap cell [get_cells *] {get_property $cell ref_name}]] {
    foreach edge [get_timing_edges -of_objects [lindex [get_lib_cells */$master] 0]] {
        if {![regexp {^\S+ (\S+) -> (\S+)$} [get_full_name $edge] -> from to]} continue
        if {[get_property [lindex [get_lib_pins */$master/$from] 0] direction] eq "output"} {
            dict lappend masters $master $from $to
        }
    }
}
set detours {}
dict for {master pairs} $masters {
    set cells [get_cells -filter "ref_name == $master" *]
    foreach {from to} [lsort -unique -stride 2 $pairs] {
        lappend detours $from $to $cells
        puts "timing_view: arc $from to $to of $master, [llength $cells] cells"
    }
}
puts "timing_view: [expr {[llength $detours] / 3}] arcs between two outputs in the masters of the top"

set worse {}
if {[llength $detours]} {
    set with_detours [edge_slacks]
    foreach {from to cells} $detours {
        set_disable_timing -from $from -to $to $cells
    }
    set without_detours [edge_slacks]
    foreach {from to cells} $detours {
        unset_disable_timing -from $from -to $to $cells
    }
    dict for {name slacks} $with_detours {
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set with [dict get $slacks $property]
            set without [dict get $without_detours $name $property]
            if {![timed $with]} continue
            if {![timed $without]} {
                lappend worse "$name $property untimed"
                continue
            }
            set delta [expr {$without - $with}]
            if {$delta < 0.005} continue
            lappend worse [format "%s %s %+.2f ps" $name $property $delta]
        }
    }
}
foreach item $worse {
    puts "timing_view: $item through an arc between two outputs"
}

set model $out_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model
if {[llength $worse]} {
    error "timing_view: wrote $model, but [llength $worse] port checks pass an arc between two outputs, which\
        the view leaves out"
}
puts "timing_view: wrote $model, no port passes an arc between two outputs"
