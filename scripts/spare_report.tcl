# Spare cell report

set odb_file $::env(STAGE_ODB)
set check_name spare_report
set check_open_allowed 1
source scripts/check_items.tcl
source scripts/clock_port.tcl

# Cells of one cluster by kind: count and master pattern
set mix {
    flop 2 SDFHx*
    nand 4 NAND2x*
    nor  4 NOR2x*
    inv  4 INVx*
    aoi  2 AOI22x*
    oai  2 OAI22x*
    xor  2 XOR2x*
    buf  1 BUFx4*
    tie  1 TIELOx*
}
set kinds [lmap {kind count pattern} $mix {set kind}]
set register_reach 25.0

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Read the database
puts "spare_report: reading $odb_file"
if {![file readable $odb_file]} {
    report_item database 0 "$odb_file is missing"
    finish_check
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Sort the spares into clusters by name
array set members {}
set misnamed {}
set registers {}
set ring_cells {}
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match DECAP* [$master getName]] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr cells
    }
    if {[string match spare_* $name]} {
        if {[regexp {^spare_([A-Za-z0-9]+)_([a-z]+)(\d+)$} $name -> cluster kind number] && $kind in $kinds} {
            lappend members($cluster) [list $kind $number $inst]
        } else {
            lappend misnamed $name
        }
        continue
    }
    if {[string first u_ring_node. $name] == 0} {
        lappend ring_cells $inst
    }
    if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $inst
    }
}
set clusters [lsort -dictionary [array names members]]
puts "spare_report: [llength $clusters] clusters, [llength $registers] registers"

# Check each cluster's cells and masters
set mix_faults {}
set spares {}
foreach cluster $clusters {
    foreach {kind count pattern} $mix {
        set found [lsearch -all -inline -index 0 $members($cluster) $kind]
        set numbers [lsort -integer [lmap entry $found {lindex $entry 1}]]
        set expected {}
        for {set number 0} {$number < $count} {incr number} {
            lappend expected $number
        }
        if {$numbers ne $expected} {
            lappend mix_faults "cluster $cluster holds $kind [join $numbers {, }], expected [join $expected {, }]"
        }
        foreach entry $found {
            set master [[lindex $entry 2] getMaster]
            if {![string match $pattern [$master getName]] || [regexp {x1p|xp} [$master getName]]} {
                lappend mix_faults "[[lindex $entry 2] getName] is [$master getName], expected $pattern at x1 or more"
            }
        }
    }
    foreach entry $members($cluster) {
        lappend spares [lindex $entry 2]
    }
}
foreach name $misnamed {
    lappend mix_faults "$name is named outside spare_<cluster>_<kind><n>"
}
# Require the clusters beside the four busy units
foreach unit {regs ring xform output} {
    if {$unit ni $clusters} {
        lappend mix_faults "cluster $unit, beside a busy unit, is missing"
    }
}
report_item clusters [expr {[llength $clusters] > 0 && [llength $mix_faults] == 0}] \
    "[llength $clusters] clusters of 22 cells, [llength $spares] spares, [llength $mix_faults] faults in the mix"
foreach line [lrange $mix_faults 0 19] {
    puts "  $line"
}

# List each cluster with its cells and places
array set cluster_centre {}
foreach cluster $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members($cluster) {
        lassign [centre [lindex $entry 2]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members($cluster)]
    set cluster_centre($cluster) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    puts [format "  cluster %s: %d cells, centre (%.2f, %.2f) um" $cluster $count \
        [microns [lindex $cluster_centre($cluster) 0]] [microns [lindex $cluster_centre($cluster) 1]]]
    foreach entry [lsort -dictionary -index 3 [lmap entry $members($cluster) {list {*}$entry [[lindex $entry 2] getName]}]] {
        set inst [lindex $entry 2]
        lassign [$inst getLocation] x y
        puts [format "    %-22s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
    }
}

# Read the spares that a metal-only change uses
# SPARE_USED names a file of lines "name reason". A used spare leaves the tie, unread and
# dont_touch items, which judge every other spare as before, and must be wired in.
array set used {}
set used_faults {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    if {![file readable $::env(SPARE_USED)]} {
        lappend used_faults "the used spare list $::env(SPARE_USED) is missing"
    } else {
        set handle [open $::env(SPARE_USED)]
        foreach line [split [read $handle] "\n"] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            set name [lindex $line 0]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || $inst ni $spares} {
                lappend used_faults "$name is listed as used but is no spare"
            } elseif {[llength $line] < 2} {
                lappend used_faults "$name is listed as used without a reason"
            } else {
                set used($inst) $name
            }
        }
        close $handle
    }
}
set spares_unused {}
foreach inst $spares {
    if {![info exists used($inst)]} {
        lappend spares_unused $inst
    }
}

# Check that every spare is placed inside the core
set unplaced {}
foreach inst $spares {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend unplaced "[$inst getName] is [string tolower [$inst getPlacementStatus]] at [microns [$box xMin]], [microns [$box yMin]] um"
    }
}
report_item placed [expr {[llength $spares] > 0 && [llength $unplaced] == 0}] \
    "[llength $unplaced] of [llength $spares] spares are unplaced or outside the core"
foreach line [lrange $unplaced 0 19] {
    puts "  $line"
}

# Check that every spare input is on its own cluster's TIELO
# A flop's clock is the one input that stays off the tie.
set untied {}
set tie_loads {}
foreach cluster $clusters {
    set tie [lsearch -inline -index 0 $members($cluster) tie]
    set tie_net "NULL"
    if {$tie ne ""} {
        set tie_net [[[lindex $tie 2] findITerm L] getNet]
    }
    if {$tie_net eq "NULL"} {
        lappend untied "cluster $cluster has no TIELO net"
        continue
    }
    set own 0
    foreach entry $members($cluster) {
        lassign $entry kind number inst
        if {[info exists used($inst)]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ($kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK")} {
                continue
            }
            if {[$iterm getNet] ne $tie_net} {
                set net [$iterm getNet]
                lappend untied "[$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            } else {
                incr own
            }
        }
    }

    # The tie drives its own cluster and nothing else
    set loads 0
    set drivers 0
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
            if {![string match spare_${cluster}_* [[$iterm getInst] getName]] && ![info exists used([$iterm getInst])]} {
                lappend untied "[$tie_net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$drivers != 1 || [llength [$tie_net getBTerms]] > 0} {
        lappend untied "[$tie_net getName] has $drivers drivers and [llength [$tie_net getBTerms]] ports"
    }
    lappend tie_loads $loads
}
set tie_loads [lsort -integer -unique $tie_loads]
report_item tied [expr {[llength $clusters] > 0 && [llength $untied] == 0}] \
    "[llength $untied] spare inputs off their cluster's TIELO, each TIELO drives [join $tie_loads { or }] pins"
foreach line [lrange $untied 0 19] {
    puts "  $line"
}

# Check that no unused spare output is read
set read {}
foreach inst $spares_unused {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set readers [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr readers
            }
        }
        if {$readers > 0} {
            lappend read "[$inst getName]/[[$iterm getMTerm] getName] drives $readers pins on [$net getName]"
        }
    }
}
report_item unread [expr {[llength $spares] > 0 && [llength $read] == 0}] \
    "[llength $read] outputs of unused spares are read"
foreach line [lrange $read 0 19] {
    puts "  $line"
}

# Check dont_touch: set on the gates and ties, clear on the flops for the tree builder
set touch_faults {}
foreach inst $spares_unused {
    set flop [string match SDFH* [[$inst getMaster] getName]]
    if {$flop == [$inst isDoNotTouch]} {
        lappend touch_faults "[$inst getName] has dont_touch [expr {[$inst isDoNotTouch] ? {set} : {clear}}]"
    }
}
foreach cluster $clusters {
    set tie [lsearch -inline -index 0 $members($cluster) tie]
    if {$tie ne ""} {
        set tie_net [[[lindex $tie 2] findITerm L] getNet]
        if {$tie_net ne "NULL" && ![$tie_net isDoNotTouch]} {
            lappend touch_faults "[$tie_net getName] has dont_touch clear"
        }
    }
}
report_item dont_touch [expr {[llength $spares] > 0 && [llength $touch_faults] == 0}] \
    "[llength $touch_faults] spares or tie nets with dont_touch set on a flop or clear on a gate or tie net"
foreach line [lrange $touch_faults 0 19] {
    puts "  $line"
}

# Check that each used spare is wired in: an input off its tie or an output read
foreach inst [array names used] {
    set wired 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![string match spare_* [$net getName]]} {
            set wired 1
        }
        if {[$iterm isOutputSignal] && ([llength [$net getBTerms]] > 0
                || [llength [lsearch -all -inline -not -exact [$net getITerms] $iterm]] > 0)} {
            set wired 1
        }
    }
    if {!$wired} {
        lappend used_faults "$used($inst) is listed as used but is still tied and unread"
    }
}
report_item used [expr {[llength $used_faults] == 0}] \
    "[array size used] spares listed as used, [llength $used_faults] faults"
foreach line [lrange $used_faults 0 19] {
    puts "  $line"
}

# Check the spare flops' clocks
# Exactly one cluster, within reach of the ring node, takes ring_clk and every other clk. Each spare
# flop sits on an ungated net: the clock port's net before the tree is built, a free leaf after
# it. Clusters in gated regions have no free register within reach, so their flops may share a
# leaf only with each other.
set ring_x 0.0
set ring_y 0.0
foreach inst $ring_cells {
    lassign [centre $inst] x y
    set ring_x [expr {$ring_x + $x / [llength $ring_cells]}]
    set ring_y [expr {$ring_y + $y / [llength $ring_cells]}]
}
set clock_faults {}
set ring_clusters {}
array set clocked {clk 0 ring_clk 0}
foreach cluster $clusters {
    set ports {}
    foreach entry [lsearch -all -inline -index 0 $members($cluster) flop] {
        set inst [lindex $entry 2]
        set pin [$inst findITerm CLK]
        set port [clock_port $pin]
        lappend ports $port
        if {$port ni {clk ring_clk}} {
            lappend clock_faults "[$inst getName] is clocked from '$port'"
            continue
        }
        incr clocked($port)
        set net [$pin getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend clock_faults "[$inst getName] is on [$net getName], a gated net"
            }
        }
    }
    if {"ring_clk" in $ports} {
        lappend ring_clusters $cluster
        if {[lsort -unique $ports] ne "ring_clk"} {
            lappend clock_faults "cluster $cluster has flops on [join [lsort -unique $ports] { and }]"
        }
        lassign $cluster_centre($cluster) x y
        if {[llength $ring_cells] == 0 || hypot($x - $ring_x, $y - $ring_y) > $register_reach * $dbu} {
            lappend clock_faults "cluster $cluster takes ring_clk but lies farther than $register_reach um from the ring node"
        }
    }
}
if {[llength $ring_clusters] != 1} {
    lappend clock_faults "[llength $ring_clusters] clusters take ring_clk, expected one"
}
report_item clocks [expr {[llength $clusters] > 0 && [llength $clock_faults] == 0}] \
    "spare flops on clk $clocked(clk), on ring_clk $clocked(ring_clk) (cluster [join $ring_clusters {, }]), [llength $clock_faults] faults"
foreach line [lrange $clock_faults 0 19] {
    puts "  $line"
}

# Find the register farthest from its nearest cluster
set farthest 0.0
set farthest_name ""
foreach inst $registers {
    lassign [centre $inst] x y
    set nearest 1e18
    foreach cluster $clusters {
        lassign $cluster_centre($cluster) cluster_x cluster_y
        set nearest [expr {min($nearest, hypot($x - $cluster_x, $y - $cluster_y))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
set farthest [microns $farthest]
puts [format "FIGURE spare_distance_um %.2f" $farthest]
report_item distance [expr {[llength $clusters] > 0 && [llength $registers] > 0 && $farthest <= $register_reach}] \
    [format "the farthest register, %s, lies %.2f um from a cluster's centre, at most %.0f" \
        $farthest_name $farthest $register_reach]

# Report the share of cells and core
set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts "FIGURE spare_clusters [llength $clusters]"
puts "FIGURE spare_cells [llength $spares]"
puts [format "FIGURE spare_cell_pct %.2f" [expr {$cells ? 100.0 * [llength $spares] / $cells : 0}]]
puts [format "FIGURE spare_core_pct %.2f" [expr {100.0 * $spare_area / $core_area}]]
puts [format "spare_report: %d spares of %d logic cells, %.1f um2 of %.1f um2 of core" \
    [llength $spares] $cells $spare_area $core_area]
finish_check
