# Duty monitor and power split

DUTY_DIR ?= build/duty
DUTY_THREADS ?= 4
DUTY_TEST ?= workload
DUTY_PERIOD_NS ?= 0.943
DUTY_RTL ?= $(BENCH_RTL)
DUTY_FROM_NS ?= $(shell sed -n 's/^from_ns *= *//p' signoff/elche_pni.toml)
DUTY_SRAMS ?= 14
DUTY_MONITOR := tests/duty/duty_pkg.sv $(filter-out tests/duty/duty_pkg.sv tests/duty/duty_bind.sv,$(wildcard tests/duty/*.sv)) \
	tests/duty/duty_bind.sv
DUTY_BINARY := $(DUTY_DIR)/obj/elche_pni_duty

POWER_BUILD ?= build
POWER_TABLE ?= $(POWER_BUILD)/signoff/elche_pni/power/instances.tsv
POWER_NETLIST ?= $(POWER_BUILD)/flow/results/asap7/elche_pni/base/6_final.v
POWER_REPORT ?= $(POWER_BUILD)/signoff/elche_pni/report.json
POWER_DIR ?= build/power_split
POWER_BAD_TABLE ?= tests/cases/power_truncated.tsv

.PHONY: duty duty-bad power-split power-split-bad

# Build the bench with the monitor bound into the design
$(DUTY_BINARY): $(DUTY_RTL) $(BENCH_SRAMS) $(BENCH_TOP) $(DUTY_MONITOR) tests/bench.mk
	@test -n "$(DUTY_RTL)" || { echo "duty: no RTL files in $(BENCH_DESIGN)"; exit 1; }
	@mkdir -p $(DUTY_DIR)
	@$(MAKE) -s --no-print-directory BENCH_DIR=$(DUTY_DIR) $(DUTY_DIR)/kit_cells.sv
	@echo "duty: building the bench and the monitor with Verilator in $(DUTY_DIR)"
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -j $(DUTY_THREADS) \
	  --top-module elche_pni_tb -Mdir $(DUTY_DIR)/obj -o elche_pni_duty \
	  $(DUTY_DIR)/kit_cells.sv $(DUTY_RTL) $(BENCH_SRAMS) $(DUTY_MONITOR) $(BENCH_TOP) > $(DUTY_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(DUTY_DIR)/build.log; exit 1; }

# Run the workload with the monitor and print its lines
# The run must still end with BENCH PASS, and the monitor must report every SRAM.
duty: $(DUTY_BINARY)
	@test -n "$(DUTY_FROM_NS)" || { echo "duty: no from_ns in signoff/elche_pni.toml"; exit 1; }
	@echo "duty: running +test=$(DUTY_TEST) +period_ns=$(DUTY_PERIOD_NS), window from $(DUTY_FROM_NS) ns"
	@$(DUTY_BINARY) +test=$(DUTY_TEST) +period_ns=$(DUTY_PERIOD_NS) +duty_from_ns=$(DUTY_FROM_NS) \
	  > $(DUTY_DIR)/$(DUTY_TEST).log 2>&1; echo $$? > $(DUTY_DIR)/$(DUTY_TEST).status
	@grep '^DUTY' $(DUTY_DIR)/$(DUTY_TEST).log | sed 's/^DUTY //'
	@last=$$(grep -v '^- ' $(DUTY_DIR)/$(DUTY_TEST).log | tail -n 1); \
	if [ "$$(cat $(DUTY_DIR)/$(DUTY_TEST).status)" -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL\|^DUTY FAIL' $(DUTY_DIR)/$(DUTY_TEST).log && grep -q '^DUTY end: $(DUTY_SRAMS) SRAMs' $(DUTY_DIR)/$(DUTY_TEST).log; then \
	  echo "duty: PASS, BENCH PASS with the monitor bound, log in $(DUTY_DIR)/$(DUTY_TEST).log"; \
	else \
	  grep -m 5 'MISMATCH\|elche_pni_tb:\|^DUTY FAIL\|Assertion' $(DUTY_DIR)/$(DUTY_TEST).log; \
	  echo "duty: FAIL, last line '$$last', log in $(DUTY_DIR)/$(DUTY_TEST).log"; exit 1; \
	fi

# Split the sign-off power by group and unit
power-split:
	@mkdir -p $(POWER_DIR)
	@{ python3 scripts/power_split.py $(POWER_TABLE) $(POWER_NETLIST) --report $(POWER_REPORT); \
	  echo $$? > $(POWER_DIR)/split.status; } 2>&1 | tee $(POWER_DIR)/split.txt
	@test "$$(cat $(POWER_DIR)/split.status)" -eq 0

# Show that a power table cut short is refused
power-split-bad:
	@mkdir -p $(POWER_DIR)
	@echo "power-split-bad: $(POWER_BAD_TABLE) ends in the middle of a line"
	@{ python3 scripts/power_split.py $(POWER_BAD_TABLE) $(POWER_NETLIST) --report $(POWER_REPORT); \
	  echo $$? > $(POWER_DIR)/bad.status; } > $(POWER_DIR)/bad.log 2>&1
	@cat $(POWER_DIR)/bad.log
	@if [ "$$(cat $(POWER_DIR)/bad.status)" -eq 2 ] && grep -q '^power_split: FAIL, .*cut short' $(POWER_DIR)/bad.log; then \
	  echo "power-split-bad: PASS, the cut table was refused"; \
	else \
	  echo "power-split-bad: FAIL, the cut table was not refused"; exit 1; \
	fi

# Show that a gate enable stuck open fails the duty run
# The patch ties the 256x32 wrappers' gate enable to 1, a change that no port and no assertion shows.
duty-bad:
	@rm -rf $(DUTY_DIR)/bad && mkdir -p $(DUTY_DIR)/bad
	@cp -r rtl $(DUTY_DIR)/bad/rtl
	@patch -s -p1 -d $(DUTY_DIR)/bad < tests/cases/sram_gate_stuck.patch || { echo "duty-bad: FAIL, the patch does not apply"; exit 1; }
	@echo "duty-bad: running the duty monitor on a copy with the 256x32 gates stuck open"
	@$(MAKE) --no-print-directory duty DUTY_DIR=$(DUTY_DIR)/bad/run DUTY_RTL="$(addprefix $(DUTY_DIR)/bad/,$(DUTY_RTL))" \
	  > $(DUTY_DIR)/bad/duty.log 2>&1; echo $$? > $(DUTY_DIR)/bad/status
	@grep '^FAIL' $(DUTY_DIR)/bad/duty.log | head -n 4
	@if [ "$$(cat $(DUTY_DIR)/bad/status)" -ne 0 ] && grep -q '^FAIL u_twiddle: .* clock edges at the macro' $(DUTY_DIR)/bad/duty.log; then \
	  echo "duty-bad: PASS, the gate stuck open was caught"; \
	else \
	  echo "duty-bad: FAIL, the gate stuck open was not caught"; exit 1; \
	fi
