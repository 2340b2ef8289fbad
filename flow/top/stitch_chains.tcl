set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set strip_width 5.0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

proc box_centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock port behind a clock pin, through clock gates and repeaters.
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[regsub -all {\W} [$inst getName] _]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Whether the flop reaches a slice input, through repeaters or logic.
proc drives_block {name} {
    foreach pin [get_fanout -from [get_pins $name/QN] -endpoints_only] {
        if {[string match u_slice* [get_full_name $pin]]} {
            return 1
        }
    }
    return 0
}

# Strips run across the spine and are walked up and down in turn, from the west or the east end.
proc strips {items eastward} {
    global strip_width
    set groups [dict create]
    foreach item $items {
        dict lappend groups [expr {int(floor([lindex $item 1] / $strip_width))}] $item
    }
    set keys [lsort -integer [dict keys $groups]]
    if {!$eastward} {
        set keys [lreverse $keys]
    }
    set order {}
    set upward 1
    foreach key $keys {
        set strip [lsort -real -index 2 [dict get $groups $key]]
        if {!$upward} {
            set strip [lreverse $strip]
        }
        lappend order {*}$strip
        set upward [expr {!$upward}]
    }
    return $order
}

# Bands run along the centre channel from north to south, walked west and east in turn.
proc bands {items} {
    global strip_width
    set groups [dict create]
    foreach item $items {
        dict lappend groups [expr {int(floor([lindex $item 2] / $strip_width))}] $item
    }
    set order {}
    set eastward 1
    foreach key [lreverse [lsort -integer [dict keys $groups]]] {
        set band [lsort -real -index 1 [dict get $groups $key]]
        if {!$eastward} {
            set band [lreverse $band]
        }
        lappend order {*}$band
        set eastward [expr {!$eastward}]
    }
    return $order
}

# TOP FLOPS
# Each item is {name x y clock}.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_core clk_fab}} {
        error "stitch_chains: [$inst getName] is clocked from '$clock'"
    }
    lappend flops [list [$inst getName] {*}[box_centre [$inst getBBox]] $clock]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "stitch_chains: only $flop_count scan flops at the top"
}

# SLICE CHAIN INPUTS
# Chain k ends in chain k mod 2 of u_slice(k/2). The netlist ties scan_in[k] to that slice input, and
# the top share goes in between. Timing-driven placement may have buffered the tie, and those buffers
# are removed with it.
set slice_inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slice [$block findInst u_slice[expr {$chain / 2}]]
    set pin [$slice findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net [$pin getNet]
    set repeaters {}
    while {$net ne $port_net} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] ||
                [llength [$net getITerms]] != 2 || [llength $repeaters] > 8} {
            error "stitch_chains: [$slice getName]/[[$pin getMTerm] getName] is not fed by scan_in\[$chain\]"
        }
        lappend repeaters $driver $net
        set net [[$driver findITerm A] getNet]
    }
    $pin disconnect
    foreach {repeater net} $repeaters {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
    }
    lappend slice_inputs $pin
}

# SHARES BY LOCATION
# The flops are cut by x into four groups, one for each column of slices. The south half of a group
# goes to the chains of the south slice and the north half to the north slice, and each half is cut by
# x once more for the slice's two chains. Cuts fall at multiples of a sixteenth of the count, so the
# shares differ by one flop at most.
proc cut {index} {
    global flop_count chain_count
    expr {$index * $flop_count / $chain_count}
}

set shares [dict create]
set by_x [lsort -real -index 1 $flops]
for {set column 0} {$column < 4} {incr column} {
    set group [lrange $by_x [cut [expr {4 * $column}]] [expr {[cut [expr {4 * $column + 4}]] - 1}]]
    set group [lsort -real -index 2 $group]
    set middle [expr {[cut [expr {4 * $column + 2}]] - [cut [expr {4 * $column}]]}]
    foreach slice [list $column [expr {$column + 4}]] half [list [lrange $group 0 $middle-1] [lrange $group $middle end]] {
        set half [lsort -real -index 1 $half]
        set first_chain [expr {2 * $slice}]
        set west_count [expr {[cut [expr {4 * $column + 1 + 2 * ($slice >= 4)}]] - [cut [expr {4 * $column + 2 * ($slice >= 4)}]]}]
        set west [lrange $half 0 $west_count-1]
        set east [lrange $half $west_count end]
        set pin_x0 [lindex [box_centre [[lindex $slice_inputs $first_chain] getBBox]] 0]
        set pin_x1 [lindex [box_centre [[lindex $slice_inputs $first_chain+1] getBBox]] 0]
        if {$pin_x0 <= $pin_x1} {
            dict set shares $first_chain $west
            dict set shares [expr {$first_chain + 1}] $east
        } else {
            dict set shares $first_chain $east
            dict set shares [expr {$first_chain + 1}] $west
        }
    }
}

# FABRIC FLOPS
# All clk_fab flops go to the chain that holds most of them, so that only one chain passes between the
# clocks. Each one from another chain trades places with the nearest core flop of that chain.
set fabric_counts [dict create]
dict for {chain share} $shares {
    dict set fabric_counts $chain [llength [lsearch -all -index 3 $share clk_fab]]
}
set fabric_chain [lindex [lsort -integer -decreasing -stride 2 -index 1 $fabric_counts] 0]
set fabric_total [tcl::mathop::+ {*}[dict values $fabric_counts]]
if {$fabric_total >= [llength [dict get $shares $fabric_chain]]} {
    error "stitch_chains: $fabric_total clk_fab flops do not fit in one chain share"
}
dict for {chain share} $shares {
    if {$chain == $fabric_chain} continue
    foreach index [lsearch -all -index 3 $share clk_fab] {
        set fabric_flop [lindex $share $index]
        set home [dict get $shares $fabric_chain]
        set best -1
        set best_distance 0
        foreach other_index [lsearch -all -index 3 $home clk_core] {
            set gap [distance [lrange $fabric_flop 1 2] [lrange [lindex $home $other_index] 1 2]]
            if {$best < 0 || $gap < $best_distance} {
                set best $other_index
                set best_distance $gap
            }
        }
        set share [lreplace $share $index $index [lindex $home $best]]
        dict set shares $fabric_chain [lreplace $home $best $best $fabric_flop]
    }
    dict set shares $chain $share
}

# STITCH
# Each chain starts at its scan_in port, and the core flops run towards the slice input they end at.
# The clk_fab flops of the fabric chain come first, then a lockup latch on the ungated clk_fab that
# holds the last fabric bit for half a cycle, then the core flops.
set record [open $report_dir/scan_chains.txt w]
puts $record [format "%-5s %-12s %-14s %6s %6s %8s %10s  %s" chain port slice_input flops fabric lockups length_um last]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set share [dict get $shares $chain]
    set slice_pin [lindex $slice_inputs $chain]
    set slice_point [box_centre [$slice_pin getBBox]]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_point [box_centre [$port getBBox]]

    set fabric [lsearch -all -inline -index 3 $share clk_fab]
    set core [lsearch -all -inline -index 3 $share clk_core]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap item $core {lindex $item 1}]] / max(1, [llength $core])}]
    set core [strips $core [expr {[lindex $slice_point 0] >= $centre_x}]]
    # The share ends on the flop nearest the slice input, never on a synchronizer first stage. A flop
    # that already drives a slice pin is passed over too, since the timing model of the slice cannot
    # take two of its inputs on one net.
    set ranked [lsort -real -index 0 [lmap item $core index [lsearch -all $core *] {
        list [distance [lrange $item 1 2] $slice_point] $index
    }]]
    set last_index -1
    foreach entry $ranked {
        set name [lindex $core [lindex $entry 1] 0]
        if {![string match *first_stage* $name] && ![drives_block $name]} {
            set last_index [lindex $entry 1]
            break
        }
    }
    if {$last_index < 0} {
        error "stitch_chains: chain $chain has no core flop to end on"
    }
    set last_item [lindex $core $last_index]
    set core [concat [lreplace $core $last_index $last_index] [list $last_item]]
    # The lockup latch follows the last clk_fab flop, which must not be a synchronizer first stage
    # either.
    set fabric [bands $fabric]
    set fabric_stages [lsearch -all -index 0 $fabric *first_stage*]
    if {[llength $fabric] && [lindex $fabric_stages end] == [llength $fabric] - 1} {
        set plain_index [lindex [lsearch -all -not -index 0 $fabric *first_stage*] end]
        if {$plain_index eq ""} {
            error "stitch_chains: chain $chain holds only synchronizer first stages of clk_fab"
        }
        set plain_item [lindex $fabric $plain_index]
        set fabric [concat [lreplace $fabric $plain_index $plain_index] [list $plain_item]]
    }
    set order [concat $fabric $core]

    set previous [$port getNet]
    set point $port_point
    set length 0.0
    set lockups 0
    set previous_clock clk_fab
    foreach item $order {
        lassign $item name x y clock
        set inst [$block findInst $name]
        if {$clock eq "clk_core" && $previous_clock eq "clk_fab" && [llength $fabric]} {
            if {$lockups} {
                error "stitch_chains: chain $chain returns to clk_core twice"
            }
            set fabric_last [$block findInst [lindex $fabric end 0]]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$block findBTerm clk_fab] getNet]
            $latch setLocation {*}[$fabric_last getLocation]
            $latch setPlacementStatus PLACED
            set previous [output_net $latch Q]
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [output_net $inst QN]
        set length [expr {$length + [distance $point [list $x $y]]}]
        set point [list $x $y]
        set previous_clock $clock
    }
    $slice_pin connect $previous
    set length [expr {$length + [distance $point $slice_point]}]
    lappend lengths [llength $order]

    set slice_name "u_slice[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]"
    puts $record [format "%-5d %-12s %-14s %6d %6d %8d %10.0f  %s" $chain "scan_in\[$chain\]" $slice_name \
        [llength $order] [llength $fabric] $lockups $length [lindex $order end 0]]
    foreach item $order {
        puts $record "      [lindex $item 0]"
    }
}
close $record

# CHAIN CHECK
# Each chain is walked from its port through SI to QN and through the lockup latch to the slice input.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set walked 0
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} break
        set inst [[lindex $next 0] getInst]
        if {[[$inst getMaster] getName] eq [$lockup_master getName]} {
            set net [[$inst findITerm Q] getNet]
        } else {
            incr walked
            set net [[$inst findITerm QN] getNet]
        }
    }
    set slice_pin [lindex $slice_inputs $chain]
    if {[$slice_pin getNet] ne $net || $walked != [lindex $lengths $chain]} {
        error "stitch_chains: chain $chain walked $walked flops and stopped at net [$net getName]"
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "stitch_chains: $flop_count top flops on $chain_count chains of $shortest to $longest, $fabric_total clk_fab flops on chain $fabric_chain"
