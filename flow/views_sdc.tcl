# Stand-alone constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(VIEW_MODE)
set source_sdc $::env(VIEW_SDC)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set design $::env(DESIGN_NAME)
puts "views: $mode constraints from $source_sdc at [join $::env(CORNERS) {, }]"

# Read the libraries, the database and each corner's parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $views/$design.odb
proc read_parasitics {} {
    upvar #0 views views design design
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $views/${design}_$corner.spef
    }
}
read_parasitics

# Find the constraint commands that the file uses
set handle [open $source_sdc]
set lines [split [read $handle] "\n"]
close $handle
set commands {}
foreach line $lines {
    if {[regexp {^\s*((?:set|create|unset)_\w+|group_path)\s} $line -> command]} {
        lappend commands $command
    }
}
set commands [lsort -unique $commands]

# Record each of them as applied, by the line of the file that gave it
# The sign-off helper resolves budgets to reference pins on this database, and loops and
# conditions are run, so the record holds plain commands only.
set applied {}
proc record {command operation} {
    upvar #0 applied applied source_sdc source_sdc
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]
            && [file normalize [dict get $frame file]] eq [file normalize $source_sdc]} {
            lappend applied [list [dict get $frame line] $command]
            return
        }
    }
}
foreach command $commands {
    trace add execution $command enter record
}
set ::clock_tree_built 1
source $source_sdc
foreach command $commands {
    trace remove execution $command enter record
}
read_parasitics

# Report how far each reference register lies from the mean arrival
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    set means {}
    foreach corner $::env(CORNERS) {
        dict set means $corner [mean_clock_arrival $clock $corner]
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set offsets {}
    foreach corner $::env(CORNERS) {
        set offset [expr {[dict get $times $clock $corner] * 1e12 - [dict get $means $corner]}]
        lappend offsets [format "%+.1f ps at %s" $offset $corner]
    }
    puts "views: $clock budgets from [get_full_name $pin], [join $offsets {, }] from the mean"
}

# Name objects as a query that finds them again
proc object_text {value} {
    if {![llength $value]} {
        return ""
    }
    set names {}
    set type ""
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> item_type] || ($type ne "" && $item_type ne $type)} {
            return ""
        }
        set type $item_type
        switch $type {
            Clock { lappend names [get_name $item] }
            LibertyCell { lappend names "*/[get_name $item]" }
            default { lappend names [get_full_name $item] }
        }
    }
    set names [lsort -dictionary -unique $names]
    switch $type {
        Port {
            # Name a whole bus by its pattern
            set buses {}
            foreach name $names {
                if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
                    dict lappend buses $bus $name
                }
            }
            dict for {bus bits} $buses {
                if {[llength $bits] == [llength [get_ports -quiet "$bus\[*\]"]]} {
                    set names [lmap name $names {expr {$name in $bits ? [continue] : $name}}]
                    lappend names "$bus\[*\]"
                }
            }
            return "\[get_ports {[join [lsort -dictionary $names]]}\]"
        }
        Pin { return "\[get_pins {[join $names]}\]" }
        Clock { return "\[get_clocks {[join $names]}\]" }
        LibertyCell { return "\[get_lib_cells {[join $names]}\]" }
        Instance { return "\[get_cells {[join $names]}\]" }
        Net { return "\[get_nets {[join $names]}\]" }
    }
    error "views: no query for a $type"
}
proc command_text {command} {
    set words [list [lindex $command 0]]
    foreach argument [lrange $command 1 end] {
        set text [object_text $argument]
        lappend words [expr {$text ne "" ? $text : [list $argument]}]
    }
    return [join $words " "]
}

# Write the applied commands in their order, each after the comments above its line
set out [open $views/${design}_$mode.sdc w]
puts $out "[lindex $lines 0], resolved on the routed database"
puts $out ""
puts $out "# Written by flow/views_sdc.tcl from $source_sdc on $design.odb,"
puts $out "# commit $::env(VIEWS_COMMIT)."
puts $out "# Port budgets count from the register nearest the mean clock arrival at every corner,"
puts $out "# which -reference_pin names."
puts $out ""
set blank 1
proc comments {from to} {
    upvar #0 lines lines out out blank blank
    foreach line [lrange $lines $from $to] {
        set text [string trim $line]
        if {$text eq "" && !$blank} {
            puts $out ""
            set blank 1
        } elseif {[string index $text 0] eq "#"} {
            puts $out $text
            set blank 0
        }
    }
}
set position 0
foreach item $applied {
    lassign $item number command
    if {$number - 1 > $position} {
        comments [expr {$position + 1}] [expr {$number - 2}]
        set position [expr {$number - 1}]
    }
    puts $out [command_text $command]
    set blank 0
}
comments [expr {$position + 1}] end
close $out
puts "views: wrote ${design}_$mode.sdc, [llength $applied] commands"

# Fail on a constraint line that was never applied
set used [lsort -unique -integer [lmap item $applied {lindex $item 0}]]
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*((?:set|create|unset)_\w+|group_path)\s} $line] && $number ni $used} {
        utl::error FLW 521 "views: line $number of $source_sdc was never applied: [string trim $line]"
    }
}

# Keep the constraint checks and the timing that the file gives, for the read-back
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set out [open $work/${mode}_check_setup.txt w]
puts -nonewline $out $setup_report
close $out
set out [open $work/${mode}_timing.txt w]
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        set line [format "%s %s %.1f %.1f" $corner $delay \
            [sta::worst_slack -scene $corner -$delay] [sta::total_negative_slack -scene $corner -$delay]]
        puts $out $line
        puts "views: worst and total negative slack $line"
    }
}
close $out
