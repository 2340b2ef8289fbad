source flow/slice/setup.tcl

read_db $build_dir/1_floorplan.odb
read_sdc constraints/$design.sdc
load_session_settings

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
# Repair may otherwise fold a port buffer into the logic behind it, and every switching port must
# keep one.
set_dont_touch [get_cells {input* output*}]

# FIRST PLACEMENT
place_globally 1 -timing_driven -density 0.6

# SCAN CHAINS
source flow/scan/stitch_chains.tcl

# PLACEMENT WITH THE CHAINS
place_globally 1 -incremental -timing_driven -density 0.6

write_stage 2_global_place
