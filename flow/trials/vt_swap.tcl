set flat_procedures_only 1
source checks/flat_timing.tcl

set level [setting VT_LEVEL top]
set target [setting VT_TARGET {u_dispatch.*_credits*}]
set margin [setting VT_MARGIN 64]

if {$level eq "flat"} {
    set out_dir [setting FLAT_OUT build/trials/clock/vt_flat]
    file mkdir $out_dir
    set slices [load_flat_design SS]
    apply_top_constraints func $slices
} elseif {$level eq "slice"} {
    read_corner_libraries SS
    read_verilog $::env(FLAT_SLICE_NETLIST)
    link_design vdtlb_slice
    read_spef $::env(FLAT_SLICE_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/vdtlb_slice_func.sdc
} else {
    read_corner_libraries SS
    read_liberty $::env(CLOCK_SLICE_LIB)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design vdtlb_top
    read_spef $::env(FLAT_TOP_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/vdtlb_top_func.sdc
}
set_propagated_clock [all_clocks]

# PATHS BEFORE
if {$target eq "all"} {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
} else {
    set ends [get_pins -of_objects [get_cells $target] -filter "direction == input"]
    set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]
}
puts "vt: [llength $paths] endpoints of $target under $margin ps"
set before {}
set cells {}
foreach path $paths {
    if {[get_property $path slack] > $margin} continue
    dict set before [get_full_name [get_property $path endpoint]] [get_property $path slack]
    foreach point [lrange [get_property $path points] 1 end] {
        set cell [get_cells -of_objects [get_property $point pin]]
        set master [get_property $cell ref_name]
        if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master]} {
            dict set cells [get_full_name $cell] $master
        }
    }
}

# SWAP TO SLVT
# Registers stay as they are, and only the logic cells of the paths change their threshold. Flat, a cell
# of one slice is swapped in all of them, since every slice is the same layout.
if {$level eq "flat"} {
    set slice_cells {}
    dict for {name master} $cells {
        if {[regexp {^u_slice\d+/(.*)$} $name -> inner]} {
            dict set slice_cells $inner $master
            dict unset cells $name
        }
    }
    set top_count [dict size $cells]
    dict for {inner master} $slice_cells {
        foreach slice $slices {
            dict set cells $slice/$inner $master
        }
    }
    puts "vt: [dict size $slice_cells] cells in each slice and $top_count at the top"
}
set swapped 0
dict for {name master} $cells {
    set cell [get_cells $name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
    regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin
    set library_cell [get_lib_cells -quiet */$twin]
    if {![llength $library_cell]} continue
    replace_cell $cell [lindex $library_cell 0]
    incr swapped
}
puts "vt: $swapped cells swapped to SLVT"

# PATHS AFTER
set worst_before [tcl::mathfunc::min {*}[dict values $before]]
if {$target ne "all"} {
    set worst_after 1e9
    dict for {endpoint slack} $before {
        set pin [get_pins -quiet $endpoint]
        if {![llength $pin]} {
            set pin [get_ports $endpoint]
        }
        set after [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
        if {[dict size $before] <= 20} {
            puts [format "vt: %-50s %7.1f ps to %7.1f ps" $endpoint $slack $after]
        }
        set worst_after [expr {min($worst_after, $after)}]
    }
    puts [format "vt: worst %.1f ps before, %.1f ps after" $worst_before $worst_after]
}
set still [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
puts [format "vt: worst %.1f ps before; after the swap, WNS %.1f ps and %d endpoints under %s ps" \
    $worst_before [worst_slack -max] [llength $still] $margin]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max $margin -format end \
    -digits 1
