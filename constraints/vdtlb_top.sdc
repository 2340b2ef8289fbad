if {![info exists clk_core_period]} {
    set clk_core_period 833
}
if {![info exists clk_fab_period]} {
    set clk_fab_period 2000
}

# CLK_CORE
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# CLK_FAB
create_clock -name clk_fab -period $clk_fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 25 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# DMA lookup ports, west edge
set dma_inputs [get_ports -filter "direction == input" {rx_* tx_*}]
set dma_outputs [get_ports -filter "direction == output" {rx_* tx_*}]
set_input_delay {*}$core_outside -max 300 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 330 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# Fill and invalidation ports, east edge
set host_inputs [get_ports -filter "direction == input" {fill_* inv_*}]
set host_outputs [get_ports -filter "direction == output" {fill_* inv_*}]
set_input_delay {*}$core_outside -max 450 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 420 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# AHB-Lite, north edge
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan and test, north edge
# scan_en and test_mode are static in both sign-off modes, and only need to reach their loads in time
# for the flow to buffer them.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# RESETS
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$fab_outside 0 [get_ports rst_fab_n]
# Asynchronous resets into two-stage synchronizers, bounded to one cycle for the test_mode bypass.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# The synchronizer stages absorb a hold miss at the first flop.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# CLOCK CROSSINGS
# The only paths between the clocks are the AHB request and acknowledge into their synchronizers, the
# core reset state seen by the fabric side, and the held address, data and read-data registers that
# the handshake qualifies. Each is bounded to one core cycle, so a held field has settled before the
# synchronized request or acknowledge can select it.

# Fabric to core: request into its synchronizer, and the held address and data that it qualifies.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# The handshake holds the address and data stable until the acknowledge returns.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Core to fabric: acknowledge and core reset state into their synchronizers, and the held read data.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# The handshake holds the read data stable until the request falls.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
