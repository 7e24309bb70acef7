# Clock tree set-up

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) suits the lower layers; the tree is routed on M4 and above,
# and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# Place the clock gates, and take the SRAM gates off the tree for the build
source flow/clock_gates.tcl

# Split the clock into leaves under gate clones and buffers
source flow/clock_leaves.tcl

# Buffer each clock pin
# The port's driver (BUFx2 in the constraints) gave 86 ps of slew into the tree's first
# buffers. One buffer at the pin takes the whole tree, so the port sees a few femtofarads.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL"} {
            continue
        }
        set net [$port getNet]
        set buffer [odb::dbInst_create $block $root_master "clkbuf_root_[$net getName]"]
        set pin_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
        set core [$block getCoreArea]
        set site [[lindex [$block getRows] 0] getSite]
        set x [expr {$pin_x - [$root_master getWidth] / 2}]
        set y [expr {[$core yMax] - [$site getHeight]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set tree [odb::dbNet_create $block "[$net getName]_root"]
        $tree setSigType CLOCK
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $tree
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tree
        puts [format "pre cts: %s drives its tree through %s at (%.2f, %.2f) um" [$net getName] [$buffer getName] \
            [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    }
}

# Build the trunk over the leaf drivers
source flow/clock_trunk.tcl
