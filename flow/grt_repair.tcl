# Timing repair at global route on fresh constraints

# The global route stage times with the SDC that the tree stage wrote, whose port budgets
# count from the register that was nearest the mean arrival on placement estimates.
# Sign-off picks that register again on its own parasitics, so read the committed SDC
# afresh on the global-route parasitics and repair once more.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints on the built tree
# Estimate first, so that the mean arrival counts the wires, then again for the SDC's loads.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing
puts "grt repair: port budgets count from [join [array names ::clock_arrival::chosen] {, }]"
report_worst_slack -max
report_worst_slack -min

# Repair slew, load, setup and hold, then legalize
repair_design_helper
repair_timing_helper
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Route again around the moved cells, with the stage's layer settings
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Save the stage again
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
