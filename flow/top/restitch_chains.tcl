set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The scan pins that a net reaches, through repeaters: flop SI, a lockup latch D or a slice scan input.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
                ([string match u_slice* [$inst getName]] && [string match scan_in* $pin])} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    return $found
}

# Each chain as {flops lockup fabric_count}, walked from its scan_in port to its slice input. The
# clk_fab flops come before the lockup latch.
proc walk_chain {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set lockup ""
    set fabric_count 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "restitch_chains: chain $chain reaches [llength $loads] scan pins from net [$net getName]"
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match u_slice* [$inst getName]]} {
            return [list $flops $lockup $fabric_count]
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            set lockup [$inst getName]
            set fabric_count [llength $flops]
            set net [[$inst findITerm Q] getNet]
        } else {
            lappend flops [$inst getName]
            set net [[$inst findITerm QN] getNet]
        }
        if {[llength $flops] > 1000} {
            error "restitch_chains: chain $chain does not end"
        }
    }
}

proc leaf_of {name} {
    global block
    [[[$block findInst $name] findITerm CLK] getNet] getName
}

proc leaf_changes {names} {
    set changes 0
    foreach previous [lrange $names 0 end-1] next [lrange $names 1 end] {
        if {[leaf_of $previous] ne [leaf_of $next]} {
            incr changes
        }
    }
    return $changes
}

# Nearest neighbour walk over a leaf, from a given point.
proc walk_leaf {names point} {
    global block
    set order {}
    while {[llength $names]} {
        set best 0
        set best_distance -1
        foreach name $names index [lsearch -all $names *] {
            set gap [distance $point [location [$block findInst $name]]]
            if {$best_distance < 0 || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
        }
        set name [lindex $names $best]
        lappend order $name
        set point [location [$block findInst $name]]
        set names [lreplace $names $best $best]
    }
    return $order
}

# CHAINS AS STITCHED
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [walk_chain $chain]
}

# CLOCK ARRIVALS
# Each leaf is ranked by the mean FF arrival of its flops, midway between early and late.
set leaf_arrivals [dict create]
foreach chain_item $chains {
    foreach name [lrange [lindex $chain_item 0] [lindex $chain_item 2] end] {
        set arrival [rise_arrival [sta::find_pin $name/CLK] ff]
        if {$arrival ne ""} {
            dict lappend leaf_arrivals [leaf_of $name] $arrival
        }
    }
}
dict for {leaf values} $leaf_arrivals {
    dict set leaf_arrivals $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# NEW ORDER
# The clk_fab flops and the lockup latch keep their places. The clk_core flops are grouped by leaf, and
# the leaves follow each other from the latest to the earliest, so a shift path that changes leaves
# is captured no later than it is launched. The flop next to the slice input stays last, and its leaf
# goes last.
set record [open $report_dir/scan_chains.txt w]
puts $record [format "%-5s %-12s %6s %8s %8s %8s %10s  %s" chain port flops fabric leaves changes length_um last]
set total_before 0
set total_after 0
set changed_nets {}
foreach chain_item $chains chain [lsearch -all $chains *] {
    lassign $chain_item flops lockup fabric_count
    set fabric [lrange $flops 0 $fabric_count-1]
    set core [lrange $flops $fabric_count end]
    set last [lindex $core end]
    set groups [dict create]
    foreach name [lrange $core 0 end-1] {
        dict lappend groups [leaf_of $name] $name
    }
    set last_leaf [leaf_of $last]
    set ranked {}
    dict for {leaf names} $groups {
        if {$leaf ne $last_leaf} {
            lappend ranked [list [dict get $leaf_arrivals $leaf] $leaf]
        }
    }
    set leaves [lmap item [lsort -real -decreasing -index 0 $ranked] {lindex $item 1}]
    lappend leaves $last_leaf

    set head [[[$block findInst [lindex $core 0]] findITerm SI] getNet]
    set point [location [$block findInst [lindex $core 0]]]
    set order {}
    foreach leaf $leaves {
        set names {}
        if {[dict exists $groups $leaf]} {
            set names [dict get $groups $leaf]
        }
        set walked [walk_leaf $names $point]
        lappend order {*}$walked
        if {[llength $walked]} {
            set point [location [$block findInst [lindex $walked end]]]
        }
    }
    lappend order $last
    if {[lsort $order] ne [lsort $core]} {
        error "restitch_chains: chain $chain lost flops in the new order"
    }

    # RESTITCH
    # SI is joined straight to the QN net of the flop before it. Repeaters that fed SI alone are removed.
    foreach name $core {
        set scan_input [[$block findInst $name] findITerm SI]
        set net [$scan_input getNet]
        if {$net ne "NULL"} {
            lappend changed_nets [$net getName]
            $scan_input disconnect
        }
    }
    set previous $head
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set before [leaf_changes $core]
    set after [leaf_changes $order]
    incr total_before $before
    incr total_after $after
    set length 0.0
    set point [location [$block findInst [lindex $order 0]]]
    foreach name $order {
        set next [location [$block findInst $name]]
        set length [expr {$length + [distance $point $next]}]
        set point $next
    }
    puts $record [format "%-5d %-12s %6d %8d %8d %8d %10.0f  %s" $chain "scan_in\[$chain\]" [llength $flops] \
        [llength $fabric] [llength $leaves] $after $length $last]
    foreach name [concat $fabric [expr {$lockup ne "" ? [list $lockup] : {}}] $order] {
        puts $record "      $name"
    }
}
close $record

# Repeaters left without a load go, back to the flop that drove them.
set removed 0
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
        if {[llength $loads]} break
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

# CHAIN CHECK
foreach chain_item $chains chain [lsearch -all $chains *] {
    lassign [walk_chain $chain] flops lockup fabric_count
    if {[lsort $flops] ne [lsort [lindex $chain_item 0]] || $lockup ne [lindex $chain_item 1] ||
            [lrange $flops 0 $fabric_count-1] ne [lrange [lindex $chain_item 0] 0 $fabric_count-1]} {
        error "restitch_chains: chain $chain walked [llength $flops] flops after the restitch"
    }
}
puts "restitch_chains: leaf changes on $chain_count chains from $total_before to $total_after, $removed repeaters removed"
