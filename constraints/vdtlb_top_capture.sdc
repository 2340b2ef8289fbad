set top_mode capture
set clk_core_period 10000
set clk_fab_period 10000

# MODE
# Capture holds the scan enable low and the reset synchronizer bypass on, with both clocks at the
# tester's 10 ns.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] vdtlb_top.sdc]
