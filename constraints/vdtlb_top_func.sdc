set top_mode func
set clk_core_period 833
set clk_fab_period 2000

# MODE
# Functional mode holds the scan enable low, so no shift path is timed at speed.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the reset synchronizer bypass off.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] vdtlb_top.sdc]
