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

.PHONY: memories synth floorplan place cts grt route droute final stage-report views picture check-withdrawn test-check-withdrawn outline-report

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

# Final report, netlist and GDS
# The stream leaves the block pins on their pin datatype only; copy them onto the drawn metal.
final: memories
	$(call FLOW_STAGE_INPUT,5_route.odb,route)
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(FLOW_RESULTS)/6_final.gds

# Fail if the synthesized netlist instantiates a withdrawn or unlisted memory
check-withdrawn: synth
	python3 scripts/check_withdrawn.py $(FLOW_RESULTS)/1_2_yosys.v \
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

# Hand-off views: abstract, timing model and parasitics of each corner, netlist, GDS and constraints
VIEWS_DIR = build/views
VIEW_CORNERS = slow fast

views: memories
	$(call FLOW_STAGE_INPUT,6_final.odb,final)
	@mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell constraints/func.sdc > $(VIEWS_DIR)/elche_pni_model.sdc
	for corner in $(VIEW_CORNERS); do \
		$(FLOW_MAKE) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/elche_pni.v
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/elche_pni.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	@ls -l $(VIEWS_DIR)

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
