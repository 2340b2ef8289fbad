set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENTS
# The kit has no 2:1 mux, so AO22 stands in for one, with a spare inverter of the group giving the
# complement of the select. Every cell is RVT for the least leakage.
set spare_kinds {
    inv   INVx2_ASAP7_75t_R    2
    buf   BUFx2_ASAP7_75t_R    2
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    aoi21 AOI21x1_ASAP7_75t_R  1
    oai21 OAI21x1_ASAP7_75t_R  1
    aoi22 AOI22x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R  1
    mux   AO22x1_ASAP7_75t_R   1
    dff   DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

foreach {kind master_name count} $spare_kinds {
    if {[$db findMaster $master_name] eq "NULL"} {
        error "spare_cells: no master $master_name for the $kind spares"
    }
}

# GROUP SITES
# A grid point is kept only where rows run at least 3 um to either side, so no group lands on a macro,
# its row cut or the end of a narrow channel.
proc spare_row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return NULL
}

set reach [expr {round(3.0 * $dbu)}]
set spare_sites {}
set spare_dropped 0
foreach area $spare_areas {
    lassign $area x0 y0 x1 y1 columns rows
    for {set row_index 0} {$row_index < $rows} {incr row_index} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round(($x0 + ($x1 - $x0) * ($column + 0.5) / $columns) * $dbu)}]
            set y [expr {round(($y0 + ($y1 - $y0) * ($row_index + 0.5) / $rows) * $dbu)}]
            set row [spare_row_at $x $y]
            if {$row eq "NULL" || [spare_row_at [expr {$x - $reach}] $y] eq "NULL" ||
                    [spare_row_at [expr {$x + $reach}] $y] eq "NULL"} {
                incr spare_dropped
                continue
            }
            lappend spare_sites $x [[$row getBBox] yMin]
        }
    }
}
if {![llength $spare_sites]} {
    error "spare_cells: no grid point of the spare areas lies on the rows"
}

# GROUPS
# Each group is laid out in lines about 5 um long from its grid point, and detailed placement then
# legalizes it among the placed logic. Every input sits on the group's tie cell, the flop's clock and
# data too, and every output stays open, so no spare is on a clock, a scan chain or a timed path.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set line_length [expr {round(5.0 * $dbu)}]
set group 0
foreach {x y} $spare_sites {
    set prefix [format spare_%02d $group]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    $tie_net setSigType SIGNAL
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {kind master_name count} $spare_kinds {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
        }
    }

    set cursor_x $x
    set cursor_y $y
    foreach inst $cells {
        $inst setLocation $cursor_x $cursor_y
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + [[$inst getMaster] getWidth]}]
        if {$cursor_x - $x > $line_length} {
            set cursor_x $x
            set cursor_y [expr {$cursor_y + $row_height}]
        }
    }
    incr group
}
global_connect

# Repair and buffer removal must leave the spares and their tie nets as they are.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

set spare_count [expr {$group * (1 + [tcl::mathop::+ {*}[lmap {kind master_name count} $spare_kinds {set count}]])}]
puts "spare_cells: $group groups of [expr {$spare_count / $group}] cells, $spare_count cells, $spare_dropped grid points off the rows"
