# Continuous integration and own target checks

# make check builds its own flow in CHECK_WORK. The other targets judge the flow in FLOW_WORK.
CHECK_WORK ?= build/ci
CHECK_CORES ?= 8
# Steps run in two lanes side by side, in two rounds: the flow beside the checks that need no
# flow, then the checks of the placed database beside the early sign-off. Each lane runs its
# steps in order.
CHECK_FLOW_STEPS ?= check-flow
CHECK_SIDE_STEPS ?= check-vectors check-signoff check-demos
CHECK_PLACED_STEPS ?= check-placed check-floorplan utilization slvt-share spare-report check-selftest
CHECK_EARLY_STEPS ?= check-early
CHECK_SIDE_CORES ?= 6
CHECK_PLACED ?= $(FLOW_RESULTS)/3_place.odb
CHECK_LOGS = $(FLOW_WORK)/checks
STAGE_ODB ?= $(CHECK_PLACED)
SELFTEST_DIR = $(FLOW_WORK)/selftest
SIGNOFF_CONFIG = signoff/elche_pni.toml
OPENROAD = openroad -exit -no_splash

.PHONY: check check-vectors check-signoff check-demos check-flow check-placed check-early \
	check-floorplan utilization slvt-share check-selftest

# Run every step, time it, and fail at the end if any step failed
# Each step's output goes to its own log, shown when the step ends. Both lanes read the
# memories, so they are made first.
define check_lane
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory FLOW_WORK=$(CHECK_WORK) $(2) $$step \
	    > $(CHECK_WORK)/steps/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  seconds=$$(($$(date +%s) - start)); \
	  { echo "check: $$step"; cat $(CHECK_WORK)/steps/$$step.log; \
	    echo "check: $$step $$result in $$seconds s"; } | sed "s/^/[$$step] /"; \
	  printf '%-16s %s %6d s\n' $$step $$result $$seconds >> $(CHECK_WORK)/steps.txt; \
	done
endef

check:
	@rm -rf $(CHECK_WORK)/steps $(CHECK_WORK)/steps.txt
	@mkdir -p $(CHECK_WORK)/steps
	@$(MAKE) --no-print-directory memories
	@start=$$(date +%s); \
	{ $(call check_lane,$(CHECK_FLOW_STEPS)); } & \
	{ $(call check_lane,$(CHECK_SIDE_STEPS),CHECK_CORES=$(CHECK_SIDE_CORES)); } & \
	wait; \
	{ $(call check_lane,$(CHECK_PLACED_STEPS)); } & \
	{ $(call check_lane,$(CHECK_EARLY_STEPS)); } & \
	wait; \
	echo "check: steps, $$(($$(date +%s) - start)) s in all"
	@cat $(CHECK_WORK)/steps.txt
	@passed=$$(grep -c ' PASS ' $(CHECK_WORK)/steps.txt); \
	failed=$$(grep -c ' FAIL ' $(CHECK_WORK)/steps.txt); \
	steps=$$(echo $(CHECK_FLOW_STEPS) $(CHECK_SIDE_STEPS) $(CHECK_PLACED_STEPS) $(CHECK_EARLY_STEPS) | wc -w); \
	echo "$$passed passed, $$failed failed of $$steps"; \
	test $$failed -eq 0 && test $$passed -eq $$steps

# Vectors
# Regenerate them in place and compare them with the committed ones.
check-vectors:
	@mkdir -p $(CHECK_LOGS)
	@echo "check-vectors: regenerating tests/cases/vectors"
	@$(MAKE) --no-print-directory vectors > $(CHECK_LOGS)/vectors.log 2>&1 \
	  || { tail -n 20 $(CHECK_LOGS)/vectors.log; echo "check-vectors: FAIL, the generator stopped"; exit 1; }
	@git diff --stat --exit-code HEAD -- tests/cases/vectors \
	  || { echo "check-vectors: FAIL, the vectors differ from the committed ones"; exit 1; }
	@untracked=$$(git ls-files --others --exclude-standard -- tests/cases/vectors); \
	test -z "$$untracked" || { echo "check-vectors: FAIL, vector files are not committed: $$untracked"; exit 1; }
	@echo "check-vectors: PASS, the vectors equal the committed ones"

# Judge a sign-off run by its exit, its verdict and its FAIL lines
define judge_signoff
	@if [ "$$(cat $(1).status)" -eq 0 ] && tail -n 1 $(1).log | grep -q '^SIGNOFF PARTIAL' \
	  && ! grep -q '^FAIL' $(1).log; then \
	  echo "$(2): PASS, SIGNOFF PARTIAL with no FAIL line"; \
	else \
	  echo "$(2): FAIL, exit $$(cat $(1).status): $$(tail -n 1 $(1).log)"; exit 1; \
	fi
endef

# Design, bench, coverage and mutants
check-signoff:
	@mkdir -p $(CHECK_LOGS)
	@echo "check-signoff: signoff run --only lock,design,bench,coverage,mutants"
	@{ signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CHECK_CORES) \
	  --out build/signoff/ci; echo $$? > $(CHECK_LOGS)/signoff.status; } 2>&1 | tee $(CHECK_LOGS)/signoff.log
	$(call judge_signoff,$(CHECK_LOGS)/signoff,check-signoff)

# Failure demonstrations of the netlist checks
check-demos:
	@$(MAKE) --no-print-directory test-check-withdrawn
	@$(MAKE) --no-print-directory fourstate-bad
	@$(MAKE) --no-print-directory scan-shift-bad
	@$(MAKE) --no-print-directory power-split-bad
	@$(MAKE) --no-print-directory gate-bad
	@$(MAKE) --no-print-directory sram-free-run
	@$(MAKE) --no-print-directory duty
	@$(MAKE) --no-print-directory duty-bad

# Flow through placement, then the netlist checks on the synthesized netlist
check-flow:
	@mkdir -p $(CHECK_LOGS)
	@echo "check-flow: synthesis to placement in $(FLOW_WORK) on $(FLOW_CORES) cores, log in $(CHECK_LOGS)/place.log"
	@$(MAKE) --no-print-directory place > $(CHECK_LOGS)/place.log 2>&1 \
	  || { tail -n 40 $(CHECK_LOGS)/place.log; echo "check-flow: FAIL, the flow stopped"; exit 1; }
	@grep -A 20 '^Log  *Elapsed' $(CHECK_LOGS)/place.log | grep -E '^[0-9]_' | sort -u
	@$(MAKE) --no-print-directory check-withdrawn
	@$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v

# Timing set-up, constraints, macro placement and supply pins of the placed design
check-placed:
	@mkdir -p $(CHECK_LOGS)
	@test -f $(CHECK_PLACED) || { echo "check-placed: FAIL, $(CHECK_PLACED) is missing"; exit 1; }
	@CHECK_ODB=$(CHECK_PLACED) CHECK_SDC=flow/flow.sdc $(FLOW_MAKE) run RUN_SCRIPT=flow/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed > $(CHECK_LOGS)/check_placed.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|  |check_placed)' $(CHECK_LOGS)/check_placed.log; \
	grep -E '^(Error|\[ERROR)' $(CHECK_LOGS)/check_placed.log; \
	exit $$status

# Early sign-off on the placed design
check-early:
	@mkdir -p $(CHECK_LOGS)
	@test -f $(CHECK_PLACED) || { echo "check-early: FAIL, $(CHECK_PLACED) is missing"; exit 1; }
	@echo "check-early: signoff run --early $(CHECK_PLACED)"
	@{ signoff run $(SIGNOFF_CONFIG) --early $(CHECK_PLACED) -j $(CHECK_CORES) \
	  --out build/signoff/ci_early; echo $$? > $(CHECK_LOGS)/early.status; } 2>&1 | tee $(CHECK_LOGS)/early.log
	$(call judge_signoff,$(CHECK_LOGS)/early,check-early)

# Floorplan and scan targets of the placed design and the flow settings
floorplan_check = CHECK_ODB=$(1) CHECK_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
	CHECK_CHAINS=$(or $(2),$(FLOW_RESULTS)/scan_chains.txt) CHECK_CONFIG=$(or $(3),flow/config.mk) \
	CHECK_EXCLUDE=$(FLOW_RESULTS)/scan_exclude.txt $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	@$(call floorplan_check,$(CHECK_PLACED))

# Utilization and SLVT share of any stage (STAGE_ODB)
utilization:
	@STAGE_ODB=$(STAGE_ODB) $(OPENROAD) scripts/utilization.tcl

slvt-share:
	@STAGE_ODB=$(STAGE_ODB) $(OPENROAD) scripts/slvt_share.tcl

# Run a check on a faulty input and require that it fails on the named items
# The pending list is left out, so that no open row hides a failure.
define expect_failure
	@echo "check-selftest: $(1) must fail on $(3)"
	@CHECK_PENDING=/dev/null $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	missing=""; \
	for item in $(3); do grep -q "^FAIL $$item:" $(SELFTEST_DIR)/$(1).log || missing="$$missing $$item"; done; \
	grep '^FAIL' $(SELFTEST_DIR)/$(1).log | cut -c 1-160 | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then \
	  echo "check-selftest: $(1) caught"; \
	else \
	  echo "check-selftest: FAIL, $(1) was not caught (exit $$status, not failed:$$missing)"; exit 1; \
	fi
endef

# Show that each own check fails on a faulty input
check-selftest:
	@test -f $(CHECK_PLACED) || { echo "check-selftest: FAIL, $(CHECK_PLACED) is missing"; exit 1; }
	@echo "check-selftest: writing faulty copies of $(CHECK_PLACED) to $(SELFTEST_DIR)"
	@BAD_SOURCE=$(CHECK_PLACED) BAD_CHAINS=$(FLOW_RESULTS)/scan_chains.txt BAD_OUT=$(SELFTEST_DIR) \
	  $(OPENROAD) tests/cases/bad_layouts.tcl > $(SELFTEST_DIR).log 2>&1 \
	  || { cat $(SELFTEST_DIR).log; echo "check-selftest: FAIL, the faulty copies were not written"; exit 1; }
	$(call expect_failure,placement_faults,CHECK_ODB=$(SELFTEST_DIR)/placement_faults.odb \
	  CHECK_SDC=tests/cases/constraints_gaps.sdc $(FLOW_MAKE) run RUN_SCRIPT=flow/check_placed.tcl \
	  RUN_LOG_NAME_STEM=selftest_placed,sdc_matches unconstrained macro_core macro_overlap macro_grid supply_pins)
	$(call expect_failure,grown_die,$(call floorplan_check,$(SELFTEST_DIR)/grown_die.odb),utilization aspect)
	$(call expect_failure,grown_die_utilization,STAGE_ODB=$(SELFTEST_DIR)/grown_die.odb \
	  $(OPENROAD) scripts/utilization.tcl,held)
	$(call expect_failure,moved_pin,$(call floorplan_check,$(SELFTEST_DIR)/moved_pin.odb),pin_sides)
	$(call expect_failure,turned_macro,$(call floorplan_check,$(SELFTEST_DIR)/turned_macro.odb),macro_orientation)
	$(call expect_failure,no_keepout,$(call floorplan_check,$(SELFTEST_DIR)/no_keepout.odb),keepouts)
	$(call expect_failure,broken_chains,$(call floorplan_check,$(CHECK_PLACED),$(SELFTEST_DIR)/broken_chains.txt),chain_limits chain_membership)
	$(call expect_failure,high_layer,$(call floorplan_check,$(SELFTEST_DIR)/high_layer.odb,,tests/cases/config_wrong_layer.mk),routing_layers top_layer)
	$(call expect_failure,slvt_heavy,STAGE_ODB=$(SELFTEST_DIR)/slvt_heavy.odb $(OPENROAD) scripts/slvt_share.tcl,limit)
	$(call expect_failure,spare_faults,STAGE_ODB=$(SELFTEST_DIR)/spare_faults.odb $(OPENROAD) scripts/spare_report.tcl,clusters tied clocks)
	$(call expect_failure,spare_used,SPARE_USED=tests/cases/spare_used.txt STAGE_ODB=$(SELFTEST_DIR)/spare_faults.odb \
	  $(OPENROAD) scripts/spare_report.tcl,used clusters clocks)
	@grep -q '^PASS tied:' $(SELFTEST_DIR)/spare_used.log && grep -q '^PASS unread:' $(SELFTEST_DIR)/spare_used.log \
	  || { echo "check-selftest: FAIL, spare_used still judged its used NOR as unused"; exit 1; }
	@echo "check-selftest: spare_used excused its used NOR from tied and unread"
	$(call expect_failure,spare_flop_logic,$(call floorplan_check,$(SELFTEST_DIR)/spare_flop_logic.odb),chain_membership)
	@echo "check-selftest: PASS, every fault was caught"
