# Spare cell list

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
read_db $views/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# List every spare with its lower-left corner from the block's origin
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend spares [list [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x - [$die xMin]) / $dbu}] [expr {double($y - [$die yMin]) / $dbu}]]
    }
}
if {![llength $spares]} {
    utl::error FLW 581 "views: $design.odb holds no spare cell"
}

# Write the list
set out [open $views/${design}_spares.txt w]
puts $out "# spare cell, master, x and y of its lower-left corner in um from the block's origin"
foreach spare [lsort -dictionary -index 0 $spares] {
    puts $out [format "%s %s %.3f %.3f" {*}$spare]
}
close $out
puts "views: wrote ${design}_spares.txt, [llength $spares] spare cells"
