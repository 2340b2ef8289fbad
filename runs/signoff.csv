name,figure,value
vdtlb_slice,bench_walk_cycles,774
vdtlb_slice,cell_area_um2,3726.3
vdtlb_slice,core_area_um2,22660.1
vdtlb_slice,die_area_um2,22660.1
vdtlb_slice,excepted_endpoints,0
vdtlb_slice,exceptions,4
vdtlb_slice,hold_slack_ns,0.007882
vdtlb_slice,period_ns,0.833
vdtlb_slice,power_mw,49.1346
vdtlb_slice,setup_slack_ns,0.007898
vdtlb_slice,synth_cells,21924
vdtlb_slice,timed_endpoints,19236
vdtlb_slice,wire_length_um,263168
