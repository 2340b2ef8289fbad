if {![info exists slice_mode]} {
    set slice_mode flow
    set clk_core_period 833
}

# CLK_CORE
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays take a 10% derate.
foreach sram {fakeram_256x128 fakeram7_64x256} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# PORT ELECTRICAL
set slice_inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set slice_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $slice_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set_input_delay {*}$outside -max 600 $slice_inputs
set_input_delay {*}$outside -min 30 $slice_inputs

set_output_delay {*}$outside -max 600 $slice_outputs
set_output_delay {*}$outside -min -30 $slice_outputs

# TEST PORTS
if {$slice_mode eq "flow"} {
    # The flow leaves scan_en and test_mode free so that shift paths get hold repair. Both switch only in test,
    # where clk_core runs at 10 ns, so their paths get twelve cycles.
    set_multicycle_path -setup 12 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 11 -from [get_ports {scan_en test_mode}]
}
