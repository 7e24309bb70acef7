# Clock leaf balance

# The trunk ends on leaf drivers: clones of the register gates and free leaf buffers. The last
# trunk level is sized to even out its arrivals, and the SRAM gates, which the build left out, are
# hung, each so that its macro pin lands nearest the registers that feed and capture it. Early
# leaves can then be slowed by a smaller driver, a delay buffer ahead of it, or both.

set block [ord::get_db_block]
set ::clock_dbu [$block getDbUnitsPerMicron]
source flow/register_cones.tcl

# Cell kinds
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# List the nets of a tree through its buffers, and the registers and gates it clocks
proc walk_tree {root} {
    set nets {}
    set registers {}
    set gates {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } elseif {[is_gate $inst]} {
                lappend gates $inst
            } elseif {[is_register $inst]} {
                lappend registers "[$inst getName]/CLK"
            }
        }
    }
    return [list $nets $registers $gates]
}

# Find the top of a tree: climb through buffers to the net that a port or a gate drives
proc tree_root {net} {
    while 1 {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Average late arrival over pins, in ps
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Arrival at a net: at its driver's output, or at a load for a port's net
proc net_arrival {net} {
    set driver [driver_inst $net]
    if {$driver ne "NULL"} {
        return [get_property [get_pins "[$driver getName]/[[[output_iterm $driver] getMTerm] getName]"] arrival_max_rise]
    }
    foreach iterm [$net getITerms] {
        return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
    return 0.0
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Distance from a net's driver to an instance, in um
proc distance_to {net inst} {

    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] found x y
    } else {
        lassign [[output_iterm $driver] getAvgXY] found x y
    }
    set box [$inst getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($::clock_dbu)}]
}

# Choose the tap for a gate
# A tap within 15 um feeds the gate straight. A farther one feeds it through a buffer of its own,
# placed at the tap's driver, so that the tree above sees one more input and not a long wire.
# The buffer costs about 25 ps and its wire about 0.2 ps/um at SS on M5.
proc tap_arrival {net gate} {
    set distance [distance_to $net $gate]
    if {$distance <= 15.0} {
        return [expr {[net_arrival $net] + 0.2 * $distance}]
    }
    return [expr {[net_arrival $net] + 25.0 + 0.2 * $distance}]
}

proc choose_tap {gate candidates wanted} {
    set best "NULL"
    set best_cost 1e9
    foreach net $candidates {
        set cost [expr {abs([tap_arrival $net $gate] - $wanted) + 0.02 * [distance_to $net $gate]}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# Feed a gate from a tap, through a buffer of its own where the tap is far
proc move_input {gate net} {
    set block [ord::get_db_block]
    set input [$gate findITerm CLK]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL" && [string match clknet_tap_* [$old getName]]} {
        set buffer [driver_inst $old]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
    }
    if {[distance_to $net $gate] <= 15.0} {
        $input connect $net
        return
    }
    set name "clkbuf_tap_[incr ::clock_taps]"
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
        set box [$gate getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
    } else {
        set box [$driver getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
    }
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "clknet_tap_$::clock_taps"]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap_net
    $input connect $tap_net
}
set ::clock_taps 0

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_net [[[$block findInst clkbuf_root_clk] findITerm Y] getNet]
lassign [walk_tree $root_net] trunk_nets

# Size the last trunk level to even out its arrivals
# Each buffer of the level takes the size whose leaf driver inputs land nearest the level's median.
set level_sizes $::env(CLOCK_TRUNK_SIZES)
set level_buffers {}
foreach inst [$block getInsts] {
    if {[string match "clkbuf_trunk[llength $::env(CLOCK_TRUNK_BUFFERS)]_clk_*" [$inst getName]]} {
        set pins {}
        foreach iterm [[output_net $inst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        lappend level_buffers [list $inst $pins [[$inst getMaster] getName]]
    }
}
foreach size $level_sizes {
    foreach entry $level_buffers {
        [lindex $entry 0] swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    foreach entry $level_buffers {
        lassign $entry inst pins
        set level_arrival([$inst getName],$size) [mean_arrival $pins]
    }
}
set defaults [lsort -real [lmap entry $level_buffers {
    lassign $entry inst pins master
    set level_arrival([$inst getName],$master)
}]]
set level_target [lindex $defaults [expr {[llength $defaults] / 2}]]
foreach entry $level_buffers {
    lassign $entry inst pins master
    set best $master
    foreach size $level_sizes {
        if {abs($level_arrival([$inst getName],$size) - $level_target) < abs($level_arrival([$inst getName],$best) - $level_target)} {
            set best $size
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
}
estimate_parasitics -placement
set spread [lmap entry $level_buffers {mean_arrival [lindex $entry 1]}]
puts [format "clock balance: %d last trunk buffers aimed at %.1f ps, leaf inputs %.1f to %.1f ps" \
    [llength $level_buffers] $level_target [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# Hang the SRAM gates
# A gate below a register gate gets a clone of that gate of its own beside it, so that it can be
# fed from the trunk like the gates on the free clock. Each is first fed from the root to measure
# its delay to the macro pin.
set hookups {}
set sram_clones 0
foreach entry $::sram_gates {
    lassign $entry gate_name net_name macro_name pin_name
    set gate [$block findInst $gate_name]
    set macro [$block findInst $macro_name]
    set targets [lmap register [macro_registers $macro] {set register "$register/CLK"}]
    if {[llength $targets] == 0} {
        utl::error FLW 421 "no register feeds or captures $macro_name"
    }
    set feed $gate
    set parent [driver_inst [$block findNet $net_name]]
    if {$parent ne "NULL" && [is_gate $parent]} {
        set feed [odb::dbInst_create $block [$parent getMaster] "[$parent getName]_sram[incr sram_clones]"]
        set net [odb::dbNet_create $block "${net_name}_sram$sram_clones"]
        $net setSigType CLOCK
        [$feed findITerm ENA] connect [[$parent findITerm ENA] getNet]
        [$feed findITerm SE] connect [[$parent findITerm SE] getNet]
        [$feed findITerm GCLK] connect $net
        [$gate findITerm CLK] connect $net
        set box [$gate getBBox]
        lassign [snap_to_rows [$box xMin] [expr {[$box yMin] + [[$gate getMaster] getHeight]}]] x y
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
    } elseif {$parent ne "NULL" || ![string equal $net_name [[[$block findBTerm clk] getNet] getName]]} {
        utl::error FLW 422 "SRAM gate $gate_name hangs on $net_name, neither the clock pin nor a register gate"
    }
    [$feed findITerm CLK] connect $root_net
    lappend hookups [list $feed $gate $macro $targets]
}
estimate_parasitics -placement
set candidates [lmap net $trunk_nets {expr {[string match clknet_tap_* [$net getName]] ? [continue] : $net}}]
foreach hookup $hookups {
    lassign $hookup feed gate macro targets
    set delay [expr {[get_property [get_pins "[$macro getName]/clk"] arrival_max_rise] \
        - [get_property [get_pins "[$feed getName]/CLK"] arrival_max_rise]}]
    set tap_wanted([$feed getName]) [expr {[mean_arrival $targets] - $delay}]
}

# Tap each feed, then correct its wanted arrival by the offset measured at its macro pin
# The tap's estimate leaves out the long wire from a far tap's buffer to the feed.
for {set round 0} {$round < 3} {incr round} {
    foreach hookup $hookups {
        lassign $hookup feed gate macro targets
        set tap [choose_tap $feed $candidates $tap_wanted([$feed getName])]
        if {$tap ne "NULL"} {
            move_input $feed $tap
        }
    }
    estimate_parasitics -placement
    foreach hookup $hookups {
        lassign $hookup feed gate macro targets
        set offset [expr {[get_property [get_pins "[$macro getName]/clk"] arrival_max_rise] - [mean_arrival $targets]}]
        set tap_wanted([$feed getName]) [expr {$tap_wanted([$feed getName]) - $offset}]
    }
}
foreach hookup $hookups {
    lassign $hookup feed gate macro targets
    puts [format "clock balance: %s through %s on %s, macro pin %+.1f ps from its %d registers" [$gate getName] \
        [$feed getName] [[[$feed findITerm CLK] getNet] getName] \
        [expr {[get_property [get_pins "[$macro getName]/clk"] arrival_max_rise] - [mean_arrival $targets]}] \
        [llength $targets]]
}

# Leaf drivers of the core clock, each with its input and its registers
proc leaf_drivers {nets} {
    set leaves {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_gate $inst] && ![string match clkbuf_free_* [$inst getName]]} {
                continue
            }
            set registers {}
            foreach load [[output_net $inst] getITerms] {
                if {[$load isInputSignal] && [is_register [$load getInst]]} {
                    lappend registers "[[$load getInst] getName]/CLK"
                }
            }
            if {[llength $registers] > 0} {
                lappend leaves [list $inst $iterm $registers]
            }
        }
    }
    return $leaves
}
set leaves [leaf_drivers $trunk_nets]

# Largest clock pin slew of a leaf's registers at the slow corner
proc leaf_slew {registers} {
    return [tcl::mathfunc::max {*}[lmap pin $registers {get_property [get_pins $pin] slew_max_rise}]]
}

# Slow down a leaf: a driver size and the delay buffers ahead of it
# Each setting is one smaller size or one more buffer; a setting that breaks the slew bound is left out.
set ::gate_sizes $::env(CLOCK_LEAF_GATE_SIZES)
set ::buffer_sizes $::env(CLOCK_LEAF_BUFFER_SIZES)
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set slew_bound $::env(CLOCK_LEAF_SLEW_BOUND)
proc apply_setting {leaf size delays} {
    lassign $leaf inst input registers
    set sizes [expr {[is_gate $inst] ? $::gate_sizes : $::buffer_sizes}]
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {min($size, [llength $sizes] - 1)}]]]
    set name [$inst getName]
    set feed [$input getNet]
    while {[driver_inst $feed] ne "NULL" && [string match clkbuf_delay_* [[driver_inst $feed] getName]]} {
        set buffer [driver_inst $feed]
        set upper [[$buffer findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $feed
        $input connect $upper
        set feed $upper
    }
    set box [$inst getBBox]
    for {set link 0} {$link < $delays} {incr link} {
        set buffer [odb::dbInst_create [ord::get_db_block] $::delay_master "clkbuf_delay_${name}_$link"]
        set net [odb::dbNet_create [ord::get_db_block] "clknet_delay_${name}_$link"]
        $net setSigType CLOCK
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        $input disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $input connect $net
        set feed $net
    }
}

# Balance the leaves, unless no rounds are asked for
if {$::env(CLOCK_LEAF_ROUNDS) > 0} {
    # Order the settings by the delay they add
    # Every leaf takes each setting once; a setting's place in the order is its mean arrival.
    set settings {}
    foreach delays {0 1 2} {
        for {set size 0} {$size < max([llength $::gate_sizes], [llength $::buffer_sizes])} {incr size} {
            lappend settings [list $size $delays]
        }
    }
    set order {}
    foreach setting $settings {
        foreach leaf $leaves {
            apply_setting $leaf {*}$setting
        }
        estimate_parasitics -placement
        set sum 0.0
        set index 0
        foreach leaf $leaves {
            lassign $leaf inst input registers
            set slew($index,$setting) [leaf_slew $registers]
            set sum [expr {$sum + [mean_arrival $registers]}]
            incr index
        }
        lappend order [list $setting [expr {$sum / [llength $leaves]}]]
    }
    set order [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]
    puts "clock balance: settings (size, delay buffers) from fastest: [join $order {, }]"

    # Aim every leaf at a late quantile of the leaves as built
    # The latest few leaves can't be made faster, so they set the skew above the target.
    set index 0
    foreach leaf $leaves {
        apply_setting $leaf 0 0
        set step($index) [lsearch -exact $order {0 0}]
        incr index
    }
    estimate_parasitics -placement
    set built [lsort -real [lmap leaf $leaves {mean_arrival [lindex $leaf 2]}]]
    set target [lindex $built [expr {int($::env(CLOCK_LEAF_QUANTILE) * ([llength $built] - 1))}]]

    # Step each leaf one setting at a time towards the target, measuring again after each round
    # A leaf steps back only when it is well past the target, since every step also changes the load
    # on its trunk net and so the arrivals of its neighbours.
    set tolerance $::env(CLOCK_LEAF_TOLERANCE)
    for {set round 0} {$round < $::env(CLOCK_LEAF_ROUNDS)} {incr round} {
        set moved 0
        set index 0
        foreach leaf $leaves {
            set offset [expr {[mean_arrival [lindex $leaf 2]] - $target}]
            set next $step($index)
            if {$offset < -$tolerance} {
                incr next
            } elseif {$offset > 3 * $tolerance} {
                incr next -1
            }
            while {$next >= 0 && $next < [llength $order] && $slew($index,[lindex $order $next]) > $slew_bound} {
                incr next [expr {$offset < 0 ? 1 : -1}]
            }
            if {$next >= 0 && $next < [llength $order] && $next != $step($index)} {
                apply_setting $leaf {*}[lindex $order $next]
                set step($index) $next
                incr moved
            }
            incr index
        }
        estimate_parasitics -placement
        set now [lmap leaf $leaves {mean_arrival [lindex $leaf 2]}]
        puts [format "clock balance: round %d, %d leaves moved, leaf means %.1f to %.1f ps against %.1f" \
            $round $moved [tcl::mathfunc::min {*}$now] [tcl::mathfunc::max {*}$now] $target]
        if {$moved == 0} {
            break
        }
    }
    set counts [dict create]
    foreach index [array names step] {
        dict incr counts [lindex $order $step($index)]
    }
    puts [format "clock balance: %d leaves aimed at %.1f ps, settings (size, delay buffers): %s" [llength $leaves] $target $counts]
}

# Report the spread of each clock's registers
foreach clock_name {clk ring_clk} {
    set pins {}
    lassign [walk_tree [[$block findBTerm $clock_name] getNet]] nets registers gates
    foreach gate $gates {
        lassign [walk_tree [output_net $gate]] gate_nets gate_registers
        lappend registers {*}$gate_registers
    }
    set arrivals [lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]
    puts [format "clock balance: %s, %d registers, mean %.1f ps, %.1f to %.1f ps at the slow corner" $clock_name \
        [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
