set slice_tree_low 152.2   ;# slice registers behind the clk_core pin at SS, flat clock-tree check
set slice_tree_high 185.0
set slower_flavor {SL L L R}
set balance_rounds 150

# The fill and invalidation inputs are captured behind these gates. Their hold check runs from the
# early arrival of the port budget's reference register to the late arrival of the capture flop, so
# every ps later here costs hold buffers, and no buffer above or below them is slowed.
set kept_early {u_fill.u_incoming_gate.u_cell u_inv.u_desc_gate.u_cell}

set block [ord::get_db_block]

# TREE
# Every clock cell below the port: its parent, and the flops and slice pins that it drives itself.
set parents [dict create]
set own_sinks [dict create]
set clock_cells {}
set pending [list [list [[$block findBTerm clk_core] getNet] {}]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]
        if {[$master isBlock]} {
            dict lappend own_sinks $parent [list slice $name/$pin]
        } elseif {[regexp {^(BUF|ICG)} [$master getName]] && $pin in {A CLK}} {
            dict set parents $name $parent
            lappend clock_cells $name
            set output [expr {$pin eq "CLK" ? "GCLK" : "Y"}]
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend pending [list $next $name]
            }
        } elseif {$pin eq "CLK"} {
            dict lappend own_sinks $parent [list flop $name/$pin]
        }
    }
}
set children [dict create]
dict for {cell parent} $parents {
    dict lappend children $parent $cell
}
set kept [dict create]
foreach gate $kept_early {
    if {![dict exists $parents $gate]} {
        error "balance: $gate is not in the clk_core tree"
    }
    for {set cell [dict get $parents $gate]} {$cell ne {}} {set cell [dict get $parents $cell]} {
        dict set kept $cell 1
    }
    set below [list $gate]
    while {[llength $below]} {
        set cell [lindex $below 0]
        set below [lrange $below 1 end]
        dict set kept $cell 1
        if {[dict exists $children $cell]} {
            lappend below {*}[dict get $children $cell]
        }
    }
}
puts "balance: [llength $clock_cells] clock cells of clk_core"

# WINDOWS
# The earliest and latest late arrival of the sinks below each cell, a slice counting as its whole tree.
proc sink_window {sink} {
    lassign $sink kind name
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$kind eq "slice"} {
        return [list [expr {$arrival + $::slice_tree_low}] [expr {$arrival + $::slice_tree_high}] $name]
    }
    list $arrival $arrival $name
}

proc subtree_windows {cell} {
    global children own_sinks windows
    set low 1e9
    set high -1e9
    set earliest {}
    if {[dict exists $own_sinks $cell]} {
        foreach sink [dict get $own_sinks $cell] {
            lassign [sink_window $sink] sink_low sink_high name
            if {$sink_low < $low} {
                set low $sink_low
                set earliest $name
            }
            set high [expr {max($high, $sink_high)}]
        }
    }
    if {[dict exists $children $cell]} {
        foreach child [dict get $children $cell] {
            lassign [subtree_windows $child] child_low child_high child_earliest
            if {$child_low < $low} {
                set low $child_low
                set earliest $child_earliest
            }
            set high [expr {max($high, $child_high)}]
        }
    }
    dict set windows $cell [list $low $high]
    list $low $high $earliest
}

proc tree_spread {} {
    global windows
    set windows [dict create]
    lassign [subtree_windows {}] low high earliest
    list [expr {$high - $low}] $low $high $earliest
}

proc slower_master {cell} {
    set master [[[ord::get_db_block] findInst $cell] getMaster]
    if {![regexp {^(BUF\w+)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavor]} {
        return {}
    }
    return ${base}_ASAP7_75t_[dict get $::slower_flavor $flavor]
}

# ROUNDS
# Routing moves the arrivals of the tree by up to 25 ps against the estimate that the builder balanced.
# A clock buffer whose whole fanout is early takes a slower threshold voltage of the same footprint,
# which changes no wire. Buffers are tried from the root down, on the path to the earliest sink, and a
# change stays if the spread of all sinks falls, or if it raises the earliest sinks and no sink comes
# later.
lassign [tree_spread] spread low high earliest
puts [format "balance: clk_core sinks from %.1f to %.1f ps at SS, %.1f ps, earliest %s" $low $high $spread $earliest]
set start_spread $spread
set swaps {}
set refused [dict create]
for {set round 0} {$round < $balance_rounds} {incr round} {
    # The chain from the root down to the driver of the earliest sink.
    set chain {}
    set driver {}
    foreach {owner sinks} $own_sinks {
        if {[lsearch -exact -index 1 $sinks $earliest] >= 0} {
            set driver $owner
        }
    }
    if {$driver eq {}} break
    for {set cell $driver} {$cell ne {}} {set cell [dict get $parents $cell]} {
        set chain [linsert $chain 0 $cell]
    }

    set changed 0
    foreach cell $chain {
        set master [slower_master $cell]
        if {$master eq {} || [dict exists $refused $cell,$master] || [dict exists $kept $cell]} continue
        lassign [dict get $windows $cell] cell_low cell_high
        if {$cell_high >= $high - 0.5} continue
        set old_master [[[$block findInst $cell] getMaster] getName]
        replace_cell $cell $master
        lassign [tree_spread] new_spread new_low new_high new_earliest
        if {$new_spread < $spread - 0.2 || ($new_high <= $high + 0.05 && $new_spread <= $spread + 0.05)} {
            lappend swaps [list $cell $old_master $master]
            puts [format "balance: %s %s to %s, %.1f to %.1f ps" $cell $old_master $master $spread $new_spread]
            lassign [list $new_spread $new_low $new_high $new_earliest] spread low high earliest
            set refused [dict create]
            set changed 1
            break
        }
        replace_cell $cell $old_master
        dict set refused $cell,$master 1
        lassign [tree_spread] spread low high earliest
    }
    if {!$changed} break
}
puts [format "balance: %d buffers slower, clk_core sinks from %.1f to %.1f ps at SS, %.1f ps (%.1f before)" \
    [llength $swaps] $low $high $spread $start_spread]
