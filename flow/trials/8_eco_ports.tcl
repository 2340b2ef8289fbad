# ECO ROUND WITH OUTPUT PORTS AMONG THE HOLD ENDPOINTS
# The released round (flow/top/8_eco.tcl) runs unchanged. It finds the load of each hold endpoint with
# get_pins, which finds nothing for an output port of the capture list, so a single name that no pin
# has is looked up as a port here. The buffers then go in front of that port.
rename get_pins trial_get_pins
proc get_pins {args} {
    if {[llength $args] == 1 && ![string match -* [lindex $args 0]]} {
        set name [lindex $args 0]
        if {![llength [trial_get_pins -quiet $name]]} {
            set ports [get_ports -quiet $name]
            if {[llength $ports]} {
                puts "8_eco_ports: $name is an output port, buffered in front of the port"
                return $ports
            }
        }
    }
    return [trial_get_pins {*}$args]
}

source flow/top/8_eco.tcl
