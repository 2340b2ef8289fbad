set corners {SS FF}
source flow/slice/setup.tcl
source flow/slice/reports.tcl

read_db $build_dir/6_finish.odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
load_session_settings

# PARASITICS
# The round is timed on the parasitics of the sign-off run when SLICE_ECO_PARASITICS names its folder,
# else on the slice's own extraction.
set parasitics_dir {}
if {[info exists ::env(SLICE_ECO_PARASITICS)]} {
    set parasitics_dir $::env(SLICE_ECO_PARASITICS)
}
foreach scene [sta::scenes] {
    set name [$scene name]
    set spef $build_dir/$design.spef
    if {$parasitics_dir ne {}} {
        set spef [lindex [glob -nocomplain -directory $parasitics_dir -types f [string toupper $name].spef $name.spef] 0]
        if {$spef eq {}} {
            error "7_eco: no SPEF for corner $name in $parasitics_dir"
        }
    }
    read_spef -corner $name $spef
}
report_stage_timing 7_eco_before

# EDITS
# Each hold buffer is {load_pin buffer_cell} and goes in front of that pin alone. Each resize is
# {instance cell}. Both lists are filled from the last sign-off run's failing paths.
set hold_buffers {
}
set resizes {
}

set block [ord::get_db_block]
set db [ord::get_db]
set touched_nets {}
set buffer_index 0

remove_fillers
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}
global_route -start_incremental

foreach edit $hold_buffers {
    lassign $edit load_pin buffer_cell
    set net [get_nets -of_objects [get_pins $load_pin]]
    lappend touched_nets [get_full_name $net]
    incr buffer_index
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $load_pin] \
        -buffer_name eco_hold_$buffer_index -net_name eco_hold_net_$buffer_index]
    puts "7_eco: $buffer_cell in front of $load_pin"
}

set resized {}
foreach edit $resizes {
    lassign $edit name cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "7_eco: no instance $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
    $inst swapMaster [$db findMaster $cell]
    lappend resized $inst
    puts "7_eco: $name is now $cell"
}

# Only new and resized cells move during legalization.
set unchanged [lmap inst $unchanged {expr {$inst in $resized ? [continue] : $inst}}]
foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# The nets whose pins changed or moved lose their wires and are routed again.
foreach inst [$block getInsts] {
    if {[string match eco_hold_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend touched_nets [[$iterm getNet] getName]
            }
        }
    }
}
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $report_dir/7_eco_drc.rpt

# FILL AND CHECKS
filler_placement $filler_cells
global_connect
check_placement -verbose
set wiring_faults [wiring_faults]
drt::check_drc -output_file $report_dir/7_eco_drc_check.rpt
set drc_markers [drc_markers $report_dir/7_eco_drc_check.rpt]

write_stage 7_eco
write_verilog -remove_cells $filler_cells $build_dir/${design}_eco.v

# TIMING AFTER THE ROUND
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/${design}_eco.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/${design}_eco.spef
}
report_stage_timing 7_eco
report_stage_cells 7_eco
set summary [open [summary_file 7_eco] a]
puts $summary "hold_buffers [llength $hold_buffers]"
puts $summary "resizes [llength $resizes]"
puts $summary "wiring_faults $wiring_faults"
puts $summary "drc_markers $drc_markers"
close $summary
