set root [file normalize [file join [file dirname [info script]] ..]]

# Paths given in the environment are taken from the caller's folder, defaults from the repository.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return [file join $::root $default]
}

set level [expr {[info exists ::env(FLOORPLAN_LEVEL)] ? $::env(FLOORPLAN_LEVEL) : ""}]
if {$level ni {slice top}} {
    puts "FAIL  arguments: FLOORPLAN_LEVEL must be slice or top, not '$level'"
    exit 1
}

# RESULTS
set passed 0
set failed 0

proc report {ok name figure} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %s %s: %s" $::level $name $figure]
    } else {
        incr ::failed
        puts [format "FAIL  %s %s: %s" $::level $name $figure]
    }
}

# The script returns {ok figure}. An error inside it, such as a missing instance, fails the item.
proc item {name script} {
    if {[catch {uplevel #0 $script} result]} {
        report 0 $name "cannot be evaluated ($result)"
        return
    }
    if {[llength $result] != 2 || ![string is boolean -strict [lindex $result 0]]} {
        report 0 $name "cannot be evaluated (no result)"
        return
    }
    report [lindex $result 0] $name [lindex $result 1]
}

proc finish {} {
    puts [format "%s: %d passed, %d failed" $::level $::passed $::failed]
    exit [expr {$::failed > 0 ? 1 : 0}]
}

# INPUTS
if {$level eq "slice"} {
    set floorplan_def [setting FLOORPLAN_DEF build/slice/1_floorplan.def]
    set placed_def [setting PLACED_DEF build/slice/3_place.def]
    set flow_settings [setting FLOW_SETTINGS flow/slice/setup.tcl]
    set floorplan_script [setting FLOORPLAN_SCRIPT flow/slice/1_floorplan.tcl]
    set pin_plan [setting PIN_PLAN flow/slice/pin_plan.txt]
    set top_layer 6
} else {
    set floorplan_def {}
    set placed_def [setting PLACED_DEF build/top/3_place.def]
    set flow_settings [setting FLOW_SETTINGS flow/top/3_place.tcl]
    set slice_lef [setting SLICE_LEF build/slice/vdtlb_slice.lef]
    set floorplan_script {}
    set pin_plan [setting PIN_PLAN flow/top/pin_plan.txt]
    set top_layer 7
}

if {![info exists ::env(FLOW_HOME)]} {
    report 0 inputs "FLOW_HOME is not set, so the ASAP7 views cannot be found"
    finish
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$level eq "slice"} {
    lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef
} else {
    lappend lefs $slice_lef
}

set missing {}
foreach path [concat $lefs $floorplan_def $placed_def $flow_settings $floorplan_script $pin_plan] {
    if {![file isfile $path] || [file size $path] == 0} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    report 0 inputs "missing or empty: [join $missing {, }]"
    finish
}

if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
} message]} {
    report 0 inputs "LEF not read ($message)"
    finish
}

proc load_def {path} {
    if {[catch {read_def $path} message]} {
        report 0 inputs "$path not read ($message)"
        finish
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        report 0 inputs "$path holds no instances"
        finish
    }
    set ::block $block
    set ::dbu [$block getDbUnitsPerMicron]
}

# GEOMETRY
proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc rect_of {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc area_um2 {box} {
    lassign $box x0 y0 x1 y1
    expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}
}

proc opposite {edge} {
    dict get {north south south north east west west east} $edge
}

# Distance of a shape to each edge of a frame, all in database units.
proc edge_distances {shape frame} {
    lassign $shape x0 y0 x1 y1
    lassign $frame fx0 fy0 fx1 fy1
    dict create west [expr {$x0 - $fx0}] east [expr {$fx1 - $x1}] south [expr {$y0 - $fy0}] north [expr {$fy1 - $y1}]
}

proc nearest_edge {shape frame} {
    set best ""
    set best_distance 0
    dict for {edge distance} [edge_distances $shape $frame] {
        if {$best eq "" || $distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    list $best $best_distance
}

proc signal_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            lappend found $iterm
        }
    }
    return $found
}

# The edge of an instance that holds its signal pins, or "mixed".
proc pin_edge {inst} {
    set frame [box_of $inst]
    set edges {}
    foreach iterm [signal_iterms $inst] {
        dict incr edges [lindex [nearest_edge [box_of $iterm] $frame] 0]
    }
    if {[dict size $edges] == 1} {
        return [lindex [dict keys $edges] 0]
    }
    return mixed
}

proc signal_bterms {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend found $bterm
        }
    }
    return $found
}

proc bterm_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    return $layers
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc utilization {} {
    set used 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [area_um2 [rect_of [$::block getCoreArea]]]
    list [expr {100.0 * $used / $core}] $core
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "layer $name is not a metal layer"
    }
    return $number
}

# ROUTING SETTINGS
# The layer ranges are read from the flow script itself so that a change there is seen here.
proc flow_layer_ranges {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set ranges {}
    foreach {line} [regexp -all -inline -line {^\s*set_routing_layers\M.*$} $text] {
        foreach {-> kind low high} [regexp -all -inline {\-(signal|clock)\s+(M\d+)-(M\d+)} $line] {
            lappend ranges $kind [layer_number $low] [layer_number $high]
        }
    }
    if {![llength $ranges]} {
        error "no set_routing_layers with a layer range in $path"
    }
    return $ranges
}

# SCAN TRACING
proc is_flop {master} {
    regexp {^(DFF|SDF)} [$master getName]
}

proc is_repeater {master} {
    if {[$master isBlock] || [is_flop $master]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
            default {return 0}
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return NULL
}

# Every scan element that a net reaches through buffers, inverters and lockup latches: {flop INST}, {block INST PIN} for
# a hardened block's scan input, or {port NAME} for a scan output port.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $master]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst]
                }
            } elseif {[$master isBlock]} {
                if {[string match {scan_in\[*\]} $pin]} {
                    lappend found [list block $inst $pin]
                }
            } elseif {[is_repeater $master] || ([string match DLL* [$master getName]] && $pin eq "D")} {
                # A lockup latch passes the chain on from D to Q like a buffer.
                set driven [[output_iterm $inst] getNet]
                if {$driven ne "NULL"} {
                    lappend pending $driven
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

proc flop_output_net {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Follows one chain from scan_in[index]. The result is a dict with the flops in order, the hardened
# block chain it passes (if any), the end it reaches and the fault that stopped it (empty if none).
proc trace_chain {index} {
    set chain [dict create flops {} blocks {} after_block 0 end "" fault ""]
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        dict set chain fault "no scan_in\[$index\] net"
        return $chain
    }
    set net [$bterm getNet]
    set visited [dict create]
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}]
            dict set chain fault [format "net %s after %d flops reaches %d scan loads (%s)" [$net getName] \
                [llength [dict get $chain flops]] [llength $loads] [join [lrange $names 0 3] {, }]]
            return $chain
        }
        lassign [lindex $loads 0] kind object pin
        switch $kind {
            port {
                dict set chain end $object
                return $chain
            }
            flop {
                set name [$object getName]
                if {[dict exists $visited $name]} {
                    dict set chain fault "loop through $name"
                    return $chain
                }
                dict set visited $name 1
                dict lappend chain flops $name
                if {[llength [dict get $chain blocks]]} {
                    dict incr chain after_block
                }
                set net [flop_output_net $object]
            }
            block {
                set out_pin [string map {scan_in scan_out} $pin]
                dict lappend chain blocks [list [$object getName] $pin]
                set iterm [$object findITerm $out_pin]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
                if {$net eq "NULL"} {
                    dict set chain fault "[$object getName]/$out_pin is not connected"
                    return $chain
                }
            }
        }
        if {$net eq "NULL"} {
            dict set chain fault "[$object getName] drives no net"
            return $chain
        }
    }
}

# Spare flops are tied off and kept out of the chains on purpose.
proc all_flops {} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[is_flop [$inst getMaster]] && ![string match spare_* [$inst getName]]} {
            lappend flops [$inst getName]
        }
    }
    return $flops
}

# Names of the first stages of the two-stage synchronizers, as the RTL has them.
proc is_first_stage {name} {
    string match *first_stage* $name
}

proc chain_coverage {chains} {
    set flops [all_flops]
    set count [dict create]
    foreach chain $chains {
        foreach name [dict get $chain flops] {
            dict incr count $name
        }
    }
    set off 0
    set twice 0
    foreach name $flops {
        if {![dict exists $count $name]} {
            incr off
        } elseif {[dict get $count $name] > 1} {
            incr twice
        }
    }
    set ok [expr {[llength $flops] > 0 && $off == 0 && $twice == 0}]
    list $ok [format "%d of %d flops on a chain, %d on none, %d on more than one" \
        [expr {[llength $flops] - $off}] [llength $flops] $off $twice]
}

proc routing_item {} {
    set ranges [flow_layer_ranges $::flow_settings]
    set ok 1
    set text {}
    foreach {kind low high} $ranges {
        if {$low < 1 || $high > $::top_layer || $low > $high} {
            set ok 0
        }
        lappend text "$kind M$low-M$high"
    }
    set ::routing_ranges $ranges
    list $ok "[join $text {, }] in [file tail $::flow_settings], allowed M1-M$::top_layer"
}

proc pin_layer_item {} {
    if {![info exists ::routing_ranges]} {
        error "no layer range was read from the flow"
    }
    set signal {}
    foreach {kind low high} $::routing_ranges {
        if {$kind eq "signal"} {
            set signal [list $low $high]
        }
    }
    if {![llength $signal]} {
        error "the flow sets no signal layers"
    }
    lassign $signal low high
    set used [dict create]
    set wrong {}
    foreach bterm [signal_bterms] {
        set layers [bterm_layers $bterm]
        if {![llength $layers]} {
            lappend wrong "[$bterm getName] (no shape)"
        }
        foreach layer $layers {
            dict incr used $layer
            if {[catch {layer_number $layer} number] || $number < $low || $number > $high} {
                lappend wrong "[$bterm getName] on $layer"
            }
        }
    }
    set summary [join [lmap {layer count} $used {expr {"$count on $layer"}}] {, }]
    list [expr {![llength $wrong] && [dict size $used]}] \
        "pins $summary, signal layers M$low-M$high[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 4] {, }]" : ""}]"
}

# PIN PLAN
# Each pin's planned place: {bterm layer edge position} in plan order, with positions in microns along
# the edge. A bus takes its bits from bit 0 up.
proc planned_pins {path} {
    set bterms [dict create]
    foreach bterm [signal_bterms] {
        dict set bterms [$bterm getName] $bterm
    }
    set planned {}
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] < 6 || ![string is double -strict [lindex $line 3]] ||
                ![string is double -strict [lindex $line 4]]} {
            error "unreadable line in the pin plan: $line"
        }
        lassign $line interface edge layer position pitch
        foreach name [lrange $line 5 end] {
            set bits {}
            dict for {bterm_name bterm} $bterms {
                if {$bterm_name eq $name} {
                    lappend bits [list 0 $bterm]
                } elseif {[string first "$name\[" $bterm_name] == 0 && [regexp {\[(\d+)\]$} $bterm_name -> bit]} {
                    lappend bits [list $bit $bterm]
                }
            }
            if {![llength $bits]} {
                error "the pin plan names $name, which is no port"
            }
            foreach entry [lsort -integer -index 0 $bits] {
                lappend planned [list [lindex $entry 1] $layer $edge $position]
                set position [expr {$position + $pitch}]
            }
        }
    }
    return $planned
}

# Every signal port is in the plan once, on its planned layer and edge, within the tolerance of its
# planned position and in plan order along each edge.
proc pin_plan_item {path tolerance} {
    set planned [planned_pins $path]
    set names [lmap entry $planned {[lindex $entry 0] getName}]
    set wrong {}
    if {[llength [lsort -unique $names]] != [llength $names]} {
        lappend wrong "a port is planned twice"
    }
    set missing [expr {[llength [signal_bterms]] - [llength [lsort -unique $names]]}]
    if {$missing} {
        lappend wrong "$missing ports not in the plan"
    }
    set worst 0.0
    set last [dict create]
    foreach entry $planned {
        lassign $entry bterm layer edge position
        set box [box_of $bterm]
        lassign [nearest_edge $box $::die] actual_edge distance
        lassign $box x0 y0 x1 y1
        set along [expr {$edge in {north south} ? [um [expr {($x0 + $x1) / 2.0}]] : [um [expr {($y0 + $y1) / 2.0}]]}]
        set offset [expr {abs($along - $position)}]
        set worst [expr {max($worst, $offset)}]
        if {$actual_edge ne $edge || [um $distance] > 0.1} {
            lappend wrong "[$bterm getName] on the $actual_edge edge, planned $edge"
        } elseif {[bterm_layers $bterm] ne [list $layer]} {
            lappend wrong "[$bterm getName] on [bterm_layers $bterm], planned $layer"
        } elseif {$offset > $tolerance} {
            lappend wrong [format "%s at %.3f um, planned %.3f" [$bterm getName] $along $position]
        } elseif {[dict exists $last $edge] && $along <= [dict get $last $edge]} {
            lappend wrong "[$bterm getName] out of plan order"
        }
        dict set last $edge $along
    }
    list [expr {![llength $wrong]}] [format "%d pins of %s, worst %.3f um from plan (%.3f allowed)%s" \
        [llength $planned] [file tail $path] $worst $tolerance \
        [expr {[llength $wrong] ? ", [llength $wrong] wrong: [join [lrange $wrong 0 4] {, }]" : ""}]]
}

# Depth of the strip in front of an instance edge that holds no placement site, in microns.
proc keepout_depth {inst edge} {
    lassign [box_of $inst] x0 y0 x1 y1
    lassign [rect_of [$::block getDieArea]] dx0 dy0 dx1 dy1
    switch $edge {
        east  {set front $x1; set span [list $y0 $y1]; set limit [expr {$dx1 - $x1}]}
        west  {set front $x0; set span [list $y0 $y1]; set limit [expr {$x0 - $dx0}]}
        north {set front $y1; set span [list $x0 $x1]; set limit [expr {$dy1 - $y1}]}
        south {set front $y0; set span [list $x0 $x1]; set limit [expr {$y0 - $dy0}]}
    }
    lassign $span low high
    set free $limit
    foreach row [$::block getRows] {
        lassign [box_of $row] rx0 ry0 rx1 ry1
        switch $edge {
            east  {set across [list $ry0 $ry1]; set depth [expr {$rx1 > $front ? max(0, $rx0 - $front) : $limit}]}
            west  {set across [list $ry0 $ry1]; set depth [expr {$rx0 < $front ? max(0, $front - $rx1) : $limit}]}
            north {set across [list $rx0 $rx1]; set depth [expr {$ry1 > $front ? max(0, $ry0 - $front) : $limit}]}
            south {set across [list $rx0 $rx1]; set depth [expr {$ry0 < $front ? max(0, $front - $ry1) : $limit}]}
        }
        if {[lindex $across 1] > $low && [lindex $across 0] < $high} {
            set free [expr {min($free, $depth)}]
        }
    }
    set covered $free
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set widths [dict create west [$halo xMin] south [$halo yMin] east [$halo xMax] north [$halo yMax]]
        set covered [expr {max($covered, [dict get $widths $edge])}]
    }
    foreach blockage [$::block getBlockages] {
        lassign [box_of $blockage] bx0 by0 bx1 by1
        switch $edge {
            east  {set reach [expr {$bx0 <= $front && $by0 <= $low && $by1 >= $high ? $bx1 - $front : 0}]}
            west  {set reach [expr {$bx1 >= $front && $by0 <= $low && $by1 >= $high ? $front - $bx0 : 0}]}
            north {set reach [expr {$by0 <= $front && $bx0 <= $low && $bx1 >= $high ? $by1 - $front : 0}]}
            south {set reach [expr {$by1 >= $front && $bx0 <= $low && $bx1 >= $high ? $front - $by0 : 0}]}
        }
        set covered [expr {max($covered, $reach)}]
    }
    um $covered
}

# RAIL ENDS
# Every M1 and M2 rail is fed from the M5 straps through via stacks that start on M2, and the M1 rail
# joins its M2 twin along its whole length. The figure is how far a rail end runs past the last stack
# on that rail, with the strap pitch read from the floorplan script.
proc rail_end_item {} {
    set handle [open $::floorplan_script]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set strap_pitch ([0-9.]+)$} $text -> pitch]} {
        error "no strap_pitch in [file tail $::floorplan_script]"
    }
    set limit [expr {$pitch / 2.0}]
    set rails 0
    set long_ends 0
    set worst -1
    foreach net {VDD VSS} {
        set pieces [dict create]
        set stacks [dict create]
        foreach swire [[$::block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M2"} {
                        dict lappend stacks $y [expr {([$box xMin] + [$box xMax]) / 2}]
                    }
                } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] in {M1 M2}} {
                    dict lappend pieces [list [[$box getTechLayer] getName] $y] [list [$box xMin] [$box xMax]]
                }
            }
        }

        # Pieces that touch on one layer and line form one rail.
        dict for {key spans} $pieces {
            lassign $key layer y
            set merged {}
            foreach span [lsort -integer -index 0 $spans] {
                if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
                    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
                } else {
                    lappend merged $span
                }
            }
            set xs [expr {[dict exists $stacks $y] ? [lsort -integer [dict get $stacks $y]] : {}}]
            foreach rail $merged {
                lassign $rail x0 x1
                incr rails
                set fed [lmap x $xs {expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}}]
                if {[llength $fed]} {
                    set ends [list [expr {[lindex $fed 0] - $x0}] $x0 [expr {$x1 - [lindex $fed end]}] $x1]
                } else {
                    set ends [list [expr {$x1 - $x0}] $x0]
                }
                foreach {run x} $ends {
                    if {[um $run] > $limit} {
                        incr long_ends
                    }
                    if {$run > $worst} {
                        set worst $run
                        set where [format "%s %s rail at y %.3f um, end at x %.3f um" $net $layer [um $y] [um $x]]
                    }
                }
            }
        }
    }
    if {!$rails} {
        error "no M1 or M2 rail in [file tail $::placed_def]"
    }
    list [expr {!$long_ends}] [format "worst %.3f um past the last via (%s), %d rail ends of %d rails over %.2f um" \
        [um $worst] $where $long_ends $rails $limit]
}

set mirror_y {R0 MY MY R0 MX R180 R180 MX}
set mirror_x {R0 MX MX R0 MY R180 R180 MY}

# FLOORPLAN
if {$level eq "slice"} {
    load_def $floorplan_def
    item "floorplan utilization" {
        lassign [utilization] percent core
        list [expr {abs($percent - 54.0) <= 1.5}] \
            [format "%.2f%% of %.1f um2 core, cells, taps and macros of %s (54 +/- 1.5%%)" $percent $core \
                [file tail $floorplan_def]]
    }
    odb::dbChip_destroy [[ord::get_db] getChip]
}

load_def $placed_def
set die [rect_of [$block getDieArea]]

# SLICE
if {$level eq "slice"} {
    # Placement only adds buffers and resizes cells, so this figure is reported against no limit.
    item "placed utilization" {
        lassign [utilization] percent core
        list 1 [format "%.2f%% of %.1f um2 core in %s" $percent $core [file tail $placed_def]]
    }

    item "outline frozen" {
        set handle [open $floorplan_script]
        set text [read $handle]
        close $handle
        if {![regexp -line {^set width ([0-9.]+)$} $text -> width] || ![regexp -line {^set height ([0-9.]+)$} $text -> height]} {
            error "no frozen width and height in [file tail $floorplan_script]"
        }
        lassign $die x0 y0 x1 y1
        set actual_width [um [expr {$x1 - $x0}]]
        set actual_height [um [expr {$y1 - $y0}]]
        list [expr {abs($actual_width - $width) < 0.0005 && abs($actual_height - $height) < 0.0005}] \
            [format "die %.3f x %.3f um, frozen at %.3f x %.3f um in %s" $actual_width $actual_height $width $height \
                [file tail $floorplan_script]]
    }

    item "rail ends fed" {rail_end_item}

    # A pin goes to the nearest free track clear of the M5 straps, which can be up to 0.3 um from its aim.
    item "pins at their planned places" {pin_plan_item $pin_plan 0.5}

    item "signal pins on the spine edge" {
        set edges [dict create]
        set off 0
        foreach bterm [signal_bterms] {
            lassign [nearest_edge [box_of $bterm] $die] edge distance
            if {[um $distance] > 0.1} {
                incr off
            } else {
                dict incr edges $edge
            }
        }
        set total [llength [signal_bterms]]
        set ::pin_side [expr {[dict size $edges] == 1 && !$off ? [lindex [dict keys $edges] 0] : "mixed"}]
        list [expr {$total > 0 && $::pin_side in {north south}}] \
            "$total pins: [join [lmap {edge count} $edges {expr {"$count on $edge"}}] {, }], $off off the edge"
    }
    set far_side [expr {$pin_side in {north south} ? [opposite $pin_side] : "south"}]

    set ways [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [macros_of fakeram_256x128]]
    set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
        [macros_of fakeram7_64x256]]

    item "256x128 macros on the far edge" {
        set placed {}
        set ok [expr {[llength $ways] == 4}]
        foreach way $ways {
            set distance [dict get [edge_distances [box_of $way] $die] $far_side]
            if {$distance != 0} {
                set ok 0
            }
            lappend placed [format "%s %s %.3f um" [$way getName] [$way getOrient] [um $distance]]
        }
        list $ok "[llength $ways] of 4 on the $far_side edge, distances [join $placed {, }]"
    }

    item "256x128 mirrored pairs" {
        if {[llength $ways] != 4} {
            error "[llength $ways] fakeram_256x128"
        }
        set ok 1
        set text {}
        foreach {first second} $ways {
            set gap [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
            set mirrored [expr {[dict get $mirror_y [$first getOrient]] eq [$second getOrient]}]
            set facing [expr {[pin_edge $first] eq "east" && [pin_edge $second] eq "west"}]
            if {!$mirrored || !$facing || $gap <= 0} {
                set ok 0
            }
            lappend text [format "%s %s pins %s, %s %s pins %s, channel %.3f um" \
                [$first getName] [$first getOrient] [pin_edge $first] \
                [$second getName] [$second getOrient] [pin_edge $second] $gap]
        }
        list $ok [join $text {; }]
    }

    item "64x256 macros on a side edge" {
        if {[llength $banks] != 2} {
            error "[llength $banks] fakeram7_64x256"
        }
        set ok 1
        set text {}
        set sides {}
        foreach bank $banks {
            set distances [edge_distances [box_of $bank] $die]
            set side [expr {[dict get $distances east] == 0 ? "east" : ([dict get $distances west] == 0 ? "west" : "none")}]
            lappend sides $side
            set inward [expr {$side ne "none" && [pin_edge $bank] eq [opposite $side]}]
            if {!$inward} {
                set ok 0
            }
            lappend text "[$bank getName] on the $side edge, pins [pin_edge $bank]"
        }
        if {[lindex $sides 0] ne [lindex $sides 1]} {
            set ok 0
        }
        list $ok [join $text {; }]
    }

    item "macros flush with the core edge" {
        set ok [expr {[llength [concat $ways $banks]] == 6}]
        set loose {}
        foreach macro [concat $ways $banks] {
            set touching 0
            dict for {edge distance} [edge_distances [box_of $macro] $die] {
                if {$distance == 0} {
                    incr touching
                }
            }
            if {!$touching} {
                set ok 0
                lappend loose [$macro getName]
            }
        }
        list $ok "[expr {[llength [concat $ways $banks]] - [llength $loose]}] of [llength [concat $ways $banks]] touch an edge[expr {[llength $loose] ? ", not: [join $loose {, }]" : ""}]"
    }

    # The keep-out is the depth in front of the pin edge that holds no site, so a halo, a placement
    # blockage and a row cut all count. The 1 um floor is our own, half the row cut that the floorplan
    # stage makes around every macro.
    set keepout_min 1.0
    item "macro keep-out in front of the pins" {
        set ok [expr {[llength [concat $ways $banks]] == 6}]
        set text {}
        foreach macro [concat $ways $banks] {
            set edge [pin_edge $macro]
            if {$edge eq "mixed"} {
                set ok 0
                lappend text "[$macro getName] pins on several edges"
                continue
            }
            set depth [keepout_depth $macro $edge]
            if {$depth < $keepout_min} {
                set ok 0
            }
            lappend text [format "%s %s %.3f um" [$macro getName] $edge $depth]
        }
        list $ok "[join $text {, }] (at least $keepout_min um)"
    }
}

# LAYERS
item "routing layers" {routing_item}
item "pin layers" {pin_layer_item}

# SCAN CHAINS
if {$level eq "slice"} {
    set chains {}
    foreach index {0 1} {
        item "scan chain $index" {
            set chain [trace_chain $index]
            lappend chains $chain
            set flops [dict get $chain flops]
            set last [lindex $flops end]
            set ok [expr {[dict get $chain fault] eq "" && [dict get $chain end] eq "scan_out\[$index\]" &&
                [llength $flops] > 0 && ![llength [dict get $chain blocks]] && ![is_first_stage $last]}]
            if {[dict get $chain fault] ne ""} {
                set text "broken: [dict get $chain fault]"
            } else {
                set text [format "%d flops from scan_in\[%d\] to %s, last %s" [llength $flops] $index \
                    [dict get $chain end] $last]
            }
            list $ok $text
        }
    }

    item "scan coverage" {chain_coverage $chains}

    item "scan balance" {
        set lengths [lmap chain $chains {llength [dict get $chain flops]}]
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        if {$shortest == 0} {
            error "an empty chain"
        }
        set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
        list [expr {$spread <= 10.0}] [format "%s flops, longest %.1f%% over shortest (at most 10%%)" \
            [join $lengths { and }] $spread]
    }
}

# TOP
if {$level eq "top"} {
    set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [macros_of vdtlb_slice]]
    set rows [dict create]
    foreach slice $slices {
        dict lappend rows [[$slice getBBox] yMin] $slice
    }
    set row_keys [lsort -integer [dict keys $rows]]

    item "slices in two rows of four" {
        set sizes [lmap key $row_keys {llength [dict get $rows $key]}]
        set ok [expr {[llength $slices] == 8 && $sizes eq {4 4}}]
        set ::south_row [dict get $rows [lindex $row_keys 0]]
        set ::north_row [dict get $rows [lindex $row_keys end]]
        list $ok [format "%d slices in rows of %s at y %s um" [llength $slices] [join $sizes { and }] \
            [join [lmap key $row_keys {format %.3f [um $key]}] { and }]]
    }

    item "north row mirrored" {
        set south_orients [lsort -unique [lmap slice $south_row {$slice getOrient}]]
        set north_orients [lsort -unique [lmap slice $north_row {$slice getOrient}]]
        set ok [expr {[llength $south_orients] == 1 && [llength $north_orients] == 1 &&
            [dict get $mirror_x $south_orients] eq $north_orients}]
        list $ok "south row $south_orients, north row $north_orients"
    }

    item "slice pin edges face the spine" {
        set wrong {}
        foreach slice $south_row {
            if {[pin_edge $slice] ne "north"} {
                lappend wrong "[$slice getName] [pin_edge $slice]"
            }
        }
        foreach slice $north_row {
            if {[pin_edge $slice] ne "south"} {
                lappend wrong "[$slice getName] [pin_edge $slice]"
            }
        }
        list [expr {![llength $wrong]}] \
            "south row pins [lsort -unique [lmap s $south_row {pin_edge $s}]], north row pins [lsort -unique [lmap s $north_row {pin_edge $s}]][expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"
    }

    item "spine height" {
        set south_top [tcl::mathfunc::max {*}[lmap slice $south_row {[$slice getBBox] yMax}]]
        set north_bottom [tcl::mathfunc::min {*}[lmap slice $north_row {[$slice getBBox] yMin}]]
        set spine [um [expr {$north_bottom - $south_top}]]
        list [expr {abs($spine - 30.0) <= 1.5}] [format "%.3f um between the rows (30 +/- 1.5 um)" $spine]
    }

    proc row_gaps {row} {
        set gaps {}
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            lappend gaps [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        }
        return $gaps
    }

    item "plain channels" {
        set north_gaps [row_gaps $north_row]
        set south_gaps [row_gaps $south_row]
        set plain [concat [lreplace $north_gaps 1 1] $south_gaps]
        set ok 1
        foreach gap $plain {
            if {$gap <= 0 || $gap > 12.0} {
                set ok 0
            }
        }
        list $ok [format "north row %s um (centre skipped), south row %s um (at most 12 um)" \
            [join [lmap gap [lreplace $north_gaps 1 1] {format %.3f $gap}] { and }] \
            [join [lmap gap $south_gaps {format %.3f $gap}] {, }]]
    }

    # The centre channel lies between the second and third slice of the north row, is the widest
    # channel, and is where the north pins come down.
    set north_groups {ahb_* clk_core clk_fab rst_core_n rst_fab_n test_mode scan_en scan_in* scan_out*}
    proc in_groups {name patterns} {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return 1
            }
        }
        return 0
    }

    item "centre channel" {
        set left [lindex $north_row 1]
        set right [lindex $north_row 2]
        set channel_left [[$left getBBox] xMax]
        set channel_right [[$right getBBox] xMin]
        set width [um [expr {$channel_right - $channel_left}]]
        set widest [tcl::mathfunc::max {*}[concat [row_gaps $north_row] [row_gaps $south_row]]]
        set outside 0
        set north_pins 0
        foreach bterm [signal_bterms] {
            if {![in_groups [$bterm getName] $north_groups]} {
                continue
            }
            incr north_pins
            lassign [box_of $bterm] x0 y0 x1 y1
            if {$x0 < $channel_left || $x1 > $channel_right} {
                incr outside
            }
        }
        set ok [expr {$width > 0 && $width >= $widest && $north_pins > 0 && $outside == 0}]
        list $ok [format "%.3f um between %s and %s, widest channel %.3f um, %d of %d north pins over it" \
            $width [$left getName] [$right getName] $widest [expr {$north_pins - $outside}] $north_pins]
    }

    item "pins at their planned places" {pin_plan_item $pin_plan 0.0005}

    item "pins by edge" {
        set plan [list west {rx_* tx_*} east {fill_* inv_*} north $north_groups]
        set counts [dict create]
        set wrong {}
        foreach bterm [signal_bterms] {
            set name [$bterm getName]
            set wanted ""
            dict for {edge patterns} $plan {
                if {[in_groups $name $patterns]} {
                    set wanted $edge
                }
            }
            lassign [nearest_edge [box_of $bterm] $die] edge distance
            if {[um $distance] > 0.1} {
                set edge inside
            }
            dict incr counts $edge
            if {$wanted ne $edge} {
                lappend wrong "$name on $edge, planned [expr {$wanted eq "" ? "none" : $wanted}]"
            }
        }
        list [expr {![llength $wrong] && [dict size $counts]}] \
            "[join [lmap {edge count} $counts {expr {"$count $edge"}}] {, }][expr {[llength $wrong] ? ", [llength $wrong] wrong: [join [lrange $wrong 0 4] {, }]" : ""}]"
    }

    set chains {}
    item "scan chains stitched" {
        for {set index 0} {$index < 16} {incr index} {
            lappend chains [trace_chain $index]
        }
        set scan_flops 0
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]]} {
                incr scan_flops
            }
        }
        set empty 0
        foreach chain $chains {
            if {![llength [dict get $chain flops]]} {
                incr empty
            }
        }
        if {$scan_flops == 0 || $empty == 16} {
            list 0 [format "not stitched yet: the top has %d scan flops of %d flops, %d of 16 chains hold no top flop" \
                $scan_flops [llength [all_flops]] $empty]
        } else {
            list [expr {$empty == 0}] [format "%d scan flops at the top, %d of 16 chains hold no top flop" \
                $scan_flops $empty]
        }
    }

    item "scan chains end in one slice chain" {
        set faults {}
        set used [dict create]
        for {set index 0} {$index < 16} {incr index} {
            set chain [lindex $chains $index]
            set blocks [dict get $chain blocks]
            if {[dict get $chain fault] ne ""} {
                lappend faults "chain $index broken: [dict get $chain fault]"
            } elseif {[dict get $chain end] ne "scan_out\[$index\]"} {
                lappend faults "chain $index ends at [dict get $chain end]"
            } elseif {[llength $blocks] != 1} {
                lappend faults "chain $index passes [llength $blocks] slice chains"
            } elseif {[dict get $chain after_block]} {
                lappend faults "chain $index has [dict get $chain after_block] top flops after its slice chain"
            }
            foreach entry $blocks {
                dict incr used [join $entry /]
            }
        }
        set slice_chains [expr {2 * [llength $slices]}]
        set once 0
        dict for {key count} $used {
            if {$count == 1} {
                incr once
            }
        }
        if {$once != $slice_chains || [dict size $used] != $slice_chains} {
            lappend faults "$once of $slice_chains slice chains used exactly once"
        }
        if {[llength $faults]} {
            list 0 "[llength $faults] faults: [join [lrange $faults 0 3] {; }]"
        } else {
            list 1 "16 chains, each ending in a slice chain of its own"
        }
    }

    item "scan coverage" {chain_coverage $chains}

    item "no chain ends on a synchronizer first stage" {
        set ends {}
        set wrong {}
        foreach chain $chains {
            set last [lindex [dict get $chain flops] end]
            if {$last eq ""} {
                continue
            }
            lappend ends $last
            if {[is_first_stage $last]} {
                lappend wrong $last
            }
        }
        if {![llength $ends]} {
            error "no chain holds a top flop"
        }
        list [expr {![llength $wrong]}] "[llength $ends] chain ends checked[expr {[llength $wrong] ? ", on first stages: [join $wrong {, }]" : ""}]"
    }
}

finish
