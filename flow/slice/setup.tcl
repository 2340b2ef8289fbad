set design vdtlb_slice
set build_dir build/slice
if {[info exists ::env(SLICE_BUILD_DIR)]} {
    set build_dir $::env(SLICE_BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir

set platform $::env(FLOW_HOME)/platforms/asap7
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
# The flow times at SS alone. The timing views take FF from SLICE_CORNER.
set corner SS
if {[info exists ::env(SLICE_CORNER)]} {
    set corner $::env(SLICE_CORNER)
}
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $library_dates {
        set library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*]
        if {[llength $library] != 1} {
            error "setup: no single $group $vt library for corner $corner"
        }
        read_liberty $library
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Called after the design is loaded, since the barred cells and wire values live in the session.
proc load_session_settings {} {
    global platform
    source $platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* ICG* SDFL*}
    set_routing_layers -signal M2-M6 -clock M4-M6
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}
