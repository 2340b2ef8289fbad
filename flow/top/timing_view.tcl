# TIMING VIEW OF THE TOP
# One corner a session (TOP_CORNER = SS, TT or FF), since with several loaded the fast view takes the
# slow clock-to-output. The view is written from the final database (TOP_DB) and its extraction
# (TOP_SPEF), and the slices inside are timed by their own view of the same corner, as the top flow
# times them. The SDC is the functional mode's, with constraints/vdtlb_top.sdc copied in without
# set_driving_cell, which the model would otherwise count into every arc.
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
# The model writer leaves out every arc from one output of a cell to another (CON to SN of the full
# adder), so a port path through one reads short in the view. Every port edge is timed with these arcs
# and without them, and the step stops if any edge moves, because the view would not match the block
# there. The top is synthesized without FAx1 for this reason.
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
set arcs {}
dict for {master pairs} $masters {
    set cells [get_cells -filter "ref_name == $master" *]
    foreach {from to} [lsort -unique -stride 2 $pairs] {
        lappend arcs $from $to $cells
        puts "timing_view: arc $from to $to of $master, [llength $cells] cells"
    }
}
set arc_count [expr {[llength $arcs] / 3}]
puts "timing_view: $arc_count arcs between two outputs in the masters of the top"

# Port slacks with and without the arcs
set with_arcs [edge_slacks]
foreach {from to cells} $arcs {
    set_disable_timing -from $from -to $to $cells
}
set without_arcs [edge_slacks]
foreach {from to cells} $arcs {
    unset_disable_timing -from $from -to $to $cells
}

# An edge that moves by more than 0.01 ps either way stops the step, since the view then reads it
# differently from the block. Both timings run on the same graph, so an edge that no such arc reaches
# keeps its slack exactly, and 0.01 ps is the last digit of the report.
set threshold 0.01
set edge_labels {slack_max_rise {setup rise} slack_max_fall {setup fall} slack_min_rise {hold rise} slack_min_fall {hold fall}}
set rows {}
set moves {}
set timed_edges 0
dict for {name slacks} $with_arcs {
    set direction [get_property [get_ports $name] direction]
    dict for {property label} $edge_labels {
        set with [dict get $slacks $property]
        set without [dict get $without_arcs $name $property]
        if {![timed $with] && ![timed $without]} continue
        incr timed_edges
        if {[timed $with] && [timed $without]} {
            set moved [format %+.2f [expr {$without - $with}]]
            lappend rows [format "%-28s %-6s %-6s %-4s %10.2f %10.2f %8s" $name $direction {*}$label $with $without $moved]
            if {abs($without - $with) > $threshold} {
                lappend moves "$name $label $moved ps"
            }
        } else {
            set shown [lmap slack [list $with $without] {expr {[timed $slack] ? [format %.2f $slack] : "untimed"}}]
            lappend rows [format "%-28s %-6s %-6s %-4s %10s %10s %8s" $name $direction {*}$label {*}$shown untimed]
            lappend moves "$name $label timed on one side only"
        }
    }
}
foreach move $moves {
    puts "timing_view: $move through an arc between two outputs"
}

# Measure beside the view
set report $out_dir/${design}_$view.arcs.rpt
set file [open $report w]
puts $file "Port slacks at $corner with and without the arcs between two outputs ($arc_count arcs)"
puts $file "[dict size $with_arcs] ports, $timed_edges port edges timed, [llength $moves] moved by more than $threshold ps"
puts $file ""
puts $file [format "%-28s %-6s %-6s %-4s %10s %10s %8s" port dir check edge with without moved]
foreach row $rows {
    puts $file $row
}
close $file

# VIEW AS WRITTEN
# A view that fails the measure is written to the work folder only, and any older view of the corner
# is deleted, so that make does not take it as the corner's view on the next run.
set model $out_dir/${design}_$view.lib
if {[llength $moves]} {
    file delete -force $model
    set model $work_dir/${design}_$view.lib
}
write_timing_model -library_name ${design}_$view -cell_name $design $model
if {[llength $moves]} {
    error "timing_view: $corner: [llength $moves] port edges move through an arc between two outputs, which the\
        view leaves out ([join $moves {, }]); the view is in $model, and the measure in $report"
}
puts "timing_view: wrote $model, no port edge moves through an arc between two outputs ($timed_edges port edges\
    timed, measure in [file tail $report])"
