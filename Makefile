THREADS ?= 4

.PHONY: all handoff signoff signoff-slice signoff-top own-checks

all: handoff

include tools/slice.mk
include tools/top.mk
include tools/handoff.mk
include tools/checks.mk
include tools/equivalence.mk
include tools/eco.mk
include model/model.mk
include tests/formal/formal.mk

# HAND-OFF VIEWS
# The top reads the slice's views by path, so the slice is finished first. The folders under
# build/handoff/ are made from both finished levels (tools/handoff.mk).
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

own-checks: floorplan-check floorplan-check-fault xcheck xcheck-fault order-check order-check-fault slice-equivalence \
	flat-timing clock-tree slvt-share measure-faults handoff-check handoff-check-fault formal-mutant-106 \
	sram-gate-check sram-gate-check-fault
	$(MAKE) scan-flush SCAN_LEVEL=slice
	$(MAKE) scan-flush SCAN_LEVEL=top
