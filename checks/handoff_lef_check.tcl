# HAND-OFF ABSTRACT CHECK
# Reads a level's abstract as chip integration would: the technology LEF, the abstract alone and a
# wrapper that instantiates the level, placed in a die of a fresh floorplan. Every signal pin of the
# final DEF must be a pin of the abstract with the same direction, on the same layers and at the same
# place, the outline must be the DEF's die, and the supply pins must be there. The reference is the
# hand-off DEF and netlist, never the LEF itself. Runs in openroad; exits 1 on any failure.
source [file join [file dirname [info script]] handoff_common.tcl]

set level [handoff_setting HANDOFF_LEVEL vdtlb_top]
set folder [handoff_setting HANDOFF_FOLDER build/handoff/$level]
set lef [handoff_setting HANDOFF_LEF $folder/$level.lef]
set def [handoff_setting HANDOFF_DEF $folder/$level.def]
set netlist [handoff_setting HANDOFF_NETLIST $folder/$level.v]
set out_dir [handoff_setting HANDOFF_OUT build/checks/handoff/lef]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set failures 0
proc verdict {ok item text} {
    global failures
    if {$ok} {
        puts "PASS  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr failures
    }
}

foreach file [list $lef $def $netlist] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL  inputs: $file is missing or empty"
        exit 1
    }
}

# REFERENCE PINS FROM THE DEF
# name -> {direction use {layer ...} {x y}}, and the die.
set reference [dict create]
set file [open $def]
set in_pins 0
set name {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} continue
    if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> dx0 dy0 dx1 dy1]} continue
    if {[regexp {^PINS \d+} $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
        regexp {DIRECTION (\w+)} $rest -> direction
        set use SIGNAL
        regexp {USE (\w+)} $rest -> use
        dict set reference $name [list $direction $use {} {} {}]
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        set entry [dict get $reference $name]
        set layers [lindex $entry 2]
        if {$layer ni $layers} {
            lappend layers $layer
        }
        set shapes [lindex $entry 4]
        lappend shapes [list $x0 $y0 $x1 $y1]
        dict set reference $name [lreplace $entry 2 2 $layers]
        dict set reference $name [lreplace [dict get $reference $name] 4 4 $shapes]
    }
    if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)} $line -> px py orient]} {
        if {$orient ne "N"} {
            error "handoff_lef_check: pin $name is placed $orient; only N is read"
        }
        set entry [dict get $reference $name]
        dict set reference $name [lreplace $entry 3 3 [list $px $py]]
    }
}
close $file
if {![dict size $reference]} {
    puts "FAIL  inputs: no PINS in $def"
    exit 1
}

# WRAPPER IN A FRESH FLOORPLAN
set ports [handoff_module_ports $netlist $level]
set port_bits [handoff_port_bits $ports]
set wrapper_file $out_dir/${level}_wrapper.v
handoff_write_wrapper $wrapper_file ${level}_wrapper $level $ports

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef
read_verilog $wrapper_file
link_design ${level}_wrapper

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL  abstract: $lef has no macro $level"
    exit 1
}
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 20.0
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set block [ord::get_db_block]
set inst [$block findInst u_top]
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setOrient R0
$inst setPlacementStatus FIRM
puts [format "floorplan: %s (%.3f x %.3f um) placed at (%.1f, %.1f) in a die of %.3f x %.3f um" $level $width $height \
    $margin $margin [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

# OUTLINE
set die_width [expr {double($dx1 - $dx0) / $def_dbu}]
set die_height [expr {double($dy1 - $dy0) / $def_dbu}]
verdict [expr {abs($width - $die_width) < 1e-6 && abs($height - $die_height) < 1e-6}] outline \
    [format "abstract %.3f x %.3f um, final DEF die %.3f x %.3f um" $width $height $die_width $die_height]

# SIGNAL PINS
# Every signal pin of the DEF and every port bit of the netlist must be a pin of the abstract, with the
# direction of the DEF, the layers of the DEF, and a shape that covers the DEF's pin centre.
set missing {}
set wrong_direction {}
set wrong_layer {}
set wrong_place {}
set unconnected {}
set signal_count 0
set scale [expr {double($dbu) / $def_dbu}]
dict for {name entry} $reference {
    lassign $entry direction use layers place shapes
    if {$use in {POWER GROUND}} continue
    incr signal_count
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[$mterm getIoType] ne $direction} {
        lappend wrong_direction "$name ([$mterm getIoType], DEF $direction)"
    }
    set lef_layers {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getName] ni $lef_layers} {
                lappend lef_layers [$layer getName]
            }
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $lef_layers] ne [lsort $layers]} {
        lappend wrong_layer "$name ([join $lef_layers /], DEF [join $layers /])"
    }
    lassign $place px py
    set covered 0
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set cx [expr {($px + ($x0 + $x1) / 2.0 - $dx0) * $scale}]
        set cy [expr {($py + ($y0 + $y1) / 2.0 - $dy0) * $scale}]
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$cx >= $bx0 && $cx <= $bx1 && $cy >= $by0 && $cy <= $by1} {
                set covered 1
            }
        }
    }
    if {!$covered} {
        lappend wrong_place $name
    }
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend unconnected $name
    }
}
set extra {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $reference [$mterm getName]]} {
        lappend extra [$mterm getName]
    }
}
set netlist_missing {}
dict for {bit direction} $port_bits {
    if {[$master findMTerm $bit] eq "NULL"} {
        lappend netlist_missing $bit
    }
}
set first {apply {{names} {lrange $names 0 9}}}
verdict [expr {![llength $missing]}] "pins present" \
    "[expr {$signal_count - [llength $missing]}] of $signal_count signal pins of the DEF[expr {[llength $missing] ? ", missing: [{*}$first $missing]" : ""}]"
verdict [expr {![llength $netlist_missing]}] "netlist ports" \
    "[expr {[dict size $port_bits] - [llength $netlist_missing]}] of [dict size $port_bits] port bits of the netlist are pins[expr {[llength $netlist_missing] ? ", missing: [{*}$first $netlist_missing]" : ""}]"
verdict [expr {![llength $extra]}] "no extra pins" "[llength $extra] signal pins not in the DEF [{*}$first $extra]"
verdict [expr {![llength $wrong_direction]}] "directions" "[llength $wrong_direction] differ [{*}$first $wrong_direction]"
verdict [expr {![llength $wrong_layer] && ![llength $missing]}] "pin layers" \
    "[llength $wrong_layer] pins off their DEF layer [{*}$first $wrong_layer], [llength $missing] pins missing"
verdict [expr {![llength $wrong_place]}] "pin places" "[llength $wrong_place] pins do not cover their DEF centre [{*}$first $wrong_place]"
verdict [expr {![llength $unconnected] && ![llength $missing]}] "wrapper connected" \
    "[llength $unconnected] pins of u_top without a wrapper net [{*}$first $unconnected], [llength $missing] pins missing"

# LAYERS OF THE PINS
set by_layer [dict create]
dict for {name entry} $reference {
    if {[lindex $entry 1] in {POWER GROUND}} continue
    foreach layer [lindex $entry 2] {
        dict incr by_layer $layer
    }
}
puts "pins by layer: [join [lmap {layer count} [lsort -stride 2 $by_layer] {format %s=%d $layer $count}] {, }]"

# SUPPLIES
foreach {name entry} $reference {
    lassign $entry direction use layers
    if {$use ni {POWER GROUND}} continue
    set mterm [$master findMTerm $name]
    set lef_layers {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] ni $lef_layers} {
                    lappend lef_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    verdict [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && [lsort $lef_layers] eq [lsort $layers]}] \
        "supply $name" "[expr {$mterm eq "NULL" ? "absent" : "[$mterm getSigType] on [join $lef_layers /]"}], DEF $use on [join $layers /]"
}

# OBSTRUCTIONS
set obstruction_layers {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] ni $obstruction_layers} {
        lappend obstruction_layers [[$box getTechLayer] getName]
    }
}
verdict [expr {[llength $obstruction_layers] > 0}] obstructions "blocked layers [join $obstruction_layers { }]"

if {$failures} {
    puts "handoff_lef_check: $level: $failures items failed"
    exit 1
}
puts "handoff_lef_check: $level: all items passed"
exit 0
