set flat_procedures_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set script_file [file normalize [info script]]
set out_dir [setting CLOCK_OUT build/measure/clock_tree]

# The clock tree is measured as laid out, so the slice clock pins stay on the top clock net even while
# the top has no tree.
set separate_slice_clocks 0

# LIMITS
set insertion_limit 590.0
set skew_limit 100.0
set slice_insertion_budget 200.0
set slice_skew_budget 50.0
set top_insertion_budget 300.0
set top_skew_budget 50.0

set failures 0
proc verdict {passed text} {
    global failures
    if {$passed} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# MEASUREMENT SESSION
if {[setting CLOCK_STEP {}] eq "measure"} {
    set corner $::env(CLOCK_CORNER)
    set slices [load_flat_design $corner]
    read_sdc constraints/vdtlb_top_func.sdc
    set_propagated_clock [all_clocks]
    sta::find_timing 1

    # Each sink is counted under the clock that reaches it, at its rising edge, late and with the
    # derates of the constraints.
    set arrivals {}
    set unclocked {}
    dict for {name pin} [clock_sinks] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1} {
            lappend unclocked $name
            continue
        }
        dict set arrivals [lindex $clocks 0] $name [get_property $pin arrival_max_rise]
    }
    set sink_count [tcl::mathop::+ 0 {*}[lmap clock [dict keys $arrivals] {dict size [dict get $arrivals $clock]}]]
    puts "sinks: $sink_count clocked, [llength $unclocked] without exactly one clock"
    verdict [expr {![llength $unclocked]}] "every flop and SRAM has one clock: [llength $unclocked] have none or several"
    foreach name [lrange $unclocked 0 9] {
        puts "    $name"
    }

    # FLAT LIMITS
    foreach clock {clk_core clk_fab} {
        if {![dict exists $arrivals $clock]} {
            verdict 0 "$clock reaches no flop or SRAM"
            continue
        }
        set times [dict values [dict get $arrivals $clock]]
        lassign [spread $times] early late
        set count [llength $times]
        verdict [expr {$late <= $insertion_limit}] [format "%s insertion %.1f ps at %s, %d sinks (limit %.0f)" \
            $clock $late $corner $count $insertion_limit]
        verdict [expr {$late - $early <= $skew_limit}] [format "%s skew %.1f ps at %s, from %.1f to %.1f (limit %.0f)" \
            $clock [expr {$late - $early}] $corner $early $late $skew_limit]
    }

    # SPLIT BY LEVEL
    # Slice trees are measured from their root, where the slice clock pin meets the first cell.
    set core [dict get $arrivals clk_core]
    set roots {}
    set slice_insertion 0.0
    set slice_skew 0.0
    set slice_flops {}
    foreach slice $slices {
        set root [tcl::mathfunc::min {*}[lmap pin [slice_clock_roots $slice] {get_property $pin arrival_max_rise}]]
        lappend roots $root
        set own [dict filter $core script {name time} {expr {[lindex [split $name /] 0] eq $slice}}]
        lassign [spread [dict values $own]] early late
        set slice_insertion [expr {max($slice_insertion, $late - $root)}]
        set slice_skew [expr {max($slice_skew, $late - $early)}]
        dict for {name time} $own {
            if {[string match */CLK $name]} {
                lappend slice_flops $time
            }
        }
        puts [format "FIGURE  %s root %.1f ps, tree %.1f to %.1f ps at %s" $slice $root [expr {$early - $root}] \
            [expr {$late - $root}] $corner]
    }
    set slice_mean [expr {[tcl::mathop::+ {*}$slice_flops] / [llength $slice_flops]}]
    lassign [spread $roots] root_early root_late
    set top_flops [dict values [dict filter $core script {name time} {expr {[lindex [split $name /] 0] ni $slices}}]]
    lassign [spread $top_flops] top_early top_late

    proc budget_line {text value budget} {
        puts [format "FIGURE  %s %.1f ps at %s (budget %.0f, %s)" $text $value $::corner $budget \
            [expr {$value <= $budget ? "within" : "over"}]]
    }
    budget_line "slice tree insertion" $slice_insertion $slice_insertion_budget
    budget_line "slice tree skew" $slice_skew $slice_skew_budget
    budget_line "top insertion to the slice pins" $root_late $top_insertion_budget
    budget_line "top skew across the slice pins" [expr {$root_late - $root_early}] $top_skew_budget
    puts [format "FIGURE  top flops from %.1f to %.1f ps against a slice mean flop arrival of %.1f ps at %s" \
        $top_early $top_late $slice_mean $corner]

    exit [expr {$failures > 0}]
}

# CHECK
file mkdir $out_dir
if {[catch {resolve_inputs $out_dir} message]} {
    verdict 0 "inputs: $message"
    exit 1
}
print_estimate_notice
if {"top" in $estimated_levels} {
    puts "ESTIMATE  the top clock nets are unbuffered until its tree is built, so the flat figures show no tree"
}

# One session a corner, since with both loaded the fast corner would take slow clock latencies.
set ::env(CLOCK_STEP) measure
set ::env(CLOCK_OUT) $out_dir
foreach corner [setting CLOCK_CORNERS {SS FF}] {
    set ::env(CLOCK_CORNER) $corner
    set log $out_dir/measure_[string tolower $corner].log
    set status [catch {exec sta -no_init -no_splash -threads $threads -exit $script_file > $log 2>@1}]
    set source [open $log]
    set lines [regexp -all -inline -line {^(?:PASS|FAIL|FIGURE|sinks|parasitics|clocks).*$} [read $source]]
    close $source
    puts [join $lines \n]
    if {![llength [lsearch -all -regexp $lines {^(PASS|FAIL)  clk_core}]] || ![llength [lsearch -all -regexp $lines {^(PASS|FAIL)  clk_fab}]]} {
        verdict 0 "the measurement session at $corner ended early, see $log"
    }
    if {$status && ![llength [lsearch -all $lines FAIL*]]} {
        verdict 0 "the measurement session at $corner failed, see $log"
    }
    if {[llength [lsearch -all $lines FAIL*]]} {
        incr failures
    }
}
exit [expr {$failures > 0}]
