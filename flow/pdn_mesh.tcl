# M8 mesh

# M8 runs parallel to the rails, so pdngen can neither stack through it nor join it to them.
# Each strap lies over one rail line and takes that rail's net: the rail's via stacks then land
# inside their own strap. VSS straps of 0.27 um and VDD straps of 0.19 um leave 0.04 um between
# the nets, the spacing that M8 under 0.5 um wide needs; VSS takes more because its lower bumps
# lie 50 um from the die's lower edge. The straps run over the macros too, where they step
# around the macro stacks of the other net. Each strap joins every M9 strap of its net that it
# crosses.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m1 [$tech findLayer M1]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set via89 [$tech findVia VIA89]
set core [$block getCoreArea]
set row [expr {round(0.27 * $dbu)}]
set half_width(VDD) [expr {round(0.095 * $dbu)}]
set half_width(VSS) [expr {round(0.135 * $dbu)}]
set clearance [expr {round(0.05 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cut_clearance [expr {round(0.1 * $dbu)}]
set shortest [expr {round(0.5 * $dbu)}]

# Collect the boxes of a via on a layer, placed
proc via_boxes {box layer} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    lassign [$box getViaXY] x y
    set found {}
    foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $layer} {
            lappend found [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
    }
    return $found
}

# Find the M8 shapes, V8 cuts, M9 straps and M1 rails of each net
foreach net {VDD VSS} {
    set near_shapes($net) [dict create]
    set near_cuts($net) [dict create]
    set shapes($net) {}
    set cuts($net) {}
    set straps($net) {}
    set rails($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                lappend shapes($net) {*}[via_boxes $box $m8]
                lappend cuts($net) {*}[via_boxes $box $v8]
            } elseif {[$box getTechLayer] eq $m8} {
                lappend shapes($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[$box getTechLayer] eq $m9} {
                lappend straps($net) [list [$box xMin] [$box xMax]]
            } elseif {[$box getTechLayer] eq $m1} {
                lappend rails($net) [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set new_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}

# Sort the shapes and cuts by the rail lines that they come near
proc line_of {y} {
    upvar core core row row
    return [expr {int(floor(double($y - [$core yMin]) / $row))}]
}
foreach net {VDD VSS} {
    foreach shape $shapes($net) {
        lassign $shape x0 y0 x1 y1
        for {set line [expr {[line_of $y0] - 1}]} {$line <= [line_of $y1] + 2} {incr line} {
            dict lappend near_shapes($net) $line $shape
        }
    }
    foreach cut $cuts($net) {
        lassign $cut x0 y0 x1 y1
        for {set line [expr {[line_of $y0] - 1}]} {$line <= [line_of $y1] + 2} {incr line} {
            dict lappend near_cuts($net) $line $cut
        }
    }
}

# Take the net of the first rail line from the rails
set first [$core yMin]
if {$first in $rails(VDD)} {
    set nets {VDD VSS}
} elseif {$first in $rails(VSS)} {
    set nets {VSS VDD}
} else {
    utl::error FLW 311 "no rail on the core's lower edge"
}

# Cut a span around the shapes of the other net that come near a strap
proc free_spans {left right bottom top blocking clearance} {
    set blocked {}
    foreach shape $blocking {
        lassign $shape x0 y0 x1 y1
        if {$y1 + $clearance > $bottom && $y0 - $clearance < $top && $x1 + $clearance > $left && $x0 - $clearance < $right} {
            lappend blocked [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
        }
    }
    set spans {}
    set x $left
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span from to
        if {$from > $x} {
            lappend spans [list $x $from]
        }
        set x [expr {max($x, $to)}]
    }
    if {$x < $right} {
        lappend spans [list $x $right]
    }
    return $spans
}

# Place cuts along a strap piece where it crosses an M9 strap of its net
# Cuts keep clear of the via stacks' own cuts.
proc piece_cuts {wire net left right y nearby} {
    upvar straps straps via89 via89 cut_pitch cut_pitch cut_clearance cut_clearance
    set placed 0
    foreach strap $straps($net) {
        lassign $strap strap_left strap_right
        set from [expr {max($left, $strap_left) + $cut_pitch / 2}]
        set to [expr {min($right, $strap_right) - $cut_pitch / 2}]
        for {set x $from} {$x <= $to} {incr x $cut_pitch} {
            set free 1
            foreach cut $nearby {
                lassign $cut x0 y0 x1 y1
                if {abs(($x0 + $x1) / 2 - $x) < $cut_clearance && abs(($y0 + $y1) / 2 - $y) < $cut_clearance} {
                    set free 0
                    break
                }
            }
            if {$free} {
                odb::dbSBox_create $wire $via89 $x $y STRIPE
                incr placed
            }
        }
    }
    return $placed
}

# Draw a strap on each rail line
set pieces 0
set vias 0
set dropped 0
for {set line 0} {[$core yMin] + $line * $row <= [$core yMax]} {incr line} {
    set y [expr {[$core yMin] + $line * $row}]
    set net [lindex $nets [expr {$line % 2}]]
    set other [lindex $nets [expr {1 - $line % 2}]]
    set bottom [expr {$y - $half_width($net)}]
    set top [expr {$y + $half_width($net)}]
    set blocking [expr {[dict exists $near_shapes($other) $line] ? [dict get $near_shapes($other) $line] : {}}]

    # Step around shapes of the strap's own net that it would only half cover
    # A pad across the strap's edge would leave notches shorter than M8's 40 nm.
    if {[dict exists $near_shapes($net) $line]} {
        foreach shape [dict get $near_shapes($net) $line] {
            lassign $shape x0 y0 x1 y1
            if {$y0 < $bottom || $y1 > $top} {
                lappend blocking $shape
            }
        }
    }
    set nearby [expr {[dict exists $near_cuts($net) $line] ? [dict get $near_cuts($net) $line] : {}}]
    foreach span [free_spans [$core xMin] [$core xMax] $bottom $top $blocking $clearance] {
        lassign $span left right
        if {$right - $left < $shortest} {
            incr dropped
            continue
        }
        set placed [piece_cuts $new_wire($net) $net $left $right $y $nearby]
        if {$placed == 0} {
            incr dropped
            continue
        }
        odb::dbSBox_create $new_wire($net) $m8 $left $bottom $right $top STRIPE
        incr pieces
        incr vias $placed
    }
}
puts "pdn: $pieces M8 strap pieces, $vias M8 to M9 cuts, $dropped pieces too short or unjoined left out"
