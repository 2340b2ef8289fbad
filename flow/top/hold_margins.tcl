# HOLD MARGINS OF THE FINAL ROUND
# The margin of 12 ps covers the difference between this flow's extraction and sign-off's, which read the
# fill port inputs 2.3 to 2.5 ps worse at FF, and the release's aim of +9 ps in sign-off. Flat timing
# counts the port budgets from the mean arrival of every register of both levels, which sits about 7 ps
# later at FF than the reference register of the round, so an endpoint whose worst path starts at an
# input port keeps 17 ps for the aim of +9 ps flat. The first 1.3 build read u_fill.incoming[84] at
# +15.9 ps in the round and +8.6 ps flat.
set hold_margin 12.0
if {[info exists env(TOP_ECO_HOLD_MARGIN)] && $env(TOP_ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $env(TOP_ECO_HOLD_MARGIN)
}
set port_hold_margin [expr {max($hold_margin, 17.0)}]

proc hold_target {path} {
    if {[get_property [get_property $path startpoint] is_port]} {
        return $::port_hold_margin
    }
    return $::hold_margin
}
