set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 2
set band_height 5.0

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_centre {name} {
    global block dbu
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch_chains: no port $name"
    }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
        $iterm connect $net
    }
    return $net
}

# The net that drove scan_out before (a tie cell, maybe behind buffers) goes with its drivers.
proc remove_dangling {net} {
    while {![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
        set input_net NULL
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
                return
            }
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    set input_net [$pin getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        if {$input_net eq "NULL"} {
            return
        }
        set net $input_net
    }
}

# Bands run parallel to the pin edge, and the direction turns in every band.
proc serpentine {items downward} {
    global band_height
    set bands {}
    foreach item $items {
        lassign $item name x y
        dict lappend bands [expr {int(floor($y / $band_height))}] $item
    }
    set order {}
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list [$inst getName] $x $y]
    }
}
if {[llength $flops] < $chain_count} {
    error "stitch_chains: [llength $flops] scan flops"
}

# The die is split at the median x of the flops: chain 0 takes the west half, chain 1 the east half.
set flops [lsort -real -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set shares [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# Each chain starts at the flop nearest its scan_in pin and ends at the flop nearest its scan_out pin,
# so that the functional paths at the scan ports stay short. Between them it runs away from the spine
# through the inner columns and back through the outer ones.
set record [open $report_dir/scan_chains.txt w]
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set share [lindex $shares $chain]
    set in_point [port_centre scan_in\[$chain\]]
    set out_point [port_centre scan_out\[$chain\]]

    set by_in [lsort -real -index 0 [lmap item $share {list [distance [lrange $item 1 2] $in_point] $item}]]
    set first [lindex $by_in 0 1]
    set rest [lmap entry [lrange $by_in 1 end] {lindex $entry 1}]

    set by_out [lsort -real -index 0 [lmap item $rest {list [distance [lrange $item 1 2] $out_point] $item}]]
    set last {}
    foreach entry $by_out {
        # A chain never ends on the first stage of a synchronizer.
        if {![string match *first_stage* [lindex $entry 1 0]]} {
            set last [lindex $entry 1]
            break
        }
    }
    set rest [lsearch -all -inline -not -exact $rest $last]

    set split [lindex [lsort -real [lmap item $rest {lindex $item 1}]] [expr {[llength $rest] / 2}]]
    set inner {}
    set outer {}
    foreach item $rest {
        set is_inner [expr {$chain == 0 ? [lindex $item 1] >= $split : [lindex $item 1] < $split}]
        if {$is_inner} {
            lappend inner $item
        } else {
            lappend outer $item
        }
    }
    set order [concat [list $first] [serpentine $inner 1] [serpentine $outer 0] [list $last]]
    lappend chain_lengths [llength $order]

    # STITCH
    set previous [port_net scan_in\[$chain\]]
    foreach item $order {
        set inst [$block findInst [lindex $item 0]]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [output_net $inst]
    }

    # The port had a tie behind it, so it has no port buffer yet. It gets one beside it, as every other
    # switching output has.
    set out_port [$block findBTerm scan_out\[$chain\]]
    set old_net [$out_port getNet]
    $out_port disconnect
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "output_scan_out_$chain"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    $out_port connect $port_net
    $port_buffer setLocation {*}[lmap value $out_point {expr {int($value * $dbu)}}]
    $port_buffer setPlacementStatus PLACED
    set_dont_touch [get_cells output_scan_out_$chain]
    if {$old_net ne "NULL" && $old_net ne $previous} {
        remove_dangling $old_net
    }

    set length 0.0
    set point $in_point
    foreach item $order {
        set length [expr {$length + [distance $point [lrange $item 1 2]]}]
        set point [lrange $item 1 2]
    }
    set length [expr {$length + [distance $point $out_point]}]
    puts [format "stitch_chains: chain %d has %d flops, %.0f um of Manhattan length, first %s, last %s" \
        $chain [llength $order] $length [lindex $first 0] [lindex $last 0]]
    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order] flops, each inverts"
    foreach item $order {
        puts $record "  [lindex $item 0]"
    }
}
close $record

# CHAIN CHECK
# Each chain is walked from its scan_in port through SI and QN to its scan_out port.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set walked 0
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "stitch_chains: chain $chain forks at net [$net getName]"
        }
        incr walked
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq "output_scan_out_$chain"} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set ends [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_out\[$chain\]" ni $ends || $walked != [lindex $chain_lengths $chain]} {
        error "stitch_chains: chain $chain walked $walked flops and ended at net [$net getName]"
    }
}
