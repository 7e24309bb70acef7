# Stage timing report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)

# Read the libraries and the database, but not the stage's SDC
# The constraints come from the committed SDC alone, as in sign-off: an input delay with a
# reference pin that a second SDC replaces makes OpenSTA crash later.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source flow/register_cones.tcl
puts "stage report: $stage"

# Estimate or extract parasitics for the stage
set_wire_rc -clock -layer M5
set extracted_dir $::env(OBJECTS_DIR)/stage_report
if {[string index $stage 0] >= 5 && ![string match 5_1_* $stage]} {
    file mkdir $extracted_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $extracted_dir/$stage.spef
    set parasitics "extracted, each corner"
} elseif {[string match 5_1_* $stage] && [grt::have_routes]} {
    set parasitics "global route"
} else {
    set parasitics "placement"
}
proc load_parasitics {parasitics spef} {
    switch $parasitics {
        "global route" { estimate_parasitics -global_routing }
        "placement" { estimate_parasitics -placement }
        default {
            foreach corner $::env(CORNERS) {
                read_spef -corner $corner $spef
            }
        }
    }
}
load_parasitics $parasitics $extracted_dir/$stage.spef
puts "stage report: parasitics from $parasitics"

# Read the constraints as sign-off does
# Parasitics come first, so that the mean arrival counts the wires, and again after the
# SDC's loads. Clocks propagate once the tree is built, and the port budgets then follow
# its mean arrival. A sign-off mode's SDC can stand in for the flow's (REPORT_SDC).
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
set sdc_file [expr {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne "" ? $::env(REPORT_SDC) : $::env(FLOW_SDC_FILE)}]
source $sdc_file
puts "stage report: constraints from $sdc_file"
load_parasitics $parasitics $extracted_dir/$stage.spef
if {[array exists ::clock_arrival::chosen]} {
    puts "stage report: port budgets count from [join [array names ::clock_arrival::chosen] {, }]"
}

# Count cells and area
set cells 0
set buffers 0
set hold_buffers 0
set flavours(L) 0
set flavours(R) 0
set flavours(SL) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        incr flavours($flavour)
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
        incr buffers
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts [format "stage report: %d cells, %d buffers, %d hold buffers, SLVT %.1f%%" $cells $buffers $hold_buffers \
    [expr {100.0 * $flavours(SL) / max($cells, 1)}]]
report_design_area

# Report setup and hold
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        set failing [llength [find_timing_paths -path_delay $delay -scenes $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
        puts [format "stage report: %s %s worst slack %s ps, %d failing endpoints" $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $worst $failing]
    }
}
report_tns -max
report_tns -min
report_wns -max
report_wns -min

# Group the failing setup endpoints
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set from [regsub -all {\[[0-9]+\]|[0-9]+} [get_full_name [get_property $path startpoint]] {*}]
    set to [regsub -all {\[[0-9]+\]|[0-9]+} [get_full_name [get_property $path endpoint]] {*}]
    set key "$from -> $to"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, [get_property $path slack])}]]
}
foreach key [dict keys $groups] {
    lassign [dict get $groups $key] count worst
    puts [format "stage report: failing %5d %8.1f  %s" $count $worst $key]
}

# Show the worst paths and the tree
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
if {$::clock_tree_built} {
    # Compare clock pins with the registers' mean arrival at each corner
    # Arrivals are taken midway between early and late, as the port budgets take them.
    foreach corner $::env(CORNERS) {
        set mean($corner) [mean_clock_arrival clk $corner]
        puts [format "stage report: clk mean register arrival at %s %.1f ps" $corner $mean($corner)]
    }
    proc offsets {pins} {
        upvar mean mean
        set found {}
        foreach pin $pins {
            set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
            foreach corner [array names mean] {
                dict lappend found $corner [expr {[dict get $times clk $corner] * 1e12 - $mean($corner)}]
            }
        }
        return $found
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
        set name [get_full_name $pin]
        set text {}
        dict for {corner values} [offsets [list $name]] {
            lappend text [format "%+.1f ps at %s" [lindex $values 0] $corner]
        }
        puts "stage report: $name clock [join $text {, }] from the mean"
    }

    # Compare the registers on IQ port paths
    foreach {side pattern} {inputs {iq_in_*} outputs {iq_out_*}} {
        set pins [lmap register [port_registers $pattern] {set register "$register/CLK"}]
        if {[llength $pins] == 0} {
            continue
        }
        set text {}
        dict for {corner values} [offsets $pins] {
            lappend text [format "%+.1f to %+.1f ps at %s" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
        }
        puts "stage report: [llength $pins] registers on IQ $side, clock [join $text {, }] from the mean"
    }

    report_clock_skew -setup
    report_clock_skew -hold
    report_clock_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
