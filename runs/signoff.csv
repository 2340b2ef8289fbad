name,figure,value
vdtlb_slice,bench_walk_cycles,774
vdtlb_slice,cell_area_um2,3820.46
vdtlb_slice,core_area_um2,22660.1
vdtlb_slice,die_area_um2,22660.1
vdtlb_slice,excepted_endpoints,0
vdtlb_slice,exceptions,4
vdtlb_slice,hold_slack_ns,0.012041
vdtlb_slice,period_ns,0.833
vdtlb_slice,power_mw,32.884
vdtlb_slice,setup_slack_ns,0.016126
vdtlb_slice,synth_cells,22568
vdtlb_slice,timed_endpoints,19248
vdtlb_slice,wire_length_um,265534
vdtlb_top,bench_cycles,10288
vdtlb_top,bench_latency_cycles,7
vdtlb_top,bench_peak_per_kcycle,2000
vdtlb_top,bench_sustained_per_kcycle,1861
vdtlb_top,bench_walk_cycles,795
vdtlb_top,cell_area_um2,2997.65
vdtlb_top,core_area_um2,114819
vdtlb_top,die_area_um2,217138
vdtlb_top,excepted_endpoints,476
vdtlb_top,exceptions,23
vdtlb_top,hold_slack_ns,0.01264
vdtlb_top,max_delays_ns,12.433
vdtlb_top,period_ns,0.833
vdtlb_top,power_mw,274.939
vdtlb_top,setup_slack_ns,0.029146
vdtlb_top,synth_cells,9391
vdtlb_top,timed_endpoints,28807
vdtlb_top,wire_length_um,509444
