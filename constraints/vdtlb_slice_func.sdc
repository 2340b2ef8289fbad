set slice_mode func
set clk_core_period 833

# MODE
# Functional mode holds the scan enable low, so no shift path is timed at speed.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test bypasses off.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] vdtlb_slice.sdc]
