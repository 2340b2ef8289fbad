THREADS ?= 4

.PHONY: all handoff signoff signoff-slice signoff-top own-checks

all: handoff

include tools/slice.mk
include tools/top.mk
include tools/handoff.mk
include tools/checks.mk
include tools/xcheck_netlist.mk
include tools/equivalence.mk
include model/model.mk
include tests/formal/formal.mk

# HAND-OFF VIEWS
# The top reads the slice's views by path, so the slice is finished first. The folders under
# build/handoff/ are made from both finished levels (tools/handoff.mk). Release 1.2, the metal-only ECO
# on the 1.1 top, is built from commit a49976b (README, section Building).
handoff:
	$(MAKE) slice-handoff
	$(MAKE) top-gds
	$(MAKE) handoff-views

# SIGN-OFF
# One whole run at a time, slice first, then the project's own checks. A release run may leave
# nothing pending.
SIGNOFF_JOBS ?= $(THREADS)

signoff: handoff
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) own-checks

signoff-slice:
	signoff run signoff/vdtlb_slice.toml --release -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/vdtlb_top.toml --release -j $(SIGNOFF_JOBS)

# OWN CHECKS
# Each check runs as a make of its own, so a failure hides no other result. Every verdict goes to
# build/checks/verdicts.txt, and the target fails if any check failed.
OWN_CHECKS := floorplan-check $(FLOORPLAN_FAULTS) xcheck xcheck-fault xcheck-netlist xcheck-netlist-fault \
	order-check order-check-fault slice-equivalence flat-timing clock-tree slvt-share slvt-share-fault \
	flat-timing-fault-no-spef flat-timing-fault clock-tree-fault scan-flush-slice scan-flush-top scan-flush-fault \
	handoff-lef-check handoff-lef-check-fault handoff-timing-check handoff-timing-check-fault view-step-fault formal-mutant-106 formal-mutant-96 \
	formal-mutant-98 sram-gate-check sram-gate-check-fault sram-clock-check-fault bench-budget bench-budget-fault \
	bench-messages bench-messages-fault bench-budget-fast bench-budget-fast-fault plru-check-fault
OWN_CHECK_SETTINGS := FLOORPLAN_TOP_DEF=$(TOP_BUILD)/final.def XCHECK_NETLIST=$(TOP_BUILD)/vdtlb_top.v \
	XCHECK_PACKAGE=rtl/vdtlb_pkg.sv
VERDICTS := $(CHECKS_BUILD)/verdicts.txt

.PHONY: scan-flush-slice scan-flush-top

scan-flush-slice:
	$(MAKE) scan-flush SCAN_LEVEL=slice

scan-flush-top:
	$(MAKE) scan-flush SCAN_LEVEL=top

own-checks:
	@mkdir -p $(CHECKS_BUILD)/logs
	@rm -f $(VERDICTS)
	@for check in $(OWN_CHECKS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check $(OWN_CHECK_SETTINGS) > $(CHECKS_BUILD)/logs/$$check.log 2>&1; then \
			verdict=PASS; else verdict=FAIL; fi; \
		echo "$$verdict $$check ($$(( $$(date +%s) - start )) s)" | tee -a $(VERDICTS); \
	done
	@echo "$$(grep -c '^PASS' $(VERDICTS)) passed, $$(grep -c '^FAIL' $(VERDICTS)) failed, see $(VERDICTS)"
	@! grep -q '^FAIL' $(VERDICTS)
