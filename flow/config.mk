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
# Place the SRAM gates beside their macros and take them off the tree for the build, split the
# registers into leaves under clones of their gates and free leaf buffers, buffer each clock pin,
# and build the core clock's trunk over the leaf drivers.
export PRE_CTS_TCL = flow/pre_cts.tcl
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L

# Leaves of at most 30 register clock pins inside 25 um. A clone ICGx8DC and a free BUFx12f drive
# a full leaf within 1 ps of each other at SS (38 and 37 ps).
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 25
export CLOCK_LEAF_GATE = ICGx8DC_ASAP7_75t_L
export CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_L

# Trunk of the core clock: two levels below the pin's buffer, listed from the top, with the
# number of inputs that each buffer of a level drives.
export CLOCK_TRUNK_CLOCKS = clk
export CLOCK_TRUNK_BUFFERS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_FANOUTS = 5 16

# The tree builder builds only the ring clock's four leaves.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -dont_use_dummy_load \
	-buf_list $(CTS_BUF_LIST) -clk_nets ring_clk_root

# Balance after the build (flow/clock_balance.tcl): sizes of the last trunk level, and of each
# leaf driver kind from fastest to slowest, delay buffers, the leaves' target quantile, tolerance
# and rounds, and the bound on a leaf's clock pin slew at SS, which keeps TT under the sign-off
# limit of 60 ps. The leaf rounds did not settle in trial, so none are run.
export CLOCK_TRUNK_SIZES = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L \
	BUFx10_ASAP7_75t_L
export CLOCK_LEAF_GATE_SIZES = ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L \
	ICGx4DC_ASAP7_75t_L
export CLOCK_LEAF_BUFFER_SIZES = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_LEAF_QUANTILE = 0.9
export CLOCK_LEAF_TOLERANCE = 4
export CLOCK_LEAF_ROUNDS = 0
export CLOCK_LEAF_SLEW_BOUND = 70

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
