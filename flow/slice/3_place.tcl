source flow/slice/setup.tcl

read_db $build_dir/2_global_place.odb
read_sdc constraints/$design.sdc
load_session_settings

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# TIMING REPAIR
repair_timing -setup -setup_margin 0

# SPARE CELLS
# A grid of 8 by 6 points over the die. The points on the rows take a group each.
set spare_areas {{0 0 162.648 139.32 8 6}}
source flow/common/spare_cells.tcl

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

write_stage 3_place

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 1 > $report_dir/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_place_hold_paths.txt

set summary [open $report_dir/3_place_summary.txt w]
puts $summary "corner SS, clocks ideal, parasitics from the placement"
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"

# SLVT SHARE
set flavors [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
    }
}
set standard_cells [tcl::mathop::+ {*}[dict values $flavors]]
puts $summary [format "cells_rvt %d\ncells_lvt %d\ncells_slvt %d\nslvt_pct %.1f" [dict get $flavors R] \
    [dict get $flavors L] [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $standard_cells}]]

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "utilization_pct %.1f (cells, taps and macros over %.1f um2 of core)" \
    [expr {100 * $used / $core_area}] $core_area]
close $summary
report_design_area >> $report_dir/3_place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/3_place_summary.txt

# Repair may swap cells to SLVT, so the share is checked again here.
if {[dict get $flavors SL] > 0.32 * $standard_cells} {
    error "3_place: SLVT is over 32% of the standard cells"
}
