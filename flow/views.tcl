# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
# With several corners loaded, write_timing_model gives the fast view the slow delays.
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 501 "views need one corner a session, not $::env(CORNERS)"
}
puts "views: $view_corner corner"

# Read the libraries and the database, but not the stage's SDC, which sets input drivers
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $views/$design.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed parasitics
# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$view_corner.spef
read_spef -corner $view_corner $views/${design}_$view_corner.spef

# Read the functional constraints without input drivers
# A driving cell on the clock port would count into every arc of the model. The SPEF is
# read again after the SDC's loads, which are otherwise timed wrongly.
set ::clock_tree_built 1
source $::env(VIEWS_WORK)/model.sdc
read_spef -corner $view_corner $views/${design}_$view_corner.spef
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
    puts "views: budgets of [string map {, " from "} $chosen]"
}

# Write the timing model
write_timing_model -scene $view_corner -library_name ${design}_$view_corner $views/${design}_$view_corner.lib
puts "views: wrote ${design}_$view_corner.lib and ${design}_$view_corner.spef"
