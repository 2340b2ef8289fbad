# FOUR-STATE RESET CHECK ON THE ROUTED NETLISTS
# The RTL testbench runs unchanged on the top's routed netlist, with the slice's routed netlist for the
# eight slices, the kit's cell models and the SRAM models in tb/models. The kit ships RVT models only,
# so the LVT and SLVT copies are made as for the SRAM gate check. The netlists are named by their full
# path, which no layout rule has as a target, so the check never starts a layout flow.
XCHECK_NETLIST ?= build/top/vdtlb_top.v
XCHECK_SLICE_NETLIST ?= build/slice/vdtlb_slice.v
XCHECK_PACKAGE ?= rtl/vdtlb_pkg.sv
XCHECK_NETLIST_BUILD = $(CHECKS_BUILD)/xcheck_netlist
XCHECK_NETLIST_FAULT_BUILD = $(CHECKS_BUILD)/xcheck_netlist_fault
XCHECK_NETLIST_INPUTS := $(abspath $(XCHECK_NETLIST) $(XCHECK_SLICE_NETLIST))
XCHECK_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: xcheck-netlist xcheck-netlist-fault

# $(1) folder of the cell models
define xcheck_cells
python3 tests/scan/flavor_models.py $(XCHECK_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(XCHECK_CELL_DIR)/empty.v \
	--out $(1)/asap7_cells.v > $(1)/models.log
endef

# $(1) cell models, $(2) top netlist
define xcheck_netlist_files
printf '%s\n' $(XCHECK_PACKAGE) $(sort $(wildcard tb/models/*.sv)) -v $(1) $(XCHECK_SLICE_NETLIST) $(2) $(XCHECK_TB)
endef

xcheck-netlist: $(XCHECK_NETLIST_INPUTS)
	@rm -rf $(XCHECK_NETLIST_BUILD)
	@mkdir -p $(XCHECK_NETLIST_BUILD)
	@$(call xcheck_cells,$(XCHECK_NETLIST_BUILD))
	@$(call xcheck_netlist_files,$(XCHECK_NETLIST_BUILD)/asap7_cells.v,$(XCHECK_NETLIST)) > $(XCHECK_NETLIST_BUILD)/files.f
	@status=0; \
	$(POPPY_SIM) -f $(XCHECK_NETLIST_BUILD)/files.f --top vdtlb_top_xcheck_tb > $(XCHECK_NETLIST_BUILD)/run.log 2>&1 || status=1; \
	grep -E 'X-CHECK|PASS|FAIL' $(XCHECK_NETLIST_BUILD)/run.log || tail -n 20 $(XCHECK_NETLIST_BUILD)/run.log; \
	grep -q '^PASS vdtlb_top_xcheck' $(XCHECK_NETLIST_BUILD)/run.log || status=1; \
	exit $$status

# NETLIST FAULTS
# Each case ties the reset inputs of the gate at the data pin of one control flop to the released level,
# in a copy of the top netlist, and names the port that must then be unknown. The request buffer's ready
# flop loads its next state during reset instead, and its fan-in is reset on the same edge as the flop
# would have been, so rx_req_ready is unknown for one cycle only, the first one the testbench checks. The
# AHB ready flop holds its state outside a transfer and stays unknown well past the release of the bus
# reset. The clean netlist must pass first, or the cases prove nothing.
XCHECK_NETLIST_FAULTS ?= u_rx_buffer.req_ready:rx_req_ready:u_core_reset. u_ahb.ahb_hreadyout:ahb_hreadyout:rst_fab_n

xcheck-netlist-fault: $(XCHECK_NETLIST_INPUTS)
	@rm -rf $(XCHECK_NETLIST_FAULT_BUILD)
	@mkdir -p $(XCHECK_NETLIST_FAULT_BUILD)/clean
	@$(call xcheck_cells,$(XCHECK_NETLIST_FAULT_BUILD))
	@$(call xcheck_netlist_files,$(XCHECK_NETLIST_FAULT_BUILD)/asap7_cells.v,$(XCHECK_NETLIST)) > $(XCHECK_NETLIST_FAULT_BUILD)/clean/files.f
	@$(POPPY_SIM) -f $(XCHECK_NETLIST_FAULT_BUILD)/clean/files.f --top vdtlb_top_xcheck_tb > $(XCHECK_NETLIST_FAULT_BUILD)/clean/run.log 2>&1; \
	grep -q '^PASS vdtlb_top_xcheck' $(XCHECK_NETLIST_FAULT_BUILD)/clean/run.log || \
		{ echo "FAIL xcheck-netlist-fault: the clean netlist does not pass, so the cases prove nothing"; exit 1; }
	@for fault in $(XCHECK_NETLIST_FAULTS); do \
		set -- $$(echo $$fault | tr : ' '); flop=$$1; port=$$2; reset=$$3; \
		folder=$(XCHECK_NETLIST_FAULT_BUILD)/$$port; \
		mkdir -p $$folder; \
		python3 tests/cases/break_reset_term.py $(XCHECK_NETLIST) --flop $$flop --reset $$reset --out $$folder/vdtlb_top.v || \
			{ echo "FAIL xcheck-netlist-fault: the reset term of $$flop was not found"; exit 1; }; \
		$(call xcheck_netlist_files,$(XCHECK_NETLIST_FAULT_BUILD)/asap7_cells.v,$$folder/vdtlb_top.v) > $$folder/files.f; \
		if $(POPPY_SIM) -f $$folder/files.f --top vdtlb_top_xcheck_tb > $$folder/run.log 2>&1; then \
			echo "FAIL xcheck-netlist-fault: the testbench passed the netlist without the reset of $$flop"; exit 1; fi; \
		grep -E 'X-CHECK: [0-9.]+ ns' $$folder/run.log | head -n 3; \
		grep -E 'X-CHECK: [0-9]+ core' $$folder/run.log; \
		grep -q "X-CHECK: .*cycle: $$port is " $$folder/run.log || \
			{ echo "FAIL xcheck-netlist-fault: the run failed, but not on an unknown $$port"; exit 1; }; \
	done
	@echo "PASS xcheck-netlist-fault"
