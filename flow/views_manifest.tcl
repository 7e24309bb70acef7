#!/usr/bin/env tclsh
# Hand-off manifest

lassign $argv views database commit
set design elche_pni

# Describe each view by its name
set kinds {
    {elche_pni.odb        "copy of the flow's final database"                 "routed database"}
    {elche_pni.def        "copy of the flow's final DEF"                      "routed DEF"}
    {elche_pni.gds        "copy of the flow's final GDS"                      "layout, SRAMs as empty cells"}
    {elche_pni.v          "copy of the flow's final netlist"                  "netlist without supplies"}
    {elche_pni_power.v    "flow/views_abstract.tcl, write_verilog"            "netlist with supplies, every instance"}
    {elche_pni_scan_chains.txt "copy of the flow's chain list"                "scan chains, flops by position"}
    {elche_pni_spares.txt "flow/views_spares.tcl"                             "spare cells, name, cell and place"}
    {elche_pni.lef        "flow/views_abstract.tcl"                           "abstract, M8 and M9 supply pins"}
    {elche_pni_*.lib      "flow/views.tcl, write_timing_model"                "timing model, func mode"}
    {elche_pni_*.spef     "flow/views.tcl, extract_parasitics"                "parasitics, one rules set"}
    {elche_pni_*.sdc      "flow/views_sdc.tcl"                                "stand-alone constraints"}
    {memories/memories.tcl "copy of the memory set-up script"                 "SRAM list for the flow"}
    {memories/*_masters.txt "flow/memories.tcl"                               "allowed and withdrawn SRAMs"}
    {memories/*.lef       "copy from the kit"                                 "SRAM abstract"}
    {memories/*.lib       "copy from the kit"                                 "SRAM timing, typical only"}
}

# List the files, and fail on a missing view
set files [lsort [concat [glob -nocomplain -tails -directory $views *] \
    [lmap name [glob -nocomplain -tails -directory $views/memories *] {string cat memories/ $name}]]]
set rows {}
foreach kind $kinds {
    lassign $kind pattern maker contents
    set matched [lsearch -all -inline -glob $files $pattern]
    if {![llength $matched]} {
        puts stderr "views: no $pattern in $views"
        exit 1
    }
    foreach name $matched {
        if {[lsearch -index 0 -exact $rows $name] < 0} {
            lappend rows [list $name $maker $contents]
        }
    }
}

# Write the manifest
set stamp [clock format [file mtime $database] -format "%Y-%m-%d %H:%M"]
set out [open $views/MANIFEST.txt w]
puts $out "Elche-PNI hand-off views"
puts $out ""
puts $out "Database: $database, written $stamp"
puts $out "Commit:   $commit"
puts $out "Made by:  make views, [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
puts $out ""
puts $out [format "%-31s %-40s %s" File "Made by" Contents]
foreach row $rows {
    lassign $row name maker contents
    puts $out [format "%-31s %-40s %s" $name $maker $contents]
}
close $out
puts "views: wrote MANIFEST.txt, [llength $rows] files"
foreach name [lsort [lmap name $files {expr {[lsearch -index 0 -exact $rows $name] < 0 && $name ne "memories" ? $name : [continue]}}]] {
    puts "views: $name is in $views but no view"
}
