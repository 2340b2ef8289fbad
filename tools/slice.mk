SLICE_BUILD := build/slice
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_RTL_LISTED := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vdtlb_slice.json"))["files"]))')
SLICE_RTL := $(SLICE_RTL_LISTED) $(filter-out $(SLICE_RTL_LISTED),$(sort $(wildcard rtl/vdtlb_slice_*.sv)))
SLICE_SDC := constraints/vdtlb_slice.sdc constraints/vdtlb_slice_func.sdc constraints/vdtlb_slice_shift.sdc
SLICE_SETUP := flow/slice/setup.tcl tools/layout_hooks.tcl
SLICE_REPORTS := flow/slice/reports.tcl

GATESYN := gatesyn
LAYPNR := laypnr -threads 4 -exit
KLAYOUT := klayout -zz

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-cts slice-route slice-finish slice-gds \
	slice-lef slice-views slice-handoff slice-eco slice-early slice-clean content-stamp-always

SLICE_VIEWS := $(SLICE_BUILD)/vdtlb_slice_ss.lib $(SLICE_BUILD)/vdtlb_slice_tt.lib $(SLICE_BUILD)/vdtlb_slice_ff.lib
SLICE_FINAL := $(SLICE_BUILD)/6_finish.odb $(SLICE_BUILD)/final.def $(SLICE_BUILD)/vdtlb_slice.v $(SLICE_BUILD)/vdtlb_slice.spef

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-global-place: $(SLICE_BUILD)/2_global_place.odb
slice-place: $(SLICE_BUILD)/3_place.odb
slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-route: $(SLICE_BUILD)/5_route.odb
slice-finish: $(SLICE_BUILD)/6_finish.odb
slice-gds: $(SLICE_BUILD)/final.gds
slice-lef: $(SLICE_BUILD)/vdtlb_slice.lef
slice-views: $(SLICE_VIEWS)
slice-handoff: $(SLICE_FINAL) $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/vdtlb_slice.lef $(SLICE_VIEWS)
slice-eco: $(SLICE_BUILD)/7_eco.odb

# CONTENT STAMPS
# A stamp holds the checksums of a step's inputs and is rewritten only when they change, so a step
# runs again after an edit of its inputs and not after a touch or a fresh checkout.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out content-stamp-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

content-stamp-always:

$(SLICE_STAMPS)/synth.sha: designs/vdtlb_slice.json $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl content-stamp-always
	$(content_stamp)

$(SLICE_STAMPS)/floorplan.sha: $(SLICE_BUILD)/synth.v $(SLICE_SETUP) flow/slice/1_floorplan.tcl flow/scan/swap_flops.tcl $(SLICE_SDC) content-stamp-always
	$(content_stamp)

$(SLICE_STAMPS)/global_place.sha: $(SLICE_BUILD)/1_floorplan.odb $(SLICE_SETUP) flow/slice/2_global_place.tcl flow/scan/stitch_chains.tcl $(SLICE_SDC) content-stamp-always
	$(content_stamp)

$(SLICE_STAMPS)/place.sha: $(SLICE_BUILD)/2_global_place.odb $(SLICE_SETUP) flow/slice/3_place.tcl flow/common/spare_cells.tcl $(SLICE_SDC) content-stamp-always
	$(content_stamp)

$(SLICE_STAMPS)/cts.sha: $(SLICE_BUILD)/3_place.odb $(SLICE_SETUP) $(SLICE_REPORTS) flow/slice/4_cts.tcl $(SLICE_SDC) content-stamp-always
	$(content_stamp)

$(SLICE_STAMPS)/route.sha: $(SLICE_BUILD)/4_cts.odb $(SLICE_SETUP) $(SLICE_REPORTS) flow/slice/5_route.tcl $(SLICE_SDC) content-stamp-always
	$(content_stamp)

$(SLICE_STAMPS)/finish.sha: $(SLICE_BUILD)/5_route.odb $(SLICE_SETUP) $(SLICE_REPORTS) flow/slice/6_finish.tcl $(SLICE_SDC) content-stamp-always
	$(content_stamp)

$(SLICE_STAMPS)/gds.sha: $(SLICE_BUILD)/final.def flow/slice/stream_gds.py content-stamp-always
	$(content_stamp)

$(SLICE_STAMPS)/lef.sha: $(SLICE_BUILD)/6_finish.odb $(SLICE_SETUP) flow/slice/abstract_lef.tcl content-stamp-always
	$(content_stamp)

$(SLICE_STAMPS)/views.sha: $(SLICE_BUILD)/6_finish.odb $(SLICE_BUILD)/vdtlb_slice.spef $(SLICE_SETUP) flow/slice/timing_view.tcl $(SLICE_SDC) content-stamp-always
	$(content_stamp)

$(SLICE_STAMPS)/eco.sha: $(SLICE_BUILD)/6_finish.odb $(SLICE_SETUP) $(SLICE_REPORTS) flow/slice/7_eco.tcl $(SLICE_SDC) content-stamp-always
	$(content_stamp)

# SYNTHESIS
$(SLICE_BUILD)/synth.v: $(SLICE_STAMPS)/synth.sha
	@mkdir -p $(SLICE_LOGS)
	$(GATESYN) tools/synth.tcl slice vdtlb_slice $(SLICE_RTL) > $(SLICE_LOGS)/synth.log 2>&1

# LAYOUT
$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_STAMPS)/floorplan.sha
	$(LAYPNR) flow/slice/1_floorplan.tcl > $(SLICE_LOGS)/1_floorplan.log 2>&1

$(SLICE_BUILD)/2_global_place.odb: $(SLICE_STAMPS)/global_place.sha
	$(LAYPNR) flow/slice/2_global_place.tcl > $(SLICE_LOGS)/2_global_place.log 2>&1

$(SLICE_BUILD)/3_place.odb: $(SLICE_STAMPS)/place.sha
	$(LAYPNR) flow/slice/3_place.tcl > $(SLICE_LOGS)/3_place.log 2>&1

$(SLICE_BUILD)/4_cts.odb: $(SLICE_STAMPS)/cts.sha
	$(LAYPNR) flow/slice/4_cts.tcl > $(SLICE_LOGS)/4_cts.log 2>&1

# The route stage stops itself when the global route is short of tracks or setup is far behind.
$(SLICE_BUILD)/5_route.odb: $(SLICE_STAMPS)/route.sha
	$(LAYPNR) flow/slice/5_route.tcl > $(SLICE_LOGS)/5_route.log 2>&1

$(SLICE_FINAL) &: $(SLICE_STAMPS)/finish.sha
	$(LAYPNR) flow/slice/6_finish.tcl > $(SLICE_LOGS)/6_finish.log 2>&1

$(SLICE_BUILD)/7_eco.odb: $(SLICE_STAMPS)/eco.sha
	$(LAYPNR) flow/slice/7_eco.tcl > $(SLICE_LOGS)/7_eco.log 2>&1

# HAND-OFF VIEWS
# The top reads this abstract, so it always comes from the routed slice.
$(SLICE_BUILD)/vdtlb_slice.lef: $(SLICE_STAMPS)/lef.sha
	$(LAYPNR) flow/slice/abstract_lef.tcl > $(SLICE_LOGS)/abstract_lef.log 2>&1

$(SLICE_BUILD)/final.gds: $(SLICE_STAMPS)/gds.sha
	$(KLAYOUT) -r flow/slice/stream_gds.py -rd def_file=$(SLICE_BUILD)/final.def -rd gds_file=$@ \
		> $(SLICE_LOGS)/stream_gds.log 2>&1

# TIMING VIEWS
# Each corner is written in a session of its own, since a session with both gives the fast view the
# slow clock-to-output.
$(SLICE_BUILD)/vdtlb_slice_ss.lib: $(SLICE_STAMPS)/views.sha
	SLICE_CORNER=SS $(LAYPNR) flow/slice/timing_view.tcl > $(SLICE_LOGS)/timing_view_ss.log 2>&1

$(SLICE_BUILD)/vdtlb_slice_tt.lib: $(SLICE_STAMPS)/views.sha
	SLICE_CORNER=TT $(LAYPNR) flow/slice/timing_view.tcl > $(SLICE_LOGS)/timing_view_tt.log 2>&1

$(SLICE_BUILD)/vdtlb_slice_ff.lib: $(SLICE_STAMPS)/views.sha
	SLICE_CORNER=FF $(LAYPNR) flow/slice/timing_view.tcl > $(SLICE_LOGS)/timing_view_ff.log 2>&1

# EARLY SIGN-OFF
slice-early: $(SLICE_BUILD)/3_place.odb
	signoff run signoff/vdtlb_slice.toml --early $(SLICE_BUILD)/3_place.def

slice-clean:
	rm -rf $(SLICE_BUILD)
