# Shared by the hand-off checks. Runs in openroad, sta and tclsh.

proc handoff_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "handoff: $name is not set"
    }
    return $default
}

# {direction msb lsb name} for each port of MODULE in a gate netlist, in declaration order; msb and lsb
# are empty for a scalar.
proc handoff_module_ports {netlist module} {
    set file [open $netlist]
    set ports {}
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[regexp "^\\s*module\\s+$module\\y" $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*(wire|assign|endmodule)\y} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\\]?\S+?)\s*;} $line -> direction msb lsb name]} {
            lappend ports [list $direction $msb $lsb $name]
        }
    }
    close $file
    if {![llength $ports]} {
        error "handoff: no ports of module $module in $netlist"
    }
    return $ports
}

# Bit names of the ports, as a layout or a timing tool names them.
proc handoff_port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port direction msb lsb name
        if {$msb eq ""} {
            dict set bits $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {1} {incr bit $step} {
            dict set bits "$name\[$bit\]" $direction
            if {$bit == $lsb} break
        }
    }
    return $bits
}

# A wrapper with the ports of MODULE, each wired straight to the same port of one instance u_top.
proc handoff_write_wrapper {file wrapper module ports} {
    set out [open $file w]
    puts $out "module $wrapper ("
    puts $out "    [join [lmap port $ports {lindex $port 3}] ",\n    "]"
    puts $out ");"
    foreach port $ports {
        lassign $port direction msb lsb name
        if {$msb eq ""} {
            puts $out "    $direction $name;"
        } else {
            puts $out "    $direction \[$msb:$lsb\] $name;"
        }
    }
    puts $out "    $module u_top ("
    puts $out "        [join [lmap port $ports {format {.%s(%s)} [lindex $port 3] [lindex $port 3]}] ",\n        "]"
    puts $out "    );"
    puts $out "endmodule"
    close $out
}

# The kit's cell libraries of one corner, as the flows read them: by date, since the FF folder holds a
# later SIMPLE RVT library under two names.
proc handoff_read_corner_libraries {lib_dir corner} {
    set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $dates {
            set library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*]
            if {[llength $library] != 1} {
                error "handoff: no single $group $vt library for corner $corner"
            }
            read_liberty $library
        }
    }
}

# {direction slack_max slack_min slack_max_rise slack_max_fall slack_min_rise slack_min_fall} of every port
# other than a clock, by name. The rise and fall slacks are those of the data edge at the port.
proc handoff_port_slacks {} {
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[llength [get_clocks -quiet $name]]} continue
        set entry [list [get_property $port direction]]
        foreach property {slack_max slack_min slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend entry [get_property $port $property]
        }
        dict set found $name $entry
    }
    return $found
}
