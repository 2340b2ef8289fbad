[[mode]]
name = "func"
sdc = ["constraints/vdtlb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdtlb_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vdtlb_top_capture.sdc"]

# scan capture, at the tester's 10 ns
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[macro]]
name = "vdtlb_slice"
lef = "build/slice/vdtlb_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/vdtlb_slice_ss.lib", fast = "build/slice/vdtlb_slice_ff.lib", typical = "build/slice/vdtlb_slice_tt.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# clocks, resets and test ports, north edge
[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 4.0

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# every port in scan shift, at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan capture, at 10 ns
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset, asynchronous to the core clock, into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ahb.u_core_sync.first_stage"]
modes = ["capture"]
reason = "in capture, test_mode takes the core reset past its synchronizer, so the core flops take it as a clocked input and the fabric side's copy of the core reset state takes it into its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_registers.acknowledge", "u_core_reset.second_stage"]
reason = "four-phase request and acknowledge between the clocks, and the core reset state seen by the fabric side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_address", "u_ahb.held_write", "u_ahb.held_data", "u_registers.read_data"]
reason = "held address, write flag, write data and read data, stable from before the request or acknowledge that selects them until it falls"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 13 passes from the clk_fab flops to the clk_core flops"

[[allow]]
what = "unread_input"
names = ["fill_rsvd", "inv_rsvd"]
reason = "reserved bits of the fill and invalidation ports, ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike as a transfer and IDLE and BUSY alike as none, so htrans[1] alone decides"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops join the 16 chains after the first placement, ahead of the slice chains, so each slice's scan inputs are rewired from the top's ports to the end of its chain's top share, and are held at 0 here as they are unused with scan_en low"
