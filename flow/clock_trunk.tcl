# Clock trunk

set block [ord::get_db_block]
set trunk_masters [lmap name $::env(CLOCK_TRUNK_BUFFERS) {[ord::get_db] findMaster $name}]
set trunk_fanouts $::env(CLOCK_TRUNK_FANOUTS)

# Inputs of the cells that a net drives, each with its cell's centre
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [[$iterm getInst] getName]]
    }
    return $sinks
}

# Build the trunk levels over the leaf drivers of each clock
# Each level splits the root net's sinks into groups of equal count and drives each group from a
# buffer at its centre. Levels are built from the leaves up, so the root net ends on the top level.
foreach clock_name $::env(CLOCK_TRUNK_CLOCKS) {
    set root [$block findNet "${clock_name}_root"]
    if {$root eq "NULL"} {
        utl::error FLW 431 "no root net for clock $clock_name"
    }
    set level [llength $trunk_masters]
    foreach master [lreverse $trunk_masters] fanout [lreverse $trunk_fanouts] {
        set groups [leaf_clusters [net_sinks $root] $fanout [expr {1 << 30}]]
        set index 0
        foreach group $groups {
            set buffer [odb::dbInst_create $block $master "clkbuf_trunk${level}_${clock_name}_$index"]
            set net [odb::dbNet_create $block "clknet_trunk${level}_${clock_name}_$index"]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            move_sinks $group $net
            [$buffer findITerm A] connect $root
            place_leaf_driver $buffer $group 1
            incr index
        }
        puts [format "clock trunk: %s level %d, %d %s" $clock_name $level $index [$master getName]]
        incr level -1
    }
}
