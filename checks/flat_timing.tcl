set flat_script [file normalize [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set slice_count 8

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set threads [setting FLAT_THREADS 2]
# The tool of each session is given by the make rules in tools/checks.mk, as its command words before
# the script; the thread count is added here. Without them the sessions run on the open tool.
set estimate_command [setting FLAT_ESTIMATE_COMMAND {openroad -exit -no_init}]
set timing_command [setting FLAT_TIMING_COMMAND {sta -no_init -no_splash -exit}]
set out_dir [setting FLAT_OUT build/measure/flat_timing]
set estimated_levels [setting FLAT_ESTIMATE {}]
set separate_slice_clocks [expr {"top" in $estimated_levels && "slice" ni $estimated_levels}]

# INPUTS
# A level named in FLAT_ESTIMATE is read from its placed DEF, and its netlist and placement-estimated
# parasitics are written into the output folder first. Every other level needs its final netlist and
# extracted SPEF.
proc level_inputs {level out_dir} {
    global estimated_levels flat_script threads estimate_command
    set upper [string toupper $level]
    set module vdtlb_$level
    if {$level ni $estimated_levels} {
        set netlist [setting FLAT_${upper}_NETLIST build/$level/$module.v]
        set spef [setting FLAT_${upper}_SPEF build/$level/$module.spef]
        foreach file [list $netlist $spef] {
            if {![file exists $file] || [file size $file] == 0} {
                error "$level input $file is missing or empty"
            }
        }
        return [list $netlist $spef]
    }

    set def [setting FLAT_${upper}_DEF build/$level/3_place.def]
    if {![file exists $def] || [file size $def] == 0} {
        error "$level placed DEF $def is missing or empty"
    }
    set netlist $out_dir/$module.placed.v
    set spef $out_dir/$module.estimated.spef
    if {[file exists $spef] && [file mtime $spef] >= [file mtime $def] && [file mtime $netlist] >= [file mtime $def]} {
        return [list $netlist $spef]
    }
    set ::env(FLAT_STEP) estimate
    set ::env(FLAT_LEVEL) $level
    set ::env(FLAT_DEF) $def
    set ::env(FLAT_NETLIST_OUT) $netlist
    set ::env(FLAT_SPEF_OUT) $spef
    if {[catch {exec {*}$estimate_command -threads $threads $flat_script > $out_dir/estimate_$level.log 2>@1}]} {
        error "the parasitic estimate of $level failed, see $out_dir/estimate_$level.log"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "the parasitic estimate of $level wrote no SPEF"
    }
    return [list $netlist $spef]
}

# Resolves every input into the environment of the timing sessions.
proc resolve_inputs {out_dir} {
    foreach level {slice top} {
        lassign [level_inputs $level $out_dir] netlist spef
        set upper [string toupper $level]
        set ::env(FLAT_${upper}_NETLIST) $netlist
        set ::env(FLAT_${upper}_SPEF) $spef
        puts "input $level netlist $netlist"
        puts "input $level parasitics $spef"
    }
}

proc print_estimate_notice {} {
    global estimated_levels
    foreach level $estimated_levels {
        puts "ESTIMATE  $level parasitics come from placement, not extraction, and the figures below are estimates"
    }
    if {$::separate_slice_clocks} {
        puts "ESTIMATE  the top has no clock tree yet, so its clocks are ideal and each slice tree starts at its clock pin, balanced to the top flops"
    }
    puts "ESTIMATE  the SRAM views are typical only and take the 10% derate of the slice constraints"
}

# DESIGN
# One corner per session, so that the estimated top tree can be balanced to that corner alone.
proc read_corner_libraries {corner} {
    global lib_dir
    set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $dates {
            set library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*]
            if {[llength $library] != 1} {
                error "no single $group $vt library for corner $corner"
            }
            read_liberty $library
        }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_64x256.lib
}

proc load_flat_design {corner} {
    global slice_count
    read_corner_libraries $corner
    read_verilog $::env(FLAT_SLICE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design vdtlb_top

    set slices [lsort [lmap cell [get_cells -filter "ref_name == vdtlb_slice" *] {get_full_name $cell}]]
    if {[llength $slices] != $slice_count} {
        error "the top holds [llength $slices] slices, not $slice_count"
    }
    if {$::separate_slice_clocks} {
        feed_slices_from_ports $slices
    }
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }

    # A driver without parasitics is a fault only where it has loads. Unread ports, unused SRAM outputs
    # and open carry outputs have none.
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "the parasitic annotation report did not parse"
    }
    set separated {}
    if {$::separate_slice_clocks} {
        foreach slice $slices {
            lappend separated ${slice}_clk_core {*}[lmap pin [slice_clock_roots $slice] {get_full_name $pin}]
        }
    }
    set missing {}
    foreach name [lrange [split [string trim $annotation] \n] 1 end] {
        set name [string trim $name]
        if {$name in $separated} continue
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set net [get_nets -quiet $name]
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    set report [open $::out_dir/parasitics_[string tolower $corner].txt w]
    puts $report $annotation
    close $report
    puts "parasitics: $unannotated drivers without parasitics, [llength $missing] of them with loads"
    if {[llength $missing]} {
        error "drivers with loads and no parasitics, so a SPEF does not match its netlist: [lrange $missing 0 9]"
    }
    return $slices
}

# CLOCKS
# Sinks are the flops and the SRAM clock pins, with their full names. Clock gates are part of the tree.
# Spare flops have their clock pins tied off, so they are no sinks of any clock.
proc clock_sinks {} {
    set sinks {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ *DFF* || ref_name =~ SDF* || ref_name =~ fakeram*" *] {
        if {[string match spare_* [lindex [split [get_full_name $cell] /] end]]} continue
        set pin_name [expr {[string match fakeram* [get_property $cell ref_name]] ? "clk" : "CLK"}]
        set pin [get_pins [get_full_name $cell]/$pin_name]
        dict set sinks [get_full_name $pin] $pin
    }
    return $sinks
}

proc slice_clock_roots {slice} {
    get_pins -of_objects [get_nets $slice/clk_core] -filter "direction == input"
}

proc flop_arrivals {pins} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e9} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "no slice flop has a clock arrival"
    }
    return $times
}

# Without a top tree, the clock pin of each slice is cut from the unbuffered top clock net and fed from a
# port of its own, with the driving cell that the constraints give every input. This keeps the slew of
# a net with thousands of loads out of the slice trees.
proc feed_slices_from_ports {slices} {
    foreach slice $slices {
        set net [get_nets -of_objects [get_pins $slice/clk_core]]
        disconnect_pin [get_full_name $net] $slice/clk_core
        make_port ${slice}_clk_core input
        make_net ${slice}_clk_core
        connect_pin ${slice}_clk_core ${slice}_clk_core
        connect_pin ${slice}_clk_core $slice/clk_core
    }
}

# The top clocks stay ideal, and the slice trees are propagated from their own ports. The source latency
# puts the mean slice flop arrival on the ideal edge of the top flops, as the top tree will. The
# uncertainty is the one of the top constraints.
proc clock_slices_from_ports {slices} {
    set period [get_property [get_clocks clk_core] period]
    create_clock -name slice_clk_core -period $period [get_ports [lmap slice $slices {string cat $slice _clk_core}]]
    set_propagated_clock [get_clocks slice_clk_core]
    set_clock_uncertainty -setup 25 [get_clocks slice_clk_core]
    set_clock_uncertainty -hold 10 [get_clocks slice_clk_core]

    sta::find_timing 1
    set flops {}
    dict for {name pin} [clock_sinks] {
        if {[lindex [split $name /] 0] in $slices && [string match */CLK $name]} {
            lappend flops $pin
        }
    }
    set times [flop_arrivals $flops]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set_clock_latency -source [expr {-$mean}] [get_clocks slice_clk_core]
    puts [format "clocks: slice trees from their own ports, flop arrival %.1f to %.1f ps, mean %.1f ps moved onto the top edge" \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# The timer passes no clock edge through an ICG whose SE or ENA is held at 1, which would leave every
# gated flop unclocked in shift mode. The gate is open there, so SE is cut from the held scan enable.
# Nothing on SE is timed in that mode anyway, since it is constant.
proc open_clock_gates {} {
    set count 0
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set pin [get_pins [get_full_name $cell]/SE]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            disconnect_pin [get_full_name $net] $pin
            incr count
        }
    }
    puts "clock gates: SE cut at $count gates"
}

proc apply_top_constraints {mode slices} {
    global estimated_levels
    if {$mode eq "shift"} {
        open_clock_gates
    }
    if {"top" ni $estimated_levels} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/vdtlb_top_$mode.sdc

    # The SRAM views are typical only. They take the derate of the slice constraints, which the top
    # constraints do not carry.
    foreach sram {fakeram_256x128 fakeram7_64x256} {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
    }

    if {"top" ni $estimated_levels} {
        set_propagated_clock [all_clocks]
    } elseif {"slice" ni $estimated_levels} {
        clock_slices_from_ports $slices
    }
}

if {[info exists flat_procedures_only]} {
    return
}

# PARASITIC ESTIMATE
if {[setting FLAT_STEP {}] eq "estimate"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    if {$::env(FLAT_LEVEL) eq "top"} {
        read_lef [setting FLAT_SLICE_LEF build/slice/vdtlb_slice.lef]
        read_liberty [setting FLAT_SLICE_LIB build/slice/vdtlb_slice_ss.lib]
    } else {
        read_lef $platform/lef/fakeram_256x128.lef
        read_lef $platform/lef/fakeram7_64x256.lef
    }
    read_corner_libraries SS
    read_def $::env(FLAT_DEF)
    source $platform/setRC.tcl
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLAT_NETLIST_OUT)
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF_OUT)
    exit
}

# TIMING SESSION
if {[setting FLAT_STEP {}] eq "time"} {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    set name ${mode}_[string tolower $corner]
    set slices [load_flat_design $corner]
    apply_top_constraints $mode $slices
    sta::find_timing 1

    set boundary [get_pins -of_objects [get_cells $slices] -filter "name != clk_core"]
    set record [open $out_dir/$name.result w]
    foreach {check side} {setup max hold min} {
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
        if {![llength $paths]} {
            error "no $check path crosses a slice boundary"
        }
        set boundary_worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        puts $record [list $check $worst $total $boundary_worst]

        set report $out_dir/${name}_${check}_boundary.txt
        report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
            -format end -digits 1 > $report
        report_checks -path_delay $side -through $boundary -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report
        report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
            > $out_dir/${name}_${check}.txt
    }
    close $record

    # WORST CROSSING BY SLICE PORT GROUP
    set groups [open $out_dir/${name}_groups.txt w]
    puts $groups [format "%-10s %12s %12s" group "setup (ps)" "hold (ps)"]
    foreach group {lka_ lkb_ fl_ iv_ rst_n scan_in rs_ st_ scan_out} {
        set pins [get_pins -of_objects [get_cells $slices] -filter "name =~ ${group}*"]
        if {![llength $pins]} {
            error "no slice pin in group $group"
        }
        set row [list $group]
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
            if {[llength $paths]} {
                lappend row [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
            } else {
                lappend row "untimed"
            }
        }
        puts $groups [format "%-10s %12s %12s" {*}$row]
    }
    close $groups
    exit
}

# CHECK
file mkdir $out_dir
set modes [setting FLAT_MODES {func shift capture}]
set corners [setting FLAT_CORNERS {SS FF}]
set failures 0

proc verdict {passed text} {
    global failures
    if {$passed} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

if {[catch {resolve_inputs $out_dir} message]} {
    verdict 0 "inputs: $message"
    exit 1
}
print_estimate_notice

set rows {}
foreach mode $modes {
    foreach corner $corners {
        set name ${mode}_[string tolower $corner]
        file delete $out_dir/$name.result
        set ::env(FLAT_STEP) time
        set ::env(FLAT_MODE) $mode
        set ::env(FLAT_CORNER) $corner
        set ::env(FLAT_OUT) $out_dir
        set started [clock seconds]
        set status [catch {exec {*}$timing_command -threads $threads $flat_script > $out_dir/$name.log 2>@1}]
        puts [format "session %s %s: %d s, log %s" $mode $corner [expr {[clock seconds] - $started}] $out_dir/$name.log]
        set source [open $out_dir/$name.log]
        foreach line [regexp -all -inline -line {^(?:parasitics|clocks|clock gates): .*$} [read $source]] {
            puts "    $line"
        }
        close $source
        if {$status || ![file exists $out_dir/$name.result] || [file size $out_dir/$name.result] == 0} {
            verdict 0 "$mode $corner: the timing session failed, see $out_dir/$name.log"
            continue
        }
        set source [open $out_dir/$name.result]
        foreach line [split [string trim [read $source]] \n] {
            if {[llength $line] != 4 || ![string is double -strict [lindex $line 1]]} {
                verdict 0 "$mode $corner: result line '$line' did not parse"
                continue
            }
            lappend rows [list $mode $corner {*}$line]
        }
        close $source
    }
}

# REPORT
puts ""
puts [format "%-7s %-6s %-6s %10s %12s %14s" mode corner check "WNS (ps)" "TNS (ps)" "boundary (ps)"]
foreach row $rows {
    lassign $row mode corner check worst total boundary_worst
    puts [format "%-7s %-6s %-6s %10.1f %12.1f %14.1f" $mode $corner $check $worst $total $boundary_worst]
}
puts ""
foreach row $rows {
    lassign $row mode corner check worst total boundary_worst
    verdict [expr {$worst >= 0.0}] [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, worst slice boundary path %.1f ps" \
        $mode $corner $check $worst $total $boundary_worst]
}
if {[llength $rows] != 2 * [llength $modes] * [llength $corners]} {
    verdict 0 "results: [llength $rows] of [expr {2 * [llength $modes] * [llength $corners]}] figures were measured"
}
if {[llength $estimated_levels]} {
    puts "ESTIMATE  figures rest on placement parasitics of: $estimated_levels"
}
exit [expr {$failures > 0}]
