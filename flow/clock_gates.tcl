# Clock gate placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set gap [expr {round(0.54 * $dbu)}]

# Snap a location to the row and site grid
proc snap_to_rows {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    return [list $x $y]
}

# List the macros with a halo of one gap
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
            [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
}

# Sort the clock gates by what they drive
# A gate whose output reaches a macro clock pin is an SRAM gate; every other gate clocks registers.
set sram_gates {}
set register_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    if {$output eq ""} {
        utl::error FLW 411 "clock gate [$inst getName] drives nothing"
    }
    set macro_pin ""
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }
    if {$macro_pin ne ""} {
        lappend sram_gates [list $inst $macro_pin]
    } else {
        lappend register_gates [list $inst $output]
    }
}
puts "clock gates: [llength $sram_gates] SRAM gates, [llength $register_gates] register gates"

# Take each SRAM gate off the tree and place it beside its macro clock pin
# The tree builder would give the gates a tree of their own and balance it against the registers
# with delay buffers at the root. Each gate input goes back onto the register tree after the build,
# tapped ahead of the registers that feed and capture the macro. The gap between gate and macro
# edge is left for the buffer that will drive the pin.
set ::sram_gates {}
foreach entry $sram_gates {
    lassign $entry gate macro_pin
    set macro [$macro_pin getInst]
    set clock_input [$gate findITerm CLK]
    set net [$clock_input getNet]
    if {$net eq "NULL"} {
        utl::error FLW 412 "SRAM gate [$gate getName] has no clock"
    }
    lappend ::sram_gates [list [$gate getName] [$net getName] [$macro getName] [[$macro_pin getMTerm] getName]]
    $clock_input disconnect

    lassign [$macro_pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set offset [expr {$gap + [$buffer_master getWidth]}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $offset - [[$gate getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    lassign [snap_to_rows $x [expr {$pin_y - $row_height / 2}]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "clock gates: %s beside %s/%s at (%.2f, %.2f) um, off %s" [$gate getName] [$macro getName] \
        [[$macro_pin getMTerm] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$net getName]]
}
