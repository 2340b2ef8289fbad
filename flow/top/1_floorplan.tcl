source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl

read_verilog $env(TOP_NETLIST)
link_design vdtlb_top
read_checked_sdc constraints/vdtlb_top.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc snap {microns step} { return [expr {ceil($microns / $step - 1e-9) * $step}] }

# SLICE OUTLINE
set slice_master [[ord::get_db] findMaster vdtlb_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# The pin edge is the long edge that holds the signal pins. The south row keeps the orientation that
# turns it north and the north row takes the mirror image, so both face the spine.
set pin_y_sum 0.0
set pin_count 0
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
        set box [$mpin getBBox]
        set pin_y_sum [expr {$pin_y_sum + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr pin_count
    }
}
set pin_y_mean [expr {$pin_y_sum / $pin_count}]
if {$pin_y_mean > 0.9 * $slice_height} {
    set south_orient R0
    set north_orient MX
} elseif {$pin_y_mean < 0.1 * $slice_height} {
    set south_orient MX
    set north_orient R0
} else {
    error "vdtlb_slice: the signal pins are not on the north or south edge (mean y $pin_y_mean um)"
}

# DIE
# Slices go on a grid that keeps their M3 and M5 pins on the top tracks and their rows in step with
# the top rows. Horizontal positions snap to 0.432 um and vertical ones to two rows.
set x_step 0.432
set y_step 0.54
set edge_x 2.0
set edge_y 4.0
set plain_channel 6.0
set centre_channel 16.0
set spine_target 30.0

set column_x [list [snap $edge_x $x_step]]
foreach gap [list $plain_channel $centre_channel $plain_channel] {
    set last [lindex $column_x end]
    lappend column_x [snap [expr {$last + $slice_width + $gap}] $x_step]
}
set die_width [snap [expr {[lindex $column_x end] + $slice_width + $edge_x}] $x_step]

# The south row has no centre channel. Its three channels share the same span equally, so both rows end
# at the same x and none of its channels is wider than 12 um.
set row_span [expr {[lindex $column_x 3] - [lindex $column_x 0]}]
set south_gap [expr {($row_span - 3 * $slice_width) / 3}]
set south_x [list [lindex $column_x 0]]
foreach column {1 2} {
    lappend south_x [snap [expr {[lindex $column_x 0] + $column * ($slice_width + $south_gap)}] $x_step]
}
lappend south_x [lindex $column_x 3]

set south_y [snap $edge_y $y_step]
set spine_bottom [expr {$south_y + $slice_height}]
set north_y [snap [expr {$spine_bottom + $spine_target}] $y_step]
set spine_top $north_y
set core_top [expr {$north_y + $slice_height}]
set die_height [snap [expr {$core_top + $edge_y}] $y_step]

set core_left [lindex $column_x 0]
set core_right [expr {[lindex $column_x 3] + $slice_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $south_y $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set centre_left [expr {[lindex $column_x 1] + $slice_width}]
set centre_right [lindex $column_x 2]
puts [format "floorplan: slice %.3f x %.3f um, pins on its %s edge in R0" $slice_width $slice_height \
    [expr {$south_orient eq "R0" ? "north" : "south"}]]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), spine %.3f um, centre channel %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$spine_top - $spine_bottom}] \
    [expr {$centre_right - $centre_left}]]
set north_gaps {}
set south_gaps {}
foreach column {0 1 2} {
    lappend north_gaps [format %.3f [expr {[lindex $column_x $column+1] - [lindex $column_x $column] - $slice_width}]]
    lappend south_gaps [format %.3f [expr {[lindex $south_x $column+1] - [lindex $south_x $column] - $slice_width}]]
}
puts "floorplan: north row channels $north_gaps um, south row channels $south_gaps um"
foreach gap [concat [lreplace $north_gaps 1 1] $south_gaps] {
    if {$gap > 12.0} {
        error "floorplan: a plain channel of $gap um is over 12 um"
    }
}

# SLICES
# Slice c of the south row is u_slice<c> and slice c of the north row is u_slice<c+4>, so each column
# holds one pair facing across the spine.
foreach column {0 1 2 3} {
    set south [$block findInst u_slice$column]
    set north [$block findInst u_slice[expr {$column + 4}]]
    if {$south eq "NULL" || $north eq "NULL"} {
        error "floorplan: u_slice$column or u_slice[expr {$column + 4}] is missing"
    }
    place_macro -macro_name [$south getName] -location [list [lindex $south_x $column] $south_y] \
        -orientation $south_orient -exact
    place_macro -macro_name [$north getName] -location [list [lindex $column_x $column] $north_y] \
        -orientation $north_orient -exact
    $south setPlacementStatus FIRM
    $north setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro [$inst getName] has no place in the plan"
    }
}

# ROWS
# Rows stay only in the spine and the centre channel. The plain channels and the die margins are
# narrower than 14 um and keep no row, so nothing is placed where no tap can reach.
cut_rows -halo_width_x 0.5 -halo_width_y 0.54 -row_min_width 14

# PINS
# Every port is placed from the pin plan, in the order and at the pitch that it gives, on the die edge.
# The DMA and host ports stay within the spine, and the north ports within the centre channel.
proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[string first "$name\[" $bterm_name] == 0 && [regexp {\[(\d+)\]$} $bterm_name -> bit]} {
            lappend bits [list $bit $bterm_name]
        }
    }
    if {![llength $bits]} {
        error "floorplan: the pin plan names $name, which is no port"
    }
    lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}
}

set spine_bottom_edge [expr {$spine_bottom + 0.5}]
set spine_top_edge [expr {$spine_top - 0.5}]
set edge_ranges [dict create west [list $spine_bottom_edge $spine_top_edge] east [list $spine_bottom_edge $spine_top_edge] \
    north [list [expr {$centre_left + 0.5}] [expr {$centre_right - 0.5}]]]
set pin_length 0.084
set pin_widths [dict create M4 0.024 M5 0.024 M6 0.032 M7 0.032]
set placed_ports {}
set plan [open flow/top/pin_plan.txt]
foreach line [split [read $plan] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line interface edge layer first pitch
    set bits {}
    foreach name [lrange $line 5 end] {
        lappend bits {*}[bus_bits $name]
    }
    set last [expr {$first + ([llength $bits] - 1) * $pitch}]
    lassign [dict get $edge_ranges $edge] low high
    if {$first < $low || $last > $high} {
        error [format "floorplan: %s runs from %.3f to %.3f um, outside %.3f to %.3f on the %s edge" \
            $interface $first $last $low $high $edge]
    }
    set position $first
    foreach bit $bits {
        switch $edge {
            west {set location [list [expr {$pin_length / 2}] $position]}
            east {set location [list [expr {$die_width - $pin_length / 2}] $position]}
            north {set location [list $position [expr {$die_height - $pin_length / 2}]]}
        }
        set size [list $pin_length [dict get $pin_widths $layer]]
        if {$edge eq "north"} {
            set size [lreverse $size]
        }
        place_pin -pin_name $bit -layer $layer -location $location -pin_size $size
        lappend placed_ports $bit
        set position [expr {$position + $pitch}]
    }
    puts [format "floorplan: %-13s %d pins on %s, %s edge, %.3f to %.3f um" $interface [llength $bits] $layer $edge \
        $first $last]
}
close $plan
if {[llength [lsort -unique $placed_ports]] != [llength $placed_ports]} {
    error "floorplan: the pin plan names a port twice"
}
if {[llength $placed_ports] != [llength [get_ports *]]} {
    error "floorplan: [expr {[llength [get_ports *]] - [llength $placed_ports]}] ports are not in the pin plan"
}

# PLACEMENT REGIONS
# Each region holds the registers of its units. Logic between registers has no region and settles
# beside them. A region is as long as its registers need at a quarter of its area, so the rest is left
# to their logic and to repair buffers.
proc unit_cells {patterns} {
    set cells {}
    foreach pattern $patterns {
        set found [get_cells -quiet $pattern]
        if {![llength $found]} {
            error "floorplan: no cell matches $pattern"
        }
        lappend cells {*}$found
    }
    return $cells
}

proc cell_area {cells} {
    set area 0.0
    foreach cell $cells {
        set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
    }
    return $area
}

proc region_length {cells} {
    global spine_height
    return [expr {max(20.0, [cell_area $cells] / (0.25 * $spine_height))}]
}

proc make_region {name left bottom right top cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst [$block findInst [get_full_name $cell]]
    }
    puts [format "floorplan: region %s %.1f %.1f %.1f %.1f um, %d cells" $name $left $bottom $right $top [llength $cells]]
}

set spine_height [expr {$spine_top - $spine_bottom}]
set dispatch_cells [unit_cells {u_dispatch.lka_* u_dispatch.lkb_*}]
set centre_cells [unit_cells {u_registers*}]
set fabric_cells [unit_cells {u_ahb* u_core_reset* u_fab_reset*}]

# The units at the two ends of the spine get no region. The placer keeps every cell outside a group out
# of its region, so the logic between their registers was pushed past the region edge. About 2,700 nets
# crossed the edge of the west region, twice the tracks that M2, M4 and M6 have across the spine, and the
# east region left shorts at its edge. The DMA ports, the host ports and the dispatch registers hold these
# units at their ends instead.

set centre_x [expr {($centre_left + $centre_right) / 2}]
set centre_length [region_length $centre_cells]
make_region spine_centre [expr {$centre_x - $centre_length / 2}] $spine_bottom \
    [expr {$centre_x + $centre_length / 2}] $spine_top $centre_cells

make_region centre_channel $centre_left $spine_top $centre_right $core_top $fabric_cells

# From the west end, the lookup buses would cross about 500 um to the far column, more than their
# 600 ps allow. The dispatch registers stand at the mean x of the lookup pins instead, which halves the
# longest crossing. The path into them from the request buffers grows by the same distance, and keeps
# about 40 ps of slack at placement.
set pin_x_sum 0.0
set pin_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match {lk[ab]_*} [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set pin_x_sum [expr {$pin_x_sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        incr pin_count
    }
}
set dispatch_x [expr {$pin_x_sum / $pin_count}]
set dispatch_length [region_length $dispatch_cells]
make_region spine_dispatch [expr {$dispatch_x - $dispatch_length / 2}] $spine_bottom \
    [expr {$dispatch_x + $dispatch_length / 2}] $spine_top $dispatch_cells

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
# Constraints are checked on the netlist as synthesized, because the scan inputs of the twins stay open
# until the chains are stitched after global placement.
check_constraints 1_floorplan

# SCAN FLOPS
source [file dirname [info script]]/swap_flops.tcl
global_connect

check_macros 1_floorplan
check_supplies 1_floorplan

# OUTPUT
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
