# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 270
set site_width 54

# Cover radius in um
# The report allows 25 um from a register to a cluster's centre. The cover keeps 1 um
# back, because legalization and the later repairs move the cells a little.
set cover_radius 24.0
set lattice_pitch 2.16

# Take the scan flop that the scan stage used most
array set flop_count {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr flop_count($name)
    }
}
if {![array size flop_count]} {
    utl::error FLW 811 "spares: no scan flop in the design"
}
set flop_master [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get flop_count]] 0]
regexp {_ASAP7_75t_(\w+)$} $flop_master -> flavour
puts "spares: spare flops are $flop_master, the scan stage's flop"

# Find the masters of one cluster, in placement order
set kinds [list \
    flop 2 $flop_master \
    xor 2 XOR2x1_ASAP7_75t_$flavour \
    aoi 2 AOI22x1_ASAP7_75t_$flavour \
    oai 2 OAI22x1_ASAP7_75t_$flavour \
    nand 4 NAND2x1_ASAP7_75t_$flavour \
    nor 4 NOR2x1_ASAP7_75t_$flavour \
    inv 4 INVx1_ASAP7_75t_$flavour \
    buf 1 BUFx4_ASAP7_75t_$flavour \
    tie 1 TIELOx1_ASAP7_75t_$flavour]
set cluster_cells 0
set cluster_area 0.0
foreach {kind count master_name} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 812 "spares: no $master_name in the libraries"
    }
    # The don't-use list bars the scan flops from synthesis only, so only the gates are held to it.
    if {$kind ne "flop"} {
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $master_name]} {
                utl::error FLW 813 "spares: $master_name is on the don't-use list ($pattern)"
            }
        }
    }
    set ::spare_master($kind) $master
    incr cluster_cells $count
    set cluster_area [expr {$cluster_area + $count * [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "spares: %d cells a cluster, %.2f um2" $cluster_cells $cluster_area]

# Index the free rows by row number
# Rows stop short of every macro and its halo; blockages take the pin strips and slivers.
set ::row_base [$core yMin]
array set ::row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $::row_base) / $row_height}]
    lappend ::row_spans($index) [list [$box xMin] [$box xMax]]
}
set ::blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check that a cluster's footprint, four rows high, lies on free rows
set ::footprint_half [expr {27 * $site_width}]
proc footprint_free {x y} {
    set left [expr {$x - $::footprint_half}]
    set right [expr {$x + $::footprint_half}]
    set first [expr {($y - $::row_base) / 270 - 2}]
    for {set index $first} {$index < $first + 4} {incr index} {
        set inside 0
        if {[info exists ::row_spans($index)]} {
            foreach span $::row_spans($index) {
                if {[lindex $span 0] <= $left && [lindex $span 1] >= $right} {
                    set inside 1
                }
            }
        }
        if {!$inside} {
            return 0
        }
    }
    set bottom [expr {$y - 2 * 270}]
    set top [expr {$y + 2 * 270}]
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            return 0
        }
    }
    return 1
}

# Lay the candidate points on a lattice of free rows
# A lattice point on a macro, its halo or a blockage is no candidate, so every cluster
# lands in the rows next to it.
set step_x [expr {round($lattice_pitch * $dbu / $site_width) * $site_width}]
set step_y [expr {round($lattice_pitch * $dbu / $row_height) * $row_height}]
set ::candidates {}
for {set y [expr {[$core yMin] + 2 * $row_height}]} {$y <= [$core yMax] - 2 * $row_height} {incr y $step_y} {
    for {set x [expr {[$core xMin] + $::footprint_half}]} {$x <= [$core xMax] - $::footprint_half} {incr x $step_x} {
        if {[footprint_free $x $y]} {
            lappend ::candidates [list $x $y]
        }
    }
}
puts "spares: [llength $::candidates] free candidate points on a $lattice_pitch um lattice"

# Find the nearest candidate to a point
proc nearest_candidate {x y} {
    set best ""
    set best_distance 1e18
    foreach point $::candidates {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# List the registers
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        utl::error FLW 814 "spares: the design holds spares already, [$inst getName]"
    }
    lappend registers [centre $inst]
}
puts "spares: [llength $registers] registers to cover within $cover_radius um"

# Bin the registers by 8 um squares
set bin [expr {8 * $dbu}]
set reach [expr {$cover_radius * $dbu}]
array set register_bin {}
set index 0
foreach point $registers {
    lappend register_bin([expr {[lindex $point 0] / $bin}],[expr {[lindex $point 1] / $bin}]) $index
    incr index
}

# Find the registers in reach of each candidate
set bins_out [expr {int(ceil($reach / $bin))}]
set covered_by [lrepeat [llength $registers] {}]
set gain {}
set candidate 0
foreach point $::candidates {
    lassign $point x y
    set count 0
    for {set i [expr {$x / $bin - $bins_out}]} {$i <= $x / $bin + $bins_out} {incr i} {
        for {set j [expr {$y / $bin - $bins_out}]} {$j <= $y / $bin + $bins_out} {incr j} {
            if {![info exists register_bin($i,$j)]} {
                continue
            }
            foreach register $register_bin($i,$j) {
                lassign [lindex $registers $register] register_x register_y
                if {hypot($register_x - $x, $register_y - $y) <= $reach} {
                    lset covered_by $register [concat [lindex $covered_by $register] $candidate]
                    incr count
                }
            }
        }
    }
    lappend gain $count
    incr candidate
}
set reached [llength [lsearch -all -not -exact $covered_by {}]]
if {$reached != [llength $registers]} {
    utl::error FLW 815 "spares: [expr {[llength $registers] - $reached}] registers lie beyond every candidate"
}

# Cover the registers greedily
# Each round takes the candidate that reaches the most registers still uncovered, the
# first in lattice order on a tie, so the same placement always gives the same cover.
set covered [lrepeat [llength $registers] 0]
set left [llength $registers]
set ::clusters {}
while {$left > 0} {
    set best 0
    set best_gain -1
    set candidate 0
    foreach count $gain {
        if {$count > $best_gain} {
            set best $candidate
            set best_gain $count
        }
        incr candidate
    }
    lassign [lindex $::candidates $best] x y
    set index 0
    foreach point $registers {
        if {![lindex $covered $index] && hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
            lset covered $index 1
            incr left -1
            foreach other [lindex $covered_by $index] {
                lset gain $other [expr {[lindex $gain $other] - 1}]
            }
        }
        incr index
    }
    set name [format %02d [llength $::clusters]]
    lappend ::clusters [list $name $x $y]
    puts [format "spares: cluster %s at (%.2f, %.2f) um covers %d more registers, %d left" \
        $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $best_gain $left]
}
set cover_count [llength $::clusters]

# Add a cluster beside each unit where changes most often land
# Each goes to the free point nearest the centre of the unit's named cells.
set units {
    regs   u_regs.
    ring   u_ring_node.
    xform  u_xform_ctrl.
    output u_iq_corr.
}
foreach {name prefix} $units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 816 "spares: no cell matches $prefix"
    }
    set unit_centre($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lassign [nearest_candidate {*}$unit_centre($name)] x y
    lappend ::clusters [list $name $x $y]
    puts [format "spares: cluster %s at (%.2f, %.2f) um beside %d cells of %s" \
        $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count $prefix]
}

# Give the ring clock to the cluster nearest the ring node
set ring_cluster ""
set ring_distance 1e18
lassign $unit_centre(ring) ring_x ring_y
foreach cluster $::clusters {
    lassign $cluster name x y
    set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
    if {$distance < $ring_distance} {
        set ring_cluster $name
        set ring_distance $distance
    }
}
puts "spares: cluster $ring_cluster is nearest the ring node, its flops take ring_clk"

# Find the clock nets at their ports
foreach port {clk ring_clk} {
    set clock_net($port) [[$block findBTerm $port] getNet]
    if {$clock_net($port) eq "NULL"} {
        utl::error FLW 817 "spares: port $port has no net"
    }
}

# Build each cluster
# Cells fill four rows from the bottom, each up to the footprint's width, around the point.
set width_limit [expr {2 * $::footprint_half}]
set cells 0
set untouchable {}
set tie_nets {}
foreach cluster $::clusters {
    lassign $cluster name x y
    set tie [odb::dbInst_create $block $::spare_master(tie) spare_${name}_tie0]
    set tie_net [odb::dbNet_create $block spare_${name}_tie]
    [$tie findITerm L] connect $tie_net
    set clock [expr {$name eq $ring_cluster ? "ring_clk" : "clk"}]
    set row [expr {($y - $::row_base) / $row_height - 2}]
    set row_left [expr {$x - $::footprint_half}]
    set used 0
    foreach {kind count master_name} $kinds {
        for {set number 0} {$number < $count} {incr number} {
            if {$kind eq "tie"} {
                set inst $tie
            } else {
                set inst [odb::dbInst_create $block $::spare_master($kind) spare_${name}_$kind$number]
            }
            set master [$inst getMaster]

            # Tie every input low, or D, SI and SE of a flop, and leave the outputs open
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                    continue
                }
                if {$kind eq "flop" && $pin eq "CLK"} {
                    $iterm connect $clock_net($clock)
                } else {
                    $iterm connect $tie_net
                }
            }

            if {$kind ne "flop"} {
                lappend untouchable $inst
            }

            # Place it in the next row that has room
            if {$used + [$master getWidth] > $width_limit} {
                incr row
                set used 0
            }
            $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
            $inst setLocation [expr {$row_left + $used}] [expr {$::row_base + $row * $row_height}]
            $inst setPlacementStatus PLACED
            incr used [$master getWidth]
            incr cells
        }
    }
    lappend tie_nets $tie_net
}

# Connect the spares' supplies
global_connect

# Keep the gates, ties and tie nets from sizing, buffering and removal
# This comes after the supplies, because global_connect leaves dont_touch cells alone. The
# flops stay free, since the tree builder stops on a dont_touch flop.
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Report the figures
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "spares: %d clusters (%d in the cover, 4 by units), %d cells, %.1f um2, %.2f%% of the core" \
    [llength $::clusters] $cover_count $cells [expr {[llength $::clusters] * $cluster_area}] \
    [expr {100.0 * [llength $::clusters] * $cluster_area / $core_area}]]
