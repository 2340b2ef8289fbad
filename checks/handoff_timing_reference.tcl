# HAND-OFF TIMING CHECK, REFERENCE SIDE
# The top's own timing on its final database, one corner a session (HANDOFF_CORNER), with the hand-off
# SDC of HANDOFF_MODE and the extraction, and the slices timed by their view of the corner, as the top
# flow times them. Writes, into HANDOFF_OUT:
# - reference_CORNER.tsv: the worst setup and hold slack at every port other than a clock, over both
#   data edges and on each edge (rise, fall), with clock reconvergence credit as sign-off takes it, and
#   without it;
# - wrapper_CORNER.sdc: the same constraints for a wrapper that holds the block as one cell. A port budget
#   that counts from a register inside (-reference_pin) counts from the clock edge there, moved by the
#   arrival of that register at this corner: late for input -max and output -min, early for input -min
#   and output -max, as the timer reads the reference. Exceptions that name cells or pins inside are
#   left out, since the model has no inside.
# Runs in the layout tool, which reads the database.
source [file join [file dirname [info script]] handoff_common.tcl]

set corner [string toupper [handoff_setting HANDOFF_CORNER]]
set folder [handoff_setting HANDOFF_FOLDER build/handoff/vdtlb_top]
set mode [handoff_setting HANDOFF_MODE func]
set sdc [handoff_setting HANDOFF_SDC $folder/vdtlb_top_$mode.sdc]
set slice_view [handoff_setting HANDOFF_SLICE_VIEW build/handoff/vdtlb_slice/vdtlb_slice_[string tolower $corner].lib]
set slice_lef [handoff_setting HANDOFF_SLICE_LEF build/handoff/vdtlb_slice/vdtlb_slice.lef]
set out_dir [handoff_setting HANDOFF_OUT build/checks/handoff/timing]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count [handoff_setting HANDOFF_THREADS 2]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $slice_lef
handoff_read_corner_libraries $lib_dir $corner
read_liberty $slice_view
read_db $folder/vdtlb_top.odb
# The kit has one set of extraction rules, so the one SPEF serves every corner, as in the flow and
# sign-off.
read_spef $folder/vdtlb_top.spef
read_sdc $sdc
source $platform/setRC.tcl

# PORT SLACKS
set with_credit [handoff_port_slacks]
set ::sta_crpr_enabled 0
set without_credit [handoff_port_slacks]
set ::sta_crpr_enabled 1

set table [open $out_dir/reference_[string tolower $corner].tsv w]
puts $table [join {port direction setup_signoff hold_signoff setup hold setup_rise setup_fall hold_rise hold_fall
    setup_rise_signoff setup_fall_signoff hold_rise_signoff hold_fall_signoff} \t]
dict for {name entry} $with_credit {
    lassign $entry direction setup hold setup_rise setup_fall hold_rise hold_fall
    lassign [dict get $without_credit $name] - plain_setup plain_hold plain_setup_rise plain_setup_fall \
        plain_hold_rise plain_hold_fall
    puts $table [join [list $name $direction $setup $hold $plain_setup $plain_hold $plain_setup_rise $plain_setup_fall \
        $plain_hold_rise $plain_hold_fall $setup_rise $setup_fall $hold_rise $hold_fall] \t]
}
close $table

# CONSTRAINTS FOR THE WRAPPER
# Continued lines are joined first, so that every command is one line.
set file [open $sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
proc reference_arrival {pin clock} {
    with_output_to_variable report {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "handoff_timing_reference: no rising arrival of $clock at $pin"
    }
    list $early $late
}
set kept 0
set moved 0
set dropped {}
set arrivals [dict create]
set wrapper [open $out_dir/wrapper_[string tolower $corner].sdc w]
puts $wrapper "# The constraints of $sdc for a wrapper around vdtlb_top at $corner, with each reference"
puts $wrapper "# register's arrival folded into its budgets."
foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^\s*current_design\s} $line]} continue
    if {[regexp {^(set_(?:input|output)_delay)\s+(-?[0-9.]+)\s+(.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line \
            -> command value before pin after]} {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} {
            error "handoff_timing_reference: no clock in: $line"
        }
        if {![dict exists $arrivals $pin,$clock]} {
            dict set arrivals $pin,$clock [reference_arrival [get_pins $pin] $clock]
        }
        lassign [dict get $arrivals $pin,$clock] early late
        set maximum [regexp {\s-max\s} " $before $after "]
        if {$command eq "set_input_delay"} {
            set value [expr {$value + ($maximum ? $late : $early)}]
        } else {
            set value [expr {$value - ($maximum ? $early : $late)}]
        }
        puts $wrapper [format "%s %.4f %s%s" $command $value $before [string trimleft $after]]
        incr moved
        continue
    }
    if {[regexp {\[get_(pins|cells|nets)\s} $line]} {
        regexp {^\s*(\S+)} $line -> command
        lappend dropped $command
        continue
    }
    puts $wrapper $line
    incr kept
}
close $wrapper
set counts {}
foreach command [lsort -unique $dropped] {
    lappend counts "[llength [lsearch -all $dropped $command]] $command"
}
dict for {key times} $arrivals {
    puts [format "reference: %s (%s) at %s, early %.1f ps, late %.1f ps" {*}[split $key ,] $corner {*}$times]
}
puts "reference: $corner $mode: $moved port budgets moved to the clock edge, $kept lines kept, left out as inside\
    the block: [join $counts {, }]"
puts [format "reference: %s %s setup %.1f ps, hold %.1f ps over the whole top" $corner $mode \
    [sta::worst_slack -max] [sta::worst_slack -min]]
