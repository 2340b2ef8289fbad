name,figure,value
vdtlb_slice,bench_walk_cycles,774
vdtlb_slice,cell_area_um2,3793.61
vdtlb_slice,core_area_um2,22660.1
vdtlb_slice,die_area_um2,22660.1
vdtlb_slice,excepted_endpoints,0
vdtlb_slice,exceptions,4
vdtlb_slice,hold_slack_ns,0.009484
vdtlb_slice,period_ns,0.833
vdtlb_slice,power_mw,32.8906
vdtlb_slice,setup_slack_ns,0.016398
vdtlb_slice,synth_cells,22568
vdtlb_slice,timed_endpoints,19248
vdtlb_slice,wire_length_um,264487
vdtlb_top,bench_latency_cycles,7
vdtlb_top,bench_peak_per_kcycle,2000
vdtlb_top,bench_sustained_per_kcycle,1861
vdtlb_top,bench_walk_cycles,806
vdtlb_top,cell_area_um2,3049.3
vdtlb_top,core_area_um2,114819
vdtlb_top,die_area_um2,217138
vdtlb_top,excepted_endpoints,476
vdtlb_top,exceptions,23
vdtlb_top,hold_slack_ns,0.016613
vdtlb_top,max_delays_ns,12.433
vdtlb_top,period_ns,0.833
vdtlb_top,power_mw,274.162
vdtlb_top,setup_slack_ns,0.025362
vdtlb_top,synth_cells,9264
vdtlb_top,timed_endpoints,28807
vdtlb_top,wire_length_um,520545
vdtlb_top_eco,bench_cycles,10288
vdtlb_top_eco,bench_latency_cycles,7
vdtlb_top_eco,bench_peak_per_kcycle,2000
vdtlb_top_eco,bench_sustained_per_kcycle,1861
vdtlb_top_eco,bench_walk_cycles,795
vdtlb_top_eco,cell_area_um2,3061.26
vdtlb_top_eco,core_area_um2,114819
vdtlb_top_eco,die_area_um2,217138
vdtlb_top_eco,excepted_endpoints,476
vdtlb_top_eco,exceptions,23
vdtlb_top_eco,hold_slack_ns,0.016613
vdtlb_top_eco,max_delays_ns,12.433
vdtlb_top_eco,period_ns,0.833
vdtlb_top_eco,power_mw,274.347
vdtlb_top_eco,setup_slack_ns,0.026739
vdtlb_top_eco,synth_cells,9291
vdtlb_top_eco,timed_endpoints,28807
vdtlb_top_eco,wire_length_um,521339
