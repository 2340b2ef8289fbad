set platform $env(FLOW_HOME)/platforms/asap7
source tools/layout_hooks.tcl
set lib_dir $platform/lib/NLDM
set build_dir $env(TOP_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $env(SLICE_LEF)

# CORNERS
# Placement times at SS alone. From the clock tree on, a stage sets corners to {SS FF} before it sources
# this file, so that setup is repaired at SS and hold at FF in one session.
if {![info exists corners]} {
    set corners SS
}
set slice_libraries [dict create SS $env(SLICE_LIB)]
if {[info exists env(SLICE_FAST_LIB)]} {
    dict set slice_libraries FF $env(SLICE_FAST_LIB)
}
if {[llength $corners] > 1} {
    define_corners {*}[lmap name $corners {string tolower $name}]
}
# The FF folder holds a later SIMPLE RVT library under two names, so every library is named by its date.
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach name $corners {
    set corner_option {}
    if {[llength $corners] > 1} {
        set corner_option [list -corner [string tolower $name]]
    }
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $library_dates {
            set library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${name}_nldm_$date.lib*]
            if {[llength $library] != 1} {
                error "libraries: no single $group $vt library for corner $name"
            }
            read_liberty {*}$corner_option $library
        }
    }
    if {![dict exists $slice_libraries $name]} {
        error "libraries: no slice timing view for corner $name"
    }
    read_liberty {*}$corner_option [dict get $slice_libraries $name]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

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
