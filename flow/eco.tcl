# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
set step $::env(ECO_STEP)
set sdc_file $::env(ECO_SDC)
set database $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_floor $::env(ECO_HOLD_FLOOR)
set path_limit $::env(ECO_PATHS)
puts "eco: $mode: $step: $database against $sdc_file"

# Read the libraries and the database, but not the stage's SDC
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extract the routed parasitics
# Extraction strips the router's minimum-area patches from the wires in memory, so it runs in a
# session of its own, or after the database is saved. The kit has one set of extraction rules,
# so every corner gets the same parasitics.
file mkdir $::env(OBJECTS_DIR)/eco
set spef $::env(OBJECTS_DIR)/eco/$mode.spef
define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    load_parasitics $spef
}
proc load_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
if {$step eq "extract"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    puts "eco: $mode: parasitics written to $spef"
    exit
}

# Read the mode's constraints as sign-off does
# Parasitics come first, so that the mean arrival counts the wires, and again after the SDC's loads.
set ::clock_tree_built 1
load_parasitics $spef
source $sdc_file
load_parasitics $spef
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
    puts "eco: $mode: budgets of [string map {, " from "} $chosen]"
}

# Time every corner for setup and hold, list the misses and return their endpoints
# A hold slack under the floor counts as a miss: the block's hold reads 4 to 6 ps worse in the
# chip's flat timing than alone, so the block keeps that much in hand.
proc time_mode {when} {
    global mode path_limit hold_floor
    set ends [dict create setup {} hold {}]
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set floor [expr {$delay eq "max" ? 0 : $hold_floor}]
            set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
            set failing {}
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $floor -sort_by_slack] {
                if {[get_property $path slack] < $floor} {
                    lappend failing $path
                }
            }
            puts [format "eco: %s: %s %-4s %-5s worst %7s ps, %d failing endpoints under %s ps" $mode $when \
                $corner $check $worst [llength $failing] $floor]
            foreach path [lrange $failing 0 [expr {$path_limit - 1}]] {
                set endpoint [get_full_name [get_property $path endpoint]]
                puts [format "eco: %s: %s %-4s %-5s %7.1f ps  %s to %s" $mode $when $corner $check \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]] $endpoint]
            }
            foreach path $failing {
                dict lappend ends $check [get_full_name [get_property $path endpoint]]
            }
        }
    }
    dict for {check pins} $ends {
        dict set ends $check [lsort -unique $pins]
    }
    return $ends
}
set misses [time_mode before]
set setup_ends [dict get $misses setup]
set hold_ends [dict get $misses hold]

# Leave the database as it is when nothing fails
if {[llength $setup_ends] == 0 && [llength $hold_ends] == 0} {
    puts "eco: $mode: nothing fails at [join $::env(CORNERS) { or }] (hold floor $hold_floor ps), database unchanged"
    exit
}
puts "eco: $mode: [llength $setup_ends] setup and [llength $hold_ends] hold endpoints fail, repairing"

# Note each cell's master, so that new and resized cells can be told apart
set masters [dict create]
set plain_masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set plain_masters [string map {"\\" ""} [$inst getName]] [[$inst getMaster] getName]
}

# Take out the fillers and track the nets that change
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Repair setup first, then hold
if {[llength $setup_ends] > 0} {
    repair_timing -setup -setup_margin 0 -verbose
}
if {[llength $hold_ends] > 0} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
}

# Tell whether repair changed a cell in a pin's fan-in, back to the registers
proc fanin_changed {pin masters} {
    set pending [list [get_pins $pin]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending pin]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set name [string map {"\\" ""} [get_full_name $inst]]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [get_property $inst ref_name]
            if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
                return 1
            }
            if {![regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram)} $master]} {
                lappend pending {*}[get_pins -of_objects $inst -filter "direction == input"]
            }
        }
    }
    return 0
}

# Buffer the hold endpoints that repair left
# repair_timing can leave a few hold endpoints in each round (RSZ-0064), and its own timing
# after a change can read an endpoint well that the extracted timing reads under the floor
# (run 27: +4.5 ps extracted, 10.0 ps in the repair's timing, twice). A buffer right before
# the pin mends those it left untouched, where the pin has setup slack to give.
set buffer_master [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set extra 0
set left {}
foreach pin $hold_ends {
    if {![fanin_changed $pin $plain_masters]} {
        lappend left $pin
    }
}
if {[llength $left] > 0} {
    puts "eco: $mode: [llength $left] hold endpoints with no change in their fan-in"
}
foreach pin [lsort -unique [concat $left [dict get [time_mode repaired] hold]]] {
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup < 50} {
        puts [format "eco: %s: %s keeps its hold miss, only %.1f ps of setup slack" $mode $pin $setup]
        continue
    }
    insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin] \
        -buffer_name eco_hold_$extra -net_name eco_hold_net_$extra
    incr extra
}
if {$extra > 0} {
    puts "eco: $mode: $extra buffers put right before the remaining hold endpoints"
}

# Lock every cell that repair left as it was
# Only new and resized cells move in legalization. The locked cells are set back to placed after.
set touched 0
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr touched
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
if {$touched == 0} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "eco: $mode: repair changed no cell, database unchanged"
    exit
}
puts "eco: $mode: $touched new or resized cells"

# Legalize the new and resized cells
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt

# Route the changed nets again
# Every net on a new or resized cell is routed afresh; the rest keep their wires and patches.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: $mode: $unrouted nets to route"
set drc_report $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt
set route_arguments [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Route, and route again after the router stops on a pin with no access point (DRT-1231)
# The router can stop on a pin of a cell that the repair did not touch. The nets on the cells
# named in the log lose their wires too, or else every net on a cell within 3 um of a changed
# cell, and the route runs again.
proc changed_neighbours {block masters} {
    set reach [expr {3 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend boxes [$inst getBBox]
        }
    }
    set found {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach changed $boxes {
            if {[$box xMax] + $reach >= [$changed xMin] && [$box xMin] - $reach <= [$changed xMax]
                && [$box yMax] + $reach >= [$changed yMin] && [$box yMin] - $reach <= [$changed yMax]} {
                lappend found [$inst getName]
                break
            }
        }
    }
    return $found
}

proc route_changed {block masters arguments} {
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route {*}$arguments} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set names {}
        if {[file readable $log]} {
            set handle [open $log]
            foreach {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+)/\S+ does not have access point} [read $handle]] {
                lappend names $name
            }
            close $handle
        }
        if {[llength $names] == 0 || $attempt > 1} {
            set names [concat $names [changed_neighbours $block $masters]]
        }
        set cleared 0
        foreach name [lsort -unique $names] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        puts "eco: route stopped on a pin with no access point, $cleared more nets cleared on [llength [lsort -unique $names]] cells, attempt [expr {$attempt + 1}]"
        if {$cleared == 0} {
            error "eco: no net left to clear after DRT-1231"
        }
    }
    detailed_route {*}$arguments
}
route_changed $block $masters $route_arguments

# Mend antennas on the rerouted nets
if {[check_antennas]} {
    repair_antennas
    route_changed $block $masters $route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${mode}_antennas.log

# Route the nets of any violation again
# The router can leave a few violations between a rerouted net and an untouched neighbour that it
# never rips up. Both nets lose their wires and are routed afresh, twice at most.
proc drc_nets {drc_report} {
    set nets {}
    set violations 0
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        set text [read $report]
        close $report
        set violations [llength [regexp -all -inline -line {^violation type} $text]]
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            lappend nets $name
        }
    }
    return [list $violations [lsort -unique $nets]]
}
for {set round 0} {$round < 2} {incr round} {
    lassign [drc_nets $drc_report] violations names
    if {$violations == 0} {
        break
    }
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: $mode: $violations routing violations, $cleared of their nets routed again"
    if {$cleared == 0} {
        break
    }
    route_changed $block $masters $route_arguments
}

# Check the routing
lassign [drc_nets $drc_report] violations names
if {$violations > 0} {
    utl::error FLW 601 "eco: $mode: $violations routing violations remain, see $drc_report"
}
if {![design_is_routed]} {
    utl::error FLW 602 "eco: $mode: some nets are not routed"
}

# Fill the gaps and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the stage, then time it again
orfs_write_db $database
extract $spef
time_mode after
puts "eco: $mode: database changed"
