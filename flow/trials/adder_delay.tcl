source checks/handoff_common.tcl

set netlist [handoff_setting TRIAL_NETLIST]
set out_file [handoff_setting TRIAL_OUT]
set platform $env(FLOW_HOME)/platforms/asap7

# NETLIST WITHOUT WIRES
# Both netlists are timed alike at SS, with ideal clocks, no wires and every DMA input at the clock
# edge, so the arrival at each group of registers is the logic delay alone.
handoff_read_corner_libraries $platform/lib/NLDM SS
read_liberty $env(SLICE_VIEW)
read_verilog $netlist
link_design vdtlb_top
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_input_delay 0 -clock clk_core [get_ports -filter "direction == input" {rx_* tx_*}]

# ADDER ENDPOINTS
set groups {
    rx_buffer_count {u_rx_buffer.count* u_rx_buffer.req_ready*}
    tx_buffer_count {u_tx_buffer.count* u_tx_buffer.req_ready*}
    dispatch_credits {u_dispatch.rx_credits* u_dispatch.tx_credits*}
    dispatch_valid {u_dispatch.lka_valid* u_dispatch.lkb_valid*}
    event_counters {u_registers.counter*}
    fill_hash {u_fill.held?[0-9]*}
}
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set cells [get_cells *]
set table [open $out_file w]
puts $table [join {group from arrival_ps start end} \t]
dict for {group patterns} $groups {
    set ends {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![matches $name $patterns]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend ends $pin
            }
        }
    }
    foreach from {anywhere ports} {
        set options [list -to $ends -path_delay max -group_path_count 1]
        if {$from eq "ports"} {
            lappend options -from [get_ports {rx_req_valid tx_req_valid}]
        }
        set paths [find_timing_paths {*}$options]
        if {![llength $paths]} {
            puts $table [join [list $group $from - - -] \t]
            continue
        }
        set path [lindex $paths 0]
        puts $table [join [list $group $from [format %.1f [get_property $path arrival]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
}
close $table
puts "adder_delay: wrote $out_file"
