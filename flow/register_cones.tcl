# Register cones

# Find the registers a few cells from a set of nets, stopping at registers and macros
# Backward follows drivers to their inputs, forward follows loads to their outputs.
proc cone_registers {nets backward depth} {
    set found {}
    set seen [dict create]
    set pending $nets
    for {set level 0} {$level < $depth && [llength $pending] > 0} {incr level} {
        set next {}
        foreach net $pending {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$backward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[regexp {^(SDF|DFF)} [$master getName]]} {
                    lappend found [$inst getName]
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($backward ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set pending $next
    }
    return [lsort -unique $found]
}

# Find the registers behind the ports that match a pattern, through port, hold and logic cells
proc port_registers {pattern} {
    set inputs {}
    set outputs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs [$bterm getNet]
        } else {
            lappend outputs [$bterm getNet]
        }
    }
    return [lsort -unique [concat [cone_registers $inputs 0 12] [cone_registers $outputs 1 12]]]
}

# Find the registers that feed a macro's inputs and capture its outputs
proc macro_registers {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }

        # Skip the clock pin behind its gate
        set gated 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {$gated} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        } else {
            lappend outputs $net
        }
    }
    return [lsort -unique [concat [cone_registers $inputs 1 4] [cone_registers $outputs 0 4]]]
}
