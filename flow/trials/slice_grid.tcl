set input $::env(TRIAL_INPUT)
set output $::env(TRIAL_OUTPUT)
set strap_pitch 5.4
if {[info exists ::env(TRIAL_M5_PITCH)]} {
    set strap_pitch $::env(TRIAL_M5_PITCH)
}
if {![info exists grid_options]} {
    set grid_options {}
}
set feed_ends [expr {[info exists ::env(TRIAL_FEED_ENDS)] && $::env(TRIAL_FEED_ENDS)}]

read_db $input
set block [ord::get_db_block]

# OLD GRID
set_voltage_domain -name CORE -power VDD -ground VSS
pdngen -ripup
pdngen -reset

# NEW GRID
# The grid of the slice floorplan, with the M5 pitch and the rail end straps as options. On a routed
# database the signal wires stay as they were, so the result then serves a static IR estimate only.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# RAIL END STRAPS
# A row that stops beside a macro can run past its last strap by up to a pitch, and a clock buffer at
# its end then draws its current along the thin rails alone. Where that overhang exceeds half a pitch,
# one strap of the net is added just inside the row end, on an M5 track.
proc rail_end_straps {pitch offsets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set ends {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set bottom [expr {double([$box yMin]) / $dbu}]
        set top [expr {double([$box yMax]) / $dbu}]
        foreach {x side} [list [expr {double([$box xMin]) / $dbu}] left [expr {double([$box xMax]) / $dbu}] right] {
            if {$x < 0.001 || $x > $die_width - 0.001} continue
            set key [format %.3f $x]
            if {[dict exists $ends $key]} {
                lassign [dict get $ends $key] side low high
                dict set ends $key [list $side [expr {min($low, $bottom)}] [expr {max($high, $top)}]]
            } else {
                dict set ends $key [list $side $bottom $top]
            }
        }
    }
    # The insets put each pair in the order and on the tracks that the layout tool's own rail end straps
    # take, clear of the row end.
    set straps {}
    dict for {x end} $ends {
        lassign $end side low high
        set inset [dict create VSS 0.33 VDD 0.666]
        if {$side eq "right"} {
            set inset [dict create VDD 0.678 VSS 1.014]
        }
        dict for {net offset} $offsets {
            if {$side eq "left"} {
                set overhang [expr {$offset + $pitch * ceil(($x - $offset) / $pitch) - $x}]
                set centre [expr {$x + [dict get $inset $net]}]
            } else {
                set overhang [expr {$x - ($offset + $pitch * floor(($x - $offset) / $pitch))}]
                set centre [expr {$x - [dict get $inset $net]}]
            }
            if {$overhang > $pitch / 2} {
                set centre [expr {0.012 + 0.048 * round(($centre - 0.012) / 0.048)}]
                lappend straps [list $net $centre $low $high]
                puts [format "grid: %s strap at x %.3f um from y %.2f to %.2f um, %s row end at %.3f um ran %.2f um past its last strap" \
                    $net $centre $low $high $side $x $overhang]
            }
        }
    }
    return $straps
}

# The added straps would cross the signal pins on M5 at the north edge, so each is cut back to the rows
# whose end it feeds, with its vias.
proc trim_strap {net centre low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($centre * $dbu)}]
    set y_low [expr {round($low * $dbu)}]
    set y_high [expr {round($high * $dbu)}]
    set die [$block getDieArea]
    set bottom [expr {max([$die yMin], $y_low - 60)}]
    set top [expr {min([$die yMax], $y_high + 60)}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            if {abs($middle - $x) > 1} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set is_strap [expr {![$box isVia] && [[$box getTechLayer] getName] eq "M5"}]
            if {!$is_strap && ($y < $y_low || $y > $y_high)} {
                odb::dbSBox_destroy $box
            } elseif {$is_strap} {
                set layer [$box getTechLayer]
                set left [$box xMin]
                set right [$box xMax]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $left $bottom $right $top STRIPE
            }
        }
    }
}

set end_straps {}
if {$feed_ends} {
    set end_straps [rail_end_straps $strap_pitch [dict create VSS 0.3 VDD 0.492]]
    foreach strap $end_straps {
        lassign $strap net centre
        add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -offset $centre -number_of_straps 1 \
            -nets $net
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen {*}$grid_options
foreach strap $end_straps {
    trim_strap {*}$strap
}
check_power_grid -net VDD
check_power_grid -net VSS

# FIGURES
foreach name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                incr count
            }
        }
    }
    puts "grid: $name has $count M5 shapes at a strap pitch of $strap_pitch um"
}

if {[file extension $output] eq ".odb"} {
    write_db $output
} else {
    write_def $output
}
