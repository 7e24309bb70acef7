# Read back the netlist, parasitics and constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
source flow/views_check.tcl
set mode $::env(VIEW_MODE)

# Read the kit's views, the SRAM views and the netlist
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [lsearch -all -inline -not $::env(ADDITIONAL_LEFS) */fakeram*] \
        [glob $views/memories/*.lef]] {
    read_lef $lef
}
read_verilog $views/$design.v
link_design $design

# Read the constraints as they stand, then each corner's parasitics
read_sdc $views/${design}_$mode.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/${design}_$corner.spef
}

# Check that every driven net has its parasitics at each corner
# Outputs that drive nothing, such as unused SRAM data bits and the tree's dummy loads, need none.
set nets 0
set unannotated {}
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $drivers] || ![llength $loads]} {
        continue
    }
    incr nets
    foreach corner $::env(CORNERS) {
        foreach driver $drivers {
            if {![sta::parasitics_annotated $driver [sta::find_scene $corner]]} {
                lappend unannotated "[get_full_name $driver] at $corner"
            }
        }
    }
}
check {$nets > 0 && ![llength $unannotated]} "parasitics on each of $nets nets from a cell to a load, at every corner[expr {[llength $unannotated] ? ", not [join [lrange $unannotated 0 9] {, }]" : ""}]"

# Compare the constraint checks with the source constraints on the database
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
set handle [open $work/${mode}_check_setup.txt]
set source_report [string trim [read $handle]]
close $handle
if {$setup_report ne ""} {
    puts $setup_report
}
check {$setup_report eq $source_report} "check_setup reports as with the source constraints:\
    [expr {$setup_report eq "" ? "nothing" : [lindex [split $setup_report "\n"] 0]}]"

# Compare the timing with the source constraints on the database
set handle [open $work/${mode}_timing.txt]
set reference [split [string trim [read $handle]] "\n"]
close $handle
foreach line $reference {
    lassign $line corner delay worst total
    set read_worst [sta::worst_slack -scene $corner -$delay]
    set read_total [sta::total_negative_slack -scene $corner -$delay]
    check {abs($read_worst - $worst) <= 0.5 && abs($read_total - $total) <= 0.5} [format \
        "%s %s %s worst slack %.1f ps, total negative %.1f ps; from the source constraints %.1f and %.1f" \
        $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] $read_worst $read_total $worst $total]
}

if {$failures} {
    utl::error FLW 551 "views: $failures checks of the netlist, parasitics and $mode constraints failed"
}
puts "views: netlist, parasitics and $mode constraints read back"
