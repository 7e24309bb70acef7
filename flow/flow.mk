# ---------------------------------------------------------------------------
# Implementation flow (OpenROAD-flow-scripts, asap7)
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/elche_pni/base
MEMORY_DIR = build/memories

# DONT_USE_CELLS goes on the command line, because the platform sets it over the design's.
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the scan swap and the RTL.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: memories synth floorplan place cts grt route droute eco eco-bad final stage-report clock-report drop views views-bad picture check-withdrawn check-withdrawn-final test-check-withdrawn outline-report

memories: $(MEMORY_DIR)/macros.mk

$(MEMORY_DIR)/macros.mk: flow/memories.tcl design.json
	FLOW_HOME=$(FLOW_HOME) tclsh flow/memories.tcl -out $(MEMORY_DIR)

synth: memories
	$(FLOW_MAKE) synth

floorplan: memories
	$(FLOW_MAKE) floorplan

place: memories
	$(FLOW_MAKE) place

# Later stages start from the database that the stage before saved, so each can be run again alone.
FLOW_STAGE_INPUT = @test -f $(FLOW_RESULTS)/$(1) || { echo "flow: $(FLOW_RESULTS)/$(1) is missing, run make $(2) first"; exit 1; }

cts: memories
	$(call FLOW_STAGE_INPUT,3_place.odb,place)
	$(FLOW_MAKE) do-cts

# Global route alone, for judging congestion and timing before detailed routing
# A second repair reads the committed SDC afresh, so that port budgets count from the
# mean arrival on the routed estimate, as sign-off counts them.
FLOW_GLOBAL_ROUTE = $(FLOW_MAKE) do-grt && \
	$(FLOW_MAKE) run RUN_SCRIPT=flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair

grt: memories
	$(call FLOW_STAGE_INPUT,4_cts.odb,cts)
	$(FLOW_GLOBAL_ROUTE)

# Detailed route and fill from the global route
FLOW_DETAILED_ROUTE = $(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

droute: memories
	$(call FLOW_STAGE_INPUT,5_1_grt.odb,grt)
	$(FLOW_DETAILED_ROUTE)

route: memories
	$(call FLOW_STAGE_INPUT,4_cts.odb,cts)
	$(FLOW_GLOBAL_ROUTE)
	$(FLOW_DETAILED_ROUTE)

# Timing ECO on the routed database
# Each sign-off mode is timed in a session of its own, because a second SDC can't replace the
# first one's input delays with a reference pin. A mode with no miss leaves the database as it
# is. Rounds repeat until one changes nothing, so that every mode is timed after the last change.
# Each round extracts the database in a session of its own first, since extraction strips the
# router's patches from the wires it reads. Hold under 5 ps counts as a miss, and is repaired
# to the flow's own margin of 10 ps, since the rerouted nets' wires differ from their estimate.
# The last round mends only true misses, so that a hold slack that stays under 5 ps after two
# rounds is left as it is rather than failing the loop.
ECO_MODES ?= func:constraints/func.sdc shift:constraints/shift.sdc
ECO_ROUNDS ?= 3
ECO_HOLD_MARGIN ?= 10
ECO_HOLD_FLOOR ?= 5
ECO_PATHS ?= 20
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/elche_pni/base
ECO_ARGUMENTS = ECO_STAGE=5_4_eco ECO_MODE=$$mode ECO_SDC=$${entry\#*:} \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_FLOOR=$$floor ECO_PATHS=$(ECO_PATHS)

eco: memories
	$(call FLOW_STAGE_INPUT,5_route.odb,route)
	@echo "eco: from $(FLOW_RESULTS)/5_route.odb, modes $(ECO_MODES)"
	rm -f $(FLOW_LOGS)/5_4_eco_*.log
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_eco.sdc
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
		changed=0; \
		floor=$(ECO_HOLD_FLOOR); \
		if [ $$round -eq $(ECO_ROUNDS) ]; then floor=0; fi; \
		for entry in $(ECO_MODES); do \
			mode=$${entry%%:*}; \
			echo "eco: round $$round, mode $$mode"; \
			$(FLOW_MAKE) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$${round}_$${mode}_extract \
				ECO_STEP=extract $(ECO_ARGUMENTS) || exit 1; \
			$(FLOW_MAKE) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$${round}_$$mode \
				ECO_STEP=repair $(ECO_ARGUMENTS) || exit 1; \
			if grep -q "^eco: $$mode: database changed" $(FLOW_LOGS)/5_4_eco_$${round}_$$mode.log; then changed=1; fi; \
		done; \
		if [ $$changed -eq 0 ]; then break; fi; \
	done; \
	echo "eco: summary"; \
	grep -h "^eco: .*\(worst\|fail\|changed\|unchanged\)" $(FLOW_LOGS)/5_4_eco_*.log; \
	if [ $$changed -ne 0 ]; then \
		echo "eco: FAIL, round $(ECO_ROUNDS) still changed the database, and no later round timed it"; exit 1; \
	fi; \
	if cmp -s $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco.odb; then \
		echo "eco: nothing failed, 5_4_eco.odb is 5_route.odb unchanged"; \
	else \
		echo "eco: 5_4_eco.odb holds the repairs, and the last round found no miss left to mend"; \
	fi

# Show that the ECO mends a hold miss, on a copy of the routed database timed with more hold uncertainty
ECO_BAD_WORK = $(FLOW_WORK)/eco_bad
ECO_BAD_LOGS = $(ECO_BAD_WORK)/logs/asap7/elche_pni/base
eco-bad: memories
	$(call FLOW_STAGE_INPUT,5_route.odb,route)
	@rm -rf $(ECO_BAD_WORK) && mkdir -p $(ECO_BAD_WORK)/results/asap7/elche_pni/base
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(ECO_BAD_WORK)/results/asap7/elche_pni/base/
	@{ $(MAKE) --no-print-directory eco FLOW_WORK=$(ECO_BAD_WORK) ECO_MODES=hold:tests/cases/eco_hold_uncertainty.sdc; \
		echo $$? > $(ECO_BAD_WORK)/status; } 2>&1 | tee $(ECO_BAD_WORK)/eco.log
	@if [ "$$(cat $(ECO_BAD_WORK)/status)" -eq 0 ] \
		&& grep -q "^eco: hold: before fast hold .* [1-9][0-9]* failing endpoints under" $(ECO_BAD_LOGS)/5_4_eco_1_hold.log \
		&& grep -q "^eco: hold: database changed" $(ECO_BAD_LOGS)/5_4_eco_1_hold.log \
		&& grep -q "^eco: hold: nothing fails" $(ECO_BAD_LOGS)/5_4_eco_2_hold.log; then \
		echo "eco-bad: PASS, the hold misses were mended and a second round found none"; \
	else \
		echo "eco-bad: FAIL, the hold misses were not mended"; exit 1; \
	fi

# Final report, netlist and GDS from the ECO's database
# The fill step only copies its input while USE_FILL is off, the platform's default, so the
# ECO's database and SDC take the place of its output.
# The stream leaves the block pins on their pin datatype only; copy them onto the drawn metal.
final: memories
	$(call FLOW_STAGE_INPUT,5_4_eco.odb,eco)
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_MAKE) do-6_report elapsed
	$(FLOW_MAKE) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(FLOW_RESULTS)/6_final.gds

# Fail if the synthesized netlist instantiates a withdrawn or unlisted memory
check-withdrawn: synth
	python3 scripts/check_withdrawn.py $(FLOW_RESULTS)/1_2_yosys.v \
		--allowed $(MEMORY_DIR)/allowed_masters.txt --withdrawn $(MEMORY_DIR)/withdrawn_masters.txt

# The same check on the final netlist
check-withdrawn-final: memories
	$(call FLOW_STAGE_INPUT,6_final.v,final)
	python3 scripts/check_withdrawn.py $(FLOW_RESULTS)/6_final.v \
		--allowed $(MEMORY_DIR)/allowed_masters.txt --withdrawn $(MEMORY_DIR)/withdrawn_masters.txt

# The check must refuse a netlist that holds the withdrawn shape
test-check-withdrawn: memories
	@python3 scripts/check_withdrawn.py tests/cases/withdrawn_netlist.v \
		--allowed $(MEMORY_DIR)/allowed_masters.txt --withdrawn $(MEMORY_DIR)/withdrawn_masters.txt \
		| tee $(MEMORY_DIR)/test_check_withdrawn.log; \
	if grep -q "withdrawn fakeram_256x64 at" $(MEMORY_DIR)/test_check_withdrawn.log \
		&& grep -q "check_withdrawn: FAIL" $(MEMORY_DIR)/test_check_withdrawn.log; then \
		echo "test-check-withdrawn: PASS, the withdrawn shape was refused"; \
	else \
		echo "test-check-withdrawn: FAIL, the withdrawn shape was not refused"; exit 1; \
	fi

# Cell area with scan flops, and the outline it implies
outline-report: synth
	$(FLOW_MAKE) run RUN_SCRIPT=flow/outline_report.tcl RUN_LOG_NAME_STEM=outline_report

# Timing, cells and area of a saved stage, read as sign-off reads them (STAGE=3_place, 4_cts, 5_1_grt, 6_final;
# REPORT_SDC=constraints/shift.sdc, for instance, times one sign-off mode in place of the flow's SDC)
STAGE ?= 3_place
REPORT_SDC ?=
stage-report: memories
	$(call FLOW_STAGE_INPUT,$(STAGE).odb,the stage)
	$(FLOW_MAKE) run RUN_SCRIPT=flow/stage_report.tcl RUN_LOG_NAME_STEM=stage_$(STAGE)$(if $(REPORT_SDC),_$(basename $(notdir $(REPORT_SDC)))) \
		REPORT_STAGE=$(STAGE) REPORT_SDC=$(REPORT_SDC)

# Clock tree of a saved stage: levels, gated branches, SRAM and port register taps, and insertion
# delay and skew at each corner. The platform has a typical library set that the flow leaves unnamed.
CLOCK_STAGE ?= 6_final
CLOCK_CORNERS ?= slow typical fast
clock-report: memories
	$(call FLOW_STAGE_INPUT,$(CLOCK_STAGE).odb,the stage)
	$(FLOW_MAKE) run RUN_SCRIPT=flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE) CLOCK_STAGE=$(CLOCK_STAGE) \
		CORNERS="$(CLOCK_CORNERS)" 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# Static drop of a saved stage at the bump feed (DROP_STAGE=3_place, 5_1_grt, 6_final)
DROP_STAGE ?= 3_place
DROP_ACTIVITY ?= 0.1
DROP_NETS ?= VDD VSS
DROP_IDEAL ?=
DROP_TAG ?=
DROP_REGRID ?= 0
drop: memories
	$(call FLOW_STAGE_INPUT,$(DROP_STAGE).odb,the stage)
	$(FLOW_MAKE) run RUN_SCRIPT=flow/drop.tcl RUN_LOG_NAME_STEM=drop_$(DROP_STAGE) \
		DROP_ODB=$(abspath $(FLOW_RESULTS)/$(DROP_STAGE).odb) DROP_DIR=$(abspath $(FLOW_WORK)/drop/$(DROP_STAGE)$(DROP_TAG)) \
		DROP_ACTIVITY=$(DROP_ACTIVITY) DROP_IDEAL="$(DROP_IDEAL)" DROP_NETS="$(DROP_NETS)" DROP_REGRID=$(DROP_REGRID) CORNERS=slow

# Hand-off views of the final database, each read back by the tool that takes it
VIEWS_DIR = build/views
VIEWS_WORK = $(VIEWS_DIR)_work
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEWS_COMMIT := $(shell git describe --always --dirty 2>/dev/null)

# One OpenROAD session on the views in folder $(1), with work files in $(2)
# The platform has a typical library set that the flow leaves unnamed; name it for the views.
VIEWS_SESSION = $(FLOW_MAKE) LOG_DIR=$(abspath $(2))/logs \
	VIEWS_DIR=$(abspath $(1)) VIEWS_WORK=$(abspath $(2)) VIEWS_COMMIT=$(VIEWS_COMMIT) \
	'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run
VIEWS_RUN = $(call VIEWS_SESSION,$(VIEWS_DIR),$(VIEWS_WORK))

# The func mode holds scan_en low, so the timing model has no arcs on the scan ports.
VIEW_MODEL_UNTIMED = scan_*

VIEW_FILES = elche_pni.odb elche_pni.def elche_pni.gds elche_pni.v elche_pni_power.v elche_pni_scan_chains.txt elche_pni_spares.txt elche_pni.lef \
	$(foreach corner,$(VIEW_CORNERS),elche_pni_$(corner).lib elche_pni_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),elche_pni_$(mode).sdc) memories MANIFEST.txt

views: memories
	$(call FLOW_STAGE_INPUT,6_final.odb,final)
	@echo "views: from $(FLOW_RESULTS)/6_final.odb into $(VIEWS_DIR), commit $(VIEWS_COMMIT)"
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cd $(VIEWS_DIR) && rm -rf $(VIEW_FILES)
	@date +%s > $(VIEWS_WORK)/start.txt

	@echo "views: database, DEF, netlist, scan chains, GDS and memory set-up as the flow wrote them"
	cp $(FLOW_RESULTS)/6_final.odb $(VIEWS_DIR)/elche_pni.odb
	cp $(FLOW_RESULTS)/6_final.def $(VIEWS_DIR)/elche_pni.def
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/elche_pni.v
	cp $(FLOW_RESULTS)/scan_chains.txt $(VIEWS_DIR)/elche_pni_scan_chains.txt
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/elche_pni.gds
	mkdir -p $(VIEWS_DIR)/memories
	cp flow/memories.tcl $(MEMORY_DIR)/allowed_masters.txt $(MEMORY_DIR)/withdrawn_masters.txt $(VIEWS_DIR)/memories/
	for master in $$(cat $(MEMORY_DIR)/allowed_masters.txt); do \
		cp $(FLOW_HOME)/platforms/asap7/lef/$$master.lef $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$master.lib \
			$(VIEWS_DIR)/memories/ || exit 1; \
	done

	@echo "views: timing model and parasitics, one corner a session"
	grep -v set_driving_cell constraints/func.sdc > $(VIEWS_WORK)/model.sdc
	for corner in $(VIEW_CORNERS); do \
		$(VIEWS_RUN) RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEW_CORNER=$$corner || exit 1; \
	done

	@echo "views: abstract and power-aware netlist"
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract

	@echo "views: spare cell list"
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_spares.tcl RUN_LOG_NAME_STEM=views_spares

	@echo "views: stand-alone constraints of each mode"
	for mode in $(VIEW_MODES); do \
		$(VIEWS_RUN) RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			CORNERS="$(VIEW_CORNERS)" VIEW_MODE=$$mode VIEW_SDC=constraints/$$mode.sdc || exit 1; \
	done

	@echo "views: read every view back"
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_check_layout.tcl RUN_LOG_NAME_STEM=check_layout
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_check_model.tcl RUN_LOG_NAME_STEM=check_model \
		CORNERS="$(VIEW_CORNERS)" VIEW_MODEL_UNTIMED="$(VIEW_MODEL_UNTIMED)"
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_check_route.tcl RUN_LOG_NAME_STEM=check_route
	for mode in $(VIEW_MODES); do \
		$(VIEWS_RUN) RUN_SCRIPT=flow/views_check_timing.tcl RUN_LOG_NAME_STEM=check_timing_$$mode \
			CORNERS="$(VIEW_CORNERS)" VIEW_MODE=$$mode || exit 1; \
	done
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_check_power.tcl RUN_LOG_NAME_STEM=check_power
	$(PYTHON_EXE) flow/views_check_gds.py $(VIEWS_DIR)

	@echo "views: manifest"
	tclsh flow/views_manifest.tcl $(VIEWS_DIR) $(FLOW_RESULTS)/6_final.odb $(VIEWS_COMMIT)
	@echo "views: PASS, every view read back, in $$(( $$(date +%s) - $$(cat $(VIEWS_WORK)/start.txt) )) s"

# Show that the read-back refuses a truncated timing model and an abstract that covers its pins
VIEWS_BAD = $(VIEWS_WORK)/bad
views-bad:
	@test -f $(VIEWS_DIR)/elche_pni_slow.lib -a -f $(VIEWS_DIR)/elche_pni.lef \
		|| { echo "views-bad: no views in $(VIEWS_DIR), run make views first"; exit 1; }
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/model $(VIEWS_BAD)/abstract

	@echo "views-bad: the slow model cut after half its lines"
	@cp $(VIEWS_DIR)/elche_pni.lef $(VIEWS_DIR)/elche_pni_typical.lib $(VIEWS_DIR)/elche_pni_fast.lib $(VIEWS_BAD)/model/
	@lines=$$(wc -l < $(VIEWS_DIR)/elche_pni_slow.lib); \
		head -n $$((lines / 2)) $(VIEWS_DIR)/elche_pni_slow.lib > $(VIEWS_BAD)/model/elche_pni_slow.lib
	@{ $(call VIEWS_SESSION,$(VIEWS_BAD)/model,$(VIEWS_BAD)/model) RUN_SCRIPT=flow/views_check_model.tcl \
		RUN_LOG_NAME_STEM=check_model CORNERS="$(VIEW_CORNERS)" VIEW_MODEL_UNTIMED="$(VIEW_MODEL_UNTIMED)"; \
		echo $$? > $(VIEWS_BAD)/model/status; }

	@echo "views-bad: the abstract with its M4 and M5 obstructions over the whole block"
	@for view in elche_pni.odb elche_pni.def memories; do ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD)/abstract/; done
	@awk '/^  SIZE/ { width = $$2; height = $$4 } \
		/^  OBS/ { inside = 1 } \
		inside && /^    LAYER/ { cover = ($$2 == "M4" || $$2 == "M5"); print; \
			if (cover) print "      RECT 0 0 " width " " height " ;"; next } \
		inside && cover && /RECT/ { next } { print }' \
		$(VIEWS_DIR)/elche_pni.lef > $(VIEWS_BAD)/abstract/elche_pni.lef
	@echo "views-bad: the spare list with one spare moved by 1 um, one dropped and one line unreadable"
	@awk '/^spare_/ && !moved { $$3 = sprintf("%.3f", $$3 + 1); moved = 1; print; next } \
		/^spare_/ && !dropped { dropped = 1; next } { print } END { print "spare_unreadable" }' \
		$(VIEWS_DIR)/elche_pni_spares.txt > $(VIEWS_BAD)/abstract/elche_pni_spares.txt
	@{ $(call VIEWS_SESSION,$(VIEWS_BAD)/abstract,$(VIEWS_BAD)/abstract) RUN_SCRIPT=flow/views_check_layout.tcl \
		RUN_LOG_NAME_STEM=check_layout; echo $$? > $(VIEWS_BAD)/abstract/status; }

	@if [ "$$(cat $(VIEWS_BAD)/model/status)" -ne 0 ] && grep -q "elche_pni_slow.lib line [0-9]*, syntax error" \
		$(VIEWS_BAD)/model/logs/check_model.log; then \
		echo "views-bad: PASS, the truncated model was refused"; \
	else \
		echo "views-bad: FAIL, the truncated model was not refused"; exit 1; \
	fi
	@if [ "$$(cat $(VIEWS_BAD)/abstract/status)" -ne 0 ] \
		&& grep -q "^views: FAIL M4 obstructed .*, 66 pins covered" $(VIEWS_BAD)/abstract/logs/check_layout.log \
		&& grep -q "^views: FAIL M5 obstructed .*, 146 pins covered" $(VIEWS_BAD)/abstract/logs/check_layout.log; then \
		echo "views-bad: PASS, the covered pins were found"; \
	else \
		echo "views-bad: FAIL, the covered pins were not found"; exit 1; \
	fi
	@if grep -q "^views: FAIL spare list names .*, 2 differ" $(VIEWS_BAD)/abstract/logs/check_layout.log \
		&& grep -q "unread line 'spare_unreadable'" $(VIEWS_BAD)/abstract/logs/check_layout.log; then \
		echo "views-bad: PASS, the faulty spare list was refused"; \
	else \
		echo "views-bad: FAIL, the faulty spare list was not refused"; exit 1; \
	fi

# Spare cells of a saved database (STAGE_ODB): clusters, ties, open outputs and the cover
.PHONY: spare-report
spare-report:
	@STAGE_ODB=$(STAGE_ODB) openroad -exit -no_splash scripts/spare_report.tcl

# Layout pictures from the placed and the routed design
PICTURE_DIR = build/pictures
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach master,$(shell cat $(MEMORY_DIR)/allowed_masters.txt 2>/dev/null),$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

picture: memories
	$(call FLOW_STAGE_INPUT,3_place.odb,place)
	$(call FLOW_STAGE_INPUT,6_final.odb,final)
	@mkdir -p $(PICTURE_DIR) $(FLOW_WORK)/pictures
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/pictures/place.def' | openroad -no_init -no_splash -exit
	echo 'read_db $(FLOW_RESULTS)/6_final.odb; write_def $(FLOW_WORK)/pictures/route.def' | openroad -no_init -no_splash -exit
	$(PYTHON_EXE) flow/picture.py $(FLOW_WORK)/pictures/place.def $(PICTURE_DIR)/place.png --lef $(PICTURE_LEFS)
	$(PYTHON_EXE) flow/picture.py $(FLOW_WORK)/pictures/route.def $(PICTURE_DIR)/route.png --lef $(PICTURE_LEFS) --wires M6,M7
