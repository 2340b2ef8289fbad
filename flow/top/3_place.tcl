source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl

read_db $build_dir/2_power.odb
read_checked_sdc constraints/vdtlb_top.sdc
source $platform/setRC.tcl

# ROUTING LAYERS
# M7 is the only signal layer over a slice. M8 and M9 carry power only.
set_routing_layers -signal M1-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The top logic fills about a tenth of the spine, so the density is a local target that packs each
# unit around its registers.
global_placement -timing_driven -routability_driven -density 0.6

# SCAN CHAINS
# The chains follow the first placement, and the lockup latch gets its supplies here.
source [file dirname [info script]]/stitch_chains.tcl
global_connect

# PORT BUFFERS
# Every switching port needs a buffer of its own. They go in after the stitch, which starts each chain
# on its scan_in net. Timing-driven placement has already buffered some port nets, which buffer_ports
# passes by, so every buffer on a port net is kept from repair, which would otherwise fold it into the
# logic behind it.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
global_connect
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}
set port_buffers {}
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {![llength $cells]} continue
    if {[llength [lsearch -all -inline -not -glob [lmap inst $cells {[$inst getMaster] getName}] BUF*]]} {
        lappend bare_ports [$bterm getName]
    } else {
        lappend port_buffers {*}[lmap inst $cells {$inst getName}]
    }
}
if {[llength $bare_ports]} {
    error "3_place: [llength $bare_ports] ports meet logic without a buffer, such as [lrange $bare_ports 0 4]"
}
set_dont_touch [get_cells $port_buffers]
puts "3_place: [llength $port_buffers] port buffers kept"

check_constraints 3_global_place
check_macros 3_global_place
check_supplies 3_global_place

# The regions hold the registers during global placement only. Repair buffers join the group of their
# driver, and the legalizer keeps other cells out of a region, so both would drag cells far from where
# global placement put them.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SLICE CROSSINGS
# The broadcast trunks and the response return are buffered to a plan before any repair.
source [file dirname [info script]]/crossings.tcl
global_connect

# SLICE BUDGETS
# Repair aims at the slice budgets, 30 ps inside them for the wires of routing, and not at the slice
# timing view, whose clock latency no tree matches yet. The timer takes the uncertainty, latency and
# setup time of the view off a max delay to a slice input, so these are added back pin by pin. Global
# placement drops exceptions on pins, so the bounds are set after it, and only in this session.
# scan_en and test_mode are left out, since a max delay would replace their multicycle paths.
estimate_parasitics -placement
set repair_budget 570.0
set clock_period [sta::time_sta_ui [[lindex [get_clocks clk_core] 0] period]]
set budget_inputs [get_pins -filter "direction == input" u_slice*/*]
set budget_inputs [delete_from_list $budget_inputs [get_pins {u_slice*/clk_core u_slice*/scan_en u_slice*/test_mode}]]
set input_ends [find_timing_paths -to $budget_inputs -path_delay max -group_path_count [llength $budget_inputs] \
    -endpoint_path_count 1]
foreach end $input_ends {
    set required [sta::time_sta_ui [$end data_required_time]]
    set_max_delay [expr {$repair_budget + $clock_period - $required}] -to [$end pin]
}
set budget_outputs [get_pins -filter "direction == output" u_slice*/*]
set_max_delay $repair_budget -from $budget_outputs
puts [format "budgets: %d slice inputs and %d slice outputs held to %.0f ps" [llength $input_ends] \
    [llength $budget_outputs] $repair_budget]

# REPAIR
# The planned crossings are kept out of repair, which mends the other nets with a third of the slew
# limit in hand and cuts their wires at the width of a slice column.
repair_reach_at_effort high -disable_buffer_pruning 1
repair_design -max_wire_length 172 -slew_margin 30
repair_timing -setup -skip_pin_swap
repair_design -max_wire_length 172

# SPARE CELLS
# A grid of 9 by 2 points along the spine and of 1 by 2 in the centre channel, where the fabric logic
# sits. The other channels hold no logic.
set spare_areas {{2.16 143.64 681.696 173.88 9 2} {333.72 173.88 349.92 313.2 1 2}}
source [file dirname [info script]]/../common/spare_cells.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# Later repair moves cells for timing and may drag a planned repeater off its column, so the plan is
# held where the legalizer put it.
foreach name $planned_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}

# INPUT BUFFERS AT THE PINS
# Timing-driven placement buffers some input nets 50 to 100 um from their pin, and the ECO round would
# then add a second buffer at the pin for the top's timing view (164 in release 1.1). Where the only
# load of an input net is a buffer, it goes to the pin when it stands beyond the reach of the ECO round.
# Every such buffer is then held in place, because the legalizer of later stages drags buffers that
# stood near their pin here 20 to 40 um away (rx_rsp_ready and three scan inputs in the first 1.3 build).
set port_reach 20.0
set dbu [$block getDbUnitsPerMicron]
set pin_buffers {}
set moved_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    lappend pin_buffers $buffer
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [[lindex $loads 0] getAvgXY] placed x y
    if {!$found || !$placed || (abs($x - $pin_x) + abs($y - $pin_y)) <= $port_reach * $dbu} continue
    $buffer setLocation $pin_x $pin_y
    incr moved_buffers
}
detailed_placement
set far_buffers 0
foreach buffer $pin_buffers {
    $buffer setPlacementStatus FIRM
    set input [$buffer findITerm A]
    lassign [[[$input getNet] get1stBTerm] getFirstPinLocation] found pin_x pin_y
    lassign [$input getAvgXY] placed x y
    if {(abs($x - $pin_x) + abs($y - $pin_y)) > $port_reach * $dbu} {
        incr far_buffers
    }
}
puts "3_place: [llength $pin_buffers] input buffers held at their pins, $moved_buffers of them moved there, $far_buffers left beyond $port_reach um"

# Repair buffers come without supply connections.
global_connect
check_macros 3_place
check_supplies 3_place

# NOISE CURES
# Repair would otherwise buffer every net into or over a slice for sharper edges, which no limit of
# sign-off asks for. On the global routes of release 1.1 that took 2,373 buffers in 2,283 nets. The
# setting is kept in the database for the later stages. It comes after the repair of this stage,
# which with it put inverter pairs on scan input nets, where the stitch by clock leaf expects buffers.
skip_noise_cures

# BUDGET REPORT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $report_dir/3_place_budgets.txt

# OUTPUT
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
