FORMAL_SOURCE := tests/formal/slice_mutant_106
FORMAL_BUILD := build/formal/slice_mutant_106
FORMAL_RTL := rtl/vdtlb_pkg.sv rtl/vdtlb_clock_gate.sv rtl/vdtlb_slice_plru_pick.sv rtl/vdtlb_slice_fill.sv \
	rtl/vdtlb_slice_plru_touch.sv rtl/vdtlb_slice_bank_state.sv

.PHONY: formal-mutant-106

# SLICE MUTANT 106
# The mutant copy of the fill unit is made from the RTL by a patch. Each task must end as listed: the
# proofs and covers pass, and the control variants, which are not equivalent, fail.
formal-mutant-106:
	@rm -rf $(FORMAL_BUILD)
	@mkdir -p $(FORMAL_BUILD)
	@cp $(FORMAL_RTL) $(FORMAL_SOURCE)/*.sv $(FORMAL_SOURCE)/*.sby $(FORMAL_BUILD)/
	@cp rtl/vdtlb_slice_fill.sv $(FORMAL_BUILD)/vdtlb_slice_fill_m106.sv
	@cd $(FORMAL_BUILD) && patch -s -p0 < $(CURDIR)/tests/cases/slice_mutant_106.patch
	@status=0; \
	for run in fill:prove:PASS fill:pdr:PASS fill:cover:PASS fill:neg:FAIL \
			state2m:prove:PASS state2m:cover:PASS state2m:neg:FAIL; do \
		file=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; expect=$${rest#*:}; \
		(cd $(FORMAL_BUILD) && timeout 900 sby -f $$file.sby $$task > $${file}_$$task.log 2>&1); \
		result=$$(grep -o 'DONE (\(PASS\|FAIL\|ERROR\|UNKNOWN\|TIMEOUT\)' $(FORMAL_BUILD)/$${file}_$$task.log | tail -1 | cut -c7-); \
		if [ "$$result" = "$$expect" ]; then echo "PASS $$file $$task: $$result as expected"; \
		else echo "FAIL $$file $$task: '$$result', expected $$expect"; status=1; fi; \
	done; \
	exit $$status

FORMAL_98_SOURCE := tests/formal/slice_mutant_98
FORMAL_98_BUILD := build/formal/slice_mutant_98
FORMAL_98_RTL := rtl/vdtlb_pkg.sv rtl/vdtlb_clock_gate.sv rtl/vdtlb_slice_plru_pick.sv rtl/vdtlb_slice_plru_touch.sv \
	rtl/vdtlb_slice_gb.sv rtl/vdtlb_slice_fill.sv

.PHONY: formal-mutant-98

# SLICE MUTANT 98
# The mutant copies of the 1 GB entries and the fill unit are made from the RTL by a patch. Each task
# must end as listed: the proofs and covers pass, and the control variants, which are not equivalent, fail.
formal-mutant-98:
	@rm -rf $(FORMAL_98_BUILD)
	@mkdir -p $(FORMAL_98_BUILD)
	@cp $(FORMAL_98_RTL) $(FORMAL_98_SOURCE)/*.sv $(FORMAL_98_SOURCE)/*.sby $(FORMAL_98_BUILD)/
	@cp rtl/vdtlb_slice_gb.sv $(FORMAL_98_BUILD)/vdtlb_slice_gb_m98.sv
	@cp rtl/vdtlb_slice_fill.sv $(FORMAL_98_BUILD)/vdtlb_slice_fill_m98.sv
	@cd $(FORMAL_98_BUILD) && patch -s -p0 < $(CURDIR)/tests/cases/slice_mutant_98.patch
	@status=0; \
	for run in gb:prove:PASS gb:cover:PASS gb:neg:FAIL fill:prove:PASS fill:cover:PASS fill:neg:FAIL; do \
		file=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; expect=$${rest#*:}; \
		(cd $(FORMAL_98_BUILD) && timeout 900 sby -f $$file.sby $$task > $${file}_$$task.log 2>&1); \
		result=$$(grep -o 'DONE (\(PASS\|FAIL\|ERROR\|UNKNOWN\|TIMEOUT\)' $(FORMAL_98_BUILD)/$${file}_$$task.log | tail -1 | cut -c7-); \
		if [ "$$result" = "$$expect" ]; then echo "PASS $$file $$task: $$result as expected"; \
		else echo "FAIL $$file $$task: '$$result', expected $$expect"; status=1; fi; \
	done; \
	exit $$status

FORMAL_96_SOURCE := tests/formal/slice_mutant_96
FORMAL_96_BUILD := build/formal/slice_mutant_96
FORMAL_96_RTL := rtl/vdtlb_pkg.sv rtl/vdtlb_slice_walk.sv

.PHONY: formal-mutant-96

# SLICE MUTANT 96
# The mutant copy of the walk unit is made from the RTL by a patch. Each task must end as listed: the
# proof and cover pass, and the control task, which drops the top's rule on iv_start, fails.
formal-mutant-96:
	@rm -rf $(FORMAL_96_BUILD)
	@mkdir -p $(FORMAL_96_BUILD)
	@cp $(FORMAL_96_RTL) $(FORMAL_96_SOURCE)/*.sv $(FORMAL_96_SOURCE)/*.sby $(FORMAL_96_BUILD)/
	@cp rtl/vdtlb_slice_walk.sv $(FORMAL_96_BUILD)/vdtlb_slice_walk_m96.sv
	@cd $(FORMAL_96_BUILD) && patch -s -p0 < $(CURDIR)/tests/cases/slice_mutant_96.patch
	@status=0; \
	for run in walk:prove:PASS walk:cover:PASS walk:neg:FAIL; do \
		file=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; expect=$${rest#*:}; \
		(cd $(FORMAL_96_BUILD) && timeout 900 sby -f $$file.sby $$task > $${file}_$$task.log 2>&1); \
		result=$$(grep -o 'DONE (\(PASS\|FAIL\|ERROR\|UNKNOWN\|TIMEOUT\)' $(FORMAL_96_BUILD)/$${file}_$$task.log | tail -1 | cut -c7-); \
		if [ "$$result" = "$$expect" ]; then echo "PASS $$file $$task: $$result as expected"; \
		else echo "FAIL $$file $$task: '$$result', expected $$expect"; status=1; fi; \
	done; \
	exit $$status
