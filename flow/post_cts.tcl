# Timing repair on the built tree

set block [ord::get_db_block]
source flow/register_cones.tcl

# Find the leaf nets of the tree below a net
# Follow the tree's buffers down; a leaf net drives register clock pins.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                incr registers
            } elseif {[string match BUF* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Find the buffer that drives a net's tree input, or NULL at the root
proc driving_buffer {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return "NULL"
    }
    return [$driver getInst]
}

# Average the late clock arrival over pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Hang the clock gates on the tree
source flow/clock_balance.tcl
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0

# Offsets of register clock pins from the registers' mean arrival, in ps, at each corner
# Arrivals are midway between early and late, as the port budgets take them.
source /opt/signoff/sdc.tcl
proc clock_offsets {pins} {
    set found {}
    foreach corner $::env(CORNERS) {
        set mean [mean_clock_arrival clk $corner]
        foreach pin $pins {
            set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
            lappend found [expr {[dict get $times clk $corner] * 1e12 - $mean}]
        }
    }
    return $found
}

proc worst_offset {pins} {
    return [tcl::mathfunc::max {*}[lmap offset [clock_offsets $pins] {expr {abs($offset)}}]]
}

# Bring the IQ, sync and chain port registers to the mean arrival
# Sign-off holds registers on port paths within 30 ps of the registers' mean clock arrival. Those at
# the die's far edges sit on late leaves, so each such group on a leaf gets a buffer of its own,
# fed from one, two or three levels above the leaf, whichever lands nearest the mean.
# The first and last flops of each clk chain take scan_in and drive scan_out, so they count too.
source scripts/clock_port.tcl
estimate_parasitics -placement
set chain_ports {}
foreach register [concat [port_registers scan_in*] [port_registers scan_out*]] {
    if {[clock_port [[$block findInst $register] findITerm CLK]] eq "clk"} {
        lappend chain_ports $register
    }
}
puts "post cts: [llength $chain_ports] first and last chain flops on clk"
set groups [dict create]
foreach register [concat [port_registers iq_in_*] [port_registers sync] [port_registers iq_out_*] $chain_ports] {
    set clock_net [[[$block findInst $register] findITerm CLK] getNet]
    if {[driving_buffer $clock_net] ne "NULL"} {
        dict lappend groups [$clock_net getName] $register
    }
}
set moves {}
dict for {leaf registers} $groups {
    set pins [lmap register [lsort -unique $registers] {set register "$register/CLK"}]
    set before [worst_offset $pins]
    if {$before <= 15.0} {
        continue
    }

    # List the feeding nets above the leaf
    set feeds {}
    set net [$block findNet $leaf]
    for {set level 0} {$level < 3} {incr level} {
        set driver [driving_buffer $net]
        if {$driver eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend feeds $net
    }

    # Place a buffer at the group's centre and move its registers onto it
    set x 0
    set y 0
    foreach register [lsort -unique $registers] {
        set box [[$block findInst $register] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength [lsort -unique $registers]]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_port_$index"]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block "clknet_port_$index"]
    $group_net setSigType CLOCK
    [$buffer findITerm Y] connect $group_net
    foreach register [lsort -unique $registers] {
        set pin [[$block findInst $register] findITerm CLK]
        $pin disconnect
        $pin connect $group_net
    }
    lappend moves [list $leaf $buffer $pins $feeds $before]
    incr index
}

# Time each feeding level
for {set level 0} {$level < 3} {incr level} {
    foreach move $moves {
        lassign $move leaf buffer pins feeds
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
    }
    estimate_parasitics -placement
    foreach move $moves {
        lassign $move leaf buffer pins feeds
        set worst([$buffer getName],$level) [worst_offset $pins]
    }
}

# Keep the best level, or the leaf where no level gains 5 ps
foreach move $moves {
    lassign $move leaf buffer pins feeds before
    set name [$buffer getName]
    set best 0
    for {set level 1} {$level < min(3, [llength $feeds])} {incr level} {
        if {$worst($name,$level) < $worst($name,$best)} {
            set best $level
        }
    }
    if {$worst($name,$best) > $before - 5.0} {
        foreach pin $pins {
            set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
            $iterm disconnect
            $iterm connect [$block findNet $leaf]
        }
        set group_net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $group_net
        puts [format "post cts: %d port registers stay on %s, %.1f ps from the mean" [llength $pins] $leaf $before]
        continue
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $feeds $best]
    puts [format "post cts: %d port registers from %s to %s fed by %s, %.1f ps from the mean, %.1f before" \
        [llength $pins] $leaf $name [[lindex $feeds $best] getName] $worst($name,$best) $before]
}

# Re-read the constraints with propagated clocks and port budgets from the tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
