# EQUIVALENCE
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so each job runs
# in the real build folder with its inputs one folder below.
EQ_BUILD := $(realpath build)/eq
EQ_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQ_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
EQ_THREADS ?= 4

.PHONY: slice-equivalence

$(EQ_BUILD)/slice/in/net.v: $(SLICE_BUILD)/2_global_place.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(SLICE_BUILD)/2_global_place.odb NETLIST_OUT=$(EQ_BUILD)/slice/in/placed.v \
	    laypnr -threads 1 -exit flow/common/write_netlist.tcl > $(EQ_BUILD)/slice/netlist.log 2>&1
	python3 checks/drop_port.py $(EQ_BUILD)/slice/in/placed.v scan_out > $@

$(EQ_BUILD)/slice/in/ref.v: $(SLICE_STAMPS)/synth.sha
	@mkdir -p $(@D)
	gatesyn ref --top vdtlb_slice $(addprefix --lib ,$(EQ_SS_LIBS) $(EQ_MACRO_LIBS)) --remove-port scan_out \
	    --findings $(EQ_BUILD)/slice/findings.txt -o $@ $(SLICE_RTL) > $(EQ_BUILD)/slice/ref.log 2>&1

$(EQ_BUILD)/slice/job.yaml: $(EQ_BUILD)/slice/in/ref.v $(EQ_BUILD)/slice/in/net.v
	rm -rf $(EQ_BUILD)/slice/in/stages
	cp -r $(SLICE_BUILD)/stages $(EQ_BUILD)/slice/in/stages
	python3 tools/eq_job.py vdtlb_slice clk_core $(EQ_THREADS) $(EQ_SS_LIBS) $(EQ_MACRO_LIBS) > $@

slice-equivalence: $(EQ_BUILD)/slice/job.yaml
	cd $(EQ_BUILD)/slice && eqcheck --config job.yaml
