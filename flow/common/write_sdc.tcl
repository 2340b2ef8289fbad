# SDC OF ONE MODE, AS WRITTEN FROM THE FINAL DATABASE
# HANDOFF_LEVEL (slice or top) and HANDOFF_MODE (func or shift, and capture at the top) name the constraints, HANDOFF_SDC the file
# written. The session loads SS and FF, as the final stages of both flows do, and reads the extraction of
# the final database for each corner before the constraints, so that every port budget is written
# against the register nearest the mean clock arrival of the extracted tree. The written file names
# that register by -reference_pin and holds no procedure of its own, so it reads without
# /opt/signoff/sdc.tcl.
set level $env(HANDOFF_LEVEL)
set mode $env(HANDOFF_MODE)
set corners {SS FF}
switch -- $level {
    slice {
        source flow/slice/setup.tcl
        set database $build_dir/6_finish.odb
        set spef $build_dir/$design.spef
        read_db $database
        load_session_settings
    }
    top {
        source flow/top/libraries.tcl
        source flow/top/checks.tcl
        set design vdtlb_top
        set database $env(TOP_DB)
        set spef $env(TOP_SPEF)
        read_db $database
        source $platform/setRC.tcl
    }
    default {
        error "write_sdc: HANDOFF_LEVEL is $level, not slice or top"
    }
}
set_thread_count $env(THREADS)

foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
}
set ::clock_tree_built 1
set mode_sdc constraints/${design}_$mode.sdc
if {![file exists $mode_sdc]} {
    error "write_sdc: no constraints for mode $mode ($mode_sdc)"
}
if {[info commands read_checked_sdc] ne ""} {
    read_checked_sdc $mode_sdc
} else {
    read_sdc $mode_sdc
}
set_propagated_clock [all_clocks]

foreach scene [sta::scenes] {
    puts [format "write_sdc: %s %s %s setup %.1f ps, hold %.1f ps" $design $mode [$scene name] \
        [sta::worst_slack -max -scene [$scene name]] [sta::worst_slack -min -scene [$scene name]]]
}
# The tool names the library of the session's first corner in every set_driving_cell. The constraints
# name the cell alone, so the library is taken out again and the file serves every corner.
set raw_sdc $env(HANDOFF_SDC).raw
write_sdc -no_timestamp $raw_sdc
set source [open $raw_sdc]
set text [read $source]
close $source
set unbound [regsub -all -line {^(set_driving_cell\s.*?)-library\s+\S+\s+} $text {\1} text]
set target [open $env(HANDOFF_SDC) w]
puts -nonewline $target $text
close $target
file delete $raw_sdc
puts "write_sdc: $unbound driving cells named without their library"
puts "write_sdc: wrote $env(HANDOFF_SDC) from $database and $spef"
