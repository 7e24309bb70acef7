# Read back the abstract and timing models in a small top

source flow/views_check.tcl
set untimed $::env(VIEW_MODEL_UNTIMED)

# Read the technology, the abstract and each corner's model
read_lef $::env(TECH_LEF)
read_lef $views/$design.lef
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    read_liberty -corner $corner $views/${design}_$corner.lib
}

# List the signal pins of the abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    utl::error FLW 541 "views: the abstract holds no macro $design"
}
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
    }
}
set pins [lsort -dictionary -index 0 $pins]

# Check that every model has each pin, in its direction
foreach corner $::env(CORNERS) {
    set missing {}
    foreach pin $pins {
        lassign $pin name direction
        set lib_pin [get_lib_pins -quiet "${design}_$corner/$design/$name"]
        if {[llength $lib_pin] != 1 || [string toupper [get_property $lib_pin direction]] ne $direction} {
            lappend missing $name
        }
    }
    check {![llength $missing]} "$corner model has the [llength $pins] pins of the abstract[expr {[llength $missing] ? ", not [join $missing {, }]" : ""}]"
}

# Write a top that holds the block alone
set buses {}
foreach pin $pins {
    lassign $pin name direction
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set bus_direction $bus $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}
set out [open $work/model_top.v w]
puts $out "module ${design}_top ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "  [string tolower [dict get $bus_direction $bus]] $range$bus;"
}
puts $out "  $design u_block ([join [lmap bus [dict keys $buses] {string cat ".$bus" "($bus)"}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $work/model_top.v
link_design ${design}_top

# Clock every clock pin alike, with zero budgets, so that slack gives each requirement
# Clocks propagate, so that the arcs count from the clock pin: with an ideal clock OpenSTA
# takes the model's own clock tree latency out of them.
set period 10000
set clocks {}
foreach pin $pins {
    lassign $pin name direction type
    if {$type eq "CLOCK"} {
        create_clock -name $name -period $period [get_ports $name]
        lappend clocks $name
    }
}
set_propagated_clock [all_clocks]
check {[llength $clocks]} "clock pins [join $clocks {, }]"
set reference [lindex $clocks 0]
foreach pin $pins {
    lassign $pin name direction type
    if {$type eq "CLOCK"} {
        continue
    }
    if {$direction eq "INPUT"} {
        set_input_delay 0 -clock $reference [get_ports $name]
    } else {
        set_output_delay 0 -clock $reference [get_ports $name]
    }
}

# Find each pin's checks or arcs at each corner
proc picoseconds {value} {
    return [expr {$value == "-inf" ? "none" : [format "%.1f ps" $value]}]
}
proc worst {corner delay args} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack {*}$args]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
}
foreach corner $::env(CORNERS) {
    set lacking {}
    set figures {}
    foreach pin $pins {
        lassign $pin name direction type
        if {$type eq "CLOCK"} {
            continue
        }
        set group [regsub {\[\d+\]$} $name {[*]}]
        if {$direction eq "INPUT"} {
            set setup [worst $corner max -to [get_pins u_block/$name]]
            set hold [worst $corner min -to [get_pins u_block/$name]]
            if {$setup eq "" && $hold eq "" && [worst $corner max -from [get_ports $name]] eq ""} {
                lappend lacking $name
                continue
            }
            set values [list [expr {$setup eq "" ? "-inf" : $period - $setup}] [expr {$hold eq "" ? "-inf" : -$hold}]]
        } else {
            set late [worst $corner max -through [get_pins u_block/$name]]
            set early [worst $corner min -through [get_pins u_block/$name]]
            if {$late eq "" || $early eq ""} {
                lappend lacking $name
                continue
            }
            set values [list [expr {$period - $late}] $early]
        }
        if {[dict exists $figures $group]} {
            lassign [dict get $figures $group] first second
            set early [expr {$direction eq "INPUT" ? "max" : "min"}]
            set values [list [expr {max($first, [lindex $values 0])}] [tcl::mathfunc::$early $second [lindex $values 1]]]
        }
        dict set figures $group $values
        dict set directions $group $direction
    }

    # Allow only the listed ports to go without arcs
    set unexpected {}
    foreach name $lacking {
        set listed 0
        foreach pattern $untimed {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {!$listed} {
            lappend unexpected $name
        }
    }
    set lacking [lsort -unique [lmap name $lacking {regsub {\[\d+\]$} $name {[*]}}]]
    check {![llength $unexpected]} "$corner model times every pin but [join $lacking {, }][expr {[llength $unexpected] ? ", which lacks [join $unexpected {, }]" : ""}]"
    dict for {group values} $figures {
        lassign $values first second
        if {[dict get $directions $group] eq "INPUT"} {
            puts [format "views: %s %-18s setup %s, hold %s" $corner $group [picoseconds $first] [picoseconds $second]]
        } else {
            puts [format "views: %s %-18s clock to output %7.1f ps late, %7.1f ps early" $corner $group $first $second]
        }
    }
}

if {$failures} {
    utl::error FLW 542 "views: $failures checks of the abstract and the timing models failed"
}
puts "views: model read back in ${design}_top at [join $::env(CORNERS) {, }]"
