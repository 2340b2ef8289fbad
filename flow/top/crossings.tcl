set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE
set spine_bottom [expr {double([[[$block findInst u_slice0] getBBox] yMax]) / $dbu}]
set spine_top [expr {double([[[$block findInst u_slice4] getBBox] yMin]) / $dbu}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# Repeaters stand at most 125 um apart, so the 172 um between two slice columns takes one more in its
# middle. The derivation is in Top layout, under Slice crossings.
set trunk_cell BUFx12f_ASAP7_75t_L
set repeater_spacing 125.0
set planned_buffers {}

proc pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc plan_buffer {cell loads x y name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    lappend ::planned_buffers [get_full_name $buffer]
    get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Repeaters between a point and the given loads at one spacing at most, the first beside the loads.
# Returns the pins that the point is left to drive.
proc plan_path {loads from to name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {int(ceil([distance $from $to] / $::repeater_spacing)) - 1}]
    for {set step $count} {$step >= 1} {incr step -1} {
        set share [expr {double($step) / ($count + 1)}]
        set loads [plan_buffer $::trunk_cell $loads [expr {$x0 + $share * ($x1 - $x0)}] $::spine_middle $name]
    }
    return $loads
}

# BUFFERS OF GLOBAL PLACEMENT
# Timing-driven placement has already buffered the crossing nets. Those buffers are taken out so that
# the plan starts from the bare nets.
set crossing_inputs [get_pins -filter "direction == input" {u_slice*/lka_* u_slice*/lkb_* u_slice*/fl_* u_slice*/iv_*}]
set crossing_outputs [get_pins -filter "direction == output" {u_slice*/rs_* u_slice*/st_*}]
set placement_buffers [dict create]
set pending [concat $crossing_inputs $crossing_outputs]
while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -of_objects $pin]
    set side [expr {[get_property $pin direction] eq "input" ? "output" : "input"}]
    foreach next [get_pins -quiet -of_objects $net -filter "direction == $side"] {
        set cell [get_cells -of_objects $next]
        set name [get_full_name $cell]
        if {[dict exists $placement_buffers $name] || ![string match BUF* [get_property $cell ref_name]]} continue
        dict set placement_buffers $name 1
        lappend pending [get_pins -of_objects $cell -filter "direction == [expr {$side eq "output" ? "input" : "output"}]"]
    }
}
if {[dict size $placement_buffers]} {
    remove_buffers [get_cells [dict keys $placement_buffers]]
}
puts "crossings: [dict size $placement_buffers] buffers of global placement removed"

# BROADCAST
# Every lookup, fill and invalidation bit reaches the same pin of all eight slices. A root beside the
# driver starts one trunk to the west and one to the east along the middle of the spine. At each slice
# column a tap drives the pins of both rows and the trunk on to the next column. The farthest column of
# a trunk needs no tap where a repeater stands between it and the column before, since that repeater
# drives its pins within half a column.
set broadcast_nets [lsort -unique [lmap pin $crossing_inputs {get_full_name [get_nets -of_objects $pin]}]]
set broadcasts 0
foreach net_name $broadcast_nets {
    set net [get_nets $net_name]
    set pins [get_pins -of_objects $net -filter "direction == input"]
    set columns [dict create]
    foreach pin $pins {
        if {![regexp {^u_slice(\d)/} [get_full_name $pin] -> slice]} continue
        dict lappend columns [expr {$slice % 4}] $pin
    }
    if {[dict size $columns] < 2} continue
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set root_xy [list [lindex [pin_xy $driver] 0] $spine_middle]

    set west {}
    set east {}
    dict for {column column_pins} $columns {
        set x [expr {[tcl::mathop::+ {*}[lmap pin $column_pins {lindex [pin_xy $pin] 0}]] / [llength $column_pins]}]
        lappend [expr {$x < [lindex $root_xy 0] ? "west" : "east"}] [list $x $column_pins]
    }
    set heads {}
    foreach side [list [lsort -real -index 0 $west] [lsort -real -decreasing -index 0 $east]] {
        if {![llength $side]} continue
        set points [concat [lmap tap $side {lindex $tap 0}] [lindex $root_xy 0]]
        set loads {}
        foreach tap $side next_x [lrange $points 1 end] {
            lassign $tap x column_pins
            set tap_xy [list $x $spine_middle]
            set next_xy [list $next_x $spine_middle]
            if {[llength $loads] || [distance $tap_xy $next_xy] <= $repeater_spacing} {
                set loads [plan_buffer $trunk_cell [concat $column_pins $loads] {*}$tap_xy spine_tap]
            } else {
                set loads $column_pins
            }
            set loads [plan_path $loads $next_xy $tap_xy spine_trunk]
        }
        lappend heads {*}$loads
    }
    plan_buffer $trunk_cell $heads {*}$root_xy spine_root
    incr broadcasts
}

# RESPONSE RETURN
# A slice output is weak, so a tap at the pin drives the way along the spine, with repeaters at the same
# spacing, to the top logic that takes it. A slice input of its own is fed the same way from the top.
set own_inputs [get_pins {u_slice*/lka_valid u_slice*/lkb_valid u_slice*/fl_valid}]
set returns 0
foreach pin [concat $crossing_outputs $own_inputs] {
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net]] < 2} continue
    lassign [pin_xy $pin] pin_x pin_y
    set tap_xy [list $pin_x [expr {$pin_y < $spine_middle ? $spine_bottom + 1.0 : $spine_top - 1.0}]]
    if {[get_property $pin direction] eq "output"} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set points [lmap load $loads {pin_xy $load}]
        set far_xy [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        set loads [plan_path $loads $tap_xy $far_xy return_repeater]
        plan_buffer $trunk_cell $loads {*}$tap_xy return_tap
    } else {
        set loads [plan_buffer $trunk_cell $pin {*}$tap_xy return_tap]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        plan_path $loads [pin_xy $driver] $tap_xy return_repeater
    }
    incr returns
}

# The planned buffers and the nets between them are kept from repair, which would cut the trunks anew.
# The last net of a response return, which fans out into the top logic, is left to repair. The nets into the slice outputs' taps are kept too, since a repair buffer there would load the
# slice pin.
set planned_names [dict create]
foreach buffer $planned_buffers {
    dict set planned_names $buffer 1
}
set planned_nets {}
foreach buffer $planned_buffers {
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]
    set ends_in_logic 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $load]]
        if {![string match u_slice* $cell] && ![dict exists $planned_names $cell]} {
            set ends_in_logic 1
        }
    }
    if {!$ends_in_logic} {
        lappend planned_nets [get_full_name $net]
    }
}
foreach pin $crossing_outputs {
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net]] > 1} {
        lappend planned_nets [get_full_name $net]
    }
}
set_dont_touch [get_cells $planned_buffers]
set_dont_touch [get_nets $planned_nets]
puts [format "crossings: %d broadcast bits and %d return nets planned with %d buffers" $broadcasts $returns \
    [llength $planned_buffers]]
