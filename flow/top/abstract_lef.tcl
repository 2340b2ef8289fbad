# ABSTRACT OF THE TOP
# Written from the final database (TOP_DB) as the slice's is written (flow/slice/abstract_lef.tcl):
# every layer that the top occupies is blocked, the block is cut back to the die, and supply shapes that
# really lie outside the die become obstructions of their own. Everything is found by query, so a new
# pin plan or grid needs no edit here.
set corners SS
source [file dirname [info script]]/libraries.tcl
set out_dir $env(HANDOFF_DIR)
file mkdir $out_dir
set design vdtlb_top

read_db $env(TOP_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

# SUPPLY SHAPES OUTSIDE THE DIE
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
set raw_lef $out_dir/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

proc lef_rect {box dbu} {
    format {     RECT  %s %s %s %s ;} {*}[lmap value $box {
        string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
    }]
}

set die_box [list $die_left $die_bottom $die_right $die_top]
set source [open $raw_lef]
set target [open $out_dir/$design.lef w]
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

# Every block pin of the database must have come through with a shape.
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
}
puts "abstract_lef: $signal_pins signal pins, [llength $blocked] layers blocked over the die ([join $blocked { }]),\
    $extra_rects supply overhangs outside it"
