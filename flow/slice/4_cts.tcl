set corners {SS FF}
source flow/slice/setup.tcl
source flow/slice/reports.tcl

read_db $build_dir/3_place.odb
read_sdc constraints/$design.sdc
load_session_settings

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which no clock layer has. The tree runs on M4 to M6
# and mostly on M5, so its estimate takes M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the flops and costs
# hold buffers at every SRAM input. Their clock pins leave the net here and join the register tree below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "4_cts: [$inst getName] has no connected clock pin"
    }
    lappend sram_clocks [$inst getName]
    $clock_pin disconnect
}
puts "4_cts: [llength $sram_clocks] SRAM clock pins taken off the clock net"

# CLOCK GATES ON PIN ENABLES
# A gate whose enable comes straight from an input pin (iv_start, fl_valid) is clocked high in the tree,
# over 100 ps before its registers, and the 68 ps enable setup of ICGx1 then misses the input budget by
# about 50 ps. Such gates become ICGx4 in SLVT, which the tree hangs lower, and which sets up faster.
set db [ord::get_db]
set input_names [lmap port [all_inputs] {get_full_name $port}]
foreach cell [get_cells * -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    set from_pin 0
    foreach start [get_fanin -to $enable -startpoints_only] {
        if {[get_full_name $start] in $input_names} {
            set from_pin 1
        }
    }
    if {$from_pin} {
        [$block findInst [get_full_name $cell]] swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
        puts "4_cts: [get_full_name $cell] has its enable from a pin and is now ICGx4_ASAP7_75t_SL"
    }
}

# CLOCK TREE
# SLVT buffers keep the insertion under 200 ps at SS.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL -max_skew 30 -max_slew 55

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds the nearest
# ungated leaf buffer, so that it sits at the depth of the register leaves. A leaf behind a clock gate
# would stop the SRAM clock with its registers.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_drivers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && $driver ni $leaf_drivers
            && [ungated $net]} {
        lappend leaf_drivers $driver
    }
}
if {![llength $leaf_drivers]} {
    error "4_cts: the register tree has no ungated leaf buffer"
}

foreach name $sram_clocks {
    set clock_pin [[$block findInst $name] findITerm clk]
    lassign [centre_of [$clock_pin getBBox]] x y
    set nearest {}
    foreach driver $leaf_drivers {
        lassign [centre_of [$driver getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq {} || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_[regsub -all {\W} $name _]"]
    set leaf [odb::dbNet_create $block "clknet_sram_[regsub -all {\W} $name _]"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    $clock_pin connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "4_cts: %s clocked by %s, on the feed of %s %.1f um away" $name [$buffer getName] \
        [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}
global_connect
detailed_placement
balance_clock_skew 30

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean register arrival, which the SDC reads once the tree is there.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_cts_before_repair

# TIMING REPAIR
# Setup binds at SS and hold at FF. The hold margin is kept above zero because hold inside a slice
# reads 4 to 6 ps worse in flat timing across the top than in the slice alone.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 8

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

write_stage 4_cts

# REPORTS
estimate_parasitics -placement
report_cts -out_file $report_dir/4_cts_tree.txt
report_stage_timing 4_cts
report_stage_clock 4_cts
report_stage_cells 4_cts
