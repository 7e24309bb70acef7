# Scan chain stitch

set block [ord::get_db_block]
set core_chains 19
set ring_chain 19
set chain_limit 500

# Trace a clock pin back to its port
source scripts/clock_port.tcl

# Tell whether a clock gate lies between a clock pin and its port
proc clock_gated {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists flops($port)]} {
        utl::error FLW 201 "[$inst getName] is clocked from '$port', neither clk nor ring_clk"
    }
    lappend flops($port) $inst
}
puts "scan stitch: [llength $flops(clk)] clk flops, [llength $flops(ring_clk)] ring_clk flops"

# Read the synchronizers listed at synthesis
# A chain must not end on a synchronizer's first stage, so none of those ends one. The
# resampling flop of each reset synchronizer counts too, since the release flop before
# it falls with the asynchronous reset.
proc read_paths {file} {
    set name $::env(RESULTS_DIR)/$file
    if {![file readable $name]} {
        utl::error FLW 205 "missing $name, written at synthesis"
    }
    set handle [open $name]
    set paths [split [string trim [read $handle]] "\n"]
    close $handle
    return $paths
}
set first_stages {}
foreach path [read_paths scan_synchronizers.txt] {
    lappend first_stages "$path.stage_q\[0\]"
}
foreach path [read_paths scan_exclude.txt] {
    lappend first_stages "$path.sample_q\[0\]"
}

# Mark their first-stage flops
# Flop names keep the netlist's escapes, so compare them without backslashes.
array set ::scan_first_stage {}
foreach prefix $first_stages {
    set found {}
    foreach inst [concat $flops(clk) $flops(ring_clk)] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 206 "$prefix matches [llength $found] scan flops, expected one"
    }
    set ::scan_first_stage([lindex $found 0]) 1
    puts "scan stitch: [[lindex $found 0] getName] ends no chain"
}

# Order a group from the bottom of its left half up, then down its right half
proc snake {group} {
    set placed {}
    foreach inst $group {
        lappend placed [concat [list $inst] [centre $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Find the free flop nearest a point, never a synchronizer's first stage or a chain's end
proc nearest_free {candidates x y} {
    set best ""
    set best_distance 0
    foreach inst $candidates {
        if {[info exists ::scan_first_stage($inst)] || [info exists ::chain_fixed($inst)]
                || [clock_gated [$inst findITerm CLK]]} {
            continue
        }
        lassign [centre $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc remove_flop {chain inst} {
    set index [lsearch -exact $chain $inst]
    return [lreplace $chain $index $index]
}

# Take the free flop nearest one end of a chain, from another clk chain where it has none
# The flow sources this script inside a procedure, so the chains are the caller's.
proc take_free {chain x y role} {
    upvar 1 chains chains core_chains core_chains ring_chain ring_chain
    set found [nearest_free $chains($chain) $x $y]
    if {$found ne "" || $chain == $ring_chain} {
        return $found
    }
    set candidates {}
    for {set other 0} {$other < $core_chains} {incr other} {
        if {$other != $chain} {
            set candidates [concat $candidates $chains($other)]
        }
    }
    set found [nearest_free $candidates $x $y]
    for {set other 0} {$found ne "" && $other < $core_chains} {incr other} {
        if {$other != $chain && [lsearch -exact $chains($other) $found] >= 0} {
            set chains($other) [remove_flop $chains($other) $found]
            set chains($chain) [concat $chains($chain) [list $found]]
            puts "scan stitch: chain $chain has no free flop for its $role and takes [$found getName] of chain $other"
        }
    }
    return $found
}

# Cut the clk flops into strips of equal count, west to east
set by_x {}
foreach inst $flops(clk) {
    lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set by_x [lmap entry [lsort -integer -index 1 $by_x] {lindex $entry 0}]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set chains($chain) [snake [lrange $by_x $first $last]]
}
set chains($ring_chain) [snake $flops(ring_clk)]

# Begin and end each chain on the free flops nearest its ends
# The first flop takes scan_in and the last drives scan_out, so sign-off holds both to the port
# register skew. Clone leaves of the clock gates land later than the free leaves, so free
# flops begin and end the chains.
array set ::chain_fixed {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    lassign [centre [lindex $chains($chain) end]] tail_x tail_y
    lassign [centre [lindex $chains($chain) 0]] head_x head_y
    set end [take_free $chain $tail_x $tail_y end]
    if {$end eq ""} {
        foreach inst $chains($chain) {
            if {![info exists ::scan_first_stage($inst)]} {
                set end $inst
            }
        }
        if {$end eq ""} {
            utl::error FLW 202 "chain $chain holds only synchronizer first stages"
        }
        puts "scan stitch: chain $chain has no free flop and ends on gated [$end getName]"
    }
    set ::chain_fixed($end) 1
    set head [take_free $chain $head_x $head_y start]
    if {$head eq ""} {
        set head [lindex [remove_flop $chains($chain) $end] 0]
        puts "scan stitch: chain $chain has no free flop and begins on gated [$head getName]"
    }
    set ::chain_fixed($head) 1
    set middle [remove_flop [remove_flop $chains($chain) $end] $head]
    set chains($chain) [concat [list $head] $middle [list $end]]
}

# Check the chain lengths
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set length [llength $chains($chain)]
    if {$length == 0 || $length > $chain_limit} {
        utl::error FLW 203 "chain $chain holds $length flops, limit $chain_limit"
    }
}

# Place a new cell beside a port, inside the core
proc place_near_port {inst bterm} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Make a cell of a kit master
proc new_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 207 "no $master_name in the libraries"
    }
    return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# Buffer a chain's scan input at its port
proc scan_in_net {chain} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        utl::error FLW 204 "no port scan_in\[$chain\]"
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $port_net
    }
    set buffer [new_cell BUFx2_ASAP7_75t_L "scan_in_buffer_$chain"]
    place_near_port $buffer $bterm
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Remove the ties and buffers left driving nothing, back from a net
proc remove_dead_drivers {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                return $removed
            }
        }
        if {$driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
            return $removed
        }
        set input_net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input_net
    }
    return $removed
}

# Find the scan enable net behind its port buffer
# The port itself drives only its input buffer, so the gates take the buffered net.
proc scan_enable_net {} {
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

# Gate a chain's output with the scan enable, and buffer it at its port
# scan_out must read exactly 0 in functional mode, so an AND with scan_en drives the port buffer.
proc gate_scan_out {chain last_flop chain_net enable_net bterm} {
    set block [ord::get_db_block]
    set gate [new_cell AND2x2_ASAP7_75t_L "scan_out_gate_$chain"]
    set box [$last_flop getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated_net

    # Name the port net after the port unless that name is taken
    set buffer [new_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$chain"]
    place_near_port $buffer $bterm
    set name "scan_out\[$chain\]"
    if {[$block findNet $name] ne "NULL"} {
        set name "scan_out_port_$chain"
    }
    set port_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
}

# Stitch each chain and write its order
set handle [open $::env(SCAN_CHAIN_FILE) w]
puts $handle "# chain clock position instance (each stage inverts: SDFH has QN only)"
set removed 0
set enable_net [scan_enable_net]
puts "scan stitch: scan_out gates take scan_en from net [$enable_net getName]"
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set previous [scan_in_net $chain]
    set position 0
    foreach inst $chains($chain) {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [output_net $inst]
        puts $handle "$chain $clock $position [$inst getName]"
        incr position
    }

    # Move the scan output from its tie to the gated last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    incr removed [remove_dead_drivers $tied]
    gate_scan_out $chain [lindex $chains($chain) end] $previous $enable_net $bterm
    puts "scan stitch: chain $chain on $clock, [llength $chains($chain)] flops"
}
close $handle
puts "scan stitch: removed $removed tie and buffer cells that drove the scan outputs"
puts "scan stitch: [expr {$ring_chain + 1}] scan_out ports gated with scan_en, each scan port buffered"
puts "scan stitch: order written to $::env(SCAN_CHAIN_FILE)"
