set flat_procedures_only 1
source [file join [file dirname [file normalize [info script]]] .. .. checks flat_timing.tcl]
set out_file [setting SINKS_OUT clock_sinks.txt]
set corner [setting SINKS_CORNER SS]

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# DESIGN
set slices [load_flat_design $corner]
read_sdc constraints/vdtlb_top_func.sdc
set_propagated_clock [all_clocks]
sta::find_timing 1

# CLOCK PATH OF A SINK
# Walks from the sink's net up to the clock port, through buffers, inverters and clock gates. The slice
# sinks stop at the slice clock pin, whose top path is given as the slice's own.
proc clock_path {pin} {
    set path {}
    set net [get_nets -of_objects $pin]
    while {[llength $net]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} break
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set ref [get_property $cell ref_name]
        lappend path [list [get_full_name $cell] $ref [get_full_name $net]]
        set input [get_pins -quiet -of_objects $cell -filter "direction == input && name != SE && name != ENA"]
        if {![llength $input]} break
        set net [get_nets -quiet -of_objects [lindex $input 0]]
    }
    return $path
}

proc group_of {name} {
    global slices
    set first [lindex [split $name /] 0]
    if {$first in $slices} {
        return $first
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return top_other
}

# SINKS
set rows {}
set groups [dict create]
dict for {name pin} [clock_sinks] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne "clk_core"} continue
    set arrival [get_property $pin arrival_max_rise]
    set group [group_of $name]
    dict lappend groups $group $arrival
    if {[lindex [split $name /] 0] ni $slices} {
        set path [clock_path $pin]
        set buffers [llength [lsearch -all -regexp [lmap step $path {lindex $step 1}] {^BUF}]]
        set gates [llength [lsearch -all -regexp [lmap step $path {lindex $step 1}] {^ICG}]]
        set leaf [lindex $path 0 0]
        lappend rows [format "%s %.1f %s buffers %d gates %d leaf %s" $group $arrival $name $buffers $gates $leaf]
    }
}

set report [open $out_file w]
puts $report "corner $corner"
foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    lassign [spread $times] early late
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "GROUP %-20s %6d sinks, %.1f to %.1f ps, mean %.1f" $group [llength $times] $early $late $mean]
}
foreach slice $slices {
    set roots [slice_clock_roots $slice]
    set root [tcl::mathfunc::min {*}[lmap pin $roots {get_property $pin arrival_max_rise}]]
    set path [clock_path [get_pins $slice/clk_core]]
    puts $report [format "SLICE %s pin root %.1f ps, buffers %d, path %s" $slice $root \
        [llength [lsearch -all -regexp [lmap step $path {lindex $step 1}] {^BUF}]] [lmap step $path {lindex $step 0}]]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
    puts $report "SINK $row"
}
close $report
exit
