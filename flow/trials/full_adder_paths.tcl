source checks/handoff_common.tcl

set corner [string toupper [handoff_setting TRIAL_CORNER SS]]
set folder [handoff_setting TRIAL_FOLDER]
set database [handoff_setting TRIAL_DB $folder/vdtlb_top.odb]
set spef [handoff_setting TRIAL_SPEF $folder/vdtlb_top.spef]
set sdc [handoff_setting TRIAL_SDC $folder/vdtlb_top_func.sdc]
set out_dir [handoff_setting TRIAL_OUT]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
set_thread_count [handoff_setting THREADS 2]

# DESIGN AT ONE CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $env(SLICE_LEF)
handoff_read_corner_libraries $platform/lib/NLDM $corner
read_liberty $env(SLICE_VIEW)
read_db $database
read_spef $spef
read_sdc $sdc
source $platform/setRC.tcl

# REGISTER NAMES
# A flop of the netlist is named after its RTL signal, with the bit and a mapping suffix, so the
# suffix and the bit are taken off to group the flops by signal.
proc signal_names {objects} {
    set names {}
    foreach object $objects {
        set name [get_full_name $object]
        regsub {/[A-Za-z0-9_]+$} $name {} name
        regsub {\$_[A-Z0-9_]+$} $name {} name
        regsub {\[[0-9]+\]$} $name {} name
        lappend names $name
    }
    return [lsort -unique $names]
}

proc ports_of {objects} {
    set names {}
    foreach object $objects {
        if {[get_property $object is_port]} {
            lappend names [get_full_name $object]
        }
    }
    return [lsort -unique $names]
}

proc registers_of {objects} {
    set pins {}
    foreach object $objects {
        if {![get_property $object is_port]} {
            lappend pins $object
        }
    }
    return [signal_names $pins]
}

proc worst_path {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -path_delay max]
    if {![llength $paths]} {
        return {- - -}
    }
    set path [lindex $paths 0]
    list [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# EACH FULL ADDER
set adders [get_cells -filter "ref_name =~ FAx1_*" *]
puts "full_adder_paths: $corner, [llength $adders] full adders in [file tail $database]"
set table [open $out_dir/full_adders_[string tolower $corner].tsv w]
puts $table [join {cell master input_ports start_registers output_ports end_registers detour_slack detour_start detour_end} \t]
set port_adders {}
foreach adder $adders {
    set name [get_full_name $adder]
    set inputs [get_pins -of_objects $adder -filter "direction == input"]
    set starts [get_fanin -to $inputs -startpoints_only -flat]
    set ends [get_fanout -from [get_pins $name/SN] -endpoints_only -flat]
    set detour [worst_path -through [get_pins $name/CON] -through [get_pins $name/SN]]
    set input_ports [ports_of $starts]
    set output_ports [ports_of $ends]
    puts $table [join [list $name [get_property $adder ref_name] [join $input_ports ,] [join [registers_of $starts] ,] \
        [join $output_ports ,] [join [registers_of $ends] ,] {*}$detour] \t]
    if {[llength $input_ports] || [llength $output_ports]} {
        lappend port_adders $adder
    }
}
close $table
puts "full_adder_paths: [llength $port_adders] full adders with a port in their fan-in or fan-out"

# PORTS WITH AND WITHOUT THE ARCS BETWEEN TWO OUTPUTS
# The same measure as the view step: the slack of every port with the CON to SN arcs and with them
# disabled. A port whose slack moves is one that a view without those arcs reads too well.
proc port_slacks {} {
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[llength [get_clocks -quiet $name]]} continue
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            dict set found $name $property [get_property $port $property]
        }
    }
    return $found
}
set with_arcs [port_slacks]
if {[llength $adders]} {
    set_disable_timing -from CON -to SN $adders
}
set without_arcs [port_slacks]
if {[llength $adders]} {
    unset_disable_timing -from CON -to SN $adders
}
set moved [open $out_dir/port_moves_[string tolower $corner].tsv w]
puts $moved [join {port check with_arcs without_arcs difference} \t]
set count 0
dict for {port slacks} $with_arcs {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set with [dict get $slacks $property]
        set without [dict get $without_arcs $port $property]
        if {![string is double -strict $with] || abs($with) > 1e20} continue
        if {![string is double -strict $without] || abs($without) > 1e20} {
            puts $moved [join [list $port $property $with untimed -] \t]
            incr count
            continue
        }
        set difference [expr {$without - $with}]
        if {abs($difference) < 0.005} continue
        puts $moved [join [list $port $property [format %.2f $with] [format %.2f $without] [format %+.2f $difference]] \t]
        puts [format "full_adder_paths: %s %s %.2f ps with the arcs, %.2f ps without" $port $property $with $without]
        incr count
    }
}
close $moved
puts "full_adder_paths: $count port checks move without the CON to SN arcs"

# WORST PORT PATH THROUGH EACH ARC
foreach adder $port_adders {
    set name [get_full_name $adder]
    report_checks -path_delay max -through [get_pins $name/CON] -through [get_pins $name/SN] -fields {slew cap fanout} \
        -digits 2 > $out_dir/detour_[string tolower $corner]_[string map {/ _} $name].txt
}
