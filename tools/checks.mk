CHECKS_BUILD := build/checks
FLOORPLAN_CHECK := openroad -exit -no_init -threads 1 checks/floorplan_check.tcl
FAULTS_BUILD := $(CHECKS_BUILD)/faults

XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
XCHECK_FAULT_BUILD := $(CHECKS_BUILD)/xcheck_fault
XCHECK_TB := tests/xcheck/vdtlb_top_xcheck_tb.sv
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_RTL := rtl/vdtlb_pkg.sv $(filter-out rtl/vdtlb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_PATCH := tests/cases/xcheck_no_ready_reset.patch
POPPY_SIM := poppy sim --threads 2 --build-threads 2 -nospecify --seed 1

.PHONY: floorplan-check floorplan-check-fault xcheck xcheck-fault

# FLOORPLAN AND SCAN
# The check reads what the layout stages left in build/slice and build/top and builds nothing itself.
floorplan-check:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for level in slice top; do \
		log=$(CHECKS_BUILD)/floorplan_$$level.log; \
		FLOORPLAN_LEVEL=$$level $(FLOORPLAN_CHECK) > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)  |passed, ' $$log || tail -n 20 $$log; \
	done; \
	exit $$status

# FLOORPLAN FAULTS
# Each case breaks one copy of a placed DEF and needs the named item to pass on the clean DEF and to
# fail on the copy, with a failing exit status.
define floorplan_fault
@mkdir -p $(FAULTS_BUILD)
@FLOORPLAN_LEVEL=$(1) $(FLOORPLAN_CHECK) > $(FAULTS_BUILD)/$@_clean.log 2>&1; \
	grep -q '^PASS  $(1) $(3):' $(FAULTS_BUILD)/$@_clean.log || \
	{ echo "FAIL $@: '$(3)' does not pass on the clean $(1) DEF, so the case proves nothing"; exit 1; }
@python3 tests/cases/break_def.py $(2) --out $(FAULTS_BUILD)/$@.def build/$(1)/3_place.def
@if FLOORPLAN_LEVEL=$(1) PLACED_DEF=$(FAULTS_BUILD)/$@.def $(FLOORPLAN_CHECK) > $(FAULTS_BUILD)/$@.log 2>&1; then \
	echo "FAIL $@: the check passed a broken DEF"; exit 1; fi
@grep '^FAIL  $(1) $(3):' $(FAULTS_BUILD)/$@.log || { echo "FAIL $@: '$(3)' did not fail"; exit 1; }
@echo "PASS $@"
endef

# A check that cannot read its inputs must fail too.
define floorplan_refusal
@mkdir -p $(FAULTS_BUILD)
@if FLOORPLAN_LEVEL=$(1) $(2) $(FLOORPLAN_CHECK) > $(FAULTS_BUILD)/$@.log 2>&1; then \
	echo "FAIL $@: the check passed without its inputs"; exit 1; fi
@grep '^FAIL  $(1) $(3):' $(FAULTS_BUILD)/$@.log || { echo "FAIL $@: '$(3)' did not fail"; exit 1; }
@echo "PASS $@"
endef

FLOORPLAN_FAULTS := fault-slice-macro-mirrored fault-slice-pin-moved fault-slice-scan-cut \
	fault-top-slice-unmirrored fault-top-pin-moved fault-slice-no-layers fault-top-no-def
.PHONY: $(FLOORPLAN_FAULTS)

floorplan-check-fault: $(FLOORPLAN_FAULTS)

fault-slice-macro-mirrored:
	$(call floorplan_fault,slice,--mirror fakeram_256x128,256x128 mirrored pairs)

fault-slice-pin-moved:
	$(call floorplan_fault,slice,--move-pin lka_valid,signal pins on the spine edge)

fault-slice-scan-cut:
	$(call floorplan_fault,slice,--cut-scan 500,scan coverage)

fault-top-slice-unmirrored:
	$(call floorplan_fault,top,--orient u_slice5=N,north row mirrored)

fault-top-pin-moved:
	$(call floorplan_fault,top,--move-pin fill_valid,pins by edge)

fault-slice-no-layers:
	@mkdir -p $(FAULTS_BUILD)
	@grep -v set_routing_layers flow/slice/setup.tcl > $(FAULTS_BUILD)/setup_without_layers.tcl
	$(call floorplan_refusal,slice,FLOW_SETTINGS=$(FAULTS_BUILD)/setup_without_layers.tcl,routing layers)

fault-top-no-def:
	$(call floorplan_refusal,top,PLACED_DEF=$(FAULTS_BUILD)/absent.def,inputs)

# FOUR-STATE RESET CHECK
# The kit's clock gate model is read from the platform at run time. Its timing checks stay off.
define xcheck_files
printf '%s\n' $(1) $(sort $(wildcard tb/models/*.sv)) -v $(XCHECK_CELLS) $(XCHECK_TB)
endef

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@$(call xcheck_files,$(XCHECK_RTL)) > $(XCHECK_BUILD)/files.f
	@status=0; \
	$(POPPY_SIM) -f $(XCHECK_BUILD)/files.f --top vdtlb_top_xcheck_tb > $(XCHECK_BUILD)/run.log 2>&1 || status=1; \
	grep -E 'X-CHECK|PASS|FAIL' $(XCHECK_BUILD)/run.log || tail -n 20 $(XCHECK_BUILD)/run.log; \
	grep -q '^PASS vdtlb_top_xcheck' $(XCHECK_BUILD)/run.log || status=1; \
	exit $$status

# The patch drops the reset of one ready flop in a copy of the RTL, and the check must catch it.
xcheck-fault:
	@rm -rf $(XCHECK_FAULT_BUILD)
	@mkdir -p $(XCHECK_FAULT_BUILD)
	@cp -r rtl $(XCHECK_FAULT_BUILD)/rtl
	@patch -s -p1 -d $(XCHECK_FAULT_BUILD) < $(XCHECK_PATCH) || \
		{ echo "FAIL xcheck-fault: $(XCHECK_PATCH) no longer applies to rtl/"; exit 1; }
	@$(call xcheck_files,$(addprefix $(XCHECK_FAULT_BUILD)/,$(XCHECK_RTL))) > $(XCHECK_FAULT_BUILD)/files.f
	@if $(POPPY_SIM) -f $(XCHECK_FAULT_BUILD)/files.f --top vdtlb_top_xcheck_tb > $(XCHECK_FAULT_BUILD)/run.log 2>&1; then \
		echo "FAIL xcheck-fault: the testbench passed the patched RTL"; exit 1; fi
	@grep -E 'X-CHECK' $(XCHECK_FAULT_BUILD)/run.log | head -n 5
	@grep -q 'X-CHECK: .*_ready is ' $(XCHECK_FAULT_BUILD)/run.log || \
		{ echo "FAIL xcheck-fault: the run failed, but not on an unknown ready"; exit 1; }
	@echo "PASS xcheck-fault"
