# HAND-OFF TIMING CHECK, MODEL SIDE
# Times a wrapper that holds vdtlb_top as one cell of its Liberty view (HANDOFF_LIB), with every wrapper
# port wired to the same port of the block, under the wrapper constraints that the reference side wrote
# for the corner. The constraints' derate applies to the block cell as to the wrapper, which is how the
# view's slacks match the block's own; the slacks with the block cell at 1.0 are written beside them,
# over both data edges and on each edge. Writes HANDOFF_OUT/model_CORNER.tsv.
# Runs in sta.
source [file join [file dirname [info script]] handoff_common.tcl]

set corner [string toupper [handoff_setting HANDOFF_CORNER]]
set folder [handoff_setting HANDOFF_FOLDER build/handoff/vdtlb_top]
set view [handoff_setting HANDOFF_LIB $folder/vdtlb_top_[string tolower $corner].lib]
set netlist [handoff_setting HANDOFF_NETLIST $folder/vdtlb_top.v]
set out_dir [handoff_setting HANDOFF_OUT build/checks/handoff/timing]
set wrapper_sdc [handoff_setting HANDOFF_WRAPPER_SDC $out_dir/wrapper_[string tolower $corner].sdc]
set platform $::env(FLOW_HOME)/platforms/asap7
# The thread count is given on the command line (sta -threads).

foreach file [list $view $netlist $wrapper_sdc] {
    if {![file exists $file] || [file size $file] == 0} {
        error "handoff_timing_model: $file is missing or empty"
    }
}
handoff_read_corner_libraries $platform/lib/NLDM $corner
read_liberty $view
set ports [handoff_module_ports $netlist vdtlb_top]
set wrapper_file $out_dir/vdtlb_top_wrapper.v
handoff_write_wrapper $wrapper_file vdtlb_top_wrapper vdtlb_top $ports
read_verilog $wrapper_file
link_design vdtlb_top_wrapper
if {[get_property [get_cells u_top] ref_name] ne "vdtlb_top" || ![llength [get_lib_cells -quiet */vdtlb_top]]} {
    error "handoff_timing_model: u_top is not the cell of $view"
}
read_sdc $wrapper_sdc

# The derate of the constraints, to be taken off the block cell for the second reading.
set derates {early 1.0 late 1.0}
set file [open $wrapper_sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)\s*$} $line -> side value]} {
        dict set derates $side $value
    }
}
close $file
proc derate_block {early late} {
    set_timing_derate -early -cell_delay $early [get_cells u_top]
    set_timing_derate -late -cell_delay $late [get_cells u_top]
}

set derated [handoff_port_slacks]
derate_block 1.0 1.0
set underated [handoff_port_slacks]

set table [open $out_dir/model_[string tolower $corner].tsv w]
puts $table [join {port direction setup hold setup_block_underated hold_block_underated setup_rise setup_fall hold_rise
    hold_fall setup_rise_block_underated setup_fall_block_underated hold_rise_block_underated
    hold_fall_block_underated} \t]
dict for {name entry} $derated {
    lassign $entry direction setup hold setup_rise setup_fall hold_rise hold_fall
    set plain [lrange [dict get $underated $name] 1 end]
    puts $table [join [list $name $direction $setup $hold {*}[lrange $plain 0 1] $setup_rise $setup_fall $hold_rise \
        $hold_fall {*}[lrange $plain 2 end]] \t]
}
close $table
puts "model: $corner: [dict size $derated] ports timed through [file tail $view]"
