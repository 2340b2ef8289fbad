set top_mode shift
set clk_core_period 10000
set clk_fab_period 10000

# MODE
# Shift mode holds the scan enable high, so only the chains and the clock gate test enables are timed.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the reset synchronizer bypass on, as the tester does.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset released while the chains shift. Through the bypass it would otherwise
# reach every core flop as a data path that the reset's hold exception was never meant to cover.
set_case_analysis 1 [get_ports rst_core_n]

source [file join [file dirname [info script]] vdtlb_top.sdc]
