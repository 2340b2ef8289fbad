source flow/slice/setup.tcl

read_db $build_dir/6_finish.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

# SUPPLY SHAPES OUTSIDE THE DIE
# The rails overhang the north and south edges by half their width, and pdngen ends the M5 straps
# 0.023 um past both edges. These ends are real metal in the GDS, so each one becomes an obstruction
# of its own beside the die.
set overhangs [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            set left [$wire xMin]
            set bottom [$wire yMin]
            set right [$wire xMax]
            set top [$wire yMax]
            set parts {}
            if {$top > $die_top} {
                lappend parts [list $left [expr {max($bottom, $die_top)}] $right $top]
            }
            if {$bottom < $die_bottom} {
                lappend parts [list $left $bottom $right [expr {min($top, $die_bottom)}]]
            }
            if {$left < $die_left} {
                lappend parts [list $left $bottom [expr {min($right, $die_left)}] $top]
            }
            if {$right > $die_right} {
                lappend parts [list [expr {max($left, $die_right)}] $bottom $right $top]
            }
            foreach part $parts {
                dict set overhangs $layer $part 1
            }
        }
    }
}

# ABSTRACT
# Every occupied layer is blocked over the die. The tool draws that block over the outline of all
# shapes, 0.023 um past the pin edge, where it crossed every top wire into a pin. It is cut back to the
# die, and only the overhangs found above reach past it.
set raw_lef $build_dir/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

proc lef_rect {box dbu} {
    format {     RECT  %s %s %s %s ;} {*}[lmap value $box {
        string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
    }]
}

set die_box [list $die_left $die_bottom $die_right $die_top]
set source [open $raw_lef]
set target [open $build_dir/$design.lef w]
set in_obstructions 0
set layer {}
set blocked {}
set extra_rects 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {$in_obstructions && [regexp {^\s*RECT\s} $line]} {
        if {$layer ni $blocked} {
            lappend blocked $layer
            puts $target [lef_rect $die_box $dbu]
            if {[dict exists $overhangs $layer]} {
                foreach part [dict keys [dict get $overhangs $layer]] {
                    puts $target [lef_rect $part $dbu]
                    incr extra_rects
                }
            }
        }
        continue
    }
    puts $target $line
}
close $source
close $target
file delete $raw_lef
puts "abstract_lef: obstructions cut back to the die, with $extra_rects supply overhangs outside it"
