proc summary_file {stage} {
    global report_dir
    return $report_dir/${stage}_summary.txt
}

proc ps {value} {
    format %.1f $value
}

# TIMING BY CORNER
proc report_stage_timing {stage} {
    global report_dir
    set summary [open [summary_file $stage] w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $summary "${name}_wns_ps [ps [sta::worst_slack -max -scene $name]]"
        puts $summary "${name}_hold_wns_ps [ps [sta::worst_slack -min -scene $name]]"
    }
    puts $summary "wns_ps [ps [sta::worst_slack -max]]"
    puts $summary "tns_ps [ps [sta::total_negative_slack -max]]"
    puts $summary "hold_wns_ps [ps [sta::worst_slack -min]]"
    puts $summary "hold_tns_ps [ps [sta::total_negative_slack -min]]"
    close $summary

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> [summary_file $stage]
}

# CLOCK TREE
proc report_stage_clock {stage} {
    global report_dir
    set file $report_dir/${stage}_clock.txt
    report_clock_latency -digits 1 > $file
    foreach scene [sta::scenes] {
        set name [$scene name]
        report_clock_latency -scenes $name -digits 1 >> $file
        report_clock_skew -scenes $name -digits 1 >> $file
        report_clock_skew -hold -scenes $name -digits 1 >> $file
    }
}

# CELLS AND AREA
# Cell area leaves out taps, fill and macros. Utilization counts cells, taps and macros over the core,
# as the floorplan does.
proc report_stage_cells {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flavors [dict create R 0 L 0 SL 0]
    set cell_area 0.0
    set placed_area 0.0
    set cells 0
    set clock_cells 0
    set hold_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set placed_area [expr {$placed_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
        }
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
            incr clock_cells
        }
        if {[string match hold* [$inst getName]] || [string match eco_hold* [$inst getName]]} {
            incr hold_cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set standard [tcl::mathop::+ {*}[dict values $flavors]]
    set summary [open [summary_file $stage] a]
    puts $summary "cells $cells"
    puts $summary "clock_tree_cells $clock_cells"
    puts $summary "hold_cells $hold_cells"
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "utilization_pct %.1f" [expr {100 * $placed_area / $core_area}]]
    puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavors SL] / $standard}]]
    close $summary
    if {[dict get $flavors SL] > 0.32 * $standard} {
        error "$stage: SLVT is over 32% of the standard cells"
    }
}

# ROUTER MARKERS
proc drc_markers {report} {
    set file [open $report]
    set count [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
    return $count
}
