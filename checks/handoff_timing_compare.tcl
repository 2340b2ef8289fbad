# HAND-OFF TIMING CHECK, COMPARISON
# Compares, at each corner of HANDOFF_CORNERS, the port slacks that the top's Liberty view gives in the
# wrapper (model_CORNER.tsv) with those of the top's own timing on its final database
# (reference_CORNER.tsv, without clock reconvergence credit, which no model can carry). Ports whose
# wrapper constraints hold them by case analysis or bound them by set_max_delay -ignore_clock_latency
# cannot be timed alike by a model, whose arcs count the clock tree inside; they are listed apart.
# Items:
# - the worst input and output setup and hold slack over the other ports must agree within
#   HANDOFF_TOLERANCE ps (default 5);
# - no such port may be more than HANDOFF_PORT_TOLERANCE ps (default 10) more optimistic in the model
#   than in the block;
# - ports where the model differs by more than HANDOFF_TOLERANCE either way are listed as notes.
# Runs in tclsh; exits 1 on any failure.
source [file join [file dirname [info script]] handoff_common.tcl]

set out_dir [handoff_setting HANDOFF_OUT build/checks/handoff/timing]
set corners [handoff_setting HANDOFF_CORNERS {ss tt ff}]
set tolerance [handoff_setting HANDOFF_TOLERANCE 5.0]
set port_tolerance [handoff_setting HANDOFF_PORT_TOLERANCE 10.0]
set failures 0

proc read_table {file} {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL  inputs: $file is missing or empty"
        exit 1
    }
    set handle [open $file]
    set header [split [gets $handle] \t]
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

proc verdict {ok item text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $item: $text"
    if {!$ok} {
        incr failures
    }
}

set summary [open $out_dir/comparison.tsv w]
puts $summary "corner\tport\tdirection\tcheck\tblock_signoff\tblock\tmodel\tmodel_block_underated\tdifference\tclass"
foreach corner $corners {
    set reference [read_table $out_dir/reference_$corner.tsv]
    set model [read_table $out_dir/model_$corner.tsv]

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
    set optimistic {}
    set noted {}
    set largest_optimism 0.0
    set largest_pessimism 0.0
    set one_sided {}
    set largest 0.0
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
            set block [dict get $row $check]
            set signoff [dict get $row ${check}_signoff]
            set modelled [dict get $model $port $check]
            set plain [dict get $model $port ${check}_block_underated]
            set class compared
            if {[dict exists $apart $port]} {
                set class "apart: [dict get $apart $port]"
            }
            set difference ""
            if {[finite $block] && [finite $modelled]} {
                set difference [format %.2f [expr {$modelled - $block}]]
            }
            puts $summary [join [list $corner $port $direction $check $signoff $block $modelled $plain $difference $class] \t]
            if {$class ne "compared"} continue
            if {[finite $block] != [finite $modelled]} {
                lappend one_sided "$port $check"
                continue
            }
            if {![finite $block]} continue
            incr compared
            set largest [expr {max($largest, abs($difference))}]
            if {$difference > $port_tolerance} {
                lappend optimistic [format "%s %s %+.1f ps" $port $check $difference]
            }
            if {abs($difference) > $tolerance} {
                lappend noted [format "%s %s %+.1f ps" $port $check $difference]
            }
            set largest_optimism [expr {max($largest_optimism, $difference)}]
            set largest_pessimism [expr {min($largest_pessimism, $difference)}]
            set key "$direction $check"
            foreach {column value} [list block $block model $modelled signoff $signoff] {
                if {![dict exists $worst $key $column] || $value < [lindex [dict get $worst $key $column] 0]} {
                    dict set worst $key $column [list $value $port]
                }
            }
        }
    }

    dict for {key columns} $worst {
        lassign [dict get $columns block] block block_port
        lassign [dict get $columns model] modelled model_port
        lassign [dict get $columns signoff] signoff signoff_port
        set difference [expr {$modelled - $block}]
        verdict [expr {abs($difference) <= $tolerance}] "$corner worst $key" [format \
            "block %.1f ps (%s), view %.1f ps (%s), difference %+.1f ps; block with reconvergence credit %.1f ps (%s)" \
            $block $block_port $modelled $model_port $difference $signoff $signoff_port]
    }
    verdict [expr {![llength $optimistic]}] "$corner no optimistic port" \
        "[llength $optimistic] of $compared port checks more than $port_tolerance ps better in the view[expr {[llength $optimistic] ? ": [lrange $optimistic 0 9]" : ""}]"
    verdict [expr {![llength $one_sided]}] "$corner same ports timed" \
        "[llength $one_sided] port checks timed on one side only[expr {[llength $one_sided] ? ": [lrange $one_sided 0 9]" : ""}]"
    puts [format "FIGURE  %s: %d port checks compared, view minus block from %+.1f to %+.1f ps, %d beyond %.1f ps" \
        $corner $compared $largest_pessimism $largest_optimism [llength $noted] $tolerance]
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
