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

# SRAM CLOCK GATES
# The tree builder gives a gate that clocks only a macro a tree of its own, which clocks the SRAM well
# before the flops and costs hold buffers at every SRAM input. The SRAM gates leave the clock net here
# and join the register tree below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set gate NULL
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq "NULL"} {
        error "4_cts: [$inst getName] has no clock gate of its own on its clock pin"
    }
    dict set sram_gates [$gate getName] [$inst getName]
    [$gate findITerm CLK] disconnect
}
puts "4_cts: [dict size $sram_gates] SRAM clock gates taken off the clock net"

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
build_clock_trees $clock_buffers BUFx12f_ASAP7_75t_SL 30 55

# SRAMS ON THE REGISTER TREE
# Each SRAM gate is placed beside its SRAM's clock pin and fed from the net that feeds the nearest
# ungated leaf buffer, so that the SRAM is clocked at the depth of the register leaves. A leaf behind
# another gate would stop the SRAM clock with its registers. The gate drives 25 fF of clock pin and
# becomes an ICGx4 in SLVT, close to the delay of the leaf buffers.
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

set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
dict for {gate_name sram_name} $sram_gates {
    set gate [$block findInst $gate_name]
    set clock_pin [[$block findInst $sram_name] findITerm clk]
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
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "4_cts: %s clocked by %s, on the feed of %s %.1f um away" $sram_name $gate_name \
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
# Setup binds at SS and hold at FF. Hold is repaired to 10 ps, not to zero, because the top's flat hold
# rests on the slice's worst path and hold inside a slice reads 4 to 6 ps worse flat than in the slice
# alone.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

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
