TOP_BUILD := build/top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_RTL_NAMES := $(filter-out rtl/vdtlb_slice.sv rtl/vdtlb_slice_%.sv rtl/vdtlb_sram_%.sv,$(sort $(wildcard rtl/*.sv)))
TOP_RTL := $(TOP_RTL_NAMES)
TOP_SDC := constraints/vdtlb_top.sdc constraints/vdtlb_top_func.sdc constraints/vdtlb_top_shift.sdc constraints/vdtlb_top_capture.sdc
TOP_NETLIST := $(TOP_BUILD)/synth.v
TOP_LIBRARIES := flow/top/libraries.tcl flow/top/checks.tcl tools/layout_hooks.tcl
TOP_REPORTS := flow/top/reports.tcl
TOP_FINISH := $(TOP_BUILD)/7_finish.odb $(TOP_BUILD)/7_finish.spef
TOP_FINAL := $(TOP_BUILD)/8_eco.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/vdtlb_top.v $(TOP_BUILD)/vdtlb_top.spef
THREADS ?= 4
TOP_DONT_USE ?= FAx1_*

# A sign-off run's parasitics folder, when given, times the ECO round on sign-off's own extraction.
TOP_ECO_PARASITICS ?=
TOP_ECO_HOLD_MARGIN ?=

# The slice views are named by their full path, which no rule of the slice flow has as a target, so a
# top build takes the newest views as they are and never starts the slice flow itself.
SLICE_LEF ?= $(abspath build/slice/vdtlb_slice.lef)
SLICE_LIB ?= $(abspath build/slice/vdtlb_slice_ss.lib)
SLICE_FAST_LIB ?= $(abspath build/slice/vdtlb_slice_ff.lib)
SLICE_GDS ?= $(abspath build/slice/final.gds)

TOP_LAYPNR := TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
	SLICE_FAST_LIB=$(SLICE_FAST_LIB) THREADS=$(THREADS) laypnr -threads $(THREADS) -exit

.PHONY: top-synth top-floorplan top-power top-place top-timing top-cts top-route top-finish top-eco top-gds top-early \
	top-early-synth top-clean

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-power: $(TOP_BUILD)/2_power.odb
top-place: $(TOP_BUILD)/3_place.odb
top-timing: $(TOP_BUILD)/reports/3_place_crossings.txt
top-cts: $(TOP_BUILD)/5_cts.odb
top-route: $(TOP_BUILD)/6_route.odb
top-finish: $(TOP_BUILD)/7_finish.odb
top-eco: $(TOP_BUILD)/8_eco.odb
top-gds: $(TOP_BUILD)/final.gds

# CONTENT STAMPS
ifndef content_stamp
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out content-stamp-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: content-stamp-always
content-stamp-always:
endif

$(TOP_STAMPS)/synth.sha: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_LEF) $(SLICE_LIB) content-stamp-always
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out content-stamp-always,$^); echo "cells barred $(TOP_DONT_USE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_STAMPS)/floorplan.sha: $(TOP_NETLIST) $(TOP_LIBRARIES) flow/top/1_floorplan.tcl flow/top/swap_flops.tcl $(TOP_SDC) \
		$(SLICE_LEF) content-stamp-always
	$(content_stamp)

$(TOP_STAMPS)/power.sha: $(TOP_BUILD)/1_floorplan.odb $(TOP_LIBRARIES) flow/top/2_power.tcl content-stamp-always
	$(content_stamp)

$(TOP_STAMPS)/place.sha: $(TOP_BUILD)/2_power.odb $(TOP_LIBRARIES) flow/top/3_place.tcl flow/top/stitch_chains.tcl flow/top/crossings.tcl \
		flow/common/spare_cells.tcl $(TOP_SDC) \
		$(SLICE_LIB) content-stamp-always
	$(content_stamp)

$(TOP_STAMPS)/timing.sha: $(TOP_BUILD)/3_place.odb $(TOP_LIBRARIES) flow/top/4_timing.tcl $(TOP_SDC) $(SLICE_LIB) content-stamp-always
	$(content_stamp)

$(TOP_STAMPS)/cts.sha: $(TOP_BUILD)/3_place.odb $(TOP_LIBRARIES) $(TOP_REPORTS) flow/top/5_cts.tcl flow/top/restitch_chains.tcl $(TOP_SDC) \
		$(SLICE_LIB) $(SLICE_FAST_LIB) content-stamp-always
	$(content_stamp)

$(TOP_STAMPS)/route.sha: $(TOP_BUILD)/5_cts.odb $(TOP_LIBRARIES) $(TOP_REPORTS) flow/top/6_route.tcl $(TOP_SDC) \
		$(SLICE_LIB) $(SLICE_FAST_LIB) content-stamp-always
	$(content_stamp)

$(TOP_STAMPS)/finish.sha: $(TOP_BUILD)/6_route.odb $(TOP_LIBRARIES) $(TOP_REPORTS) flow/top/7_finish.tcl $(TOP_SDC) \
		$(SLICE_LIB) $(SLICE_FAST_LIB) content-stamp-always
	$(content_stamp)

# The ECO settings are stamped with the inputs, so a new margin or parasitics folder starts the round.
$(TOP_STAMPS)/eco.sha: $(TOP_FINISH) $(TOP_LIBRARIES) $(TOP_REPORTS) flow/top/8_eco.tcl flow/top/capture_hold.tcl flow/top/hold_margins.tcl \
		$(TOP_SDC) $(SLICE_LIB) $(SLICE_FAST_LIB) $(if $(TOP_ECO_PARASITICS),$(wildcard $(TOP_ECO_PARASITICS)/*.spef)) \
		content-stamp-always
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out content-stamp-always,$^); \
		echo "hold margin $(TOP_ECO_HOLD_MARGIN), parasitics $(TOP_ECO_PARASITICS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_STAMPS)/gds.sha: $(TOP_BUILD)/final.def $(SLICE_LEF) $(SLICE_GDS) flow/top/stream_gds.py content-stamp-always
	$(content_stamp)

# SYNTHESIS
# The slice enters as a macro through its abstract and its slow timing view. The full adder is barred,
# because its arc from CON to SN, which lies on the DMA valid inputs' paths, is missing from the top's
# timing view (Full adder arc in the top's timing view).
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_LOGS)
	SYNTH_EXTRA_LEFS=$(SLICE_LEF) SYNTH_EXTRA_LIBS=$(SLICE_LIB) SYNTH_SDC=constraints/vdtlb_top.sdc THREADS=$(THREADS) \
		SYNTH_DONT_USE='$(TOP_DONT_USE)' gatesyn tools/synth.tcl top vdtlb_top $(TOP_RTL) > $(TOP_LOGS)/synth.log 2>&1

# LAYOUT
$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_LAYPNR) flow/top/1_floorplan.tcl > $(TOP_LOGS)/1_floorplan.log 2>&1

$(TOP_BUILD)/2_power.odb: $(TOP_STAMPS)/power.sha
	$(TOP_LAYPNR) flow/top/2_power.tcl > $(TOP_LOGS)/2_power.log 2>&1

$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(TOP_LAYPNR) flow/top/3_place.tcl > $(TOP_LOGS)/3_place.log 2>&1

$(TOP_BUILD)/reports/3_place_crossings.txt: $(TOP_STAMPS)/timing.sha
	$(TOP_LAYPNR) flow/top/4_timing.tcl > $(TOP_LOGS)/4_timing.log 2>&1

$(TOP_BUILD)/5_cts.odb: $(TOP_STAMPS)/cts.sha
	$(TOP_LAYPNR) flow/top/5_cts.tcl > $(TOP_LOGS)/5_cts.log 2>&1

# The route stage stops itself when the global route overflows or setup is far behind.
$(TOP_BUILD)/6_route.odb: $(TOP_STAMPS)/route.sha
	$(TOP_LAYPNR) flow/top/6_route.tcl > $(TOP_LOGS)/6_route.log 2>&1

$(TOP_FINISH) &: $(TOP_STAMPS)/finish.sha
	$(TOP_LAYPNR) flow/top/7_finish.tcl > $(TOP_LOGS)/7_finish.log 2>&1

# ECO
# The capture mode's hold endpoints are listed in a session of their own, with the round's settings.
$(TOP_BUILD)/reports/7_finish_capture_hold.txt: $(TOP_STAMPS)/eco.sha
	TOP_ECO_PARASITICS=$(TOP_ECO_PARASITICS) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		$(TOP_LAYPNR) flow/top/capture_hold.tcl > $(TOP_LOGS)/7_capture_hold.log 2>&1

# The round runs on every build, also with nothing to repair, so the final DEF, netlist and SPEF
# always come from it.
$(TOP_FINAL) &: $(TOP_STAMPS)/eco.sha $(TOP_BUILD)/reports/7_finish_capture_hold.txt
	TOP_ECO_PARASITICS=$(TOP_ECO_PARASITICS) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		$(TOP_LAYPNR) flow/top/8_eco.tcl > $(TOP_LOGS)/8_eco.log 2>&1

# GDS
# KLayout merges the routed top with the slice layout and the cell layouts of the kit.
$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/gds.sha
	SLICE_LEF=$(SLICE_LEF) SLICE_GDS=$(SLICE_GDS) klayout -zz -r flow/top/stream_gds.py \
		-rd def_file=$(TOP_BUILD)/final.def -rd gds_file=$@ > $(TOP_LOGS)/stream_gds.log 2>&1

# EARLY SIGN-OFF
top-early: $(TOP_BUILD)/reports/3_place_crossings.txt
	signoff run signoff/vdtlb_top.toml --early $(TOP_BUILD)/3_place.def -j $(THREADS)

top-early-synth: $(TOP_NETLIST)
	signoff run signoff/vdtlb_top.toml --early $(TOP_NETLIST) -j $(THREADS)

top-clean:
	rm -rf $(TOP_BUILD)
