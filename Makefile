# Elche-PNI

.DEFAULT_GOAL := check

# Implementation flow
include flow/flow.mk

# Testbench vectors and runs
include tests/bench.mk

# Netlist checks of our own
include tests/netlist.mk

# Continuous integration and own target checks
-include tests/checks.mk

# Register gate checks
-include tests/gates.mk
-include tests/duty.mk

# Whole sign-off from a clean build
.PHONY: signoff
SIGNOFF_RESULTS = build/flow/results/asap7/elche_pni/base

signoff:
	@echo "signoff: building the block to GDS"
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) final
	$(MAKE) views
	@echo "signoff: running the sign-off command"
	signoff run signoff/elche_pni.toml -D results=$(SIGNOFF_RESULTS) || status=1; \
	echo "signoff: running the own checks"; \
	$(MAKE) scan-shift SCAN_SHIFT_NETLIST=$(SIGNOFF_RESULTS)/6_final.v || status=1; \
	$(MAKE) fourstate FOURSTATE_NETLIST=$(SIGNOFF_RESULTS)/6_final.v || status=1; \
	$(MAKE) utilization STAGE_ODB=$(SIGNOFF_RESULTS)/6_final.odb || status=1; \
	$(MAKE) slvt-share STAGE_ODB=$(SIGNOFF_RESULTS)/6_final.odb || status=1; \
	$(MAKE) spare-report STAGE_ODB=$(SIGNOFF_RESULTS)/6_final.odb || status=1; \
	exit $${status:-0}
