# RELEASE 1.2 ECO
# rtl/ and tb/ hold the 1.2 sources. The ECO's reference netlist is synthesized from rtl/, and its start is
# the 1.1 top, which tools/top.mk builds from a copy of rtl/ with the 1.2 patch reversed.
ECO_BUILD := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_TOP_RTL := $(TOP_RTL_NAMES)
ECO_NETLIST := $(ECO_BUILD)/synth.v

# The checks and hand-off views of the released design read the sources as they are and the ECO's top.
CHECK_SOURCES ?= .
RELEASE_TOP ?= $(ECO_BUILD)

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

# SYNTHESIS OF THE 1.2 RTL
# Sign-off proves the edited layout against this netlist. It is never placed.
$(ECO_STAMPS)/synth.sha: $(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_LEF) $(SLICE_LIB) content-stamp-always
	$(content_stamp)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_LOGS)
	SYNTH_EXTRA_LEFS=$(SLICE_LEF) SYNTH_EXTRA_LIBS=$(SLICE_LIB) SYNTH_SDC=constraints/vdtlb_top.sdc THREADS=$(THREADS) \
		gatesyn tools/synth.tcl eco vdtlb_top $(ECO_TOP_RTL) > $(ECO_LOGS)/synth.log 2>&1

# START SOURCES
# The reversed copy must equal the 1.1 digests, and a copy that still holds the 1.2 slave must fail.
START_FAULT := $(START_BUILD)/fault

.PHONY: start-rtl-check start-rtl-check-fault

start-rtl-check: $(START_SOURCES)
	@python3 checks/digests.py --check $(START_RTL_DIGESTS) --root $(START_BUILD) --complete rtl

start-rtl-check-fault: $(START_SOURCES)
	@rm -rf $(START_FAULT)
	@mkdir -p $(START_FAULT)
	@cp -r $(START_BUILD)/rtl $(START_FAULT)/rtl
	@python3 checks/digests.py --check $(START_RTL_DIGESTS) --root $(START_FAULT) --complete rtl | grep '^PASS' || \
		{ echo "FAIL $@: the clean copy does not match, so the case proves nothing"; exit 1; }
	@cp rtl/vdtlb_ahb_slave.sv $(START_FAULT)/rtl/vdtlb_ahb_slave.sv
	@if python3 checks/digests.py --check $(START_RTL_DIGESTS) --root $(START_FAULT) --complete rtl \
		> $(START_FAULT)/check.log 2>&1; then echo "FAIL $@: the check passed the 1.2 slave"; exit 1; fi
	@grep 'rtl/vdtlb_ahb_slave.sv differs' $(START_FAULT)/check.log || \
		{ echo "FAIL $@: the changed file was not named"; exit 1; }
	@echo "PASS $@"

# RELEASE DIGESTS
# A clean release run at THREADS=8 must give the slice's, the start's and the ECO's final DEFs of the
# reference release run byte for byte.
RELEASE_DIGESTS := eco/release_1_2.sha256
RELEASE_DEFS := build/slice/final.def $(TOP_BUILD)/final.def $(ECO_BUILD)/final.def
RELEASE_FAULT := build/checks/faults/release_digests

.PHONY: release-digests release-digests-fault

release-digests:
	@python3 checks/digests.py --check $(RELEASE_DIGESTS) --root .

release-digests-fault:
	@rm -rf $(RELEASE_FAULT)
	@for def in $(RELEASE_DEFS); do mkdir -p $(RELEASE_FAULT)/$$(dirname $$def); ln -s $(abspath .)/$$def $(RELEASE_FAULT)/$$def; done
	@python3 checks/digests.py --check $(RELEASE_DIGESTS) --root $(RELEASE_FAULT) | grep '^PASS' || \
		{ echo "FAIL $@: the clean build does not match, so the case proves nothing"; exit 1; }
	@rm $(RELEASE_FAULT)/$(ECO_BUILD)/final.def
	@python3 tests/cases/break_def.py --move-cell spare_18_nand2_1=0.054 --out $(RELEASE_FAULT)/$(ECO_BUILD)/final.def \
		$(ECO_BUILD)/final.def
	@if python3 checks/digests.py --check $(RELEASE_DIGESTS) --root $(RELEASE_FAULT) > $(RELEASE_FAULT)/check.log 2>&1; then \
		echo "FAIL $@: the check passed an ECO with one cell moved"; exit 1; fi
	@grep '$(ECO_BUILD)/final.def differs' $(RELEASE_FAULT)/check.log || \
		{ echo "FAIL $@: the changed DEF was not named"; exit 1; }
	@echo "PASS $@"

# METAL-ONLY EDIT OF THE 1.1 TOP
# The start is the 1.1 top that tools/top.mk builds, with the 1.1 settings alone. No ECO margin or
# parasitics folder may be set for it, and its final DEF must match the committed fingerprint of the
# 1.1 release before anything is edited.
ECO_START_DB := $(TOP_BUILD)/8_eco.odb
ECO_START_DEF := $(TOP_BUILD)/final.def
ECO_FINGERPRINT := eco/vdtlb_top_1_1.fingerprint
ECO_FINAL := $(ECO_BUILD)/9_eco.odb $(ECO_BUILD)/vdtlb_top.v $(ECO_BUILD)/vdtlb_top.spef
ECO_MODES := func shift capture
ECO_LAYPNR := ECO_BUILD=$(ECO_BUILD) TOP_BUILD=$(ECO_BUILD) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
	SLICE_FAST_LIB=$(SLICE_FAST_LIB) THREADS=$(THREADS) laypnr -threads $(THREADS) -exit

.PHONY: eco eco-fingerprint-check eco-fingerprint-fault eco-mode-paths

eco: $(ECO_BUILD)/final.gds eco-mode-paths

eco-fingerprint-check:
	@python3 flow/eco/fingerprint.py $(ECO_START_DEF) --compare $(ECO_FINGERPRINT)

$(ECO_STAMPS)/edit.sha: $(ECO_START_DB) $(ECO_START_DEF) $(ECO_FINGERPRINT) flow/eco/1_edit.tcl flow/eco/fingerprint.py \
		$(SLICE_LEF) content-stamp-always
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out content-stamp-always,$^); \
		echo "hold margin $(TOP_ECO_HOLD_MARGIN), parasitics $(TOP_ECO_PARASITICS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/route.sha: $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/touched_nets.txt flow/eco/2_route.tcl $(SLICE_LEF) \
		content-stamp-always
	$(content_stamp)

$(ECO_STAMPS)/splice.sha: $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/2_route.def $(ECO_BUILD)/touched_nets.txt \
		flow/eco/splice_def.py content-stamp-always
	$(content_stamp)

$(ECO_STAMPS)/finish.sha: $(ECO_BUILD)/final.def $(ECO_BUILD)/core_area.txt $(ECO_BUILD)/touched_nets.txt \
		flow/eco/3_finish.tcl $(TOP_LIBRARIES) $(TOP_REPORTS) $(TOP_SDC) $(SLICE_LIB) $(SLICE_FAST_LIB) content-stamp-always
	$(content_stamp)

$(ECO_STAMPS)/mode_paths.sha: $(ECO_FINAL) flow/eco/mode_paths.tcl $(TOP_LIBRARIES) $(TOP_SDC) $(SLICE_LIB) \
		$(SLICE_FAST_LIB) content-stamp-always
	$(content_stamp)

$(ECO_STAMPS)/gds.sha: $(ECO_BUILD)/final.def $(SLICE_LEF) $(SLICE_GDS) flow/top/stream_gds.py content-stamp-always
	$(content_stamp)

$(ECO_BUILD)/1_edit.odb $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/touched_nets.txt $(ECO_BUILD)/core_area.txt &: \
		$(ECO_STAMPS)/edit.sha
	@mkdir -p $(ECO_LOGS)
	@if [ -n "$(TOP_ECO_HOLD_MARGIN)$(TOP_ECO_PARASITICS)" ]; then \
		echo "FAIL eco: the 1.1 start is built with no ECO margin or parasitics override"; exit 1; fi
	python3 flow/eco/fingerprint.py $(ECO_START_DEF) --compare $(ECO_FINGERPRINT)
	ECO_START_DB=$(ECO_START_DB) ECO_FINGERPRINT=$(ECO_FINGERPRINT) $(ECO_LAYPNR) -no_init flow/eco/1_edit.tcl \
		> $(ECO_LOGS)/1_edit.log 2>&1

# The routing session is scratch: only the edited nets' wiring is taken from its DEF.
$(ECO_BUILD)/2_route.def: $(ECO_STAMPS)/route.sha
	$(ECO_LAYPNR) -no_init flow/eco/2_route.tcl > $(ECO_LOGS)/2_route.log 2>&1

$(ECO_BUILD)/final.def: $(ECO_STAMPS)/splice.sha
	python3 flow/eco/splice_def.py $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/2_route.def --nets $(ECO_BUILD)/touched_nets.txt \
		--out $@

$(ECO_FINAL) &: $(ECO_STAMPS)/finish.sha
	$(ECO_LAYPNR) flow/eco/3_finish.tcl > $(ECO_LOGS)/3_finish.log 2>&1

# The decoded paths are timed in each mode at both corners, one session a mode.
eco-mode-paths: $(ECO_BUILD)/reports/9_eco_mode_paths.txt

$(ECO_BUILD)/reports/9_eco_mode_paths.txt: $(ECO_STAMPS)/mode_paths.sha
	@for mode in $(ECO_MODES); do \
		ECO_MODE=$$mode $(ECO_LAYPNR) flow/eco/mode_paths.tcl > $(ECO_LOGS)/mode_paths_$$mode.log 2>&1 || \
			{ tail -n 5 $(ECO_LOGS)/mode_paths_$$mode.log; echo "FAIL eco-mode-paths: $$mode did not run"; exit 1; }; \
	done
	@cat $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/reports/9_eco_paths_$(mode).txt) > $@.new && mv $@.new $@
	@grep '^eco paths' $@

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/gds.sha
	SLICE_LEF=$(SLICE_LEF) SLICE_GDS=$(SLICE_GDS) klayout -zz -r flow/top/stream_gds.py \
		-rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ > $(ECO_LOGS)/stream_gds.log 2>&1

# The check must refuse a start with one cell moved by a single site.
ECO_FAULTS := $(ECO_BUILD)/faults

eco-fingerprint-fault:
	@mkdir -p $(ECO_FAULTS)
	@python3 flow/eco/fingerprint.py $(ECO_START_DEF) --compare $(ECO_FINGERPRINT) | grep '^PASS' || \
		{ echo "FAIL $@: the clean start does not match, so the case proves nothing"; exit 1; }
	@python3 tests/cases/break_def.py --move-cell _10158_=0.054 --out $(ECO_FAULTS)/start_moved.def $(ECO_START_DEF)
	@if python3 flow/eco/fingerprint.py $(ECO_FAULTS)/start_moved.def --compare $(ECO_FINGERPRINT) \
		> $(ECO_FAULTS)/$@.log 2>&1; then echo "FAIL $@: the check passed a start with a moved cell"; exit 1; fi
	@grep '^FAIL  fingerprint' $(ECO_FAULTS)/$@.log || { echo "FAIL $@: no fingerprint failure"; exit 1; }
	@echo "PASS $@"

# The ECO changes no pin or supply shape, so the top's abstract written from the 1.1 database must equal
# the one in the hand-off folder, written from the ECO's.
ECO_LEF_1_1 := $(ECO_BUILD)/lef_1_1

.PHONY: eco-lef-compare eco-lef-compare-fault

eco-lef-compare:
	@mkdir -p $(ECO_LEF_1_1) $(ECO_LOGS)
	@HANDOFF_DIR=$(ECO_LEF_1_1) TOP_DB=$(ECO_START_DB) $(HANDOFF_LAYPNR) flow/top/abstract_lef.tcl \
		> $(ECO_LOGS)/lef_1_1.log 2>&1 || { tail -n 5 $(ECO_LOGS)/lef_1_1.log; echo "FAIL $@: the 1.1 abstract was not written"; exit 1; }
	@python3 checks/lef_compare.py $(ECO_LEF_1_1)/vdtlb_top.lef $(HANDOFF_TOP)/vdtlb_top.lef

# A copy of the hand-off abstract without one pin must fail the comparison.
eco-lef-compare-fault:
	@mkdir -p $(ECO_FAULTS)
	@python3 checks/lef_compare.py $(ECO_LEF_1_1)/vdtlb_top.lef $(HANDOFF_TOP)/vdtlb_top.lef | grep '^PASS' || \
		{ echo "FAIL $@: the clean abstracts differ, so the case proves nothing"; exit 1; }
	@python3 tests/cases/break_lef.py $(HANDOFF_TOP)/vdtlb_top.lef --pin 'ahb_hresp' --remove --out $(ECO_FAULTS)/vdtlb_top_no_pin.lef
	@if python3 checks/lef_compare.py $(ECO_LEF_1_1)/vdtlb_top.lef $(ECO_FAULTS)/vdtlb_top_no_pin.lef > $(ECO_FAULTS)/$@.log 2>&1; then \
		echo "FAIL $@: the comparison passed an abstract without ahb_hresp"; exit 1; fi
	@grep 'pin ahb_hresp is missing' $(ECO_FAULTS)/$@.log || { echo "FAIL $@: the missing pin was not named"; exit 1; }
	@echo "PASS $@"

# The 1.2 testbench must fail on the 1.1 RTL, which answers refused accesses with OKAY, and pass on
# the patched RTL in the same run.
ECO_BENCH_RUN := --top vdtlb_top_tb +test=registers +seed=5

# $(1) folder that stands in for rtl/
define eco_bench_files
python3 -c 'import json, sys; design = json.load(open("design.json")); \
	names = design["files"] + design["bench"]["files"]; \
	print(*[sys.argv[1] + name[3:] if name.startswith("rtl/") else \
		"$(CHECK_SOURCES)/" + name if name.startswith("tb/top/") else name for name in names], sep="\n")' $(1) && \
	printf '%s\n' $(foreach cell,$(XCHECK_CELLS),-v $(cell))
endef

.PHONY: eco-bench-fault

eco-bench-fault: $(START_SOURCES)
	@mkdir -p $(ECO_FAULTS)/bench
	@{ $(call eco_bench_files,rtl); } > $(ECO_FAULTS)/bench/patched.f
	@{ $(call eco_bench_files,$(START_BUILD)/rtl); } > $(ECO_FAULTS)/bench/frozen.f
	@$(POPPY_SIM) -f $(ECO_FAULTS)/bench/patched.f $(ECO_BENCH_RUN) > $(ECO_FAULTS)/bench/patched.log 2>&1 || \
		{ grep -E 'ERROR|BENCH' $(ECO_FAULTS)/bench/patched.log | head -n 5; \
		echo "FAIL $@: the 1.2 testbench fails on the 1.2 RTL, so the case proves nothing"; exit 1; }
	@if $(POPPY_SIM) -f $(ECO_FAULTS)/bench/frozen.f $(ECO_BENCH_RUN) > $(ECO_FAULTS)/bench/frozen.log 2>&1; then \
		echo "FAIL $@: the 1.2 testbench passed the 1.1 RTL"; exit 1; fi
	@grep -E 'ended with OKAY, expected ERROR' $(ECO_FAULTS)/bench/frozen.log | head -n 3
	@grep -q 'ended with OKAY, expected ERROR' $(ECO_FAULTS)/bench/frozen.log || \
		{ echo "FAIL $@: the run failed, but not on an OKAY where ERROR was due"; exit 1; }
	@echo "PASS $@"

# The 1.1 top has no decode, so timing its paths there must fail.
ECO_MODE_FAULT := $(ECO_FAULTS)/mode_paths

.PHONY: eco-mode-paths-fault

eco-mode-paths-fault:
	@mkdir -p $(ECO_MODE_FAULT)/reports
	@ln -sfn $(abspath $(ECO_START_DB)) $(ECO_MODE_FAULT)/9_eco.odb
	@ln -sfn $(abspath $(TOP_BUILD)/vdtlb_top.spef) $(ECO_MODE_FAULT)/vdtlb_top.spef
	@if ECO_MODE=func ECO_BUILD=$(ECO_MODE_FAULT) TOP_BUILD=$(ECO_MODE_FAULT) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
		SLICE_FAST_LIB=$(SLICE_FAST_LIB) THREADS=$(THREADS) laypnr -threads $(THREADS) -exit flow/eco/mode_paths.tcl \
		> $(ECO_MODE_FAULT)/run.log 2>&1; then echo "FAIL $@: the paths were timed on the 1.1 top"; exit 1; fi
	@grep -q 'no decode net' $(ECO_MODE_FAULT)/run.log || { tail -n 3 $(ECO_MODE_FAULT)/run.log; \
		echo "FAIL $@: the run failed, but not for want of the decode"; exit 1; }
	@echo "PASS $@"
