set corners {SS FF}
source flow/top/libraries.tcl

read_db $env(TREE_DB)
set ::clock_tree_built 1
read_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists env(TREE_SPEF)] && $env(TREE_SPEF) ne ""} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $env(TREE_SPEF)
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
sta::find_timing 1

# TREE BY NET
# One line per clock cell: its depth, kind, place, input arrival at SS, and what its output net drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $env(TREE_OUT) w]

proc walk {net depth} {
    global report dbu
    set loads {flops 0 slices 0 buffers 0 gates 0 other 0}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            dict incr loads slices
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            dict incr loads buffers
            lappend children $inst
        } elseif {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                dict incr loads gates
                lappend children $inst
            }
        } elseif {[string match *DFF* $master] || [string match SDF* $master] || [string match DLL* $master]} {
            dict incr loads flops
        } else {
            dict incr loads other
        }
    }
    foreach inst $children {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set pin [get_pins [$inst getName]/$input]
        set out_pin [get_pins [$inst getName]/$output]
        set in_time [get_property $pin arrival_max_rise]
        set out_net [[$inst findITerm $output] getNet]
        if {$out_net eq "NULL"} continue
        set child_loads [lindex [walk_count $out_net] 0]
        puts $report [format "%s%s %s at %.1f %.1f in %.1f out %.1f drives %s" [string repeat "  " $depth] \
            [$inst getName] $master [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            $in_time [get_property $out_pin arrival_max_rise] $child_loads]
        walk $out_net [expr {$depth + 1}]
    }
}

proc walk_count {net} {
    set counts {flops 0 slices 0 buffers 0 gates 0}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            dict incr counts slices
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            dict incr counts buffers
        } elseif {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {dict incr counts gates}
        } elseif {[string match *DFF* $master] || [string match SDF* $master] || [string match DLL* $master]} {
            dict incr counts flops
        }
    }
    list $counts
}

foreach clock {clk_core clk_fab} {
    set net [[$block findBTerm $clock] getNet]
    puts $report "$clock [walk_count $net]"
    walk $net 1
}
close $report
