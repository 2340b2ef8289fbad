source flow/slice/setup.tcl

read_verilog $build_dir/synth.v
link_design $design
read_sdc constraints/$design.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# AREA FROM THE NETLIST
# The flops are swapped for their scan twins right after this step, so the outline is sized for the twins.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}

# OUTLINE
# The outline was sized at 54% utilization from the netlist of RTL freeze and is frozen with it, so a
# later netlist change moves neither the slice nor the top. The slice layout notes derive it.
set width 162.648
set height 139.320
set utilization [expr {($cell_area + $scan_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.1f um2, scan twins +%.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "floorplan: outline %.3f x %.3f um (%.1f um2), %.1f%% before taps" \
    $width $height [expr {$width * $height}] [expr {100 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
load_session_settings

# MACROS
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set ways [macros_of fakeram_256x128]
set banks [macros_of fakeram7_64x256]
if {[llength $ways] != 4 || [llength $banks] != 2} {
    error "floorplan: expected four fakeram_256x128 and two fakeram7_64x256, found [llength $ways] and [llength $banks]"
}

set way_master [$db findMaster fakeram_256x128]
set way_width [expr {double([$way_master getWidth]) / $dbu}]
set bank_master [$db findMaster fakeram7_64x256]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# The 256x128 pins are on the macro's west edge. In each pair the first macro is flipped (MY), so both pin
# edges face the channel between them.
set pair_channel 16.2
set pair_width [expr {2 * $way_width + $pair_channel}]
set bank_x [expr {$width - $bank_width}]
set bank_channel [expr {$bank_x - 2 * $pair_width}]
if {$bank_channel < $pair_channel} {
    error [format "floorplan: %.1f um left in front of the 64x256 pins, need %.1f" $bank_channel $pair_channel]
}

foreach {first second} $ways pair {0 1} {
    set base [expr {$pair * $pair_width}]
    place_macro -macro_name $first -location [list $base 0] -orientation MY -exact
    place_macro -macro_name $second -location [list [expr {$base + $way_width + $pair_channel}] 0] -orientation R0 -exact
}

# The 64x256 stack sits in the south-east corner with its pins facing west. The two macros stand
# 2.16 um apart, because pins lie at their corners and the router cannot reach a pin that touches the
# other macro. The gap is a whole number of rows and of M4 tracks (0.048 um), so the upper macro's
# pins stay on track.
set bank_gap 2.16
place_macro -macro_name [lindex $banks 0] -location [list $bank_x 0] -orientation R0 -exact
place_macro -macro_name [lindex $banks 1] -location [list $bank_x [expr {$bank_height + $bank_gap}]] -orientation R0 -exact

foreach name [concat $ways $banks] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts [format "floorplan: pair channels %.1f um, 64x256 channel %.1f um" $pair_channel $bank_channel]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# POWER GRID
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_pitch 5.4
set strap_offsets {VSS 0.3 VDD 0.492}
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# RAIL END STRAPS
# Rows stop 2 um short of each macro, and their rails can run almost a pitch past the last M5 strap. A
# clock buffer at such a row end draws its current along the thin rails alone and sets the slice's IR
# drop. Where a rail runs more than half a pitch past its last strap, one M5 strap of that net is
# added just inside the row end.
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set top [expr {double([$box yMax]) / $dbu}]
    foreach x [list [$box xMin] [$box xMax]] side {west east} {
        set x [expr {double($x) / $dbu}]
        if {$x < 0.001 || $x > $die_width - 0.001} {
            continue
        }
        set key [list [format %.3f $x] $side]
        if {[dict exists $row_ends $key]} {
            lassign [dict get $row_ends $key] low high
            set bottom [expr {min($low, $bottom)}]
            set top [expr {max($high, $top)}]
        }
        dict set row_ends $key [list $bottom $top]
    }
}

# The straps sit on M5 tracks, VSS outside VDD at a west end and VDD outside VSS at an east end, clear
# of the end cap.
set insets {west {VSS 0.33 VDD 0.666} east {VDD 0.678 VSS 1.014}}
set end_straps {}
dict for {key span} $row_ends {
    lassign $key x side
    lassign $span low high
    dict for {net offset} $strap_offsets {
        if {$side eq "west"} {
            set overhang [expr {$offset + $strap_pitch * ceil(($x - $offset) / $strap_pitch) - $x}]
            set centre [expr {$x + [dict get $insets $side $net]}]
        } else {
            set overhang [expr {$x - $offset - $strap_pitch * floor(($x - $offset) / $strap_pitch)}]
            set centre [expr {$x - [dict get $insets $side $net]}]
        }
        if {$overhang <= $strap_pitch / 2} {
            continue
        }
        set centre [expr {0.012 + 0.048 * round(($centre - 0.012) / 0.048)}]
        lappend end_straps [list $net $centre $low $high]
        add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -offset $centre -number_of_straps 1 \
            -nets $net
        puts [format "floorplan: %s strap at x %.3f um, y %.2f to %.2f um, for the %s row end at %.3f um (%.2f um past its last strap)" \
            $net $centre $low $high $side $x $overhang]
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros bring their supply on M4 stripes, which the M5 straps above them pick up.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The added straps would cross the signal pins on M5 at the north edge, so each is cut back to the rows
# whose end it feeds, and its vias beyond them go too. A cut strap ends 0.06 um past the outer rails.
set die [$block getDieArea]
foreach strap $end_straps {
    lassign $strap net centre low high
    set x [expr {round($centre * $dbu)}]
    set strap_bottom [expr {max([$die yMin], round(($low - 0.06) * $dbu))}]
    set strap_top [expr {min([$die yMax], round(($high + 0.06) * $dbu))}]
    foreach swire [[$block findNet $net] getSWires] {
        set strap_box {}
        foreach box [$swire getWires] {
            if {abs(([$box xMin] + [$box xMax]) / 2 - $x) > 1} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                set strap_box [list [$box getTechLayer] [$box xMin] [$box xMax]]
                odb::dbSBox_destroy $box
            } elseif {$y < round($low * $dbu) || $y > round($high * $dbu)} {
                odb::dbSBox_destroy $box
            }
        }
        if {[llength $strap_box]} {
            lassign $strap_box layer left right
            odb::dbSBox_create $swire $layer $left $strap_bottom $right $strap_top STRIPE
        }
    }
}
puts [format "floorplan: %d rail end straps" [llength $end_straps]]
check_power_grid -net VDD
check_power_grid -net VSS

# PINS
# Every pin is on the north edge, which faces the spine. Lookups and responses sit at the west end,
# towards the DMA logic, and fills and walks at the east end, towards the fill and invalidation units.
proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name || [string match "${name}\\\[*\\\]" $bterm_name]} {
            lappend bits $bterm_name
        }
    }
    if {![llength $bits]} {
        error "floorplan: no port $name"
    }
    lsort -dictionary $bits
}

# Pins are kept off the M5 supply straps, which are centred at 0.3 and 0.492 um in every 5.4 um and
# cover 0.24 to 0.552 um. A pin centre keeps 0.06 um from them, since the straps are five tracks wide
# and need more than the minimum spacing.
proc clear_of_straps {x} {
    set phase [expr {fmod($x, 5.4)}]
    expr {$phase < 0.168 || $phase > 0.624}
}

set pin_length 0.4
set track_pitch 0.048
set track_offset 0.012
set used {}
set placed_ports {}
set plan [open flow/slice/pin_plan.txt]
foreach line [split [read $plan] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line interface edge layer first pitch
    if {$edge ne "north" || $layer ne "M5"} {
        error "floorplan: $interface is planned on $layer at the $edge edge, but every slice pin is on M5 at the north edge"
    }
    set aim $first
    foreach name [lrange $line 5 end] {
        foreach bit [bus $name] {
            set track [expr {round(($aim - $track_offset) / $track_pitch)}]
            for {set step 0} {$step < 40} {incr step} {
                foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
                    set x [expr {$track_offset + $candidate * $track_pitch}]
                    if {[clear_of_straps $x] && $candidate ni $used} {
                        break
                    }
                    set x {}
                }
                if {$x ne {}} {
                    break
                }
            }
            lappend used $candidate
            lappend placed_ports $bit
            place_pin -pin_name $bit -layer M5 -location [list $x [expr {$height - $pin_length / 2}]] \
                -pin_size [list 0.024 $pin_length]
            set aim [expr {$aim + $pitch}]
        }
    }
}
close $plan
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial]} {
        incr signal_ports
    }
}
if {[llength [lsort -unique $placed_ports]] != $signal_ports || [llength $placed_ports] != $signal_ports} {
    error "floorplan: the pin plan places [llength $placed_ports] pins for $signal_ports signal ports"
}
puts [format "floorplan: %d pins on M5 along the north edge" [llength $used]]

# FIGURES
set tap_count 0
set placed_area $macro_area
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr tap_count
    }
    if {![$master isBlock]} {
        set placed_area [expr {$placed_area + [master_area $master]}]
    }
}
puts [format "floorplan: %d taps, utilization %.1f%% now and %.1f%% with the scan twins" $tap_count \
    [expr {100 * $placed_area / ($width * $height)}] \
    [expr {100 * ($placed_area + $scan_area) / ($width * $height)}]]

# SCAN FLOPS
source flow/scan/swap_flops.tcl

write_stage 1_floorplan
