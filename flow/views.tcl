# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 501 "views need one corner a session, not $::env(CORNERS)"
}
puts "views: $view_corner corner"

# Read the libraries and the database, but not the stage's SDC, which sets input drivers
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$view_corner.spef
read_spef $views/$::env(DESIGN_NAME)_$view_corner.spef

# Read the functional constraints without input drivers
# A driving cell on the clock port would count into every arc of the model. The SPEF is
# read again after the SDC's loads, which are otherwise timed wrongly.
set ::clock_tree_built 1
source $views/$::env(DESIGN_NAME)_model.sdc
read_spef $views/$::env(DESIGN_NAME)_$view_corner.spef

# Write the timing model
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
    $views/$::env(DESIGN_NAME)_$view_corner.lib
puts "views: wrote $views/$::env(DESIGN_NAME)_$view_corner.lib and .spef"

# Write the abstract once, with the slow corner
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    puts "views: wrote $views/$::env(DESIGN_NAME).lef"
}
