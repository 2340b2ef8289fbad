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
# adder), so a port path through one comes out short in the view. Each port is timed with these arcs
# and without them, and the difference is added to the port's setup or hold constraints in the view.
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
set with_detours [edge_slacks]
foreach {from to cells} $detours {
    set_disable_timing -from $from -to $to $cells
}
set without_detours [edge_slacks]
foreach {from to cells} $detours {
    unset_disable_timing -from $from -to $to $cells
}

# {port {setup|hold {rise|fall delta}}} for each port that a detour makes worse
set corrections {}
dict for {name slacks} $with_detours {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set with [dict get $slacks $property]
        set without [dict get $without_detours $name $property]
        if {![timed $with]} continue
        if {![timed $without]} {
            error "timing_view: $name is timed only through an arc between two outputs"
        }
        set delta [expr {$without - $with}]
        if {$delta < 0.005} continue
        if {[get_property [get_ports $name] direction] ne "input"} {
            error [format "timing_view: %s %s is %.2f ps worse through an arc between two outputs, and only\
                inputs are corrected" $name $property $delta]
        }
        lassign [split $property _] - side edge
        dict set corrections $name [expr {$side eq "max" ? "setup" : "hold"}] $edge $delta
        puts [format "timing_view: %s %s %s +%.2f ps through an arc between two outputs" $name \
            [expr {$side eq "max" ? "setup" : "hold"}] $edge $delta]
    }
}
set model $out_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model

# CORRECTED CONSTRAINTS
# Every setup or hold table of a corrected input moves by the difference of its data edge, whatever
# its clock, so an input with arcs to two clocks errs on the safe side.
proc shift_values {line delta} {
    set shifted ""
    while {[regexp -indices {"([^"]*)"} $line -> numbers]} {
        lassign $numbers first last
        set values [lmap value [split [string range $line $first $last] ,] {format %.2f [expr {$value + $delta}]}]
        append shifted [string range $line 0 [expr {$first - 1}]] [join $values ,] \"
        set line [string range $line [expr {$last + 2}] end]
    }
    return $shifted$line
}
set file [open $model]
set lines [split [read $file] \n]
close $file
set pin ""
set check ""
set delta ""
set inside 0
set shifted 0
set corrected {}
set patched {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type\s} $line]} {
        set check ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        set delta ""
        if {$check ne "" && [dict exists $corrections $pin $check $edge]} {
            set delta [dict get $corrections $pin $check $edge]
            dict set corrected $pin,$check,$edge 1
        }
    } elseif {$delta ne "" && [regexp {^\s*values\(} $line]} {
        set inside 1
    }
    if {$inside} {
        set line [shift_values $line $delta]
        incr shifted
        if {[string match {*);*} $line]} {
            set inside 0
            set delta ""
        }
    }
    lappend patched $line
}
dict for {name checks} $corrections {
    dict for {check edges} $checks {
        foreach edge [dict keys $edges] {
            if {![dict exists $corrected $name,$check,$edge]} {
                error "timing_view: the view has no $check $edge constraint of $name to correct"
            }
        }
    }
}
set file [open $model w]
puts -nonewline $file [join $patched \n]
close $file
puts "timing_view: wrote $model, [dict size $corrections] ports corrected in $shifted table lines"
