# Read back the power-aware netlist and the scan chains

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Read the kit's LEFs and the SRAM views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [lsearch -all -inline -not $::env(ADDITIONAL_LEFS) */fakeram*] \
        [glob $views/memories/*.lef]] {
    read_lef $lef
}

# Link the netlist without timing views, as LVS takes it
suppress_message ORD 2011
read_verilog $views/${design}_power.v
link_design $design
set block [ord::get_db_block]

# Count the DEF's components
set handle [open $views/$design.def]
while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)} $line -> components]} {
        break
    }
}
close $handle
if {![info exists components]} {
    utl::error FLW 561 "views: $design.def has no COMPONENTS section"
}

# Check every supply pin of every instance
set instances [llength [$block getInsts]]
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set supply_ports [llength [lmap name {VDD VSS} {expr {[$block findBTerm $name] eq "NULL" ? [continue] : $name}}]]
puts "views: power netlist has $instances instances against $components in the DEF, $supply_pins supply pins,\
    [llength $open_pins] not on their net, $supply_ports supply ports"
if {[llength $open_pins]} {
    puts "views: not on their net: [join [lrange $open_pins 0 9] {, }]"
}
if {$instances != $components || [llength $open_pins] || $supply_pins < 2 * $instances || $supply_ports != 2} {
    utl::error FLW 562 "views: the power-aware netlist does not match the layout"
}

# Find each flop of the chain list in the netlist
set handle [open $views/${design}_scan_chains.txt]
set lengths {}
set clocks {}
set wrong {}
while {[gets $handle line] >= 0} {
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s*$} $line -> chain clock position name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
        lappend wrong $name
    }
    dict incr lengths $chain
    dict set clocks $chain $clock
}
close $handle
set scan_inputs [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
puts "views: scan chains [join [lmap {chain length} $lengths {string cat $chain: $length " " [dict get $clocks $chain]}] {, }]"
if {[llength $wrong] || [dict size $lengths] != $scan_inputs} {
    utl::error FLW 563 "views: [dict size $lengths] chains for $scan_inputs scan inputs,\
        [llength $wrong] listed flops missing or not scan flops: [join [lrange $wrong 0 9] {, }]"
}
puts "views: power-aware netlist and [dict size $lengths] scan chains read back"
