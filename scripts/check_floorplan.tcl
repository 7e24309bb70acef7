# Floorplan and scan check

set odb_file $::env(CHECK_ODB)
set synth_file $::env(CHECK_SYNTH_ODB)
set config_file $::env(CHECK_CONFIG)
set chain_file $::env(CHECK_CHAINS)
set exclude_file $::env(CHECK_EXCLUDE)
set check_name check_floorplan
set check_open_allowed 1
source scripts/check_items.tcl
source scripts/clock_port.tcl

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc read_lines {file_name} {
    set handle [open $file_name]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

# Read a setting as the last plain assignment in the flow configuration
proc setting {name} {
    set value ""
    foreach line [read_lines $::config_file] {
        if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
            set value $found
        }
    }
    return $value
}

# Read the placed database
puts "check_floorplan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Find the macros
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
    }
}
puts [format "check_floorplan: %d macros, %.1f um2; core %.3f x %.3f um" \
    [llength $macros] $macro_area [microns [$core dx]] [microns [$core dy]]]

# Starting utilization
# Sum the synthesized cells, taking each flop that the placed design scans at its scan flop's area.
puts "check_floorplan: reading $synth_file"
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_area 0.0
set scanned 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [area_of $master]
    set placed [$block findInst [$inst getName]]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]
        && $placed ne "NULL" && [string match SDF* [[$placed getMaster] getName]]} {
        set area [area_of [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]]
        incr scanned
    }
    set synth_area [expr {$synth_area + $area}]
}
odb::dbDatabase_destroy $synth_db
set utilization [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
puts [format "FIGURE starting_utilization_pct %.2f" $utilization]
report_item utilization [expr {abs($utilization - 56.0) <= 0.5}] [format \
    "%.2f%% from %.1f um2 of cells (%d flops taken as scan flops) and %.1f um2 of macros over %.1f um2 of core, target 56 +- 0.5" \
    $utilization $synth_area $scanned $macro_area $core_area]

# Die and core aspect
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
report_item aspect [expr {abs($die_ratio - 2.0) <= 0.01 && abs($core_ratio - 2.0) <= 0.01}] [format \
    "die %.3f x %.3f um (%.3f:1), core %.3f:1, target 2:1" [microns [$die dx]] [microns [$die dy]] $die_ratio $core_ratio]

# Find the edge of a macro that holds its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    array set count {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        set distance [list \
            west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
        incr count($nearest)
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [array get count]]
    return [lindex $ranked 0]
}

# Keep-outs beside each macro's pin edge
# A blockage or a halo must cover the whole edge, outward from it.
set least_width 1.0
set short {}
set narrowest 1e9
foreach inst $macros {
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set spans {}
    set width 0.0
    foreach blockage [$block getBlockages] {
        set other [$blockage getBBox]
        switch $edge {
            west {set touches [expr {[$other xMax] == [$box xMin]}]; set along {yMin yMax}; set depth [$other getDX]}
            east {set touches [expr {[$other xMin] == [$box xMax]}]; set along {yMin yMax}; set depth [$other getDX]}
            south {set touches [expr {[$other yMax] == [$box yMin]}]; set along {xMin xMax}; set depth [$other getDY]}
            north {set touches [expr {[$other yMin] == [$box yMax]}]; set along {xMin xMax}; set depth [$other getDY]}
        }
        if {$touches && [microns $depth] >= $least_width} {
            lappend spans [list [$other [lindex $along 0]] [$other [lindex $along 1]]]
            set width [expr {max($width, [microns $depth])}]
        }
    }
    set along [expr {$edge in {west east} ? {yMin yMax} : {xMin xMax}}]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set side [dict get {west xMin east xMax south yMin north yMax} $edge]
        set halo_depth [microns [expr {abs([$halo $side])}]]
        if {$halo_depth >= $least_width} {
            lappend spans [list [$box [lindex $along 0]] [$box [lindex $along 1]]]
            set width [expr {max($width, $halo_depth)}]
        }
    }

    # Merge the spans and check that they cover the edge
    set reach [$box [lindex $along 0]]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low <= $reach} {
            set reach [expr {max($reach, $high)}]
        }
    }
    if {$reach < [$box [lindex $along 1]]} {
        lappend short "[$inst getName] ($edge edge)"
    } else {
        set narrowest [expr {min($narrowest, $width)}]
    }
}
report_item keepouts [expr {[llength $short] == 0 && [llength $macros] > 0}] [format \
    "%d of %d macros lack a keep-out of at least %.1f um along the whole pin edge%s" \
    [llength $short] [llength $macros] $least_width \
    [expr {[llength $short] ? ": [join $short {, }]" : [format ", narrowest %.2f um" $narrowest]}]]

# Pin sides
set sides {
    iq_in_* west
    iq_out_* east
    clk north
    rst_n north
    ring_* north
    sync north
    scan_* south
}
set misplaced {}
set bterm_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr bterm_count
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} {
                lappend found west
            } elseif {[$box xMax] == [$die xMax]} {
                lappend found east
            } elseif {[$box yMin] == [$die yMin]} {
                lappend found south
            } elseif {[$box yMax] == [$die yMax]} {
                lappend found north
            } else {
                lappend found inside
            }
        }
    }
    if {$expected eq "" || [llength $found] == 0 || [lsort -unique $found] ne $expected} {
        lappend misplaced "$name on [expr {[llength $found] ? [join [lsort -unique $found] /] : {no pin}}], expected [expr {$expected eq {} ? {no rule} : $expected}]"
    }
}
report_item pin_sides [expr {[llength $misplaced] == 0 && $bterm_count > 0}] \
    "[llength $misplaced] of $bterm_count ports are off their side"
foreach line [lrange $misplaced 0 19] {
    puts "  $line"
}

# Macro orientations and pin edges
set orientations {
    *u_mask*    R0 west
    *u_twiddle* R0 west
    *u_xbuf_b*  R0 west
    *u_sine_*   R0 west
    *u_xbuf_a*  MY east
    *u_obuf_*   MY east
}
set turned {}
foreach inst $macros {
    set name [$inst getName]
    set rule {}
    foreach {pattern orientation edge} $orientations {
        if {[string match $pattern $name]} {
            set rule [list $orientation $edge]
            break
        }
    }
    set actual [list [$inst getOrient] [pin_edge $inst]]
    if {$rule eq "" || $actual ne $rule} {
        lappend turned "$name is [join $actual { with pins }], expected [expr {$rule eq {} ? {no rule} : [join $rule { with pins }]}]"
    }
}
report_item macro_orientation [expr {[llength $turned] == 0 && [llength $macros] == 14}] \
    "[llength $turned] of [llength $macros] macros (14 expected) are turned the wrong way"
foreach line $turned {
    puts "  $line"
}

# Read the chains
puts "check_floorplan: reading $chain_file"
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
array set chain {}
array set chain_clock {}
array set member {}
set duplicates {}
set unknown {}
foreach line [read_lines $chain_file] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s*$} $line -> index clock position name]} {
        lappend unknown "unread line '$line'"
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend unknown "$name is not in the design"
        continue
    }
    if {[info exists member($name)]} {
        lappend duplicates "$name in chains $member($name) and $index"
    }
    lappend member($name) $index
    lappend chain($index) $inst
    lappend chain_clock($index) $clock
}
report_item chain_file [expr {[llength $unknown] == 0 && [array size chain] > 0}] \
    "[array size chain] chains read, [llength $unknown] lines name no flop of the design"
foreach line [lrange $unknown 0 9] {
    puts "  $line"
}

# Check each chain's length and clock
set chain_faults {}
for {set index 0} {$index < max($chain_count, [array size chain])} {incr index} {
    if {![info exists chain($index)]} {
        lappend chain_faults "chain $index is missing"
        continue
    }
    set length [llength $chain($index)]
    set clocks {}
    foreach inst $chain($index) {
        lappend clocks [clock_port [$inst findITerm CLK]]
    }
    set clocks [lsort -unique [concat $clocks $chain_clock($index)]]
    if {$length > 500} {
        lappend chain_faults "chain $index holds $length flops"
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        lappend chain_faults "chain $index runs on [join $clocks { and }]"
    }
    if {$index == 19 && $clocks ne "ring_clk"} {
        lappend chain_faults "chain 19 is on [join $clocks { and }], expected ring_clk"
    }
    puts "  chain $index: $length flops on [join $clocks { and }]"
}
report_item chain_limits [expr {[llength $chain_faults] == 0 && $chain_count == [array size chain]}] \
    "$chain_count scan ports, [array size chain] chains; [llength $chain_faults] break the limit of 500 flops and one clock, with chain 19 on ring_clk"
foreach line $chain_faults {
    puts "  $line"
}

# Find the net behind a pin, back through buffers and the scan_en gates of the scan outputs
set scan_enable [[$block findBTerm scan_en] getNet]
proc source_net {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^AND2} $master]} {
            set first [[$driver findITerm A] getNet]
            set second [[$driver findITerm B] getNet]
            if {[source_net $first] eq $::scan_enable} {
                set net $second
            } elseif {[source_net $second] eq $::scan_enable} {
                set net $first
            } else {
                return $net
            }
        } else {
            return $net
        }
    }
    return $net
}

# Check that each chain is stitched in the file's order
set broken {}
foreach index [lsort -integer [array names chain]] {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain($index) {
        if {[source_net [[$inst findITerm SI] getNet]] ne $previous} {
            lappend broken "chain $index at [$inst getName]"
            break
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$output eq "NULL" || [source_net [$output getNet]] ne $previous} {
        lappend broken "chain $index at scan_out"
    }
}
report_item chain_order [expr {[llength $broken] == 0}] \
    "[llength $broken] chains differ from the stitched design [join $broken {, }]"

# Check that a flop's D, SI and SE are on a TIELO
proc tied_low {inst} {
    foreach pin {D SI SE} {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            return 0
        }
        set tie 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "CORE_TIELOW"} {
                set tie 1
            }
        }
        if {!$tie} {
            return 0
        }
    }
    return 1
}

# Check that every flop is in exactly one chain
# Only the reset synchronizers' release flops, and spare flops whose D, SI and SE are
# tied low, stay out.
set synchronizers {}
foreach line [read_lines $exclude_file] {
    if {[string trim $line] ne ""} {
        lappend synchronizers [string trim $line]
    }
}
set release_flops {}
set spare_flops {}
set outside {}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    incr flops
    set name [$inst getName]
    set release 0
    foreach prefix $synchronizers {
        if {[string first "$prefix." $name] == 0 && [string first release_q $name] >= 0} {
            set release 1
        }
    }
    if {$release} {
        lappend release_flops $name
        if {[info exists member($name)]} {
            lappend duplicates "$name is a release flop, yet in chain $member($name)"
        }
    } elseif {[string match spare_* $name] && ![info exists member($name)]} {
        if {[tied_low $inst]} {
            lappend spare_flops $name
        } else {
            lappend outside "$name is a spare flop with D, SI or SE off a TIELO"
        }
    } elseif {![info exists member($name)]} {
        lappend outside $name
    }
}
report_item chain_membership \
    [expr {[llength $outside] == 0 && [llength $duplicates] == 0 && [llength $release_flops] == 4}] \
    "$flops flops, [llength $release_flops] release flops of [join $synchronizers {, }] (4 expected) and [llength $spare_flops] tied spare flops left out, [llength $outside] others outside every chain, [llength $duplicates] in more than one"
foreach line [lrange [concat $outside $duplicates] 0 19] {
    puts "  $line"
}

# Routing layers of the flow
proc routing_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        return -1
    }
    return [$layer getRoutingLevel]
}
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
set low_level [routing_level $lowest]
set high_level [routing_level $highest]
set top_level [routing_level M7]
report_item routing_layers [expr {$low_level >= 1 && $high_level >= $low_level && $high_level <= $top_level}] \
    "$config_file routes signals on '$lowest' to '$highest', allowed M1 to M7"

# Check that only the supply nets use layers above M7
set high {}
foreach net [$block getNets] {
    set supply [expr {[$net getName] in {VDD VSS} && [$net getSigType] in {POWER GROUND}}]
    if {$supply} {
        continue
    }
    set levels {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL"} {
                lappend levels [$layer getRoutingLevel]
            }
        }
    }
    foreach level $levels {
        if {$level > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "port [$bterm getName]"
            }
        }
    }
}
report_item top_layer [expr {[llength $high] == 0}] \
    "[llength $high] signal nets or ports use a layer above M7 [join [lrange $high 0 9] {, }]"

finish_check
