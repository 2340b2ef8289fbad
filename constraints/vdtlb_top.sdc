if {![info exists top_mode]} {
    set top_mode flow
    set clk_core_period 833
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
# rst_fab_n is the bus reset. The bus releases it on a clk_fab edge and the address-phase registers reset
# straight from it, so it is timed as a synchronous bus input, with no exception.
set ahb_inputs [get_ports -filter "direction == input" {ahb_* rst_fab_n}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan and test, north edge
# scan_en and test_mode are static in every sign-off mode, and only need to reach their loads in time
# for the flow to buffer them.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

if {$top_mode eq "flow"} {
    # The flow leaves scan_en and test_mode free so that shift paths get hold repair. Both switch only in
    # test, where both clocks run at 10 ns, so their paths get twelve core or five fabric cycles. The hold
    # counts are taken at the capture clock too, since these inputs are timed from clk_core.
    set test_ports [get_ports {scan_en test_mode}]
    set_multicycle_path -setup 12 -from $test_ports -to [get_clocks clk_core]
    set_multicycle_path -hold -end 11 -from $test_ports -to [get_clocks clk_core]
    set_multicycle_path -setup 5 -from $test_ports -to [get_clocks clk_fab]
    set_multicycle_path -hold -end 4 -from $test_ports -to [get_clocks clk_fab]
}

# SCAN PATHS BETWEEN THE CLOCKS
# The chain that holds the clk_fab flops crosses between the clocks twice: from its scan_in port, which
# is timed on clk_core, into the first clk_fab flop, and from the lockup latch into the first clk_core
# flop. These paths carry data only while scan_en is high, and shift mode, with both clocks at 10 ns,
# times them as synchronous paths. Outside shift mode they are asynchronous crossings, so they get the
# one-cycle bound of the other crossings and no hold check.
if {$top_mode ne "shift"} {
    set scan_ports [get_ports {scan_in[*]}]
    set_max_delay $clk_core_period -ignore_clock_latency -from $scan_ports -to [get_clocks clk_fab]
    set_false_path -hold -from $scan_ports -to [get_clocks clk_fab]
    # The lockup latches exist only once the chains are stitched after the first placement.
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_max_delay $clk_core_period -ignore_clock_latency -from $lockups -to [get_clocks clk_core]
        set_false_path -hold -from $lockups -to [get_clocks clk_core]
    }
}

# CORE RESET
# rst_core_n is asynchronous and enters the two-stage synchronizer u_core_reset. It is bounded to one core
# cycle for the test_mode bypass, and has no hold check because the second stage absorbs a miss at the
# first. Its input delay stays on the clock edge and not on the mean register arrival, because the bound
# ignores clock latency and would otherwise lose the latency of the reference register.
# In capture the bypass takes rst_core_n straight to the core flops, and the tester launches it from a
# rising clk_core edge, as it does scan_en. It is then timed as a clocked input, with its hold check.
if {$top_mode eq "capture"} {
    set_input_delay {*}$core_outside -max 300 [get_ports rst_core_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
} else {
    set_input_delay -clock clk_core 0 [get_ports rst_core_n]
    set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_core_n]
    set_false_path -hold -from [get_ports rst_core_n]
}

# REGISTER HANDSHAKE, FABRIC TO CORE
# The request is asynchronous at u_request_sync. One core cycle bounds its settling time at the first stage.
set request_start [get_cells {u_ahb.request$*}]
set request_end [get_pins {u_registers.u_request_sync.first_stage$*/D}]
set_max_delay $clk_core_period -ignore_clock_latency -from $request_start -to $request_end
# The request level is held until the acknowledge returns, so the first stage needs no hold check.
set_false_path -hold -from $request_start -to $request_end

# The held address, write bit and data load on the same fabric edge as the request, and the access copy
# takes them two core cycles (1666 ps) after the request reaches the first synchronizer stage. The bound
# of 1.6 ns is longer than the request bound and shorter than those two cycles, so they have settled when
# they are copied, whatever the request path takes.
set held_start [get_cells {u_ahb.held_address[*]$* u_ahb.held_write$* u_ahb.held_data[*]$*}]
set held_end [get_pins {u_registers.access_address[*]$*/D u_registers.access_write$*/D u_registers.access_data[*]$*/D}]
set_max_delay 1600 -ignore_clock_latency -from $held_start -to $held_end
# The held registers load only under the handshake and stay stable until the acknowledge returns.
set_false_path -hold -from $held_start -to $held_end

# REGISTER HANDSHAKE, CORE TO FABRIC
# The acknowledge is asynchronous at u_acknowledge_sync. One core cycle bounds its settling time.
set acknowledge_start [get_cells {u_registers.acknowledge$*}]
set acknowledge_end [get_pins {u_ahb.u_acknowledge_sync.first_stage$*/D}]
set_max_delay $clk_core_period -ignore_clock_latency -from $acknowledge_start -to $acknowledge_end
# The acknowledge level is held until the request falls.
set_false_path -hold -from $acknowledge_start -to $acknowledge_end

# The synchronized core reset is sampled by u_core_sync on the fabric side, with the same bound.
set core_state_start [get_cells {u_core_reset.second_stage$*}]
set core_state_end [get_pins {u_ahb.u_core_sync.first_stage$*/D}]
set_max_delay $clk_core_period -ignore_clock_latency -from $core_state_start -to $core_state_end
# The core reset state changes only at a reset, which the two stages of u_core_sync absorb.
set_false_path -hold -from $core_state_start -to $core_state_end

# The read data loads on the same core edge as the acknowledge, and hrdata takes it two fabric cycles
# after the acknowledge reaches the first stage. The bound of the held fields is used here too.
set read_start [get_cells {u_registers.read_data[*]$*}]
set read_end [get_pins {u_ahb.ahb_hrdata[*]$*/D}]
set_max_delay 1600 -ignore_clock_latency -from $read_start -to $read_end
# The read data stays stable until the request falls.
set_false_path -hold -from $read_start -to $read_end
