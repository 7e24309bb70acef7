# Testbench vectors and runs

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.943
PYTHON ?= python3
BENCH_DESIGN ?= design.json

# Take the RTL files and the runs from design.json
BENCH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))' 2>/dev/null)
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_SRAMS := tb/sram/fakeram7_128x64.sv tb/sram/fakeram7_256x32.sv
BENCH_TOP := tb/elche_pni_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/elche_pni_tb
BENCH_CELLS := $(BENCH_DIR)/kit_cells.sv

.PHONY: vectors bench

# Generate every run's vectors from the reference model
vectors:
	$(PYTHON) tests/cases/scenarios.py

# Write a behavioural clock gate, because the kit's model needs timing checks to work
$(BENCH_CELLS): tests/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic open;' \
	  '  always_latch if (!CLK) open = ENA | SE;' \
	  '  assign GCLK = CLK & open;' \
	  'endmodule' \
	  'module ICGx8DC_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic open;' \
	  '  always_latch if (!CLK) open = ENA | SE;' \
	  '  assign GCLK = CLK & open;' \
	  'endmodule' > $@

# Build the bench with Verilator
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SRAMS) $(BENCH_TOP) $(BENCH_CELLS)
	@test -n "$(BENCH_RTL)" || { echo "bench: no RTL files in $(BENCH_DESIGN)"; exit 1; }
	@echo "bench: building with Verilator"
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -j $(BENCH_THREADS) \
	  --top-module elche_pni_tb -Mdir $(BENCH_DIR)/obj -o elche_pni_tb \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SRAMS) $(BENCH_TOP) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Run each run and judge it by its last line
bench: $(BENCH_BINARY)
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs in $(BENCH_DESIGN)"; exit 1; }
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log | sed "s/^/  $$run: /"; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    passed=$$((passed + 1)); printf '%-10s PASS %6.1f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-10s FAIL %6.1f s\n' $$run $$seconds; \
	    grep -m 5 'MISMATCH\|elche_pni_tb:' $(BENCH_DIR)/$$run.log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
