# Abstract and power netlist

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
read_db $views/$design.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

# Write the power-aware netlist
# Every instance of the layout goes in, fill, tap and decap cells too, so that it matches the GDS.
write_verilog -include_pwr_gnd $views/${design}_power.v
puts "views: wrote ${design}_power.v"

# List the signal and supply layers to obstruct
set signal_layers {}
set supply_layers {M8 M9}
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level} {
        lappend signal_layers [$layer getName]
    }
}
foreach name [concat $signal_layers $supply_layers] {
    set holes($name) {}
}

# Collect the signal pins
# OpenROAD's own abstract has no supply pins and lays its obstructions over the signal pins.
# Here each pin is cut out of its layer's obstruction with the spacing that wide metal needs,
# because a router takes the obstruction as wide metal: with the minimum spacing alone it
# found no access point on the pins.
set signal_pins {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            set clearance [$layer getSpacing]
            if {[$layer hasV55SpacingRules]} {
                set clearance [expr {max($clearance, [$layer findV55Spacing $die_right $die_right])}]
            }
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend holes($name) [list [expr {max([$box xMin] - $clearance, $die_left)}] \
                [expr {max([$box yMin] - $clearance, $die_bottom)}] \
                [expr {min([$box xMax] + $clearance, $die_right)}] \
                [expr {min([$box yMax] + $clearance, $die_top)}]]
        }
    }
    if {![llength $shapes]} {
        utl::error FLW 511 "views: pin [$bterm getName] has no shape"
    }
    set use [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    lappend signal_pins [list [$bterm getName] [$bterm getIoType] $use $shapes]
}
set signal_pins [lsort -dictionary -index 0 $signal_pins]

# Collect the supply straps on M8 and M9
foreach net {VDD VSS} {
    set supply_shapes($net) {}
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        utl::error FLW 512 "views: no supply net $net"
    }
    foreach wire [$found getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set name [[$box getTechLayer] getName]
            if {$name in $supply_layers} {
                set shape [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend supply_shapes($net) $shape
                lappend holes($name) [lrange $shape 1 end]
            }
        }
    }
    foreach layer $supply_layers {
        if {![llength [lsearch -all -index 0 $supply_shapes($net) $layer]]} {
            utl::error FLW 513 "views: $net has no strap on $layer"
        }
    }
}

# Cover the die minus the holes, in slabs across the layer's direction
proc obstruction {holes left bottom right top {transpose 0}} {
    if {$transpose} {
        set swapped [lmap hole $holes {lassign $hole x0 y0 x1 y1; list $y0 $x0 $y1 $x1}]
        set rects [obstruction $swapped $bottom $left $top $right]
        return [lmap rect $rects {lassign $rect x0 y0 x1 y1; list $y0 $x0 $y1 $x1}]
    }
    set edges [list $left $right]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open {}
    foreach slab_left [lrange $edges 0 end-1] slab_right [lrange $edges 1 end] {
        # Merge the holes that cross this slab
        set spans {}
        foreach hole $holes {
            lassign $hole hole_left hole_bottom hole_right hole_top
            if {$hole_left <= $slab_left && $hole_right >= $slab_right} {
                lappend spans [list $hole_bottom $hole_top]
            }
        }
        set free {}
        set y $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span span_bottom span_top
            if {$span_bottom > $y} {
                lappend free [list $y $span_bottom]
            }
            set y [expr {max($y, $span_top)}]
        }
        if {$y < $top} {
            lappend free [list $y $top]
        }

        # Extend the rectangles that continue, close the others
        set next {}
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $slab_left
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list $start [lindex $span 0] $slab_left [lindex $span 1]]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
    }
    return $rects
}

# Write the abstract
set digits [string length [expr {$dbu - 1}]]
proc um {value} {
    upvar #0 dbu dbu digits digits
    return [format "%.${digits}f" [expr {double($value) / $dbu}]]
}
proc rect {indent box} {
    lassign $box left bottom right top
    upvar #0 die_left die_left die_bottom die_bottom
    return "${indent}RECT [um [expr {$left - $die_left}]] [um [expr {$bottom - $die_bottom}]]\
        [um [expr {$right - $die_left}]] [um [expr {$top - $die_bottom}]] ;"
}
proc port_layers {out shapes} {
    puts $out "    PORT"
    foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
        puts $out "      LAYER $layer ;"
        foreach shape [lsearch -all -inline -index 0 $shapes $layer] {
            puts $out [rect "        " [lrange $shape 1 end]]
        }
    }
    puts $out "    END"
}

set out [open $views/$design.lef w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $out "MACRO $design"
puts $out "  CLASS BLOCK ;"
puts $out "  FOREIGN $design 0 0 ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  SIZE [um [expr {$die_right - $die_left}]] BY [um [expr {$die_top - $die_bottom}]] ;"
puts $out "  SYMMETRY X Y ;"
foreach pin $signal_pins {
    lassign $pin name direction use shapes
    puts $out "  PIN $name"
    puts $out "    DIRECTION $direction ;"
    puts $out "    USE $use ;"
    port_layers $out $shapes
    puts $out "  END $name"
}
foreach net {VDD VSS} use {POWER GROUND} {
    puts $out "  PIN $net"
    puts $out "    DIRECTION INOUT ;"
    puts $out "    USE $use ;"
    port_layers $out $supply_shapes($net)
    puts $out "  END $net"
}
puts $out "  OBS"
set obstruction_count 0
foreach name [concat $signal_layers $supply_layers] {
    puts $out "    LAYER $name ;"
    set horizontal [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
    foreach box [obstruction $holes($name) $die_left $die_bottom $die_right $die_top $horizontal] {
        puts $out [rect "      " $box]
        incr obstruction_count
    }
}
puts $out "  END"
puts $out "END $design\n\nEND LIBRARY"
close $out
puts "views: wrote $design.lef, [llength $signal_pins] signal pins,\
    [llength $supply_shapes(VDD)] VDD and [llength $supply_shapes(VSS)] VSS shapes,\
    $obstruction_count obstructions on [join [concat $signal_layers $supply_layers] {, }]"

# Report the pins by side and layer
set sides {}
foreach pin $signal_pins {
    foreach shape [lindex $pin 3] {
        lassign $shape layer left bottom right top
        if {$top >= $die_top} {
            set side north
        } elseif {$bottom <= $die_bottom} {
            set side south
        } elseif {$left <= $die_left} {
            set side west
        } elseif {$right >= $die_right} {
            set side east
        } else {
            utl::error FLW 514 "views: pin [lindex $pin 0] is not on the die edge"
        }
        dict lappend sides "$side $layer" [lindex $pin 0]
    }
}
dict for {key names} $sides {
    puts "views: $key [llength $names] pins"
}
