set design vdtlb_slice
set build_dir build/slice
if {[info exists ::env(SLICE_BUILD_DIR)]} {
    set build_dir $::env(SLICE_BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir

set platform $::env(FLOW_HOME)/platforms/asap7
source tools/layout_hooks.tcl
set lib_dir $platform/lib/NLDM

set_thread_count 4

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef

# LIBRARIES
# Placement times at SS alone. The clock tree, routing and ECO stages set corners to {SS FF} before
# sourcing this file, and the timing views take one corner from SLICE_CORNER.
if {![info exists corners]} {
    set corners SS
    if {[info exists ::env(SLICE_CORNER)]} {
        set corners $::env(SLICE_CORNER)
    }
}
set corner [lindex $corners 0]
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}[lmap name $corners {string tolower $name}]
}
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach name $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner [string tolower $name]]
    }
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $library_dates {
            set library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${name}_nldm_$date.lib*]
            if {[llength $library] != 1} {
                error "setup: no single $group $vt library for corner $name"
            }
            read_liberty {*}$corner_option $library
        }
    }
    # The SRAM views are typical only and serve every corner, with the derate of the SDC.
    read_liberty {*}$corner_option $lib_dir/fakeram_256x128.lib
    read_liberty {*}$corner_option $lib_dir/fakeram7_64x256.lib
}

# Called after the design is loaded, since the barred cells and wire values live in the session.
proc load_session_settings {} {
    global platform
    source $platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* ICG* SDFL*}
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# FILL
# Fillers follow the implant of their neighbours, so every Vt has its own. Decaps go first, largest
# first.
set filler_cells {}
foreach flavor {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend filler_cells DECAPx${size}_ASAP7_75t_$flavor
    }
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}
