# Faulty copies of the placed design

set source $::env(BAD_SOURCE)
set out $::env(BAD_OUT)
file mkdir $out

# Read a fresh copy of the placed design
proc open_copy {} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::source
    return $db
}

proc save_copy {db name} {
    odb::write_db $db $::out/$name.odb
    odb::dbDatabase_destroy $db
    puts "bad_layouts: wrote $::out/$name.odb"
}

proc find_macro {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

proc find_cell {block type} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq $type} {
            return $inst
        }
    }
    error "no cell of type $type"
}

# Placement faults
# Push one buffer bank 1 um up into its neighbour and off the M4 tracks, move a sine table
# half out of the core, and take three instances off their supply nets.
set db [open_copy]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set bank [find_macro $block *u_xbuf_b.bank1*]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + 1000}]
set sine [find_macro $block *u_sine_a*]
lassign [$sine getLocation] x y
$sine setPlacementStatus PLACED
$sine setLocation [expr {[$core xMax] - [[$sine getMaster] getWidth] / 2}] $y
[[find_cell $block CORE] findITerm VDD] disconnect
[[find_macro $block *u_mask*] findITerm VSS] disconnect
[[find_cell $block CORE_WELLTAP] findITerm VDD] disconnect
save_copy $db placement_faults

# Grown die
# Widen the die and the core by a tenth of the die.
set db [open_copy]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]
set extra [expr {[$die dx] / 10}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]
save_copy $db grown_die

# Moved pin
# Take one IQ input from the west edge to the east edge.
set db [open_copy]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set bterm [$block findBTerm {iq_in_i[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
$bpin setPlacementStatus PLACED
save_copy $db moved_pin

# Turned macro
# Mirror one bank of buffer B in place, so its pins face east.
set db [open_copy]
set block [[$db getChip] getBlock]
set bank [find_macro $block *u_xbuf_b.bank2*]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation $x $y
save_copy $db turned_macro

# Missing keep-out
# Remove the blockages along the pin edge of one sine table.
set db [open_copy]
set block [[$db getChip] getBlock]
set sine [find_macro $block *u_sine_a*]
set edge [[$sine getBBox] xMin]
set removed 0
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMax] == $edge} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "bad_layouts: removed $removed blockages beside [$sine getName]"
save_copy $db no_keepout

# Signal on M8
# Give the clock net a special wire on M8.
set db [open_copy]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set net [[$block findBTerm clk] getNet]
set wire [odb::dbSWire_create $net ROUTED]
set layer [[$db getTech] findLayer M8]
odb::dbSBox_create $wire $layer [$core xMin] [$core yMin] [expr {[$core xMin] + 10000}] [expr {[$core yMin] + 500}] STRIPE
save_copy $db high_layer

# SLVT heavy
# Swap LVT and RVT logic cells to their SLVT twins until 40% of the logic cells are SLVT.
# Taps count for nothing, and the spares' dont_touch refuses a swap, so both are left alone.
set db [open_copy]
set block [[$db getChip] getBlock]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![$inst isDoNotTouch]} {
        lappend cells $inst
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
}
foreach inst $cells {
    if {$slvt >= 0.4 * [llength $cells]} {
        break
    }
    if {[regexp {^(.*)_(L|R)$} [[$inst getMaster] getName] -> stem]} {
        set twin [$db findMaster ${stem}_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr slvt
        }
    }
}
puts "bad_layouts: $slvt of [llength $cells] cells are SLVT"
save_copy $db slvt_heavy

# Find an instance by name pattern
proc find_named {block pattern} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}

# Find the output net of a register of the design
proc logic_net {block} {
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set net [[$inst findITerm QN] getNet]
            if {$net ne "NULL"} {
                return $net
            }
        }
    }
    error "no register drives a net"
}

# Move a pin from its spare tie onto another net
# dont_touch on the tie net and the gate would refuse the change, so it is cleared first and
# set again on the tie net.
proc retie {iterm net} {
    set tie_net [$iterm getNet]
    if {$tie_net eq "NULL" || ![string match spare_* [$tie_net getName]]} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a spare tie"
    }
    $tie_net setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $tie_net setDoNotTouch 1
    puts "bad_layouts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$tie_net getName] to [$net getName]"
}

# Spare faults
# Remove one spare NAND, put an input of the register file cluster's first NOR on a register's
# output and clock one spare flop from a clock gate.
set db [open_copy]
set block [[$db getChip] getBlock]
set removed [find_named $block spare_*_nand0]
puts "bad_layouts: removed [$removed getName]"
$removed setDoNotTouch 0
[[$removed findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $removed
retie [[find_named $block spare_regs_nor0] findITerm A] [logic_net $block]
set flop [find_named $block spare_*_flop1]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        break
    }
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated
puts "bad_layouts: [$flop getName]/CLK moved onto the gated clock [$gated getName]"
save_copy $db spare_faults

# Spare flop on logic
# Put the D input of one spare flop on a register's output.
set db [open_copy]
set block [[$db getChip] getBlock]
retie [[find_named $block spare_*_flop0] findITerm D] [logic_net $block]
save_copy $db spare_flop_logic

# Broken chain file
# Join chain 1 to chain 0, drop the last flop of chain 2 and add chain 3's first flop to chain 19.
set handle [open $::env(BAD_CHAINS)]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set chains {}
set last_of_two ""
set first_of_three ""
foreach line $lines {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)$} $line -> index clock position name]} {
        if {$index == 2} {
            set last_of_two $line
        }
        if {$index == 3 && $position == 0} {
            set first_of_three $name
        }
    }
}
set handle [open $out/broken_chains.txt w]
foreach line $lines {
    if {$line eq $last_of_two} {
        continue
    }
    if {[regexp {^1\s+(.*)$} $line -> rest]} {
        set line "0 $rest"
    }
    puts $handle $line
}
puts $handle "19 ring_clk 999 $first_of_three"
close $handle
puts "bad_layouts: wrote $out/broken_chains.txt"
