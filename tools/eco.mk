# RELEASE 1.2 ECO
# The frozen 1.1 sources stay in rtl/ and tb/. The patches in eco/ are applied to a copy under
# build/eco/, which the ECO's synthesis, its sign-off configuration and its checks read.
ECO_BUILD := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(ECO_BUILD)/sources.done
ECO_TOP_RTL := $(addprefix $(ECO_BUILD)/,$(TOP_RTL))
ECO_NETLIST := $(ECO_BUILD)/synth.v

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SOURCES)
eco-synth: $(ECO_NETLIST)

$(ECO_STAMPS)/sources.sha: $(sort $(wildcard rtl/*.sv)) $(shell find tb -type f | sort) $(ECO_PATCHES) content-stamp-always
	$(content_stamp)

$(ECO_SOURCES): $(ECO_STAMPS)/sources.sha
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	@mkdir -p $(ECO_BUILD)
	@cp -r rtl tb $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < $$patch || \
			{ echo "FAIL eco-sources: $$patch does not apply to rtl/ and tb/"; exit 1; }; \
		echo "eco-sources: $$patch applied"; \
	done
	@touch $@

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the edited layout against this netlist. It is never placed.
$(ECO_STAMPS)/synth.sha: $(ECO_SOURCES) $(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_LEF) $(SLICE_LIB) content-stamp-always
	$(content_stamp)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_LOGS)
	SYNTH_EXTRA_LEFS=$(SLICE_LEF) SYNTH_EXTRA_LIBS=$(SLICE_LIB) SYNTH_SDC=constraints/vdtlb_top.sdc THREADS=$(THREADS) \
		gatesyn tools/synth.tcl eco vdtlb_top $(ECO_TOP_RTL) > $(ECO_LOGS)/synth.log 2>&1
