# Static drop at the bump feed

# Judges a grid on a placed or routed database before sign-off confirms it on the final one.
# The supply is fed at one point a bump, as the interface specification's feed points say;
# macros draw their Liberty power at the workload plus the specification's figure, and
# standard cells their power at a global activity that matches the workload's cell power.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DROP_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(DROP_DIR)
file mkdir $out

# Build the grid again on the placed cells, to judge a new grid (DROP_REGRID)
if {[info exists ::env(DROP_REGRID)] && $::env(DROP_REGRID)} {
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [[$block findNet $net] getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
    source $::env(PDN_TCL)
    pdngen
    source $::env(POST_PDN_TCL)
    write_db $out/regrid.odb
}

# Macro power, W: workload Liberty power (run 06) plus the specification's figure
set macro_watts {fakeram7_128x64 5.0e-3 fakeram7_256x32 4.8e-3}

# Cell activity that gives the workload's 34 mW of cell power (run 06)
read_sdc $::env(FLOW_SDC_FILE)
set_power_activity -global -activity $::env(DROP_ACTIVITY)
set_power_activity -input -activity $::env(DROP_ACTIVITY)
estimate_parasitics -placement
report_power

# Sheet and cut resistance of the kit, ohm
# The platform's per-um figures at minimum width; M8 and M9 have none and take M7's.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3 Pad 0.401}
# Make some layers ideal to split the drop into its segments (DROP_IDEAL)
set ideal [expr {[info exists ::env(DROP_IDEAL)] ? $::env(DROP_IDEAL) : ""}]
# The solver takes set_layer_rc's figures where they exist, else the layer's own.
dict for {layer value} $ohms {
    set value [expr {$layer in $ideal ? 1e-6 : $value}]
    set tech_layer [$tech findLayer $layer]
    $tech_layer setResistance $value
    if {[$tech_layer getType] eq "CUT"} {
        set_layer_rc -via $layer -resistance [expr {$value / 1000.0}]
    } else {
        set_layer_rc -layer $layer -resistance [expr {$value / ([$tech_layer getWidth] / double($dbu)) / 1000.0}]
    }
}
if {$ideal ne ""} {
    puts "drop: ideal layers $ideal"
}

# Set supply voltages
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0.7
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $master]
    }
}

# Bump points of a supply on its nearest M9 strap
proc bump_points {net x0 y0} {
    upvar dbu dbu block block
    set die [$block getDieArea]
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set points {}
    for {set x $x0} {$x * $dbu < [$die xMax]} {set x [expr {$x + 50}]} {
        for {set y $y0} {$y * $dbu < [$die yMax]} {set y [expr {$y + 50}]} {
            set best {}
            foreach strap $straps {
                lassign $strap left bottom right top
                if {$y * $dbu < $bottom || $y * $dbu > $top} {
                    continue
                }
                set distance [expr {abs(($left + $right) / 2.0 - $x * $dbu)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $left $right]
                }
            }
            if {$best eq {}} {
                utl::error FLW 601 "no $net strap on M9 at y $y"
            }
            lassign $best distance left right
            set half [expr {($right - $left) / 2}]
            set centre [expr {($left + $right) / 2}]
            lappend points [list [expr {$centre - $half}] [expr {round($y * $dbu) - $half}] \
                [expr {$centre + $half}] [expr {round($y * $dbu) + $half}]]
        }
    }
    return $points
}

# Feed each supply at its bumps only
set nets [expr {[info exists ::env(DROP_NETS)] ? $::env(DROP_NETS) : "VDD VSS"}]
foreach {net x0 y0} {VDD 25 25 VSS 50 50} {
    if {$net ni $nets} {
        continue
    }
    set points [bump_points $net $x0 $y0]
    set supply [$block findNet $net]
    set wire [odb::dbSWire_create $supply ROUTED]
    foreach port [$supply getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$supply getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    foreach point $points {
        odb::dbBox_create $pin [$tech findLayer M9] {*}$point
    }
    $pin setPlacementStatus FIRM
    puts "drop: $net fed at [llength $points] bumps"
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
}
