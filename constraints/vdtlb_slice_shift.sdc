set slice_mode shift
set clk_core_period 10000

# MODE
# Shift mode holds the scan enable high, so every flop loads its scan input and the chains are timed.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test bypasses on, as the tester does.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] vdtlb_slice.sdc]
