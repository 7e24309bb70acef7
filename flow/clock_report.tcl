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

# Extract the routed parasitics, or estimate them before detailed routing
# The kit has one set of extraction rules, so every corner gets the same parasitics.
set_wire_rc -clock -layer M5
set spef $::env(OBJECTS_DIR)/clock_report/$stage.spef
if {[string index $stage 0] >= 5 && ![string match 5_1_* $stage]} {
    file mkdir $::env(OBJECTS_DIR)/clock_report
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    set parasitics "extracted"
} elseif {[string match 5_1_* $stage] && [grt::have_routes]} {
    set parasitics "global route"
} else {
    set parasitics "placement"
}
proc load_parasitics {parasitics spef} {
    switch $parasitics {
        "global route" { estimate_parasitics -global_routing }
        "placement" { estimate_parasitics -placement }
        default {
            foreach corner $::env(CORNERS) {
                read_spef -corner $corner $spef
            }
        }
    }
}
load_parasitics $parasitics $spef
puts "clock report: parasitics from $parasitics"

# Read the functional constraints on the built tree
set ::clock_tree_built 1
source constraints/func.sdc
load_parasitics $parasitics $spef

# Time the design, so that every clock pin has its arrivals
report_worst_slack -max
report_worst_slack -min

# Walk the tree from a net down to its sinks
# Each sink is noted with its buffer level, the clock gate above it and the cell that drives
# it. Buffers are counted by master. A dummy load is a tree cell that drives no pin; those are
# counted by master, and apart from them those that carry the tree builder's name.
proc walk {net level gate driver} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output [$inst findITerm Y]
            set loads 0
            if {[$output getNet] ne "NULL"} {
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                    }
                }
            }
            if {[string match clkload* [$inst getName]]} {
                dict incr ::named_dummies $master
            }
            if {$loads == 0} {
                dict incr ::dummies $master
                continue
            }
            dict incr ::masters $master
            walk [$output getNet] [expr {$level + 1}] $gate [$inst getName]
        } elseif {[string match ICG* $master]} {
            dict set ::gates [$inst getName] $level
            walk [[$inst findITerm GCLK] getNet] [expr {$level + 1}] [$inst getName] [$inst getName]
        } else {
            lappend ::sinks [list [$inst getName]/[[$iterm getMTerm] getName] $level $gate $driver [[$inst getMaster] isBlock]]
        }
    }
}

# Largest slew at a pin at one corner, in ps
proc worst_slew {pin corner} {
    set worst 0.0
    set scene [sta::find_scene $corner]
    foreach vertex [[get_pins $pin] vertices] {
        foreach edge {rise fall} {
            set text [$vertex slew_scenes_string $edge [list $scene] max false 6]
            set worst [expr {max($worst, [sta::time_ui_sta $text] * 1e12)}]
        }
    }
    return $worst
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
    set ::named_dummies [dict create]
    set ::gates [dict create]

    # Show the root
    set port [$block findBTerm $clock]
    set box [$port getBBox]
    puts [format "clock report: %s root at the %s pin (%.2f, %.2f) um" $clock $clock \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    walk [$port getNet] 0 "" ""

    # Count buffers, dummy loads, gates and levels
    dict for {master count} $::masters {
        puts "clock report: $clock $count $master"
    }
    puts "clock report: $clock [tcl::mathop::+ 0 {*}[dict values $::dummies]] dummy loads,\
        [tcl::mathop::+ 0 {*}[dict values $::named_dummies]] of them named clkload by the tree builder"
    dict for {master count} $::dummies {
        puts "clock report: $clock $count $master as dummy loads"
    }
    puts "clock report: $clock [dict size $::gates] clock gates"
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
    set depths [lsort -integer [dict keys $levels]]
    puts "clock report: $clock registers at levels [lindex $depths 0] to [lindex $depths end]"

    # Show the largest clock pin slew at each corner
    foreach corner $::env(CORNERS) {
        set sinks [concat $registers $macros]
        set slews [lmap sink $sinks {worst_slew [lindex $sink 0] $corner}]
        set worst [lsearch -exact -real $slews [tcl::mathfunc::max {*}$slews]]
        puts [format "clock report: %s largest clock pin slew %.1f ps at %s, at %s" $clock [lindex $slews $worst] $corner \
            [lindex [lindex $sinks $worst] 0]]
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

    # Compare the leaf driver kinds
    set kinds [dict create]
    foreach sink $registers {
        set driver [lindex $sink 3]
        if {$driver eq ""} {
            set kind "no driver"
        } else {
            set kind [[[$block findInst $driver] getMaster] getName]
        }
        dict lappend kinds $kind [lindex $sink 0]
        dict set leaf_kind($kind) $driver 1
    }
    dict for {kind pins} $kinds {
        set text {}
        foreach corner $corners {
            lassign [spread [lmap pin $pins {arrival $pin $clock $corner}]] mean least largest
            lappend text [format "%s %.1f (%.1f to %.1f) skew %.1f" $corner $mean $least $largest [expr {$largest - $least}]]
        }
        puts "clock report: $clock leaf driver $kind, [dict size $leaf_kind($kind)] leaves, [llength $pins] registers,\
            ps [join $text {, }]"
    }
    array unset leaf_kind

    # Compare the SRAM clock pins with the register mean
    foreach sink $macros {
        lassign $sink pin level gate driver
        if {$gate eq ""} {
            set gate "no gate"
        }
        set text {}
        foreach corner $corners {
            lappend text [format "%+.1f ps at %s" [expr {[arrival $pin $clock $corner] - $mean_at($clock,$corner)}] $corner]
        }
        puts "clock report: $clock SRAM $pin by $driver at level $level behind $gate, [join $text {, }] from the mean"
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

# Compare every register on a port path of the core clock with the register mean
# The first and last flops of each chain take scan_in and drive scan_out, so they count too.
# Sign-off counts 87 in the func mode, where scan_out is held at 0: the IQ and sync registers and
# the chain starts.
source flow/register_cones.tcl
source scripts/clock_port.tcl
set port_pins {}
foreach register [concat [port_registers iq_in_*] [port_registers sync] [port_registers iq_out_*] \
        [port_registers scan_in*] [port_registers scan_out*]] {
    if {[clock_port [[$block findInst $register] findITerm CLK]] eq "clk"} {
        lappend port_pins "$register/CLK"
    }
}
foreach corner $::env(CORNERS) {
    set offsets [lmap pin $port_pins {expr {[arrival $pin clk $corner] - $mean_at(clk,$corner)}}]
    lassign [spread $offsets] mean least largest
    puts [format "clock report: clk %d port registers at %s, %+.1f to %+.1f ps from the mean" \
        [llength $port_pins] $corner $least $largest]
}

# Least slack of the paths that end at some pins, in ps
proc least_slack {pins delay corner} {
    set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    set least [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    return [format "%+.1f ps" [expr {[sta::time_ui_sta $least] * 1e12}]]
}

# Show the SRAM gates' enable setup at the slow corner and the SRAM inputs' hold at the fast one
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_net [[$inst findITerm clk] getNet]
    set gate ""
    set driver ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [[$iterm getInst] getName]
            }
        }
    } elseif {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        set gate [$driver getName]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set hold [least_slack [get_pins $inputs] min [lindex $::env(CORNERS) end]]
    if {$gate eq ""} {
        puts "clock report: SRAM [$inst getName] has no gate, input hold $hold at [lindex $::env(CORNERS) end]"
        continue
    }
    set enable [least_slack [get_pins $gate/ENA] max [lindex $::env(CORNERS) 0]]
    puts "clock report: SRAM [$inst getName] gate $gate enable setup $enable at [lindex $::env(CORNERS) 0],\
        input hold $hold at [lindex $::env(CORNERS) end]"
}
# Show each register gate group: its enable, clones, their spread and enable setup at the slow corner
set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set registers 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers > 0} {
        dict lappend groups [[[$inst findITerm ENA] getNet] getName] [list $inst $registers]
    }
}
dict for {enable members} $groups {
    set xs [lmap member $members {expr {[[[lindex $member 0] getBBox] xMin] / double($dbu)}}]
    set ys [lmap member $members {expr {[[[lindex $member 0] getBBox] yMin] / double($dbu)}}]
    set source $enable
    set buffers 0
    set net [$block findNet $enable]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            break
        }
        incr buffers
        set net [[$driver findITerm A] getNet]
        set source [$net getName]
    }
    set pins [lmap member $members {set pin "[[lindex $member 0] getName]/ENA"}]
    puts [format "clock report: enable %s from %s, %d gates over %.0f x %.0f um, %d registers, %d buffer levels from its source, setup %s at %s" \
        $enable $source [llength $members] [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
        [tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] $buffers \
        [least_slack [get_pins $pins] max [lindex $::env(CORNERS) 0]] [lindex $::env(CORNERS) 0]]
}
report_checks -to [get_pins -hierarchical */ENA] -path_delay max -corner [lindex $::env(CORNERS) 0] -format full_clock_expanded

# Estimate the clock network's power at the typical corner
# Every clock pin toggles each cycle here, gated or not, so the figure is an upper bound for
# comparing trees, not the workload's power.
if {[lsearch $::env(CORNERS) typical] >= 0} {
    report_power -corner typical
}

# Show the timer's own skew figures
report_clock_skew -setup
report_clock_skew -hold
