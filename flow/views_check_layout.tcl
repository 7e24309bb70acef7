# Read back the database, DEF and abstract

source flow/views_check.tcl

# Read the routed database
read_db $views/$design.odb
set block [ord::get_db_block]
set die [$block getDieArea]
puts "views: database $design.odb, [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
    [llength [$block getBTerms]] pins"

# Read the DEF into a database of its own, with the kit's LEFs and the SRAM views beside it
set def_db [odb::dbDatabase_create]
odb::read_lef $def_db $::env(TECH_LEF)
set def_tech [$def_db getTech]
foreach lef [concat $::env(SC_LEF) [lsearch -all -inline -not $::env(ADDITIONAL_LEFS) */fakeram*] \
        [glob $views/memories/*.lef]] {
    odb::read_lef $def_db $lef
}
odb::read_def $def_tech $views/$design.def
set def_block [[$def_db getChip] getBlock]
check {[$def_block getName] eq $design} "DEF design is [$def_block getName]"
foreach {what getter} {instances getInsts nets getNets pins getBTerms} {
    set count [llength [$block $getter]]
    set def_count [llength [$def_block $getter]]
    check {$count == $def_count} "DEF has $def_count $what, the database $count"
}
set def_die [$def_block getDieArea]
check {[$def_die xMin] == [$die xMin] && [$def_die yMin] == [$die yMin] && [$def_die xMax] == [$die xMax]
    && [$def_die yMax] == [$die yMax]} "DEF die matches the database"
set unplaced 0
foreach inst [$def_block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
check {$unplaced == 0} "DEF has $unplaced unplaced instances"

# Read back the spare list against the DEF
set spare_file $views/${design}_spares.txt
set def_dbu [$def_block getDbUnitsPerMicron]
set listed 0
set spare_faults {}
if {[file readable $spare_file]} {
    set handle [open $spare_file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
} else {
    set lines {}
    lappend spare_faults "$spare_file is missing"
}
foreach line $lines {
    if {[regexp {^#} $line]} {
        continue
    }
    if {![regexp {^(spare_\S+) (\S+) ([0-9]+\.[0-9]+) ([0-9]+\.[0-9]+)$} $line -> name cell x y]} {
        lappend spare_faults "unread line '$line'"
        continue
    }
    incr listed
    set inst [$def_block findInst $name]
    if {$inst eq "NULL"} {
        lappend spare_faults "$name is not in the DEF"
        continue
    }
    lassign [$inst getLocation] def_x def_y
    if {[[$inst getMaster] getName] ne $cell || round($x * $def_dbu) != $def_x - [$def_die xMin]
        || round($y * $def_dbu) != $def_y - [$def_die yMin]} {
        lappend spare_faults "$name is [[$inst getMaster] getName] at [expr {double($def_x - [$def_die xMin]) / $def_dbu}],\
            [expr {double($def_y - [$def_die yMin]) / $def_dbu}] in the DEF, $cell at $x, $y in the list"
    }
}
set def_spares 0
foreach inst [$def_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr def_spares
    }
}
foreach fault [lrange $spare_faults 0 9] {
    puts "views: $fault"
}
check {[llength $spare_faults] == 0 && $listed == $def_spares && $def_spares > 0} \
    "spare list names $listed spares, the DEF $def_spares, [llength $spare_faults] differ"

# Read the abstract as a library of its own
set library [odb::read_lef $def_db $views/$design.lef]
set master [$library findMaster $design]
check {$master ne "NULL"} "abstract holds macro $design"
if {$master eq "NULL"} {
    exit 1
}
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
check {[$master getWidth] == $width && [$master getHeight] == $height} \
    "abstract size [$master getWidth] x [$master getHeight] matches the die $width x $height"
check {[$master getType] eq "BLOCK"} "abstract class is [$master getType]"

# Compare each pin with the database
set pin_failures 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        puts "views: FAIL pin $name is missing from the abstract"
        incr pin_failures
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] && [$bterm getSigType] ni {POWER GROUND}} {
        puts "views: FAIL pin $name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the database"
        incr pin_failures
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
                [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $expected] ne [lsort $found]} {
        puts "views: FAIL pin $name shapes differ: abstract $found, database $expected"
        incr pin_failures
    }
}
check {$pin_failures == 0} "every pin of the database is in the abstract, [llength [$master getMTerms]] pins"

# Check the supply pins
foreach net {VDD VSS} type {POWER GROUND} {
    set mterm [$master findMTerm $net]
    set layers {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    check {$mterm ne "NULL" && [$mterm getSigType] eq $type && [dict exists $layers M8] && [dict exists $layers M9]} \
        "supply pin $net on [join [lmap {layer count} $layers {list $layer $count}] {, }] shapes"
}

# Check that the obstructions close every signal layer but the pin cut-outs
set area [expr {double($width) * $height}]
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
}
set top_level [[$def_tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$def_tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level} {
        continue
    }
    set name [$layer getName]
    set covered 0.0
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    foreach box $boxes {
        set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
    }

    # Count obstructions that overlap a pin of this layer
    set blocked 0
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach pin_box [$mpin getGeometry] {
                if {[[$pin_box getTechLayer] getName] ne $name} {
                    continue
                }
                foreach box $boxes {
                    if {[$box xMin] < [$pin_box xMax] && [$box xMax] > [$pin_box xMin]
                        && [$box yMin] < [$pin_box yMax] && [$box yMax] > [$pin_box yMin]} {
                        incr blocked
                    }
                }
            }
        }
    }
    check {$covered >= 0.99 * $area && $blocked == 0} [format "%s obstructed over %.2f%% of the block, %d pins covered" \
        $name [expr {100.0 * $covered / $area}] $blocked]
}

if {$failures} {
    utl::error FLW 531 "views: $failures checks of the database, DEF and abstract failed"
}
puts "views: database, DEF and abstract read back"
