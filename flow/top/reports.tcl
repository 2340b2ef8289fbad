proc summary_file {stage} {
    global report_dir
    return $report_dir/${stage}_summary.txt
}

proc ps {value} {
    format %.1f $value
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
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

# SLICE CROSSINGS
# Setup is read at SS and hold at FF, through the slice pins as the timing views give them.
proc report_slice_crossings {stage} {
    global report_dir
    set inputs [get_pins -filter "direction == input" u_slice*/*]
    set inputs [delete_from_list $inputs [get_pins {u_slice*/clk_core u_slice*/scan_en u_slice*/test_mode}]]
    set outputs [get_pins -filter "direction == output" u_slice*/*]
    set file $report_dir/${stage}_slice_crossings.txt
    set summary [open [summary_file $stage] a]
    foreach {kind pins} [list into $inputs out_of $outputs] {
        set side [expr {$kind eq "into" ? "-to" : "-through"}]
        foreach {check scene} {max ss min ff} {
            set ends [find_timing_paths $side $pins -path_delay $check -scene $scene -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $ends] ? [ps [get_property [lindex $ends 0] slack]] : "none"}]
            set label [expr {$check eq "max" ? "setup" : "hold"}]
            puts $summary "slices_${kind}_${label}_${scene}_ps $slack"
            report_checks $side $pins -path_delay $check -scene $scene -group_path_count 3 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
        }
    }
    close $summary
}

# CLOCK TREE
# Arrivals are taken midway between the early and the late edge, as the port budgets count them.
proc rise_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# The clock tree delay of the slice behind its clk_core pin, from its timing view: the mean of the
# shortest and longest rising paths, at the slew that the pin sees.
proc view_clock_delay {view slew} {
    set file [open $view]
    set text [read $file]
    close $file
    set pin_start [string first {pin("clk_core")} $text]
    if {$pin_start < 0} {
        error "view_clock_delay: $view has no clk_core pin"
    }
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $pin_start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "view_clock_delay: $view has no $kind on clk_core"
        }
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
        if {![regexp $pattern $text -> index]} {
            error "view_clock_delay: $view has no template $template"
        }
        set index [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set low [lindex $index $i-1]
                set high [lindex $index $i]
                set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        lappend delays $value
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]
}

# Top flops by clock, the slice clock pins, and the mean register arrival of each slice (pin arrival
# and the clock tree inside the slice), at each corner.
proc report_stage_clock {stage} {
    global report_dir slice_libraries
    set file [open $report_dir/${stage}_clock.txt w]
    set summary [open [summary_file $stage] a]
    set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set view [dict get $slice_libraries [string toupper $name]]
        foreach clock {clk_core clk_fab} {
            set arrivals {}
            foreach pin $register_pins {
                if {[lsearch -exact [lmap object [get_property $pin clocks] {get_name $object}] $clock] < 0} continue
                lappend arrivals [rise_arrival $pin $name]
            }
            lassign [spread $arrivals] mean low high
            puts $file [format "%s %s: %d top flops, mean %.1f, %.1f to %.1f ps, skew %.1f ps" $name $clock \
                [llength $arrivals] $mean $low $high [expr {$high - $low}]]
            puts $summary "${name}_${clock}_flop_mean_ps [ps $mean]"
            puts $summary "${name}_${clock}_flop_skew_ps [ps [expr {$high - $low}]]"
            if {$clock eq "clk_core"} {
                set top_mean $mean
            }
        }
        set pin_arrivals {}
        set register_means {}
        foreach pin [get_pins u_slice*/clk_core] {
            set arrival [rise_arrival $pin $name]
            set inside [view_clock_delay $view [get_property $pin slew_max_rise]]
            lappend pin_arrivals $arrival
            lappend register_means [expr {$arrival + $inside}]
            puts $file [format "%s %s: pin %.1f ps, slice registers %.1f ps (%.1f inside)" $name \
                [get_full_name $pin] $arrival [expr {$arrival + $inside}] $inside]
        }
        lassign [spread $pin_arrivals] mean low high
        lassign [spread $register_means] slice_mean
        puts $file [format "%s slice pins: %.1f to %.1f ps, skew %.1f ps, slice register mean %.1f ps, top flops %+.1f ps from it" \
            $name $low $high [expr {$high - $low}] $slice_mean [expr {$top_mean - $slice_mean}]]
        puts $summary "${name}_slice_pin_insertion_ps [ps $high]"
        puts $summary "${name}_slice_pin_skew_ps [ps [expr {$high - $low}]]"
        puts $summary "${name}_top_minus_slice_register_mean_ps [ps [expr {$top_mean - $slice_mean}]]"
    }
    close $summary
    close $file
    report_clock_latency -include_internal_latency -digits 1 >> $report_dir/${stage}_clock.txt
    foreach scene [sta::scenes] {
        report_clock_skew -scenes [$scene name] -digits 1 >> $report_dir/${stage}_clock.txt
        report_clock_skew -hold -scenes [$scene name] -digits 1 >> $report_dir/${stage}_clock.txt
    }
}

# CELLS AND AREA
proc report_stage_cells {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set cells 0
    set flavors [dict create R 0 L 0 SL 0]
    set kinds [dict create clock 0 hold 0 lockup 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        incr cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
        }
        switch -glob [$inst getName] {
            clkbuf* - clkload* - clk_slice* {dict incr kinds clock}
            hold* {dict incr kinds hold}
            scan_lockup_* {dict incr kinds lockup}
        }
    }
    set summary [open [summary_file $stage] a]
    puts $summary "cells $cells"
    dict for {kind count} $kinds {
        puts $summary "${kind}_cells $count"
    }
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavors SL] / max(1, $cells)}]]
    close $summary
}
