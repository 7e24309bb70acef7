# Elche-PNI flow settings

# Design
export DESIGN_NAME = elche_pni
export DESIGN_NICKNAME = elche_pni
export PLATFORM = asap7

# Take the RTL file list from the design description.
DESIGN_JSON ?= design.json
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export VERILOG_INCLUDE_DIRS = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')

# Constraints: the functional mode with scan_en left free, so that the scan enable tree and the shift paths are repaired too.
export SDC_FILE = flow/flow.sdc
export FLOW_SDC_FILE = flow/flow.sdc

# Memories: views of the allowed masters only, written by flow/memories.tcl.
include build/memories/macros.mk

# Corners: setup at SS, hold at FF as well.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold flavours: LVT gives flops and clock buffers, RVT holds the port driver's cell, SLVT is for critical paths only.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# Map at the slow corner with the clock period, and without the kit's adder cells, which were slow at this size.
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# List the reset synchronizer instances while the hierarchy is whole; their flops stay out of the chains.
export SYNTH_CANONICALIZE_TCL = flow/synth_hierarchy.tcl

# Floorplan
# The outline follows from the scan-mapped cell area of the first synthesis.
export CELL_AREA_UM2 = 8245
OUTLINE := $(shell tclsh flow/outline.tcl $(CELL_AREA_UM2))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))

# Place pins by side in the floorplan. Setting FOOTPRINT_TCL keeps the flow from moving them again.
export FOOTPRINT_TCL = flow/pins.tcl

# Swap the flops for scan flops before the grid is built.
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# Macros by query, with pin-side strips and blocked slivers.
export MACRO_PLACEMENT_TCL = flow/macros.tcl

# Cut the rows ten sites beside and one row above and below each macro, clear of its pins and supply vias.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27

# Power grid: M1 and M2 rails, an M8 and M9 mesh.
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_mesh.tcl

# Routing layers: signals stay on M1 to M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Derate M2 and M3 more than the upper layers at global route, from the first run's congestion.
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl

# Placement
# Spread the cells to 62% locally, a little above the 56% average, so that the channels keep room for repair buffers.
export PLACE_DENSITY = 0.62

# Stitch the chains by location once the cells are placed, then add the spare cells.
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt

# Connect the supplies of repair buffers before legalization, so the placed database has no floating supply pin.
export PRE_DETAIL_PLACE_TCL = flow/connect_supplies.tcl

# Clock tree
# Buffer each clock pin, place the clock gates at the centre of their registers and the SRAM gates
# beside their macros, and take the SRAM gates off the tree for the build.
export PRE_CTS_TCL = flow/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Size the leaves for about 40 ps of slew at SS: 30 register clock pins of 0.46 fF with their wire
# inside 25 um. Each clock net is built on its own, without the builder's balance or dummy loads;
# the gates are then moved up the tree to balance their branches (flow/clock_balance.tcl).
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 25
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -dont_use_dummy_load -no_insertion_delay \
	-buf_list $(CTS_BUF_LIST)

# Re-read the constraints on the built tree, so that port budgets follow it, then repair timing.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl

# Repair hold with 10 ps to spare for the extracted parasitics and the port budgets' reference register,
# which sign-off picks again. The SRAM inputs' 50 ps of hold comes from their Liberty, not from this margin.
export HOLD_SLACK_MARGIN = 10

# Repair slew and load 20% below the limits: the scan enable's long nets lost 8% of slew to
# detailed routing over the grid of run 09 (0.347 ns against 0.32 ns).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Final report
# Give M8 and M9 a resistance, so that the drop analysis can run on the mesh.
export PRE_FINAL_REPORT_TCL = flow/pre_final.tcl
