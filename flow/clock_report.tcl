# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
puts "clock report: $stage, corners $::env(CORNERS)"

# Read the libraries and the database, but not the stage's SDC
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed parasitics
# The kit has one set of extraction rules, so every corner gets the same parasitics.
file mkdir $::env(OBJECTS_DIR)/clock_report
set spef $::env(OBJECTS_DIR)/clock_report/$stage.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
proc load_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
load_parasitics $spef

# Read the functional constraints on the built tree
set ::clock_tree_built 1
source constraints/func.sdc
load_parasitics $spef

# Time the design, so that every clock pin has its arrivals
report_worst_slack -max
report_worst_slack -min

# Walk the tree from a net down to its sinks
# Each sink is noted with its buffer level, the clock gate above it and the cell that drives
# it. Buffers are counted by master, and the tree builder's dummy loads apart.
proc walk {net level gate driver} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkload* [$inst getName]]} {
            dict incr ::dummies $master
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            dict incr ::masters $master
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                walk [$output getNet] [expr {$level + 1}] $gate [$inst getName]
            }
        } elseif {[string match ICG* $master]} {
            dict set ::gates [$inst getName] $level
            walk [[$inst findITerm GCLK] getNet] [expr {$level + 1}] [$inst getName] [$inst getName]
        } else {
            lappend ::sinks [list [$inst getName]/[[$iterm getMTerm] getName] $level $gate $driver [[$inst getMaster] isBlock]]
        }
    }
}

# Average, least and largest of a list
proc spread {values} {
    set sorted [lsort -real $values]
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# Arrival of the active edge at a clock pin, midway between early and late, in ps
proc arrival {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

foreach clock {clk ring_clk} {
    set ::sinks {}
    set ::masters [dict create]
    set ::dummies [dict create]
    set ::gates [dict create]

    # Show the root
    set port [$block findBTerm $clock]
    set box [$port getBBox]
    puts [format "clock report: %s root at the %s pin (%.2f, %.2f) um" $clock $clock \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    walk [$port getNet] 0 "" ""

    # Count buffers, dummy loads and levels
    dict for {master count} $::masters {
        puts "clock report: $clock $count $master"
    }
    dict for {master count} $::dummies {
        puts "clock report: $clock $count $master as dummy loads"
    }
    set registers {}
    set macros {}
    foreach sink $::sinks {
        if {[lindex $sink 4]} {
            lappend macros $sink
        } else {
            lappend registers $sink
        }
    }
    # Keep the pins that the clock reaches upright
    set timed {}
    foreach sink $registers {
        if {[arrival [lindex $sink 0] $clock [lindex $::env(CORNERS) 0]] eq ""} {
            puts "clock report: $clock reaches [lindex $sink 0] inverted or not at all, left out"
        } else {
            lappend timed $sink
        }
    }
    set registers $timed

    set levels [dict create]
    foreach sink $registers {
        dict incr levels [lindex $sink 1]
    }
    foreach level [lsort -integer [dict keys $levels]] {
        puts "clock report: $clock [dict get $levels $level] register clock pins at level $level"
    }

    # Measure insertion delay and skew over the register clock pins
    set corners $::env(CORNERS)
    foreach corner $corners {
        set times($corner) [lmap sink $registers {arrival [lindex $sink 0] $clock $corner}]
        lassign [spread $times($corner)] mean least largest
        set mean_at($clock,$corner) $mean
        puts [format "clock report: %s %-7s insertion mean %.1f ps, least %.1f, largest %.1f, skew %.1f ps over %d registers" \
            $clock $corner $mean $least $largest [expr {$largest - $least}] [llength $registers]]
    }

    # Compare each gated branch and the free branch
    foreach gate [concat [list ""] [dict keys $::gates]] {
        set pins {}
        foreach sink $registers {
            if {[lindex $sink 2] eq $gate} {
                lappend pins [lindex $sink 0]
            }
        }
        set text {}
        foreach corner $corners {
            lassign [spread [lmap pin $pins {arrival $pin $clock $corner}]] mean least largest
            lappend text [format "%s %.1f (%.1f to %.1f)" $corner $mean $least $largest]
        }
        if {$gate eq ""} {
            puts "clock report: $clock free branch, [llength $pins] registers, ps [join $text {, }]"
            continue
        }
        set units [dict create]
        foreach pin $pins {
            dict incr units [lindex [split $pin .] 0]
        }
        puts "clock report: $clock gate $gate clocks [join [lmap {unit count} $units {set unit "$count in $unit"}] {, }]"
        set gate_text {}
        foreach corner $corners {
            lappend gate_text [format "%s %.1f" $corner [arrival $gate/CLK $clock $corner]]
        }
        puts "clock report: $clock gate $gate at level [dict get $::gates $gate], [llength $pins] registers,\
            ps [join $text {, }]; gate clock pin [join $gate_text {, }]"
    }

    # Compare the SRAM clock pins with the register mean
    foreach sink $macros {
        lassign $sink pin level gate driver
        set text {}
        foreach corner $corners {
            lappend text [format "%+.1f ps at %s" [expr {[arrival $pin $clock $corner] - $mean_at($clock,$corner)}] $corner]
        }
        puts "clock report: $clock SRAM $pin by $driver at level $level, [join $text {, }] from the mean"
    }

    # Compare the port register groups with the register mean
    set groups [dict create]
    foreach sink $registers {
        if {[string match clkbuf_port_* [lindex $sink 3]]} {
            dict lappend groups [lindex $sink 3] [lindex $sink 0]
        }
    }
    dict for {driver pins} $groups {
        set text {}
        foreach corner $corners {
            lassign [spread [lmap pin $pins {arrival $pin $clock $corner}]] mean least largest
            lappend text [format "%+.1f to %+.1f ps at %s" [expr {$least - $mean_at($clock,$corner)}] \
                [expr {$largest - $mean_at($clock,$corner)}] $corner]
        }
        puts "clock report: $clock port group $driver, [llength $pins] registers, [join $text {, }] from the mean"
    }
}

# Show the timer's own skew figures
report_clock_skew -setup
report_clock_skew -hold
