# HAND-OFF FOLDERS
# build/handoff/LEVEL/ holds everything that chip integration reads of a level, under the level's name:
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode as written from the final
# database, the final database and its DEF. The slice's views are linked from build/slice/, since its
# flow makes them already. The top's LEF, views and both levels' SDC files are written here from the
# final databases. Every step runs at HANDOFF_THREADS, and each is stamped by the content of its inputs.
# The slice files are named by their relative paths, so a stamp does not change with the checkout's
# location.
HANDOFF_BUILD := build/handoff
HANDOFF_STAMPS := $(HANDOFF_BUILD)/stamps
HANDOFF_LOGS := $(HANDOFF_BUILD)/logs
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_SLICE := $(HANDOFF_BUILD)/vdtlb_slice
HANDOFF_TOP := $(HANDOFF_BUILD)/vdtlb_top
HANDOFF_THREADS := 2
HANDOFF_SLICE_MODES := func shift
HANDOFF_TOP_MODES := func shift capture
HANDOFF_CORNERS := ss tt ff

HANDOFF_SLICE_LEF := $(SLICE_BUILD)/vdtlb_slice.lef
HANDOFF_SLICE_VIEWS := $(SLICE_BUILD)/vdtlb_slice_ss.lib $(SLICE_BUILD)/vdtlb_slice_tt.lib $(SLICE_BUILD)/vdtlb_slice_ff.lib
HANDOFF_TOP_DB := $(TOP_BUILD)/8_eco.odb
HANDOFF_TOP_SPEF := $(TOP_BUILD)/vdtlb_top.spef
HANDOFF_SLICE_DB := $(SLICE_BUILD)/6_finish.odb
HANDOFF_SLICE_SPEF := $(SLICE_BUILD)/vdtlb_slice.spef

# The top's sessions read the slice through its abstract and the view of their corner.
HANDOFF_LAYPNR := TOP_BUILD=$(TOP_BUILD) SLICE_LEF=$(HANDOFF_SLICE_LEF) SLICE_LIB=$(SLICE_BUILD)/vdtlb_slice_ss.lib \
	SLICE_FAST_LIB=$(SLICE_BUILD)/vdtlb_slice_ff.lib THREADS=$(HANDOFF_THREADS) HANDOFF_WORK=$(HANDOFF_WORK) \
	laypnr -threads $(HANDOFF_THREADS) -exit

HANDOFF_TOP_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/vdtlb_top_$(corner).lib)
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_TOP_MODES),$(HANDOFF_TOP)/vdtlb_top_$(mode).sdc)
HANDOFF_SLICE_SDC := $(foreach mode,$(HANDOFF_SLICE_MODES),$(HANDOFF_SLICE)/vdtlb_slice_$(mode).sdc)

# Files linked in, as "name in the folder:file of the flow".
HANDOFF_SLICE_LINKS := vdtlb_slice.gds:$(SLICE_BUILD)/final.gds vdtlb_slice.lef:$(SLICE_BUILD)/vdtlb_slice.lef \
	vdtlb_slice_ss.lib:$(SLICE_BUILD)/vdtlb_slice_ss.lib vdtlb_slice_tt.lib:$(SLICE_BUILD)/vdtlb_slice_tt.lib \
	vdtlb_slice_ff.lib:$(SLICE_BUILD)/vdtlb_slice_ff.lib vdtlb_slice.v:$(SLICE_BUILD)/vdtlb_slice.v \
	vdtlb_slice.spef:$(SLICE_BUILD)/vdtlb_slice.spef vdtlb_slice.odb:$(SLICE_BUILD)/6_finish.odb \
	vdtlb_slice.def:$(SLICE_BUILD)/final.def
HANDOFF_TOP_LINKS := vdtlb_top.gds:$(TOP_BUILD)/final.gds vdtlb_top.v:$(TOP_BUILD)/vdtlb_top.v \
	vdtlb_top.spef:$(TOP_BUILD)/vdtlb_top.spef vdtlb_top.odb:$(HANDOFF_TOP_DB) vdtlb_top.def:$(TOP_BUILD)/final.def

.PHONY: handoff-views handoff-slice handoff-top handoff-check handoff-check-fault

handoff-views: handoff-slice handoff-top
handoff-slice: $(HANDOFF_SLICE)/MANIFEST.sha256
handoff-top: $(HANDOFF_TOP)/MANIFEST.sha256

# CONTENT STAMPS
$(HANDOFF_STAMPS)/top_lef.sha: $(HANDOFF_TOP_DB) $(TOP_LIBRARIES) flow/top/abstract_lef.tcl $(HANDOFF_SLICE_LEF) \
		$(SLICE_BUILD)/vdtlb_slice_ss.lib content-stamp-always
	$(content_stamp)

$(HANDOFF_STAMPS)/top_views.sha: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) flow/top/timing_view.tcl constraints/vdtlb_top.sdc constraints/vdtlb_top_func.sdc \
		$(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_VIEWS) content-stamp-always
	$(content_stamp)

$(HANDOFF_STAMPS)/top_sdc.sha: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) flow/common/write_sdc.tcl $(TOP_LIBRARIES) $(TOP_SDC) \
		$(HANDOFF_SLICE_LEF) $(SLICE_BUILD)/vdtlb_slice_ss.lib $(SLICE_BUILD)/vdtlb_slice_ff.lib content-stamp-always
	$(content_stamp)

$(HANDOFF_STAMPS)/slice_sdc.sha: $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_SPEF) flow/common/write_sdc.tcl $(SLICE_SETUP) $(SLICE_SDC) \
		content-stamp-always
	$(content_stamp)

$(HANDOFF_STAMPS)/slice_files.sha: $(foreach link,$(HANDOFF_SLICE_LINKS),$(lastword $(subst :, ,$(link)))) \
		$(HANDOFF_SLICE_SDC) content-stamp-always
	$(content_stamp)

$(HANDOFF_STAMPS)/top_files.sha: $(foreach link,$(HANDOFF_TOP_LINKS),$(lastword $(subst :, ,$(link)))) \
		$(HANDOFF_TOP)/vdtlb_top.lef $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_SDC) content-stamp-always
	$(content_stamp)

# TOP ABSTRACT
$(HANDOFF_TOP)/vdtlb_top.lef: $(HANDOFF_STAMPS)/top_lef.sha
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_TOP) TOP_DB=$(HANDOFF_TOP_DB) $(HANDOFF_LAYPNR) flow/top/abstract_lef.tcl \
		> $(HANDOFF_LOGS)/top_abstract_lef.log 2>&1

# TOP TIMING VIEWS
# One session a corner, each with only the libraries and the slice view of its corner. The database and
# extraction come from HANDOFF_TOP_DB and HANDOFF_TOP_SPEF, so the views of another layout are written
# by setting these two. Each step leaves its measure of the arcs between two outputs beside the view
# (vdtlb_top_CORNER.arcs.rpt), and a step that stops prints its lines.
define handoff_top_view
$(HANDOFF_TOP)/vdtlb_top_$(1).lib: $(HANDOFF_STAMPS)/top_views.sha
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_TOP) TOP_CORNER=$(1) SLICE_VIEW=$(SLICE_BUILD)/vdtlb_slice_$(1).lib TOP_DB=$(HANDOFF_TOP_DB) \
		TOP_SPEF=$(HANDOFF_TOP_SPEF) $(HANDOFF_LAYPNR) flow/top/timing_view.tcl > $(HANDOFF_LOGS)/top_timing_view_$(1).log 2>&1 || \
		{ grep -E '^(timing_view|Error)' $(HANDOFF_LOGS)/top_timing_view_$(1).log | grep -v '^timing_view: arc '; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

# SDC OF EACH MODE
define handoff_sdc
$(HANDOFF_$(2))/vdtlb_$(1)_$(3).sdc: $(HANDOFF_STAMPS)/$(1)_sdc.sha
	@mkdir -p $(HANDOFF_LOGS) $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(3) HANDOFF_SDC=$$@ TOP_DB=$(HANDOFF_TOP_DB) TOP_SPEF=$(HANDOFF_TOP_SPEF) \
		$(HANDOFF_LAYPNR) flow/common/write_sdc.tcl \
		> $(HANDOFF_LOGS)/$(1)_write_sdc_$(3).log 2>&1
endef
$(foreach mode,$(HANDOFF_SLICE_MODES),$(eval $(call handoff_sdc,slice,SLICE,$(mode))))
$(foreach mode,$(HANDOFF_TOP_MODES),$(eval $(call handoff_sdc,top,TOP,$(mode))))

# LINKS AND MANIFEST
# Each link is relative, so the folder can be copied with build/ as a whole, and the manifest gives the
# checksum of every file and where a link leads.
define handoff_manifest
@mkdir -p $(@D)
@for link in $(1); do \
	name=$${link%%:*}; file=$${link#*:}; \
	ln -sfn $$(realpath --relative-to=$(@D) $$file) $(@D)/$$name; \
done
@cd $(@D) && for file in $$(ls | grep -v '^MANIFEST'); do \
	sum=$$(sha256sum $$file | cut -d' ' -f1); \
	if [ -L $$file ]; then echo "$$sum  $$file -> $$(readlink $$file)"; else echo "$$sum  $$file"; fi; \
done > MANIFEST.sha256.new && mv MANIFEST.sha256.new MANIFEST.sha256
@echo "handoff: $(@D): $$(grep -c . $@) files"
endef

$(HANDOFF_SLICE)/MANIFEST.sha256: $(HANDOFF_STAMPS)/slice_files.sha
	$(call handoff_manifest,$(HANDOFF_SLICE_LINKS))

$(HANDOFF_TOP)/MANIFEST.sha256: $(HANDOFF_STAMPS)/top_files.sha
	$(call handoff_manifest,$(HANDOFF_TOP_LINKS))

# CHECKS OF THE HAND-OFF VIEWS
# Each reads the views as a user would and fails on a bad one. The abstract check reads each level's LEF
# into a fresh floorplan around a wrapper, against the final DEF and netlist. The timing check times
# the top's final database (laypnr) and a wrapper around the top's Liberty view (sta) at every corner
# that has a view (SS, TT and FF) in the func mode, and compares their port slacks. They read
# build/handoff/ as it is and build nothing.
HANDOFF_CHECKS := build/checks/handoff
HANDOFF_CHECK_CORNERS := $(HANDOFF_CORNERS)
HANDOFF_CHECK_MODE := func
HANDOFF_LEF_CHECK := openroad -exit -no_init -threads $(HANDOFF_THREADS) checks/handoff_lef_check.tcl
HANDOFF_REFERENCE := laypnr -threads $(HANDOFF_THREADS) -exit checks/handoff_timing_reference.tcl
HANDOFF_MODEL := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit checks/handoff_timing_model.tcl
HANDOFF_FAULT_PIN ?= rx_req_va[3]
HANDOFF_FAULT_ARC_PIN ?= rx_rsp_valid
HANDOFF_FAULT_FACTOR ?= 0.8
HANDOFF_FAULT_EDGE_PIN ?= rx_req_valid
HANDOFF_FAULT_EDGE_OFFSET ?= -15

.PHONY: handoff-lef-check handoff-timing-check handoff-lef-check-fault handoff-timing-check-fault \
	handoff-timing-check-edge-fault

handoff-check: handoff-lef-check handoff-timing-check
handoff-check-fault: handoff-lef-check-fault handoff-timing-check-fault

handoff-lef-check:
	@mkdir -p $(HANDOFF_CHECKS)/lef
	@status=0; for level in vdtlb_slice vdtlb_top; do \
		log=$(HANDOFF_CHECKS)/lef/$$level.log; \
		HANDOFF_LEVEL=$$level HANDOFF_OUT=$(HANDOFF_CHECKS)/lef $(HANDOFF_LEF_CHECK) > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|floorplan|pins by)|^handoff_lef_check|Error' $$log; \
	done; exit $$status

# $(1) output folder, $(2) settings of the model side (another view)
define handoff_timing
@mkdir -p $(1)
@for corner in $(HANDOFF_CHECK_CORNERS); do \
	HANDOFF_CORNER=$$corner HANDOFF_MODE=$(HANDOFF_CHECK_MODE) HANDOFF_OUT=$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) \
		$(HANDOFF_REFERENCE) > $(1)/reference_$$corner.log 2>&1 || \
		{ tail -n 5 $(1)/reference_$$corner.log; echo "FAIL  inputs: the reference timing at $$corner did not run"; exit 1; }; \
	grep '^reference:' $(1)/reference_$$corner.log; \
	HANDOFF_CORNER=$$corner HANDOFF_OUT=$(1) $(2) $(HANDOFF_MODEL) > $(1)/model_$$corner.log 2>&1 || \
		{ tail -n 5 $(1)/model_$$corner.log; echo "FAIL  inputs: the view timing at $$corner did not run"; exit 1; }; \
	grep '^model:' $(1)/model_$$corner.log; \
done
endef

handoff-timing-check:
	$(call handoff_timing,$(HANDOFF_CHECKS)/timing,)
	@HANDOFF_OUT=$(HANDOFF_CHECKS)/timing HANDOFF_CORNERS="$(HANDOFF_CHECK_CORNERS)" tclsh checks/handoff_timing_compare.tcl \
		> $(HANDOFF_CHECKS)/timing/compare.log 2>&1; status=$$?; \
	grep -v '^APART' $(HANDOFF_CHECKS)/timing/compare.log; \
	echo "$$(grep -c '^APART' $(HANDOFF_CHECKS)/timing/compare.log) ports apart, see $(HANDOFF_CHECKS)/timing/compare.log"; \
	exit $$status

# FAULTS
# A copy of the top's LEF without one pin must fail the abstract check, and a copy of the top's views
# with one clock-to-output arc made faster must fail the timing check at every corner. So must a copy
# whose rising-edge setup table of one input alone reads better, where the port's worse edge is the
# falling one in the view (handoff-timing-check-edge-fault, run first by handoff-timing-check-fault).
handoff-lef-check-fault:
	@mkdir -p $(HANDOFF_CHECKS)/faults
	@python3 tests/cases/break_lef.py $(HANDOFF_TOP)/vdtlb_top.lef --pin '$(HANDOFF_FAULT_PIN)' --remove \
		--out $(HANDOFF_CHECKS)/faults/vdtlb_top_no_pin.lef
	@if HANDOFF_LEVEL=vdtlb_top HANDOFF_LEF=$(HANDOFF_CHECKS)/faults/vdtlb_top_no_pin.lef HANDOFF_OUT=$(HANDOFF_CHECKS)/faults \
		$(HANDOFF_LEF_CHECK) > $(HANDOFF_CHECKS)/faults/lef_no_pin.log 2>&1; then \
		echo "FAIL $@: the check passed a LEF without $(HANDOFF_FAULT_PIN)"; exit 1; fi
	@grep '^FAIL  pins present' $(HANDOFF_CHECKS)/faults/lef_no_pin.log || { echo "FAIL $@: 'pins present' did not fail"; exit 1; }
	@python3 tests/cases/break_lef.py $(HANDOFF_TOP)/vdtlb_top.lef --pin '$(HANDOFF_FAULT_PIN)' --layer M3 \
		--out $(HANDOFF_CHECKS)/faults/vdtlb_top_pin_m3.lef
	@if HANDOFF_LEVEL=vdtlb_top HANDOFF_LEF=$(HANDOFF_CHECKS)/faults/vdtlb_top_pin_m3.lef HANDOFF_OUT=$(HANDOFF_CHECKS)/faults \
		$(HANDOFF_LEF_CHECK) > $(HANDOFF_CHECKS)/faults/lef_pin_m3.log 2>&1; then \
		echo "FAIL $@: the check passed a LEF with $(HANDOFF_FAULT_PIN) on M3"; exit 1; fi
	@grep '^FAIL  pin layers' $(HANDOFF_CHECKS)/faults/lef_pin_m3.log || { echo "FAIL $@: 'pin layers' did not fail"; exit 1; }
	@echo "PASS $@"

HANDOFF_FAULT_TIMING := $(HANDOFF_CHECKS)/faults/timing
HANDOFF_FAULT_EDGE_TIMING := $(HANDOFF_CHECKS)/faults/timing_edge

# Only the per-edge item may fail, and at every corner, while the port's worse edge stays within the rule.
handoff-timing-check-edge-fault:
	@mkdir -p $(HANDOFF_FAULT_EDGE_TIMING)
	@for corner in $(HANDOFF_CHECK_CORNERS); do \
		python3 tests/cases/shift_liberty_edge.py $(HANDOFF_TOP)/vdtlb_top_$$corner.lib --pin '$(HANDOFF_FAULT_EDGE_PIN)' \
			--type setup_rising --edge rise --offset $(HANDOFF_FAULT_EDGE_OFFSET) \
			--out $(HANDOFF_FAULT_EDGE_TIMING)/vdtlb_top_$$corner.lib || exit 1; \
	done
	$(call handoff_timing,$(HANDOFF_FAULT_EDGE_TIMING),HANDOFF_LIB=$(HANDOFF_FAULT_EDGE_TIMING)/vdtlb_top_$$corner.lib)
	@if HANDOFF_OUT=$(HANDOFF_FAULT_EDGE_TIMING) HANDOFF_CORNERS="$(HANDOFF_CHECK_CORNERS)" tclsh checks/handoff_timing_compare.tcl \
		> $(HANDOFF_FAULT_EDGE_TIMING)/compare.log 2>&1; then echo "FAIL $@: the check passed a shifted edge"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_FAULT_EDGE_TIMING)/compare.log
	@for corner in $(HANDOFF_CHECK_CORNERS); do \
		grep -q "^FAIL  $$corner no optimistic port: .*(0 of [0-9]* on the worse edge of each port): {$(HANDOFF_FAULT_EDGE_PIN) setup rise +[0-9.]* ps}$$" \
			$(HANDOFF_FAULT_EDGE_TIMING)/compare.log || \
			{ echo "FAIL $@: the rising edge of $(HANDOFF_FAULT_EDGE_PIN) alone was not found at $$corner"; exit 1; }; \
	done
	@test $$(grep -c '^FAIL' $(HANDOFF_FAULT_EDGE_TIMING)/compare.log) -eq $(words $(HANDOFF_CHECK_CORNERS)) || \
		{ echo "FAIL $@: items other than the per-edge one failed"; exit 1; }
	@echo "PASS $@"

handoff-timing-check-fault: handoff-timing-check-edge-fault
	@mkdir -p $(HANDOFF_FAULT_TIMING)
	@for corner in $(HANDOFF_CHECK_CORNERS); do \
		python3 tests/cases/scale_liberty_arc.py $(HANDOFF_TOP)/vdtlb_top_$$corner.lib --pin '$(HANDOFF_FAULT_ARC_PIN)' \
			--type rising_edge --factor $(HANDOFF_FAULT_FACTOR) --out $(HANDOFF_FAULT_TIMING)/vdtlb_top_$$corner.lib || exit 1; \
	done
	$(call handoff_timing,$(HANDOFF_FAULT_TIMING),HANDOFF_LIB=$(HANDOFF_FAULT_TIMING)/vdtlb_top_$$corner.lib)
	@if HANDOFF_OUT=$(HANDOFF_FAULT_TIMING) HANDOFF_CORNERS="$(HANDOFF_CHECK_CORNERS)" tclsh checks/handoff_timing_compare.tcl \
		> $(HANDOFF_FAULT_TIMING)/compare.log 2>&1; then echo "FAIL $@: the check passed a scaled arc"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_FAULT_TIMING)/compare.log
	@for corner in $(HANDOFF_CHECK_CORNERS); do \
		grep -q "^FAIL  $$corner no optimistic port: .*$(HANDOFF_FAULT_ARC_PIN) setup" $(HANDOFF_FAULT_TIMING)/compare.log || \
			{ echo "FAIL $@: the scaled arc of $(HANDOFF_FAULT_ARC_PIN) was not found at $$corner"; exit 1; }; \
	done
	@echo "PASS $@"

# VIEW STEP FAULT
# The view step must stop on a top that holds the full adder on a port path, which a top synthesized
# with FAx1 allowed does at rx_req_valid and tx_req_valid. VIEW_FAULT_DB and VIEW_FAULT_SPEF name such
# a layout. By default one is synthesized from the top's RTL with SYNTH_DONT_USE empty and built to its
# finish stage in VIEW_FAULT_TOP, a folder under build/. The step runs at one corner into a folder of
# its own and must stop on an edge of VIEW_FAULT_PORT, write its measure and leave no view there.
VIEW_FAULT_TOP ?= build/view_fault/top
VIEW_FAULT_DB ?= $(VIEW_FAULT_TOP)/7_finish.odb
VIEW_FAULT_SPEF ?= $(VIEW_FAULT_TOP)/7_finish.spef
VIEW_FAULT_CORNER ?= ss
VIEW_FAULT_PORT ?= rx_req_valid
VIEW_FAULT_OUT := $(HANDOFF_CHECKS)/faults/view_step
VIEW_FAULT_LOG := $(VIEW_FAULT_OUT)/timing_view_$(VIEW_FAULT_CORNER).log

.PHONY: view-step-fault

# Synthesis writes into build/LEVEL, so the netlist is made under a level name of its own, and the
# inner make must not remake it, because the top's own rule would write build/top/synth.v. The inner
# make builds the layout through the top flow's rules, so these two rules stay out of it.
ifneq ($(abspath $(TOP_BUILD)),$(abspath $(VIEW_FAULT_TOP)))
$(VIEW_FAULT_TOP)/synth.v:
	@mkdir -p $(VIEW_FAULT_TOP)/logs
	SYNTH_EXTRA_LEFS=$(SLICE_LEF) SYNTH_EXTRA_LIBS=$(SLICE_LIB) SYNTH_SDC=constraints/vdtlb_top.sdc THREADS=$(THREADS) \
		SYNTH_DONT_USE= gatesyn tools/synth.tcl $(patsubst build/%,%,$(VIEW_FAULT_TOP)) vdtlb_top $(TOP_RTL) \
		> $(VIEW_FAULT_TOP)/logs/synth.log 2>&1

$(VIEW_FAULT_TOP)/7_finish.odb $(VIEW_FAULT_TOP)/7_finish.spef &: $(VIEW_FAULT_TOP)/synth.v
	$(MAKE) --no-print-directory TOP_BUILD=$(VIEW_FAULT_TOP) -o $(VIEW_FAULT_TOP)/synth.v top-finish
endif

view-step-fault: $(VIEW_FAULT_DB) $(VIEW_FAULT_SPEF)
	@rm -rf $(VIEW_FAULT_OUT)/view $(VIEW_FAULT_OUT)/work
	@mkdir -p $(VIEW_FAULT_OUT)/view
	@if HANDOFF_DIR=$(VIEW_FAULT_OUT)/view HANDOFF_WORK=$(VIEW_FAULT_OUT)/work TOP_CORNER=$(VIEW_FAULT_CORNER) \
		SLICE_VIEW=$(SLICE_BUILD)/vdtlb_slice_$(VIEW_FAULT_CORNER).lib SLICE_LEF=$(HANDOFF_SLICE_LEF) TOP_DB=$(VIEW_FAULT_DB) \
		TOP_SPEF=$(VIEW_FAULT_SPEF) THREADS=$(HANDOFF_THREADS) laypnr -threads $(HANDOFF_THREADS) -exit flow/top/timing_view.tcl \
		> $(VIEW_FAULT_LOG) 2>&1; then echo "FAIL $@: the view step passed $(VIEW_FAULT_DB)"; exit 1; fi
	@grep -E '^(timing_view|Error)' $(VIEW_FAULT_LOG) | grep -v '^timing_view: arc '
	@grep -q '^Error: .*port edges move through an arc between two outputs' $(VIEW_FAULT_LOG) || \
		{ echo "FAIL $@: the view step stopped for another reason"; exit 1; }
	@grep -Eq '^timing_view: $(VIEW_FAULT_PORT) (setup|hold) (rise|fall) [-+][0-9.]+ ps through an arc' $(VIEW_FAULT_LOG) || \
		{ echo "FAIL $@: no edge of $(VIEW_FAULT_PORT) was named"; exit 1; }
	@test -s $(VIEW_FAULT_OUT)/view/vdtlb_top_$(VIEW_FAULT_CORNER).arcs.rpt || { echo "FAIL $@: no measure was written"; exit 1; }
	@test ! -e $(VIEW_FAULT_OUT)/view/vdtlb_top_$(VIEW_FAULT_CORNER).lib || { echo "FAIL $@: a view was left in the folder"; exit 1; }
	@echo "PASS $@"
