# HAND-OFF TIMING CHECK, COMPARISON
# Compares, at each corner of HANDOFF_CORNERS, the port slacks that the top's Liberty view gives in the
# wrapper (model_CORNER.tsv) with those of the top's own timing on its final database
# (reference_CORNER.tsv, without clock reconvergence credit, which no model can carry). Ports whose
# wrapper constraints hold them by case analysis or bound them by set_max_delay -ignore_clock_latency
# cannot be timed alike by a model, whose arcs count the clock tree inside; they are listed apart.
# Each port is compared on its worse data edge and on the rising and the falling edge apart, because a
# view can read one edge too well while the other edge, the worse on both sides, still matches.
# Items:
# - the worst input and output setup and hold slack over the other ports must agree within
#   HANDOFF_TOLERANCE ps (default 5), over both edges and on each edge;
# - no such port may be more than HANDOFF_PORT_TOLERANCE ps (default 10) more optimistic in the model
#   than in the block, on its worse edge or on either edge;
# - every port check is timed on both sides or on neither, on each edge;
# - the worse-edge slack of every port is the lower of its two edge slacks, on both sides;
# - port edges where the model differs by more than HANDOFF_TOLERANCE either way are listed as notes.
# Runs in tclsh; exits 1 on any failure.
source [file join [file dirname [info script]] handoff_common.tcl]

set out_dir [handoff_setting HANDOFF_OUT build/checks/handoff/timing]
set corners [handoff_setting HANDOFF_CORNERS {ss tt ff}]
set tolerance [handoff_setting HANDOFF_TOLERANCE 5.0]
set port_tolerance [handoff_setting HANDOFF_PORT_TOLERANCE 10.0]
set failures 0

proc read_table {file columns} {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL  inputs: $file is missing or empty"
        exit 1
    }
    set handle [open $file]
    set header [split [gets $handle] \t]
    foreach column $columns {
        if {$column ni $header} {
            puts "FAIL  inputs: $file has no column $column"
            exit 1
        }
    }
    set rows {}
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        dict set rows [dict get $row port] $row
    }
    close $handle
    return $rows
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# The lower of two slacks, or the infinite one when neither is timed
proc lower {first second} {
    if {![finite $first]} {
        return $second
    }
    if {![finite $second]} {
        return $first
    }
    expr {min($first, $second)}
}

proc verdict {ok item text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $item: $text"
    if {!$ok} {
        incr failures
    }
}

set summary [open $out_dir/comparison.tsv w]
puts $summary "corner\tport\tdirection\tcheck\tedge\tblock_signoff\tblock\tmodel\tmodel_block_underated\tdifference\tclass"
foreach corner $corners {
    set reference [read_table $out_dir/reference_$corner.tsv {port direction setup hold setup_signoff hold_signoff
        setup_rise setup_fall hold_rise hold_fall setup_rise_signoff setup_fall_signoff hold_rise_signoff hold_fall_signoff}]
    set model [read_table $out_dir/model_$corner.tsv {port setup hold setup_block_underated hold_block_underated
        setup_rise setup_fall hold_rise hold_fall setup_rise_block_underated setup_fall_block_underated
        hold_rise_block_underated hold_fall_block_underated}]

    # Ports that a model cannot time as the block does, found in the wrapper constraints.
    set apart {}
    set handle [open $out_dir/wrapper_$corner.sdc]
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_case_analysis} $line] || [regexp {^set_max_delay .*-ignore_clock_latency} $line]} {
            foreach name [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
                if {![string match get_ports* $name]} {
                    dict set apart $name [expr {[string match set_case* $line] ? "case analysis" : "max_delay ignoring clock latency"}]
                }
            }
        }
    }
    close $handle

    set worst {}
    set worst_edge {}
    set optimistic {}
    set optimistic_worse 0
    set noted {}
    set noted_worse 0
    set largest_optimism 0.0
    set largest_pessimism 0.0
    set edge_range {rise {0 0.0 0.0 0} fall {0 0.0 0.0 0}}
    set one_sided {}
    set mismatched {}
    set compared 0
    dict for {port row} $reference {
        if {![dict exists $model $port]} {
            # Supply ports are ports of the database only, and have no timing.
            if {![finite [dict get $row setup]] && ![finite [dict get $row hold]]} continue
            verdict 0 "$corner ports" "$port is timed on the block but is no port of the wrapper"
            continue
        }
        set direction [dict get $row direction]
        foreach check {setup hold} {
            foreach {side table} [list block $row view [dict get $model $port]] {
                set lowest [lower [dict get $table ${check}_rise] [dict get $table ${check}_fall]]
                set whole [dict get $table $check]
                if {[finite $lowest] != [finite $whole] || ([finite $whole] && abs($whole - $lowest) > 0.01)} {
                    lappend mismatched "$port $check $side"
                }
            }
            foreach edge {worse rise fall} {
                set column [expr {$edge eq "worse" ? $check : "${check}_$edge"}]
                set block [dict get $row $column]
                set signoff [dict get $row ${column}_signoff]
                set modelled [dict get $model $port $column]
                set plain [dict get $model $port ${column}_block_underated]
                set class compared
                if {[dict exists $apart $port]} {
                    set class "apart: [dict get $apart $port]"
                }
                set difference ""
                if {[finite $block] && [finite $modelled]} {
                    set difference [format %.2f [expr {$modelled - $block}]]
                }
                puts $summary [join [list $corner $port $direction $check $edge $signoff $block $modelled $plain $difference \
                    $class] \t]
                if {$class ne "compared"} continue
                if {[finite $block] != [finite $modelled]} {
                    if {$edge ne "worse"} {
                        lappend one_sided "$port $check $edge"
                    }
                    continue
                }
                if {![finite $block]} continue

                # Worse edge of each port
                if {$edge eq "worse"} {
                    incr compared
                    if {$difference > $port_tolerance} {
                        incr optimistic_worse
                    }
                    if {abs($difference) > $tolerance} {
                        incr noted_worse
                    }
                    set largest_optimism [expr {max($largest_optimism, $difference)}]
                    set largest_pessimism [expr {min($largest_pessimism, $difference)}]
                    set key "$direction $check"
                    foreach {column value} [list block $block model $modelled signoff $signoff] {
                        if {![dict exists $worst $key $column] || $value < [lindex [dict get $worst $key $column] 0]} {
                            dict set worst $key $column [list $value $port]
                        }
                    }
                    continue
                }

                # Each data edge
                lassign [dict get $edge_range $edge] count low high beyond
                if {abs($difference) > $tolerance} {
                    lappend noted [format "%s %s %s %+.1f ps" $port $check $edge $difference]
                    incr beyond
                }
                dict set edge_range $edge [list [incr count] [expr {min($low, $difference)}] \
                    [expr {max($high, $difference)}] $beyond]
                if {$difference > $port_tolerance} {
                    lappend optimistic [format "%s %s %s %+.1f ps" $port $check $edge $difference]
                }
                set key "$direction $check $edge"
                foreach {column value} [list block $block model $modelled signoff $signoff] {
                    if {![dict exists $worst_edge $key $column] || $value < [lindex [dict get $worst_edge $key $column] 0]} {
                        dict set worst_edge $key $column [list $value $port]
                    }
                }
            }
        }
    }

    foreach table [list $worst $worst_edge] {
        dict for {key columns} $table {
            lassign [dict get $columns block] block block_port
            lassign [dict get $columns model] modelled model_port
            lassign [dict get $columns signoff] signoff signoff_port
            set difference [expr {$modelled - $block}]
            verdict [expr {abs($difference) <= $tolerance}] "$corner worst $key" [format \
                "block %.1f ps (%s), view %.1f ps (%s), difference %+.1f ps; block with reconvergence credit %.1f ps (%s)" \
                $block $block_port $modelled $model_port $difference $signoff $signoff_port]
        }
    }
    set edge_checks [expr {[lindex [dict get $edge_range rise] 0] + [lindex [dict get $edge_range fall] 0]}]
    verdict [expr {![llength $optimistic] && !$optimistic_worse}] "$corner no optimistic port" \
        "[llength $optimistic] of $edge_checks port edge checks more than $port_tolerance ps better in the view\
        ($optimistic_worse of $compared on the worse edge of each port)[expr {[llength $optimistic] ? ": [lrange $optimistic 0 9]" : ""}]"
    verdict [expr {![llength $one_sided]}] "$corner same ports timed" \
        "[llength $one_sided] port edge checks timed on one side only[expr {[llength $one_sided] ? ": [lrange $one_sided 0 9]" : ""}]"
    verdict [expr {![llength $mismatched]}] "$corner edges agree with the port" \
        "[llength $mismatched] port checks whose slack is not the lower of its two edges[expr {[llength $mismatched] ? ": [lrange $mismatched 0 9]" : ""}]"
    puts [format "FIGURE  %s: %d port checks compared, view minus block from %+.1f to %+.1f ps, %d beyond %.1f ps" \
        $corner $compared $largest_pessimism $largest_optimism $noted_worse $tolerance]
    dict for {edge range} $edge_range {
        lassign $range count low high beyond
        puts [format "FIGURE  %s %s: %d port edge checks compared, view minus block from %+.1f to %+.1f ps, %d beyond %.1f ps" \
            $corner $edge $count $low $high $beyond $tolerance]
    }
    foreach item $noted {
        puts "NOTE  $corner view differs: $item"
    }
    dict for {port reason} $apart {
        set row [dict get $reference $port]
        set modelled [dict get $model $port]
        puts [format "APART  %s %s (%s): setup block %s, view %s; hold block %s, view %s" $corner $port $reason \
            [dict get $row setup] [dict get $modelled setup] [dict get $row hold] [dict get $modelled hold]]
    }
}
close $summary

if {$failures} {
    puts "handoff_timing_compare: $failures items failed"
    exit 1
}
puts "handoff_timing_compare: all items passed"
