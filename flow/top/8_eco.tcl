set corners {SS FF}
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/hold_margins.tcl

read_db $build_dir/7_finish.odb
set ::clock_tree_built 1
read_checked_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PARASITICS
# TOP_ECO_PARASITICS may name the parasitics folder of a sign-off run (SS.spef, FF.spef), so that the
# round fixes the paths that sign-off failed. Without it the round is timed on the finish stage's SPEF.
set parasitics_dir {}
if {[info exists env(TOP_ECO_PARASITICS)] && $env(TOP_ECO_PARASITICS) ne ""} {
    set parasitics_dir $env(TOP_ECO_PARASITICS)
}
foreach scene [sta::scenes] {
    set name [$scene name]
    set spef $build_dir/7_finish.spef
    if {$parasitics_dir ne {}} {
        set spef [lindex [glob -nocomplain -directory $parasitics_dir -types f [string toupper $name].spef $name.spef] 0]
        if {$spef eq {}} {
            error "8_eco: no SPEF for corner $name in $parasitics_dir"
        }
    }
    read_spef -corner $name $spef
}

# The port budgets are read again on the extracted tree, as sign-off reads them.
read_checked_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]
report_stage_timing 8_eco_before

# HOLD ENDPOINTS
# Routed repair can leave an endpoint a few ps short of hold. Each endpoint under the target of its worst
# path (hold_margins.tcl) gets a chain of hold buffers in front of its own pin, so no other load of the net
# is delayed. A BUFx2 in RVT adds 10 to 12 ps at FF in front of one flop, and the chain is sized at 10 ps a
# buffer.
set hold_cell BUFx2_ASAP7_75t_R
set buffer_delay 10.0
set longest_chain 4

set hold_ends {}
set hold_targets {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $port_hold_margin -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set target [hold_target $path]
    if {$slack < $target && ![dict exists $hold_ends $pin]} {
        dict set hold_ends $pin $slack
        dict set hold_targets $pin $target
    }
}

# Capture endpoints come from a session of their own (capture_hold.tcl), since this one times the flow
# constraints alone. Each line gives the endpoint, its slack, its target and the start of its worst path.
set capture_list $report_dir/7_finish_capture_hold.txt
if {![file exists $capture_list]} {
    error "8_eco: no list of capture hold endpoints ($capture_list)"
}
set source [open $capture_list]
set capture_ends 0
foreach line [split [string trim [read $source]] \n] {
    if {$line eq ""} continue
    if {[catch {llength $line} fields] || $fields != 4} {
        error "8_eco: line '$line' of $capture_list did not parse"
    }
    lassign $line pin slack target start
    if {![string is double -strict $slack] || ![string is double -strict $target]} {
        error "8_eco: line '$line' of $capture_list did not parse"
    }
    if {![dict exists $hold_ends $pin] || $slack < [dict get $hold_ends $pin]} {
        dict set hold_ends $pin $slack
    }
    if {![dict exists $hold_targets $pin] || $target > [dict get $hold_targets $pin]} {
        dict set hold_targets $pin $target
    }
    puts [format "8_eco: capture endpoint %s hold slack %.1f ps, target %.1f ps, from %s" \
        $pin $slack [dict get $hold_targets $pin] $start]
    incr capture_ends
}
close $source
puts "8_eco: $capture_ends capture endpoints under the margin"
puts "8_eco: [dict size $hold_ends] endpoints under a hold margin of $hold_margin ps ($port_hold_margin ps from input ports)"

# PORT BUFFERS AT THE PINS
# Placement takes a repair buffer on an input port net as that port's buffer, and some stand 50 to 100 um
# from their pin. The timing view then sees the wire before the first cell as a lumped load on the port,
# and read up to 10.4 ps better than the block's own timing at rx_req_valid. Each input whose nearest load
# is farther than port_reach gets a buffer at its pin.
set port_reach 20.0
set port_cell BUFx2_ASAP7_75t_R
set far_ports {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found || ![llength [$net getITerms]]} continue
    set nearest {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $port_reach} {
        lappend far_ports [list [$bterm getName] [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    }
}
puts "8_eco: [llength $far_ports] input ports have no load within $port_reach um"

# ROUND
# Only the new cells move in legalization. The nets whose pins changed lose their wires and are routed
# again, and the fill is placed anew around the new cells.
set block [ord::get_db_block]
set hold_buffers 0
set port_buffers 0
set touched_nets {}
if {[dict size $hold_ends] || [llength $far_ports]} {
    remove_fillers
    set unchanged {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend unchanged $inst
        }
    }
    global_route -start_incremental

    dict for {pin slack} $hold_ends {
        set target [dict get $hold_targets $pin]
        set count [expr {max(1, min($longest_chain, int(ceil(($target - $slack) / $buffer_delay))))}]
        # The capture mode lists output ports too, whose buffer goes in front of the port.
        set load [get_pins -quiet $pin]
        if {![llength $load]} {
            set load [sta::get_port_pin [get_ports $pin]]
        }
        for {set step 0} {$step < $count} {incr step} {
            incr hold_buffers
            set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $load \
                -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers]
            set load [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
        }
        puts [format "8_eco: %d x %s in front of %s (hold slack %.1f ps, target %.1f ps)" \
            $count $hold_cell $pin $slack $target]
    }

    # The port keeps its net, which the netlist names after the port, and the loads move to a new net that
    # the buffer drives. Most loads are port buffers kept from repair, which are freed for the move alone.
    set port_master [[ord::get_db] findMaster $port_cell]
    foreach port $far_ports {
        lassign $port name x y
        set net [[$block findBTerm $name] getNet]
        incr port_buffers
        set buffer [odb::dbInst_create $block $port_master eco_port_$port_buffers]
        set load_net [odb::dbNet_create $block eco_port_net_$port_buffers]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $load_net
            $load setDoNotTouch $kept
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $load_net
        $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $buffer setPlacementStatus PLACED
    }
    puts "8_eco: $port_buffers x $port_cell at input pins"

    foreach inst $unchanged {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }

    foreach inst [$block getInsts] {
        if {![string match eco_hold_* [$inst getName]] && ![string match eco_port_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched_nets [$net getName]
            }
        }
    }
    set touched_nets [lsort -unique $touched_nets]
    foreach name $touched_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/8_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -verbose 1

    filler_placement $filler_cells
    global_connect
} else {
    puts "8_eco: nothing to repair, the layout is passed on unchanged"
}

# FINAL CHECKS
check_placement -verbose
check_macros 8_eco
check_supplies 8_eco
set wiring_faults [wiring_faults]
drt::check_drc -output_file $report_dir/8_eco_drc.rpt
set drc_file [open $report_dir/8_eco_drc.rpt]
set drc_markers [llength [regexp -all -inline -line {^\s*violation type:} [read $drc_file]]]
close $drc_file

# The database, the DEF and the netlist are written before extraction, which drops the router's patches.
write_stage 8_eco
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/vdtlb_top.v

# EXTRACTION
extract_despite_shorts $platform/rcx_patterns.rules
write_spef $build_dir/vdtlb_top.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/vdtlb_top.spef
}
read_checked_sdc constraints/vdtlb_top.sdc
set_propagated_clock [all_clocks]

# FINAL TIMING
report_stage_timing 8_eco
report_stage_clock 8_eco
report_slice_crossings 8_eco
report_stage_cells 8_eco
set summary [open [summary_file 8_eco] a]
puts $summary "eco_hold_endpoints [dict size $hold_ends]"
puts $summary "eco_hold_buffers $hold_buffers"
puts $summary "eco_port_buffers $port_buffers"
puts $summary "eco_rerouted_nets [llength $touched_nets]"
puts $summary "wiring_faults $wiring_faults"
puts $summary "drc_markers $drc_markers"
close $summary

# VERDICT
set hold_slack [sta::worst_slack -min]
if {$drc_markers || $wiring_faults || $hold_slack < 0} {
    puts [format "8_eco: NOT CLEAN, %d router markers, %d wiring faults, hold %.1f ps" \
        $drc_markers $wiring_faults $hold_slack]
}
