proc setting {index name} {
    global argv env
    if {[llength $argv] > $index} {
        return [lindex $argv $index]
    }
    if {[info exists env($name)] && $env($name) ne ""} {
        return $env($name)
    }
    error "synth.tcl: give LEVEL TOP FILE.. or set $name"
}

set level [setting 0 SYNTH_LEVEL]
set top [setting 1 SYNTH_TOP]
if {[llength $argv] > 2} {
    set rtl_files [lrange $argv 2 end]
} else {
    set rtl_files [setting 2 SYNTH_FILES]
}

set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

set threads 4
if {[info exists env(THREADS)] && $env(THREADS) ne ""} {
    set threads $env(THREADS)
}
set_thread_count $threads

# LIBRARIES
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_flavors {RVT LVT SLVT}

foreach vt $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]
if {[info exists env(SYNTH_EXTRA_LIBS)]} {
    lappend macro_libs {*}$env(SYNTH_EXTRA_LIBS)
}
read_liberty $macro_libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
if {[info exists env(SYNTH_EXTRA_LEFS)]} {
    read_lef $env(SYNTH_EXTRA_LEFS)
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# Only flops with a scan twin are allowed (DFFHQNx1 to x3 become SDFHx1 to x3 after the floorplan).
# DFFHQx4 and the low-phase and set/reset flops have none.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL*
}
# SYNTH_DONT_USE adds cells that one level must not take, such as the full adder at the top, whose
# CON to SN arc the view writer leaves out. Unset, it changes no netlist.
if {[info exists env(SYNTH_DONT_USE)] && $env(SYNTH_DONT_USE) ne ""} {
    lappend dont_use {*}$env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# SLVT is held under 32% of cells by making each SLVT twin count as larger, so it is taken only where
# RVT and LVT cannot make the path. The count is checked after mapping.
set slvt_limit 0.32
set_layout_estimate -figures {leak_price 0.25}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top -include rtl $rtl_files
link_design $top

# Instantiated clock gates stay, also where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth.tcl: [llength $clock_gates] instantiated clock gates kept"

# The reset bypass cells of the synchronizers stay as instantiated, so the raw reset reaches the
# domain only through the test_mode term.
set bypass_cells [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7*"]
if {[llength $bypass_cells]} {
    set_dont_touch $bypass_cells
}
puts "synth.tcl: [llength $bypass_cells] instantiated reset bypass cells kept"

if {[info exists env(SYNTH_SDC)]} {
    set sdc_file $env(SYNTH_SDC)
} else {
    set sdc_file constraints/$top.sdc
}
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

report_results > $report_dir/synth_results.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt

# CELL COUNTS BY TYPE AND VT
proc cell_type {cell cell_name} {
    if {[get_property $cell is_macro]} {
        return macro
    }
    switch -glob -- $cell_name {
        fakeram* { return macro }
        DFF* - SDF* { return flop }
        ICG* { return clock_gate }
        TIE* { return tie }
        BUF* - INV* - HB* - CKINV* { return buffer }
        default { return logic }
    }
}

proc cell_vt {cell_name} {
    switch -glob -- $cell_name {
        *_ASAP7_75t_SL { return SLVT }
        *_ASAP7_75t_L { return LVT }
        *_ASAP7_75t_R { return RVT }
        default { return none }
    }
}

set types {flop clock_gate buffer logic tie macro}
set columns {RVT LVT SLVT none}
foreach type $types {
    foreach vt $columns {
        set count($type,$vt) 0
        set area($type,$vt) 0.0
    }
}
# A black box, read without a timing view, has no area and is counted as a macro of none.
set boxes {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        lappend boxes [get_full_name $cell]
        set key macro,none
        set cell_area 0.0
    } else {
        set key [cell_type $cell $master],[cell_vt $master]
    }
    incr count($key)
    set area($key) [expr {$area($key) + $cell_area}]
}
if {[llength $boxes]} {
    puts "synth.tcl: [llength $boxes] instances without a timing view, such as [lindex $boxes 0]"
}

set total_cells 0
set standard_cells 0
set vt_cells [dict create RVT 0 LVT 0 SLVT 0 none 0]
set counts [open $report_dir/synth_vt.txt w]
puts $counts [format "%-12s %8s %8s %8s %8s %10s" type RVT LVT SLVT other area_um2]
foreach type $types {
    set row [format "%-12s" $type]
    set type_area 0.0
    foreach vt $columns {
        append row [format " %8d" $count($type,$vt)]
        dict incr vt_cells $vt $count($type,$vt)
        incr total_cells $count($type,$vt)
        set type_area [expr {$type_area + $area($type,$vt)}]
    }
    puts $counts "$row [format %10.1f $type_area]"
}
set standard_cells [expr {$total_cells - [dict get $vt_cells none]}]
set slvt_share [expr {double([dict get $vt_cells SLVT]) / $standard_cells}]
puts $counts ""
puts $counts [format "standard cells %d, SLVT %d (%.1f%%, limit %.0f%%)" \
    $standard_cells [dict get $vt_cells SLVT] [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
close $counts
puts [format "synth.tcl: %d standard cells, SLVT %.1f%%" $standard_cells [expr {100 * $slvt_share}]]

# NETLIST
if {$slvt_share > $slvt_limit} {
    puts "synth.tcl: SLVT share over the limit, no netlist written"
    exit 1
}
write_netlist $out_dir/synth.v
write_register_record $out_dir/$top.registers.tsv
# The counts read the netlist back, and a black box can only be read with its timing view.
if {[llength $boxes]} {
    puts "synth.tcl: no synth_cell_counts.txt, since [llength $boxes] instances have no timing view"
    exit 0
}
set count_options {}
if {[info exists env(SYNTH_EXTRA_LIBS)]} {
    foreach lib $env(SYNTH_EXTRA_LIBS) {
        lappend count_options -macro_lib $lib
    }
}
write_cell_counts -netlist $out_dir/synth.v -top $top {*}$count_options $report_dir/synth_cell_counts.txt
