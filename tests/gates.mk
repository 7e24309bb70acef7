# Clock gate checks

GATES_DIR ?= build/gates
GATES_CASES ?= gate_open:access_needed sram_gate_open:sram_gate_needed stage9_enable_inverted:stage9_needed

.PHONY: gate-bad sram-free-run

# Copy the RTL to $(GATES_DIR)/$(1), apply tests/cases/$(1).patch and run the bench there
define gates_bench
	@echo "$(2): copying the RTL to $(GATES_DIR)/$(1) and applying tests/cases/$(1).patch"
	@rm -rf $(GATES_DIR)/$(1) && mkdir -p $(GATES_DIR)/$(1)/bench
	@cp -r rtl $(GATES_DIR)/$(1)/rtl
	@patch -s -p1 -d $(GATES_DIR)/$(1) < tests/cases/$(1).patch || { echo "$(2): FAIL, the patch does not apply"; exit 1; }
	@echo "$(2): running the bench on the patched copy, logs in $(GATES_DIR)/$(1)/bench"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(GATES_DIR)/$(1)/bench BENCH_THREADS=$(BENCH_THREADS) \
	  BENCH_RTL="$(addprefix $(GATES_DIR)/$(1)/,$(BENCH_RTL))" > $(GATES_DIR)/$(1)/bench.log 2>&1; \
	echo $$? > $(GATES_DIR)/$(1)/bench.status
	@grep -E '^[a-z]+ +(PASS|FAIL)|passed,' $(GATES_DIR)/$(1)/bench.log
endef

# Require that every run of a patched copy stops on the named assertion alone
define gates_caught
	$(call gates_bench,$(1),gate-bad)
	@runs=$$(ls $(GATES_DIR)/$(1)/bench/*.log | grep -v build.log | wc -l); \
	failed=$$(grep -l 'Assertion failed' $(GATES_DIR)/$(1)/bench/*.log 2>/dev/null | wc -l); \
	labels=$$(grep -ho 'Assertion failed in [^:]*' $(GATES_DIR)/$(1)/bench/*.log | sed 's/.*\.//' | sort -u | tr '\n' ' '); \
	echo "gate-bad: $(1): $$failed of $$runs runs stopped by an assertion: $$labels"; \
	if [ "$$(cat $(GATES_DIR)/$(1)/bench.status)" -ne 0 ] && [ "$$failed" -gt 0 ] && [ "$$labels" = "$(2) " ] \
	  && ! grep -q 'MISMATCH' $(GATES_DIR)/$(1)/bench/*.log; then \
	  echo "gate-bad: $(1): caught by $(2)"; \
	else \
	  echo "gate-bad: FAIL, $(1) was not caught by $(2) alone"; exit 1; \
	fi

endef

# Show that a gate tied open fails the bench by its own assertion
# The patches tie the register file's access group and the 256x32 gates open, and open the
# overlap-add stage-9 gate in every cycle without a stage-9 word.
gate-bad:
	$(foreach case,$(GATES_CASES),$(call gates_caught,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case)))))
	@echo "gate-bad: PASS, every gate tied open was caught"

# Run the bench with every SRAM clock free, as in release 1.0
# The macros then see every edge, and the model's unknown word on each idle one, so a reader
# that took rd_out later than the cycle after its access would fail here.
sram-free-run:
	$(call gates_bench,sram_free_run,sram-free-run)
	@if [ "$$(cat $(GATES_DIR)/sram_free_run/bench.status)" -eq 0 ]; then \
	  echo "sram-free-run: PASS, every run passes with the SRAM clocks free"; \
	else \
	  echo "sram-free-run: FAIL, a run fails with the SRAM clocks free"; exit 1; \
	fi
