set platform $env(FLOW_HOME)/platforms/asap7
set eco_dir $env(ECO_BUILD)
set report_dir $eco_dir/reports
set_thread_count $env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $env(SLICE_LEF)
read_def $eco_dir/1_edit.def
set block [ord::get_db_block]

set source [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $source]] \n]
close $source

# HELD WIRING
# This session is scratch. Every net but the edited ones becomes special, with each shape of its wire
# copied as special wiring, so the router sees it as fixed and cannot move it. The router otherwise
# moves neighbours and clock trunks when it routes a few nets. Only the edited nets' new wiring is
# taken from here.
# Special wiring carries no non-default rule, so the clock nets' shapes are widened on each side by
# what their rule adds to the layer's spacing. The router then keeps the rule's spacing from them.
proc rule_margins {net} {
    set margins [dict create]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return $margins
    }
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        dict set margins [$layer getName] [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
    return $margins
}

proc hold_box {swire layer x0 y0 x1 y1 margins} {
    set margin 0
    if {[dict exists $margins [$layer getName]]} {
        set margin [dict get $margins [$layer getName]]
    }
    odb::dbSBox_create $swire $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
        [expr {$y1 + $margin}] NONE
}

set held 0
set widened 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set margins [rule_margins $net]
        if {[dict size $margins]} {
            incr widened
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
                if {[dict size $margins]} {
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                        hold_box $swire $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $margins
                    }
                }
            } else {
                hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $margins
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "2_route: $widened held nets widened by their non-default rule"
puts "2_route: $held nets held as special wiring, [llength $touched] nets to route"

# ROUTING OF THE EDITED NETS
# The router's last count here includes the widened shapes, which touch their neighbours by design.
# The finish stage checks the spliced layout itself.
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $report_dir/2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set unrouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "2_route: [llength $unrouted] edited nets have no wire: $unrouted"
}
write_def $eco_dir/2_route.def
