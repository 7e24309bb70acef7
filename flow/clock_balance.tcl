# Clock gate taps

# The tree builder builds every clock net on its own with -no_insertion_delay, so each gate
# starts at the depth of a leaf and its registers arrive a gate and a subtree after the free
# registers. Each gate is moved up its own tree to the net whose arrival, plus the gate and the
# subtree below it, lands its registers nearest the free registers' mean. Gates inside another
# gate's branch move after it, inside that branch. The SRAM gates, which the build left out, are
# hung last, each so that its macro pin lands nearest the registers that feed and capture it.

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
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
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

# Give a stray register its own buffer
# The builder can leave a register far from its cluster on a branch net; one 65 um from its
# driver saw 75 ps of slew at TT, over the sign-off limit of 60 ps. Such a register, more than
# 15 um from the driver of a net that also feeds buffers, gets a buffer beside it.
set strays 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_buffer $driver] && ![is_gate $driver]} {
        continue
    }
    set branches 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            incr branches
        } elseif {[is_register $inst]} {
            lappend registers $iterm
        }
    }
    if {$branches == 0} {
        continue
    }
    foreach iterm $registers {
        if {[distance_to $net [$iterm getInst]] <= 15.0} {
            continue
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "clkbuf_stray_$strays"]
        set box [[$iterm getInst] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block "clknet_stray_$strays"]
        $leaf setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        $iterm connect $leaf
        puts "clock balance: [[$iterm getInst] getName] on [$net getName] gets [$buffer getName]"
        incr strays
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Target: the free registers of the core clock
set clock_net [[$block findBTerm clk] getNet]
lassign [walk_tree $clock_net] free_nets free_registers top_gates
set target [mean_arrival $free_registers]
puts [format "clock balance: %d free registers, mean %.1f ps at the slow corner" [llength $free_registers] $target]

# Move gates up their trees, outer gates first
# Each gate is placed three times, since its own delay follows the slew of the tap it gets.
proc balance_gates {gates target} {
    set pending $gates
    set depth 0
    set excess {}
    while {[llength $pending] > 0} {
        set moves {}
        foreach gate $pending {
            lassign [walk_tree [output_net $gate]] gate_nets gate_registers inner_gates
            if {[llength $gate_registers] > 0} {
                set root [tree_root [[$gate findITerm CLK] getNet]]
                if {[string match clknet_tap_* [$root getName]]} {
                    set root [tree_root [[[driver_inst $root] findITerm A] getNet]]
                }
                lappend moves [list $gate $gate_registers $root]
            }
        }
        for {set round 0} {$round < 3} {incr round} {
            foreach move $moves {
                lassign $move gate gate_registers root
                set latency [expr {[mean_arrival $gate_registers] - [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]}]
                lassign [walk_tree $root] candidates
                set candidates [lmap net $candidates {expr {[string match clknet_tap_* [$net getName]] || [driver_inst $net] eq "NULL" ? [continue] : $net}}]
                set tap [choose_tap $gate $candidates [expr {$target - $latency}]]
                if {$tap ne "NULL"} {
                    move_input $gate $tap
                }
            }
            estimate_parasitics -placement
        }
        set next {}
        foreach move $moves {
            lassign $move gate gate_registers
            set offset [expr {[mean_arrival $gate_registers] - $target}]
            if {$depth == 0} {
                lappend excess $offset
            }
            puts [format "clock balance: depth %d, %s on %s, %d registers at %+.1f ps from the target" \
                $depth [$gate getName] [[[$gate findITerm CLK] getNet] getName] [llength $gate_registers] $offset]
            lassign [walk_tree [output_net $gate]] gate_nets gate_registers inner_gates
            set next [concat $next $inner_gates]
        }
        set pending $next
        incr depth
    }
    return $excess
}

set excess [lsort -real [balance_gates $top_gates $target]]

# Delay the free branch to the gated branches
# A gate and the tree below it take 100 to 150 ps, so even from the root the gated registers land
# after the free ones. Buffers between the root and the free branch's first buffer delay the free
# registers by the median excess of the outer gates, and the gates are placed again.
set median [lindex $excess [expr {[llength $excess] / 2}]]
set chain [expr {max(0, int(round($median / 22.0)))}]
set root_net [[[$block findInst clkbuf_root_clk] findITerm Y] getNet]
set free_tops {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && ![string match clkbuf_tap_* [[$iterm getInst] getName]]} {
        lappend free_tops $iterm
    }
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed $root_net
for {set link 0} {$link < $chain} {incr link} {
    set buffer [odb::dbInst_create $block $master "clkbuf_delay_$link"]
    set box [[[lindex $free_tops 0] getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_delay_$link"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
}
if {$chain > 0} {
    foreach iterm $free_tops {
        $iterm disconnect
        $iterm connect $feed
    }
}
estimate_parasitics -placement
set target [mean_arrival $free_registers]
puts [format "clock balance: median outer gate %+.1f ps, %d delay buffers, free mean now %.1f ps" $median $chain $target]
balance_gates $top_gates $target

# Hang the SRAM gates
# Each is first fed from its own branch's root to measure its delay to the macro pin.
set hookups {}
foreach entry $::sram_gates {
    lassign $entry gate_name net_name macro_name pin_name
    set gate [$block findInst $gate_name]
    set macro [$block findInst $macro_name]
    set targets [lmap register [macro_registers $macro] {set register "$register/CLK"}]
    if {[llength $targets] == 0} {
        utl::error FLW 421 "no register feeds or captures $macro_name"
    }
    [$gate findITerm CLK] connect [$block findNet $net_name]
    lappend hookups [list $gate $macro $targets $net_name]
}
estimate_parasitics -placement
foreach hookup $hookups {
    lassign $hookup gate macro targets net_name
    set delay [expr {[get_property [get_pins "[$macro getName]/clk"] arrival_max_rise] \
        - [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]}]
    lassign [walk_tree [$block findNet $net_name]] candidates
    set candidates [lmap net $candidates {expr {[string match clknet_tap_* [$net getName]] || [driver_inst $net] eq "NULL" ? [continue] : $net}}]
    set tap [choose_tap $gate $candidates [expr {[mean_arrival $targets] - $delay}]]
    if {$tap ne "NULL"} {
        move_input $gate $tap
    }
}
estimate_parasitics -placement
foreach hookup $hookups {
    lassign $hookup gate macro targets
    puts [format "clock balance: %s on %s, macro pin %+.1f ps from its %d registers" [$gate getName] \
        [[[$gate findITerm CLK] getNet] getName] \
        [expr {[get_property [get_pins "[$macro getName]/clk"] arrival_max_rise] - [mean_arrival $targets]}] \
        [llength $targets]]
}

# Report every register's spread against the target
set all_registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        set net [[$inst findITerm CLK] getNet]
        if {[[tree_root $net] getName] ne "ring_clk" && ![string match *ring* [[tree_root $net] getName]]} {
            lappend all_registers "[$inst getName]/CLK"
        }
    }
}
set arrivals [lmap pin $all_registers {get_property [get_pins $pin] arrival_max_rise}]
puts [format "clock balance: %d core registers, mean %.1f ps, %.1f to %.1f ps at the slow corner" \
    [llength $arrivals] [tcl::mathop::/ [tcl::mathop::+ {*}$arrivals] [llength $arrivals]] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
