# CONSTRAINTS
# A name in the SDC that matches nothing is only a warning of the timer, so the messages of read_sdc are
# kept and any such warning stops the stage.
proc read_checked_sdc {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line -inline {^\[WARNING STA-[0-9]+\] .*(?:not found|does nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "checks: $file names objects that do not exist: [join $unmatched {; }]"
    }
}

proc check_constraints {stage} {
    global report_dir
    utl::teeStringBegin
    check_setup -verbose
    set messages [string trim [utl::teeStringEnd]]
    set report [open $report_dir/${stage}_check_setup.txt w]
    puts $report $messages
    close $report
    if {$messages ne ""} {
        error "checks: $stage: check_setup is not clean, see $report_dir/${stage}_check_setup.txt"
    }
    puts "checks: $stage: check_setup clean"
}

# MACROS
# Every slice must be fixed inside the core, on the grid of the plan, apart from the others, with its
# pin edge facing the spine between the rows.
proc check_macros {stage} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set x_grid [expr {round(0.432 * $dbu)}]
    set y_grid [expr {round(0.54 * $dbu)}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name is in [$inst getOrient], which reverses its pin order"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
            [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        if {[$box xMin] % $x_grid || [$box yMin] % $y_grid} {
            lappend faults "$name is off the slice grid"
        }
        set pin_y [expr {([[[$inst findITerm clk_core] getBBox] yMin] + [[[$inst findITerm clk_core] getBBox] yMax]) / 2}]
        set box_middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($box_middle < $core_middle) != ($pin_y > $box_middle)} {
            lappend faults "$name turns its pin edge away from the spine"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {![llength $boxes]} {
        lappend faults "no macro is placed"
    }
    if {[llength $faults]} {
        error "checks: $stage: [llength $faults] macro faults: [join $faults {; }]"
    }
    puts "checks: $stage: [expr {[llength $boxes] / 2}] macros placed legally"
}

# SUPPLIES
proc check_supplies {stage} {
    set block [ord::get_db_block]
    set open {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "checks: $stage: [llength $open] supply pins are not on their supply net, such as [lrange $open 0 4]"
    }
    puts "checks: $stage: all $pins supply pins connected"
}
