# Netlist checks

NETLIST_RESULTS ?= build/flow/results/asap7/elche_pni/base
FOURSTATE_NETLIST ?= $(NETLIST_RESULTS)/1_2_yosys.v
SCAN_SHIFT_NETLIST ?= $(NETLIST_RESULTS)/6_final.v
SCAN_SHIFT_CHAINS ?= $(NETLIST_RESULTS)/scan_chains.txt

.PHONY: fourstate fourstate-bad scan-shift scan-shift-bad

# Check that no output is unknown after reset
fourstate:
	scripts/fourstate.sh $(FOURSTATE_NETLIST) build/fourstate/run

# Show that an unreset output flop is caught
fourstate-bad:
	@mkdir -p build/fourstate
	@{ scripts/fourstate.sh tests/cases/fourstate_unreset.v build/fourstate/bad; \
	  echo $$? > build/fourstate/bad.status; } 2>&1 | tee build/fourstate/bad.log
	@if [ "$$(cat build/fourstate/bad.status)" -ne 0 ] && grep -q '^FAIL iq_out_valid ' build/fourstate/bad.log \
	  && grep -q '^[0-9]* passed, 1 failed$$' build/fourstate/bad.log; then \
	  echo "fourstate-bad: PASS, the unknown iq_out_valid was caught"; \
	else \
	  echo "fourstate-bad: FAIL, the unknown iq_out_valid was not caught"; exit 1; \
	fi

# Shift a pattern through every chain of the stitched netlist
scan-shift:
	scripts/scan_shift.sh $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS) build/scan_shift/run

# Show that two swapped scan inputs and a spare flop off its tie are caught, and that the same
# netlist passes unbroken
scan-shift-bad:
	@mkdir -p build/scan_shift
	@echo "scan-shift-bad: the unbroken netlist first"
	@scripts/scan_shift.sh tests/cases/scan_chain.v tests/cases/scan_chain.txt build/scan_shift/good \
	  || { echo "scan-shift-bad: FAIL, the unbroken netlist did not pass"; exit 1; }
	@echo "scan-shift-bad: now the netlist with two scan inputs swapped"
	@{ scripts/scan_shift.sh tests/cases/scan_chain_swapped.v tests/cases/scan_chain.txt build/scan_shift/bad; \
	  echo $$? > build/scan_shift/bad.status; } 2>&1 | tee build/scan_shift/bad.log
	@if [ "$$(cat build/scan_shift/bad.status)" -ne 0 ] && grep -q '^FAIL chain  0 ' build/scan_shift/bad.log \
	  && grep -q '^[0-9]* passed, 1 failed$$' build/scan_shift/bad.log; then \
	  echo "scan-shift-bad: PASS, the swapped chain 0 was caught"; \
	else \
	  echo "scan-shift-bad: FAIL, the swapped chain 0 was not caught"; exit 1; \
	fi
	@echo "scan-shift-bad: now the spare flop with its SI on a chain net"
	@sed 's/\.SI(spare_low))/.SI(state[0]))/' tests/cases/scan_chain.v > build/scan_shift/spare_logic.v
	@{ scripts/scan_shift.sh build/scan_shift/spare_logic.v tests/cases/scan_chain.txt build/scan_shift/spare; \
	  echo $$? > build/scan_shift/spare.status; } 2>&1 | tee build/scan_shift/spare.log
	@if [ "$$(cat build/scan_shift/spare.status)" -ne 0 ] \
	  && grep -q '^netlist_info: 1 other scan flops of the netlist are in no chain: spare_00_flop0' build/scan_shift/spare.log; then \
	  echo "scan-shift-bad: PASS, the spare flop off its tie was caught"; \
	else \
	  echo "scan-shift-bad: FAIL, the spare flop off its tie was not caught"; exit 1; \
	fi
