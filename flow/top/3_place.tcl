source [file dirname [info script]]/libraries.tcl

read_db $build_dir/2_power.odb
read_sdc constraints/vdtlb_top.sdc
source $platform/setRC.tcl

# ROUTING LAYERS
# M7 is the only signal layer over a slice. M8 and M9 carry power only.
set_routing_layers -signal M1-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The top logic fills about a tenth of the spine, so the density is a local target that packs each
# unit around its registers.
global_placement -timing_driven -routability_driven -density 0.6

# The regions hold the registers during global placement only. Repair buffers join the group of their
# driver, and the legalizer keeps other cells out of a region, so both would drag cells far from where
# global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# REPAIR
# Crossings run up to 480 um along the spine, so nets are cut at 180 um before timing repair, and the
# slews that timing repair leaves are mended after it.
estimate_parasitics -placement
repair_design -max_wire_length 180
repair_timing -setup -skip_pin_swap
repair_design -max_wire_length 180

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# OUTPUT
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
