# Clock leaves

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_size $::env(CTS_CLUSTER_SIZE)
set leaf_diameter [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_GATE)]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]

# Clock sinks: flops, and the scan lockup latches
proc is_register_master {master} {
    return [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]
}

# Register clock pins on a net, each with its cell's centre
proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_register_master [[$iterm getInst] getMaster]]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [[$iterm getInst] getName]]
    }
    return $sinks
}

# Bounding box diagonal of a set of sinks
proc sink_diameter {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [expr {hypot([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Split sinks into leaves of equal size
# Each cut divides the count across the longer side of the sinks' box, so leaves stay compact. A part
# that keeps the size but not the diameter is cut again, so only scattered registers give small leaves.
proc leaf_clusters {sinks size diameter} {
    set parts [expr {max(1, ([llength $sinks] + $size - 1) / $size)}]
    if {$parts == 1 && ([sink_diameter $sinks] <= $diameter || [llength $sinks] == 1)} {
        return [list $sinks]
    }
    set parts [expr {max(2, $parts)}]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -index 3 $sinks]]
    set first [expr {$parts / 2}]
    set cut [expr {round(double([llength $sinks]) * $first / $parts)}]
    return [concat [leaf_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
        [leaf_clusters [lrange $sorted $cut end] $size $diameter]]
}

# Merge small leaves into a neighbour
# A register far from its group leaves a leaf of a few registers behind, and a small leaf's driver
# is faster than a full one's. A leaf of under a third of the size joins the nearest leaf of its
# group that stays within the size and diameter limits.
proc sink_centre {sinks} {
    set count [llength $sinks]
    return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]]
}

proc merge_leaves {leaves size diameter} {
    set index 0
    while {$index < [llength $leaves]} {
        set leaf [lindex $leaves $index]
        if {[llength $leaf] >= $size / 3} {
            incr index
            continue
        }
        lassign [sink_centre $leaf] x y
        set best -1
        set best_distance 0
        set other 0
        foreach candidate $leaves {
            if {$other != $index && [llength $candidate] + [llength $leaf] <= $size
                && [sink_diameter [concat $candidate $leaf]] <= $diameter} {
                lassign [sink_centre $candidate] other_x other_y
                set distance [expr {hypot($other_x - $x, $other_y - $y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            incr other
        }
        if {$best < 0} {
            incr index
            continue
        }
        lset leaves $best [concat [lindex $leaves $best] $leaf]
        set leaves [lreplace $leaves $index $index]
        set index 0
    }
    return $leaves
}

# Macro outlines with a gap, to keep leaf drivers out of them
set leaf_gap [expr {round(0.54 * $dbu)}]
set ::leaf_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::leaf_macros [list [expr {[$box xMin] - $leaf_gap}] [expr {[$box yMin] - $leaf_gap}] \
            [expr {[$box xMax] + $leaf_gap}] [expr {[$box yMax] + $leaf_gap}]]
    }
}

# Via stack columns of each supply
# The rails join the M9 straps by one via stack where they cross, so each strap's centre is a
# column of stacks on every row that reaches it.
set ::stack_columns [dict create]
foreach net_name {VDD VSS} {
    set columns {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    dict set ::stack_columns $net_name [lsort -integer -unique $columns]
}

# Place a leaf driver at the centre of its sinks, beside any macro it falls on
# A row that ends at a macro or at the core's side feeds its last cells' rails from one side
# only. A trunk buffer put there in run 21 read 3.06% of VSS drop, against 2.56% anywhere
# else, so a fed driver keeps a via stack of each supply between itself and each row end.
proc place_leaf_driver {inst sinks {fed 0}} {
    set count [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
    set width [[$inst getMaster] getWidth]

    # Merge the macro spans across the driver's row, since abutting macros form one
    set spans {}
    foreach box $::leaf_macros {
        lassign $box left bottom right top
        if {$y > $bottom && $y < $top} {
            lappend spans [list $left $right]
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {[llength $merged] && $left <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
        } else {
            lappend merged $span
        }
    }

    # Step out of a span to its nearer side
    foreach span $merged {
        lassign $span left right
        if {$x > $left && $x < $right} {
            set x [expr {$x - $left < $right - $x ? $left - $width : $right + $width}]
        }
    }

    # Keep a fed driver inside the outermost stacks of its row segment
    if {$fed} {
        set core [[ord::get_db_block] getCoreArea]
        set start [$core xMin]
        set end [$core xMax]
        foreach span $merged {
            lassign $span left right
            if {$right <= $x} {
                set start [expr {max($start, $right)}]
            } elseif {$left >= $x} {
                set end [expr {min($end, $left)}]
            }
        }
        set low $start
        set high $end
        dict for {net_name columns} $::stack_columns {
            set inside [lmap column $columns {expr {$column > $start && $column < $end ? $column : [continue]}}]
            if {[llength $inside] >= 2} {
                set low [expr {max($low, [lindex $inside 0])}]
                set high [expr {min($high, [lindex $inside end])}]
            }
        }
        if {$high - $low >= $width} {
            set wanted $x
            set x [expr {max($x, $low + $width / 2)}]
            set x [expr {min($x, $high - $width / 2)}]
            if {$x != $wanted} {
                set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                puts [format "clock leaves: %s moved %.2f um into its row, off the end at %.2f um" [$inst getName] \
                    [expr {double($x - $wanted) / $dbu}] [expr {double($x < $wanted ? $end : $start) / $dbu}]]
            }
        }
    }
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    lassign [snap_to_rows [expr {$x - $width / 2}] [expr {$y - $row_height / 2}]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Move sinks onto a new net
proc move_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Clone each register gate at its leaves
# A gate's registers are split into equal leaves, and each leaf gets a copy of the gate at its
# centre on the same enable, test enable and clock. The first leaf keeps the gate itself.
set clone_count 0
foreach entry $register_gates {
    lassign $entry gate output
    set sinks [register_sinks $output]
    if {[llength $sinks] == 0} {
        continue
    }
    $gate swapMaster $gate_master
    set leaves [merge_leaves [leaf_clusters $sinks $leaf_size $leaf_diameter] $leaf_size $leaf_diameter]
    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]
    place_leaf_driver $gate [lindex $leaves 0]
    set index 0
    foreach leaf [lrange $leaves 1 end] {
        incr index
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$index"]
        set net [odb::dbNet_create $block "[$output getName]_leaf$index"]
        $net setSigType CLOCK
        [$clone findITerm CLK] connect $clock_net
        [$clone findITerm ENA] connect $enable_net
        [$clone findITerm SE] connect $test_net
        [$clone findITerm GCLK] connect $net
        move_sinks $leaf $net
        place_leaf_driver $clone $leaf
        incr clone_count
    }
    set sizes [lmap leaf $leaves {llength $leaf}]
    puts [format "clock leaves: %s, %d registers in %d leaves of %d to %d, widest %.1f um" [$gate getName] \
        [llength $sinks] [llength $leaves] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
        [expr {[tcl::mathfunc::max {*}[lmap leaf $leaves {sink_diameter $leaf}]] / double($dbu)}]]
}

# Put the free registers of each clock under leaf buffers
set buffer_count 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL"} {
            continue
        }
        set clock_net [$port getNet]
        set sinks [register_sinks $clock_net]
        if {[llength $sinks] == 0} {
            continue
        }
        set leaves [merge_leaves [leaf_clusters $sinks $leaf_size $leaf_diameter] $leaf_size $leaf_diameter]
        set index 0
        foreach leaf $leaves {
            set buffer [odb::dbInst_create $block $leaf_master "clkbuf_free_[$clock_net getName]_$index"]
            set net [odb::dbNet_create $block "clknet_free_[$clock_net getName]_$index"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $clock_net
            [$buffer findITerm Y] connect $net
            move_sinks $leaf $net
            place_leaf_driver $buffer $leaf
            incr index
            incr buffer_count
        }
        set sizes [lmap leaf $leaves {llength $leaf}]
        puts [format "clock leaves: %s, %d free registers in %d leaves of %d to %d, widest %.1f um" \
            [$clock_net getName] [llength $sinks] [llength $leaves] [tcl::mathfunc::min {*}$sizes] \
            [tcl::mathfunc::max {*}$sizes] [expr {[tcl::mathfunc::max {*}[lmap leaf $leaves {sink_diameter $leaf}]] / double($dbu)}]]
    }
}
puts "clock leaves: [llength $register_gates] register gates with $clone_count clones, $buffer_count leaf buffers"
