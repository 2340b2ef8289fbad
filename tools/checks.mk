CHECKS_BUILD := build/checks
# The floorplan check and the sessions of flat timing run in laypnr, which takes the OpenROAD commands
# of their scripts as they are. The clock tree check and the layout pictures stay on the open tool.
LAYPNR_CHECK := laypnr -exit -no_init -no_splash
FLOORPLAN_CHECK := $(LAYPNR_CHECK) -threads 1 checks/floorplan_check.tcl
FAULTS_BUILD := $(CHECKS_BUILD)/faults

XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
XCHECK_FAULT_BUILD := $(CHECKS_BUILD)/xcheck_fault
XCHECK_TB := tests/xcheck/vdtlb_top_xcheck_tb.sv
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
XCHECK_NAMES := rtl/vdtlb_pkg.sv $(filter-out rtl/vdtlb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_RTL := $(XCHECK_NAMES)
XCHECK_PATCH := tests/cases/xcheck_no_ready_reset.patch
POPPY_SIM := poppy sim --threads 1 --build-threads 1 -nospecify --seed 1

.PHONY: floorplan-check floorplan-check-fault xcheck xcheck-fault tools-present

# INSTALLED TOOLS
TOOLS_NEEDED := signoff gatesyn laypnr poppy eqcheck verilator openroad sta klayout

tools-present:
	@missing=0; for tool in $(TOOLS_NEEDED); do \
	    if command -v $$tool >/dev/null; then echo "found $$tool"; else echo "missing $$tool"; missing=1; fi; \
	done; exit $$missing

# FLOORPLAN AND SCAN
# FLOORPLAN_TOP_DEF may name the top's final DEF in place of its placed one.
FLOORPLAN_TOP_DEF ?=

# The check reads what the layout stages left in build/slice and build/top and builds nothing itself.
floorplan-check:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for level in slice top; do \
		log=$(CHECKS_BUILD)/floorplan_$$level.log; \
		placed=; [ $$level = top ] && placed=$(FLOORPLAN_TOP_DEF); \
		FLOORPLAN_LEVEL=$$level PLACED_DEF=$$placed $(FLOORPLAN_CHECK) > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)  |passed, ' $$log || tail -n 20 $$log; \
	done; \
	exit $$status

# FLOORPLAN FAULTS
# Each case breaks one copy of a placed DEF and needs the named item to pass on the clean DEF and to
# fail on the copy, with a failing exit status. A fourth argument names another script of
# tests/cases to break the copy with.
define floorplan_fault
@mkdir -p $(FAULTS_BUILD)
@FLOORPLAN_LEVEL=$(1) $(FLOORPLAN_CHECK) > $(FAULTS_BUILD)/$@_clean.log 2>&1; \
	grep -q '^PASS  $(1) $(3):' $(FAULTS_BUILD)/$@_clean.log || \
	{ echo "FAIL $@: '$(3)' does not pass on the clean $(1) DEF, so the case proves nothing"; exit 1; }
@python3 tests/cases/$(or $(4),break_def.py) $(2) --out $(FAULTS_BUILD)/$@.def build/$(1)/3_place.def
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
	fault-top-slice-unmirrored fault-top-pin-moved fault-slice-no-layers fault-top-no-def \
	fault-slice-outline-grown fault-slice-pin-off-plan fault-top-pin-off-plan fault-slice-rail-ends-unfed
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

fault-slice-outline-grown:
	$(call floorplan_fault,slice,--grow-die 0.054,outline frozen)

fault-slice-pin-off-plan:
	$(call floorplan_fault,slice,--shift-pin fl_va[0]=1.0,pins at their planned places)

fault-top-pin-off-plan:
	$(call floorplan_fault,top,--shift-pin rx_req_va[3]=0.048,pins at their planned places)

fault-slice-rail-ends-unfed:
	$(call floorplan_fault,slice,,rail ends fed,unfeed_rail_ends.py)

fault-slice-no-layers:
	@mkdir -p $(FAULTS_BUILD)
	@grep -v set_routing_layers flow/slice/setup.tcl > $(FAULTS_BUILD)/setup_without_layers.tcl
	$(call floorplan_refusal,slice,FLOW_SETTINGS=$(FAULTS_BUILD)/setup_without_layers.tcl,routing layers)

fault-top-no-def:
	$(call floorplan_refusal,top,PLACED_DEF=$(FAULTS_BUILD)/absent.def,inputs)

# FOUR-STATE RESET CHECK
# The kit's clock gate and reset bypass models are read from the platform at run time. Their timing
# checks stay off.
define xcheck_files
printf '%s\n' $(1) $(sort $(wildcard tb/models/*.sv)) $(foreach cell,$(XCHECK_CELLS),-v $(cell)) $(XCHECK_TB)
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
	@$(call xcheck_files,$(addprefix $(XCHECK_FAULT_BUILD)/,$(XCHECK_NAMES))) > $(XCHECK_FAULT_BUILD)/files.f
	@if $(POPPY_SIM) -f $(XCHECK_FAULT_BUILD)/files.f --top vdtlb_top_xcheck_tb > $(XCHECK_FAULT_BUILD)/run.log 2>&1; then \
		echo "FAIL xcheck-fault: the testbench passed the patched RTL"; exit 1; fi
	@grep -E 'X-CHECK' $(XCHECK_FAULT_BUILD)/run.log | head -n 5
	@grep -q 'X-CHECK: .*_ready is ' $(XCHECK_FAULT_BUILD)/run.log || \
		{ echo "FAIL xcheck-fault: the run failed, but not on an unknown ready"; exit 1; }
	@echo "PASS xcheck-fault"

# FLAT MEASUREMENTS
# Flat timing, the flat clock tree and the SLVT share read the final netlists, SPEF and DEF of both
# levels. Until the top is routed, FLAT_ESTIMATE=top takes its netlist and parasitics from the placed
# DEF, and every figure is then printed as an estimate.
MEASURE_BUILD := build/measure
MEASURE_THREADS := 2
FLAT_ESTIMATE ?=
FLAT_INPUTS := FLAT_ESTIMATE="$(FLAT_ESTIMATE)" FLAT_THREADS=$(MEASURE_THREADS) FLAT_TOP_NETLIST=$(TOP_BUILD)/vdtlb_top.v \
	FLAT_TOP_SPEF=$(TOP_BUILD)/vdtlb_top.spef
# The driver runs in tclsh and starts one session per mode and corner, and one per estimated level, with
# these words before the script and the thread count.
FLAT_TOOLS := FLAT_ESTIMATE_COMMAND="$(LAYPNR_CHECK)" FLAT_TIMING_COMMAND="$(LAYPNR_CHECK)"
SLVT_SLICE ?= build/slice/final.def
SLVT_TOP ?= $(TOP_BUILD)/final.def
MEASURE_FAULTS := $(MEASURE_BUILD)/faults

.PHONY: flat-timing clock-tree slvt-share scan-flush measure-faults \
	flat-timing-fault clock-tree-fault flat-timing-fault-no-spef slvt-share-fault scan-flush-fault

flat-timing:
	@mkdir -p $(MEASURE_BUILD)/flat_timing
	$(FLAT_INPUTS) $(FLAT_TOOLS) FLAT_OUT=$(MEASURE_BUILD)/flat_timing tclsh checks/flat_timing.tcl

clock-tree:
	@mkdir -p $(MEASURE_BUILD)/clock_tree
	$(FLAT_INPUTS) CLOCK_OUT=$(MEASURE_BUILD)/clock_tree tclsh checks/clock_tree.tcl

slvt-share:
	python3 checks/slvt_share.py --slice $(SLVT_SLICE) --top $(SLVT_TOP)

# SCAN FLUSH
# The kit's flop models update through primitives in the active region, so a flop behind a deeper
# branch of the clock tree samples its neighbour's new value. tests/scan/flop_models.v replaces them with
# nonblocking models. The clock gate keeps the kit's model.
# The slice netlist is written from its placed database. The top is read from its final netlist, with
# the slice netlist beside it. Both are named by their full path, which no layout rule has as a target,
# so a check never starts the layout flows.
SCAN_LEVEL ?= slice
SCAN_DB ?= $(abspath build/slice/3_place.odb)
SCAN_BUILD := $(MEASURE_BUILD)/scan_$(SCAN_LEVEL)
ifeq ($(SCAN_LEVEL),top)
SCAN_NETLIST ?= $(abspath $(TOP_BUILD)/vdtlb_top.v)
SCAN_SLICE_NETLIST ?= build/slice/vdtlb_slice.v
SCAN_CHAINS := 16
SCAN_DEFINES := -DSCAN_TOP
SCAN_TRACE_OPTIONS := --slice-netlist $(SCAN_SLICE_NETLIST)
SCAN_MODELS := $(sort $(wildcard tb/models/*.sv)) $(SCAN_SLICE_NETLIST)
else
SCAN_NETLIST ?= $(SCAN_BUILD)/vdtlb_slice.v
SCAN_CHAINS := 2
SCAN_MODELS := $(sort $(wildcard tb/models/*.sv))
endif
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERILATOR_SCAN := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	--x-initial unique --x-assign unique -j $(MEASURE_THREADS) --top-module scan_flush_tb

# $(1) build folder, $(2) netlist under test, $(3) netlist that gives the chain parameters
define scan_flush
@mkdir -p $(1)
@python3 tests/scan/flavor_models.py $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(SCAN_CELL_DIR)/empty.v \
	--replace tests/scan/flop_models.v --out $(1)/asap7_cells.v > $(1)/models.log
@python3 tests/scan/chain_parameters.py $(3) $(SCAN_TRACE_OPTIONS) --chains $(SCAN_CHAINS) --out $(1)/scan_chains.svh
@$(VERILATOR_SCAN) $(SCAN_DEFINES) -Mdir $(1)/obj -I$(1) tests/scan/scan_flush_tb.sv $(1)/asap7_cells.v \
	$(SCAN_MODELS) $(2) > $(1)/verilate.log 2>&1 || { tail -n 20 $(1)/verilate.log; echo "FAIL scan_flush: the bench did not build"; exit 1; }
endef

$(MEASURE_BUILD)/scan_slice/vdtlb_slice.v: $(SCAN_DB)
	@mkdir -p $(@D)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ laypnr -threads $(MEASURE_THREADS) -exit flow/common/write_netlist.tcl \
		> $(@D)/write_netlist.log 2>&1

scan-flush: $(SCAN_NETLIST)
	$(call scan_flush,$(SCAN_BUILD),$(SCAN_NETLIST),$(SCAN_NETLIST))
	@$(SCAN_BUILD)/obj/Vscan_flush_tb +verilator+rand+reset+2 > $(SCAN_BUILD)/run.log 2>&1; status=$$?; \
	grep -E '^(SCAN|PASS|FAIL)' $(SCAN_BUILD)/run.log; \
	grep -q '^PASS scan_flush' $(SCAN_BUILD)/run.log && exit $$status; exit 1

# MEASUREMENT FAULTS
# Each case runs a check on a broken copy of its input under build/ and needs it to fail there, on the
# named line.
measure-faults: slvt-share-fault flat-timing-fault-no-spef scan-flush-fault flat-timing-fault clock-tree-fault

slvt-share-fault:
	@mkdir -p $(MEASURE_FAULTS)
	@python3 checks/slvt_share.py --slice $(SLVT_SLICE) --top $(SLVT_TOP) | grep '^PASS  SLVT share' || \
		{ echo "FAIL $@: the clean design does not pass, so the case proves nothing"; exit 1; }
	@python3 tests/cases/raise_slvt.py $(SLVT_SLICE) --out $(MEASURE_FAULTS)/slvt_slice$(suffix $(SLVT_SLICE))
	@if python3 checks/slvt_share.py --slice $(MEASURE_FAULTS)/slvt_slice$(suffix $(SLVT_SLICE)) --top $(SLVT_TOP) \
		> $(MEASURE_FAULTS)/$@.log; then echo "FAIL $@: the check passed the swapped cells"; exit 1; fi
	@grep '^FAIL  SLVT share' $(MEASURE_FAULTS)/$@.log || { echo "FAIL $@: the share did not fail"; exit 1; }
	@echo "PASS $@"

flat-timing-fault-no-spef:
	@mkdir -p $(MEASURE_FAULTS)
	@if $(FLAT_INPUTS) $(FLAT_TOOLS) FLAT_SLICE_SPEF=$(MEASURE_FAULTS)/absent.spef FLAT_OUT=$(MEASURE_FAULTS)/no_spef \
		tclsh checks/flat_timing.tcl > $(MEASURE_FAULTS)/$@.log 2>&1; then \
		echo "FAIL $@: flat timing passed without the slice SPEF"; exit 1; fi
	@grep '^FAIL  inputs' $(MEASURE_FAULTS)/$@.log || { echo "FAIL $@: no input failure"; exit 1; }
	@if $(FLAT_INPUTS) FLAT_SLICE_SPEF=$(MEASURE_FAULTS)/absent.spef CLOCK_OUT=$(MEASURE_FAULTS)/no_spef \
		tclsh checks/clock_tree.tcl > $(MEASURE_FAULTS)/$@_clock.log 2>&1; then \
		echo "FAIL $@: the clock tree check passed without the slice SPEF"; exit 1; fi
	@grep '^FAIL  inputs' $(MEASURE_FAULTS)/$@_clock.log || { echo "FAIL $@: no input failure in the clock check"; exit 1; }
	@echo "PASS $@"

# The clean netlist gives the chain parameters, and the broken copy must not match them.
scan-flush-fault: $(SCAN_NETLIST)
	@mkdir -p $(MEASURE_FAULTS)/scan
	@python3 tests/cases/break_scan_link.py $(SCAN_NETLIST) --out $(MEASURE_FAULTS)/scan/broken.v
	$(call scan_flush,$(MEASURE_FAULTS)/scan,$(MEASURE_FAULTS)/scan/broken.v,$(SCAN_NETLIST))
	@if $(MEASURE_FAULTS)/scan/obj/Vscan_flush_tb +verilator+rand+reset+2 > $(MEASURE_FAULTS)/scan/run.log 2>&1; then \
		echo "FAIL $@: the bench passed a broken chain"; exit 1; fi
	@grep -E '^(SCAN: chain [0-9]+, |FAIL)' $(MEASURE_FAULTS)/scan/run.log
	@grep -q '^FAIL scan_flush' $(MEASURE_FAULTS)/scan/run.log || { echo "FAIL $@: the bench did not report the chain"; exit 1; }
	@echo "PASS $@"

# A slice input net with a thousand times its resistance must show on the slice boundary paths at SS.
FAULT_FLAT := $(FLAT_INPUTS) $(FLAT_TOOLS) FLAT_MODES=func FLAT_CORNERS=SS
FAULT_SLICE_SPEF := $(MEASURE_FAULTS)/slice_spoilt.spef

flat-timing-fault:
	@mkdir -p $(MEASURE_FAULTS)
	@$(FAULT_FLAT) FLAT_OUT=$(MEASURE_FAULTS)/flat_clean tclsh checks/flat_timing.tcl > $(MEASURE_FAULTS)/$@_clean.log 2>&1; \
	grep '^PASS\|^FAIL' $(MEASURE_FAULTS)/$@_clean.log
	@python3 tests/cases/scale_spef.py build/slice/vdtlb_slice.spef --net lka_valid --factor 1000 --out $(FAULT_SLICE_SPEF)
	@if $(FAULT_FLAT) FLAT_SLICE_SPEF=$(FAULT_SLICE_SPEF) FLAT_OUT=$(MEASURE_FAULTS)/flat_spoilt tclsh checks/flat_timing.tcl \
		> $(MEASURE_FAULTS)/$@.log 2>&1; then echo "FAIL $@: flat timing passed a spoilt slice input"; exit 1; fi
	@grep '^FAIL  func SS setup' $(MEASURE_FAULTS)/$@.log || { echo "FAIL $@: setup did not fail"; exit 1; }
	@python3 -c 'import re, sys; read = lambda path: float(re.search(r"^\S+  func SS setup: .*boundary path (-?[0-9.]+) ps", open(path).read(), re.M).group(1)); \
		clean, spoilt = read(sys.argv[1]), read(sys.argv[2]); print(f"boundary setup {clean:.1f} ps clean, {spoilt:.1f} ps spoilt"); \
		sys.exit(0 if spoilt < clean - 200 else 1)' $(MEASURE_FAULTS)/$@_clean.log $(MEASURE_FAULTS)/$@.log || \
		{ echo "FAIL $@: the boundary figure did not move"; exit 1; }
	@echo "PASS $@"

# One leaf net of the slice tree with a hundred times its resistance must show in the flat skew.
FAULT_CLOCK_SPEF := $(MEASURE_FAULTS)/slice_slow_leaf.spef
FAULT_CLOCK_NET ?= clknet_leaf_10_clk_core

clock-tree-fault:
	@mkdir -p $(MEASURE_FAULTS)
	@$(FLAT_INPUTS) CLOCK_CORNERS=SS CLOCK_OUT=$(MEASURE_FAULTS)/clock_clean tclsh checks/clock_tree.tcl > $(MEASURE_FAULTS)/$@_clean.log 2>&1; \
	grep '^PASS\|^FAIL\|slice tree skew' $(MEASURE_FAULTS)/$@_clean.log
	@python3 tests/cases/scale_spef.py build/slice/vdtlb_slice.spef --net $(FAULT_CLOCK_NET) --factor 100 --out $(FAULT_CLOCK_SPEF)
	@if $(FLAT_INPUTS) CLOCK_CORNERS=SS FLAT_SLICE_SPEF=$(FAULT_CLOCK_SPEF) CLOCK_OUT=$(MEASURE_FAULTS)/clock_slow_leaf tclsh checks/clock_tree.tcl \
		> $(MEASURE_FAULTS)/$@.log 2>&1; then echo "FAIL $@: the clock check passed a slow leaf"; exit 1; fi
	@grep '^FAIL  clk_core skew' $(MEASURE_FAULTS)/$@.log || { echo "FAIL $@: clk_core skew did not fail"; exit 1; }
	@python3 -c 'import re, sys; read = lambda path: float(re.search(r"^FIGURE  slice tree skew (-?[0-9.]+) ps", open(path).read(), re.M).group(1)); \
		clean, slow = read(sys.argv[1]), read(sys.argv[2]); print(f"slice tree skew {clean:.1f} ps clean, {slow:.1f} ps with the slow leaf"); \
		sys.exit(0 if slow > clean + 50 else 1)' $(MEASURE_FAULTS)/$@_clean.log $(MEASURE_FAULTS)/$@.log || \
		{ echo "FAIL $@: the slice skew did not move"; exit 1; }
	@echo "PASS $@"

# LAYOUT PICTURES
# The pictures in doc/images are drawn from the final DEF of each level. The top is drawn in KLayout from
# its placement alone, without the supply mesh and the wires, so that the units of the spine show.
IMAGE_DRAW := QT_QPA_PLATFORM=offscreen openroad -no_init -exit checks/layout_image.tcl
IMAGE_CELL_LEFS := $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

.PHONY: layout-images
layout-images:
	@mkdir -p $(MEASURE_BUILD)/images
	IMAGE_DEF=build/slice/final.def IMAGE_RESOLUTION=0.18 IMAGE_OUT=doc/images/slice_final.png \
		$(IMAGE_DRAW) > $(MEASURE_BUILD)/images/slice.log 2>&1
	python3 checks/top_image.py $(TOP_BUILD)/final.def --synth $(TOP_BUILD)/synth.v --lef $(IMAGE_CELL_LEFS) build/slice/vdtlb_slice.lef \
		--width 1400 --out doc/images/top_final.png \
		> $(MEASURE_BUILD)/images/top.log 2>&1

# WALK ORDER AT THE SLICE PINS
# The top bench runs unchanged, with a checker bound into every slice. poppy adds one thread of its
# own to those that --threads names, so the run asks for one to stay within two.
ORDER_BUILD := $(MEASURE_BUILD)/order
ORDER_FAULT_BUILD := $(MEASURE_BUILD)/order_fault
ORDER_CELLS := $(XCHECK_CELLS)
ORDER_CHECKER := tests/order/vdtlb_order_pkg.sv tests/order/vdtlb_order_check.sv
ORDER_PATCH := tests/cases/order_no_fill_wait.patch
ORDER_SIM := $(POPPY_SIM)
ORDER_RUN := --top vdtlb_top_tb +test=race +seed=2

.PHONY: order-check order-check-fault

# $(1) folder that stands in for rtl/, $(2) folder that stands in for tb/
define order_files
python3 -c 'import json, sys; design = json.load(open("design.json")); \
	names = design["files"] + design["bench"]["files"]; \
	roots = {"rtl/": sys.argv[1], "tb/": sys.argv[2]}; \
	print(*[roots[name[:name.index("/") + 1]] + name[name.index("/"):] if name[:name.index("/") + 1] in roots else name \
		for name in names], sep="\n")' $(1) $(2) && \
	printf '%s\n' $(foreach cell,$(ORDER_CELLS),-v $(cell)) $(ORDER_CHECKER)
endef

order-check:
	@mkdir -p $(ORDER_BUILD)
	@{ $(call order_files,rtl,tb); } > $(ORDER_BUILD)/files.f
	@status=0; \
	$(ORDER_SIM) -f $(ORDER_BUILD)/files.f $(ORDER_RUN) > $(ORDER_BUILD)/run.log 2>&1 || status=1; \
	grep -E 'ORDER: |BENCH|PASS|FAIL' $(ORDER_BUILD)/run.log || tail -n 20 $(ORDER_BUILD)/run.log; \
	grep -q '^PASS vdtlb_order' $(ORDER_BUILD)/run.log || status=1; \
	exit $$status

# The patch lets the invalidation unit send the walk start without waiting for the fills already
# sent, and the checker's own assertion must catch it.
order-check-fault:
	@rm -rf $(ORDER_FAULT_BUILD)
	@mkdir -p $(ORDER_FAULT_BUILD)
	@cp -r rtl $(ORDER_FAULT_BUILD)/rtl
	@patch -s -p1 -d $(ORDER_FAULT_BUILD) < $(ORDER_PATCH) || \
		{ echo "FAIL order-check-fault: $(ORDER_PATCH) no longer applies to rtl/"; exit 1; }
	@{ $(call order_files,$(ORDER_FAULT_BUILD)/rtl,tb); } > $(ORDER_FAULT_BUILD)/files.f
	@if $(ORDER_SIM) -f $(ORDER_FAULT_BUILD)/files.f $(ORDER_RUN) > $(ORDER_FAULT_BUILD)/run.log 2>&1; then \
		echo "FAIL order-check-fault: the run passed the patched RTL"; exit 1; fi
	@grep 'ORDER: .* sees iv_start ' $(ORDER_FAULT_BUILD)/run.log | head -n 5
	@grep -E 'BENCH|ORDER: [0-9]+ slices|FAIL vdtlb_order' $(ORDER_FAULT_BUILD)/run.log || true
	@grep -q 'ORDER: .* sees iv_start at edge ' $(ORDER_FAULT_BUILD)/run.log || \
		{ echo "FAIL order-check-fault: the run failed, but not on the walk order"; exit 1; }
	@echo "PASS order-check-fault"

# SRAM CLOCK GATES
# The slice testbench runs unchanged on the routed netlist, once for each plusarg set of its sign-off
# list, with the checkers of tests/sram_gate/ bound into the slice and into the SRAM models. The cells
# keep the kit's models, with LVT and SLVT copies made as for the scan flush. The run that asks Verilator
# for a random power-up state gets the simulator's random two-state start in the slice.
SRAM_GATE_BUILD := $(MEASURE_BUILD)/sram_gate
SRAM_GATE_FAULT_BUILD := $(MEASURE_BUILD)/sram_gate_fault
SRAM_GATE_NETLIST ?= $(abspath build/slice/vdtlb_slice.v)
SRAM_GATE_CHECKER := tests/sram_gate/vdtlb_sram_gate_pkg.sv tests/sram_gate/vdtlb_sram_pin_check.sv \
	tests/sram_gate/vdtlb_sram_gate_check.sv
SRAM_GATE_FAULTS := sram_gate_late_enable sram_gate_skip_reread
SRAM_GATE_FAULT_RUN := +test=random_mixed +seed=1
SRAM_GATE_RANDOM_START := --two-state-module vdtlb_slice --two-state=random:

.PHONY: sram-gate-check sram-gate-check-fault

# $(1) key of the bench entry in designs/vdtlb_slice.json
define sram_gate_bench
python3 -c 'import json, sys; print(*json.load(open("designs/vdtlb_slice.json"))["bench"][sys.argv[1]], sep="\n")' $(1)
endef

# $(1) folder that stands in for rtl/
define sram_gate_rtl
python3 -c 'import json, sys; print(*[sys.argv[1] + name[3:] for name in json.load(open("designs/vdtlb_slice.json"))["files"]], sep="\n")' $(1)
endef

sram-gate-check: $(SRAM_GATE_NETLIST)
	@rm -rf $(SRAM_GATE_BUILD)
	@mkdir -p $(SRAM_GATE_BUILD)
	@python3 tests/scan/flavor_models.py $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(SCAN_CELL_DIR)/empty.v \
		--out $(SRAM_GATE_BUILD)/asap7_cells.v > $(SRAM_GATE_BUILD)/models.log
	@{ $(call sram_gate_bench,files); printf '%s\n' -v $(SRAM_GATE_BUILD)/asap7_cells.v $(SRAM_GATE_NETLIST) \
		$(SRAM_GATE_CHECKER); } > $(SRAM_GATE_BUILD)/files.f
	@$(call sram_gate_bench,plusargs) > $(SRAM_GATE_BUILD)/plusargs.txt
	@number=0; while read -r plusargs; do \
		number=$$((number + 1)); \
		log=$(SRAM_GATE_BUILD)/run_$$(printf '%02d' $$number).log; \
		start=; case "$$plusargs" in *+verilator+rand+reset+*) start="$(SRAM_GATE_RANDOM_START)$$number";; esac; \
		echo "$$plusargs" > $$log; \
		$(POPPY_SIM) $$start -f $(SRAM_GATE_BUILD)/files.f --top vdtlb_slice_tb $$plusargs >> $$log 2>&1; \
		echo "exit $$?" >> $$log; \
	done < $(SRAM_GATE_BUILD)/plusargs.txt
	@python3 tests/sram_gate/summary.py $(SRAM_GATE_BUILD)/run_*.log | tee $(SRAM_GATE_BUILD)/summary.txt; \
	grep -q '^PASS sram-gate-check' $(SRAM_GATE_BUILD)/summary.txt

# Each patch breaks the SRAM gates of a copy of the RTL. sram_gate_late_enable registers the enable of
# every gate, so the clock comes one edge after its chip enable. sram_gate_skip_reread keeps a 4 KB way's
# gate and chip enable low for a read of the set that the way read last, with no write since, which the
# testbench cannot see because the SRAM output still holds that row. The run must pass on the clean RTL
# and fail on the first lookup after idle with each patch.
sram-gate-check-fault:
	@rm -rf $(SRAM_GATE_FAULT_BUILD)
	@mkdir -p $(SRAM_GATE_FAULT_BUILD)
	@{ $(call sram_gate_rtl,rtl); $(call sram_gate_bench,files); \
		printf '%s\n' -v $(SCAN_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_GATE_CHECKER); } > $(SRAM_GATE_FAULT_BUILD)/clean.f
	@$(POPPY_SIM) -f $(SRAM_GATE_FAULT_BUILD)/clean.f --top vdtlb_slice_tb $(SRAM_GATE_FAULT_RUN) \
		> $(SRAM_GATE_FAULT_BUILD)/clean.log 2>&1; \
	grep -q '^PASS sram_gate' $(SRAM_GATE_FAULT_BUILD)/clean.log && \
	grep -Eq '^SRAM GATE: first lookup after idle: [1-9][0-9]* cases, 0 failures' $(SRAM_GATE_FAULT_BUILD)/clean.log || \
		{ echo "FAIL sram-gate-check-fault: the clean RTL does not pass with cases, so the faults prove nothing"; exit 1; }
	@for fault in $(SRAM_GATE_FAULTS); do \
		folder=$(SRAM_GATE_FAULT_BUILD)/$$fault; \
		mkdir -p $$folder; \
		cp -r rtl $$folder/rtl; \
		patch -s -p1 -d $$folder < tests/cases/$$fault.patch || \
			{ echo "FAIL sram-gate-check-fault: tests/cases/$$fault.patch no longer applies to rtl/"; exit 1; }; \
		{ $(call sram_gate_rtl,$$folder/rtl); $(call sram_gate_bench,files); \
			printf '%s\n' -v $(SCAN_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_GATE_CHECKER); } > $$folder/files.f; \
		if $(POPPY_SIM) -f $$folder/files.f --top vdtlb_slice_tb $(SRAM_GATE_FAULT_RUN) > $$folder/run.log 2>&1; then \
			echo "FAIL sram-gate-check-fault: the run passed $$fault"; exit 1; fi; \
		echo "$$fault:"; \
		grep -E '^SRAM GATE: [^:]+: [0-9]+ cases|^BENCH' $$folder/run.log; \
		grep -Eq '^SRAM GATE: first lookup after idle: [0-9]+ cases, [1-9][0-9]* failures' $$folder/run.log || \
			{ echo "FAIL sram-gate-check-fault: $$fault failed, but not on the first lookup after idle"; exit 1; }; \
	done
	@echo "PASS sram-gate-check-fault"

# SRAM CLOCK CHECK OF THE MODELS
# With the functional benches' define, an SRAM edge with its chip enable low, or while the bench holds
# the slice at rest, must fail the run, and an enabled edge or one in scan shift must not. Without the
# define, as the scan flushes and four-state checks compile the models, no edge fails.
SRAM_CLOCK_BUILD := $(CHECKS_BUILD)/sram_clock
SRAM_CLOCK_FILES := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tests/cases/sram_clock_without_enable.sv
SRAM_CLOCK_RUN := $(POPPY_SIM) $(SRAM_CLOCK_FILES) --top sram_clock_without_enable

.PHONY: sram-clock-check-fault

sram-clock-check-fault:
	@mkdir -p $(SRAM_CLOCK_BUILD)
	@for fault in none shift narrow wide rest; do \
		case $$fault in none|shift) expected=passed;; *) expected=failed;; esac; \
		if $(SRAM_CLOCK_RUN) -DVDTLB_SRAM_CLOCK_CHECK +fault=$$fault > $(SRAM_CLOCK_BUILD)/$$fault.log 2>&1; then \
			verdict=passed; else verdict=failed; fi; \
		echo "$$fault with the check: $$verdict"; \
		[ $$verdict = $$expected ] || { echo "FAIL $@: $$fault $$verdict, expected $$expected"; exit 1; }; \
		if [ $$expected = failed ]; then grep -q 'SRAM CLOCK:' $(SRAM_CLOCK_BUILD)/$$fault.log || \
			{ echo "FAIL $@: $$fault failed without an SRAM CLOCK line"; exit 1; }; fi; \
	done
	@if ! $(SRAM_CLOCK_RUN) +fault=narrow > $(SRAM_CLOCK_BUILD)/narrow_undefined.log 2>&1; then \
		echo "FAIL $@: without the define the narrow case failed"; exit 1; fi
	@echo "narrow without the check: passed"
	@echo "PASS $@"

# TOP BENCH BUDGET AND MESSAGES
# The twelve runs of the top bench may take 290,000 core cycles in all. The check reads the bench folder
# of the top's sign-off run, which make signoff runs ahead of the own checks.
BENCH_FOLDER ?= build/signoff/vdtlb_top/bench
BENCH_FAULTS := $(CHECKS_BUILD)/bench_faults

.PHONY: bench-budget bench-budget-fault bench-messages bench-messages-fault

bench-budget:
	@python3 checks/bench_budget.py $(BENCH_FOLDER)

bench-budget-fault:
	@rm -rf $(BENCH_FAULTS)/missing $(BENCH_FAULTS)/over
	@mkdir -p $(BENCH_FAULTS)
	@python3 checks/bench_budget.py $(BENCH_FOLDER) | grep '^PASS  bench budget' || \
		{ echo "FAIL $@: the clean bench does not pass, so the case proves nothing"; exit 1; }
	@python3 tests/cases/break_bench_logs.py $(BENCH_FOLDER) --run test=hold,seed=3 --drop --out $(BENCH_FAULTS)/missing
	@if python3 checks/bench_budget.py $(BENCH_FAULTS)/missing > $(BENCH_FAULTS)/missing.log 2>&1; then \
		echo "FAIL $@: the check passed a run without its cycle count"; exit 1; fi
	@grep 'test=hold,seed=3: no FIGURE cycles line' $(BENCH_FAULTS)/missing.log || \
		{ echo "FAIL $@: the missing count was not named"; exit 1; }
	@python3 tests/cases/break_bench_logs.py $(BENCH_FOLDER) --run test=pages,seed=4 --total 290001 --out $(BENCH_FAULTS)/over
	@if python3 checks/bench_budget.py $(BENCH_FAULTS)/over > $(BENCH_FAULTS)/over.log 2>&1; then \
		echo "FAIL $@: the check passed a total over the budget"; exit 1; fi
	@grep 'over the budget of 290,000' $(BENCH_FAULTS)/over.log || \
		{ echo "FAIL $@: the excess was not named"; exit 1; }
	@echo "PASS $@"

# Every failure message of the release 1.2 benches must still be in tb/ (checks/bench_messages_1_2.txt).
bench-messages:
	@python3 checks/bench_messages.py

bench-messages-fault:
	@rm -rf $(BENCH_FAULTS)/messages
	@mkdir -p $(BENCH_FAULTS)/messages
	@cp -r tb $(BENCH_FAULTS)/messages/
	@python3 checks/bench_messages.py | grep '^PASS' || \
		{ echo "FAIL $@: the current benches do not pass, so the case proves nothing"; exit 1; }
	@sed -i '/still running after %0d core cycles/d' $(BENCH_FAULTS)/messages/tb/top/vdtlb_top_tb.sv
	@if python3 checks/bench_messages.py --tree $(BENCH_FAULTS)/messages > $(BENCH_FAULTS)/messages.log 2>&1; then \
		echo "FAIL $@: the check passed a bench without its watchdog message"; exit 1; fi
	@grep 'no longer reports "watchdog: test' $(BENCH_FAULTS)/messages.log || \
		{ echo "FAIL $@: the removed message was not named"; exit 1; }
	@echo "PASS $@"

# The sign-off's bench binary runs its twelve runs again at the 1.3 GHz period, each from the command line
# that the sign-off wrote, with the period replaced. Every run must pass and all must fit the budget.
BENCH_FAST_BUILD ?= $(CHECKS_BUILD)/bench_fast
BENCH_FAST_PERIOD := 0.769

.PHONY: bench-budget-fast bench-budget-fast-fault

bench-budget-fast:
	@rm -rf $(BENCH_FAST_BUILD)
	@mkdir -p $(BENCH_FAST_BUILD)
	@ls $(BENCH_FOLDER)/run.*.log.cmd > /dev/null 2>&1 || { echo "FAIL $@: no run command lines in $(BENCH_FOLDER)"; exit 1; }
	@for command in $(BENCH_FOLDER)/run.*.log.cmd; do \
		log=$(BENCH_FAST_BUILD)/$$(basename "$$command" .cmd); \
		bash -c "$$(sed -E 's/ \+period_ns=[0-9.]+//g; s/$$/ +period_ns=$(BENCH_FAST_PERIOD)/' "$$command")" > "$$log" 2>&1; \
	done
	@python3 checks/bench_budget.py $(BENCH_FAST_BUILD) --passed

# One run of a copy of the command lines asks for a test that does not exist, so it fails, and the check
# must name it.
bench-budget-fast-fault:
	@rm -rf $(BENCH_FAULTS)/fast_input $(BENCH_FAULTS)/fast
	@mkdir -p $(BENCH_FAULTS)/fast_input
	@cp $(BENCH_FOLDER)/run.*.log.cmd $(BENCH_FAULTS)/fast_input/
	@sed -i 's/ +test=reset_fab / +test=reset_fab_absent /' '$(BENCH_FAULTS)/fast_input/run.test=reset_fab,seed=8.log.cmd'
	@grep -q 'reset_fab_absent' '$(BENCH_FAULTS)/fast_input/run.test=reset_fab,seed=8.log.cmd' || \
		{ echo "FAIL $@: no reset_fab run to break in $(BENCH_FOLDER)"; exit 1; }
	@if $(MAKE) --no-print-directory bench-budget-fast BENCH_FOLDER=$(BENCH_FAULTS)/fast_input \
		BENCH_FAST_BUILD=$(BENCH_FAULTS)/fast > $(BENCH_FAULTS)/fast.log 2>&1; then \
		echo "FAIL $@: the check passed a run that failed"; exit 1; fi
	@grep 'test=reset_fab,seed=8: does not end with BENCH PASS' $(BENCH_FAULTS)/fast.log || \
		{ echo "FAIL $@: the failed run was not named"; exit 1; }
	@echo "PASS $@"

# PSEUDO-LRU SWEEP CHECK
# With +plru_fault, which the sign-off never passes, the sweep counts slice 0 set 0 from the pages of
# slice 4 set 0, whose evictions the models have not yet taken. Every response stays right, so the run
# must fail on that count alone, and pass without the plusarg.
PLRU_FAULT_BUILD := $(CHECKS_BUILD)/plru_fault
PLRU_FAULT_RUN := --top vdtlb_top_tb +test=pages +seed=4

define top_bench_files
python3 -c 'import json; design = json.load(open("design.json")); print(*design["files"], *design["bench"]["files"], sep="\n")' && \
	printf '%s\n' $(foreach cell,$(ORDER_CELLS),-v $(cell))
endef

.PHONY: plru-check-fault

plru-check-fault:
	@rm -rf $(PLRU_FAULT_BUILD)
	@mkdir -p $(PLRU_FAULT_BUILD)
	@{ $(top_bench_files); } > $(PLRU_FAULT_BUILD)/files.f
	@if ! $(POPPY_SIM) -f $(PLRU_FAULT_BUILD)/files.f $(PLRU_FAULT_RUN) > $(PLRU_FAULT_BUILD)/clean.log 2>&1 || \
		! grep -q '^BENCH PASS$$' $(PLRU_FAULT_BUILD)/clean.log; then \
		echo "FAIL $@: the run without the fault does not pass, so the case proves nothing"; exit 1; fi
	@if $(POPPY_SIM) -f $(PLRU_FAULT_BUILD)/files.f $(PLRU_FAULT_RUN) +plru_fault > $(PLRU_FAULT_BUILD)/fault.log 2>&1; then \
		echo "FAIL $@: the run passed with the fault"; exit 1; fi
	@grep -E '^ERROR at |^BENCH' $(PLRU_FAULT_BUILD)/fault.log | head -n 5
	@grep -q '^ERROR at .*: pseudo-LRU sweep, slice 0 set 0: 0 pages evicted for good, expected 1$$' $(PLRU_FAULT_BUILD)/fault.log || \
		{ echo "FAIL $@: the run failed, but not on the sweep's count"; exit 1; }
	@if grep '^ERROR at ' $(PLRU_FAULT_BUILD)/fault.log | grep -qv ': pseudo-LRU sweep, slice [0-9]* set [0-9]*: '; then \
		echo "FAIL $@: a response or another check failed as well"; exit 1; fi
	@echo "PASS $@"
