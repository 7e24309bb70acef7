# SLVT share

set odb_file $::env(STAGE_ODB)
set check_name slvt_share
set check_open_allowed 1
source scripts/check_items.tcl

# Name the kind of a master that holds no logic, or return logic
# The limit is on logic cells, so macros and the physical-only kinds are left out:
# fill and decap (both CORE_SPACER in the kit's LEF), well taps, antenna diodes and end caps.
proc physical_kind {master} {
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        return macro
    } elseif {[string match DECAP* $name]} {
        return decap
    } elseif {[string match FILL* $name] || $type eq "CORE_SPACER"} {
        return fill
    } elseif {[string match TAPCELL* $name] || $type eq "CORE_WELLTAP"} {
        return tap
    } elseif {$type eq "CORE_ANTENNACELL"} {
        return antenna
    } elseif {[string match ENDCAP* $type]} {
        return endcap
    }
    return logic
}

# Read the database
puts "slvt_share: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Count the logic cells by threshold flavour
array set count {L 0 R 0 SL 0 other 0}
array set left_out {macro 0 fill 0 decap 0 tap 0 antenna 0 endcap 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [physical_kind $master]
    if {$kind ne "logic"} {
        incr left_out($kind)
        continue
    }
    incr cells
    if {[regexp {_(L|R|SL)$} [$master getName] -> flavour]} {
        incr count($flavour)
    } else {
        incr count(other)
    }
}
set share [expr {$cells > 0 ? 100.0 * $count(SL) / $cells : 0.0}]
puts "slvt_share: left out [join [lmap kind {macro fill decap tap antenna endcap} {string cat "$left_out($kind) $kind"}] {, }]"
puts "slvt_share: $cells logic cells: LVT $count(L), RVT $count(R), SLVT $count(SL), other $count(other)"
puts [format "FIGURE slvt_pct %.2f" $share]

# Check the limit
report_item limit [expr {$cells > 0 && $count(other) == 0 && $share <= 32.0}] \
    [format "%.2f%% of the logic cells are SLVT, at most 32, and %d of no known flavour" $share $count(other)]
finish_check
