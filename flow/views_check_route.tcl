# Route a small top to the abstract's pins

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set design $::env(DESIGN_NAME)

# Read the technology, the site and the abstract, and link the top of the model check
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/$design.lef
read_verilog $work/model_top.v
link_design ${design}_top
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster $design]

# Find the grid of every track pitch, the row and the site
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set grid 1
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set grid [expr {[$found getWidth] * [$found getHeight] / [gcd [$found getWidth] [$found getHeight]]}]
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] >= 1} {
        set grid [expr {$grid * [$layer getPitch] / [gcd $grid [$layer getPitch]]}]
    }
}
set dbu [$tech getDbUnitsPerMicron]
puts "views: the block's tracks and rows repeat every [expr {double($grid) / $dbu}] um"

# Place the block on that grid with a margin for the top's pins
set margin [expr {2 * $grid}]
set width [expr {(([$master getWidth] + $grid - 1) / $grid) * $grid + 2 * $margin}]
set height [expr {(([$master getHeight] + $grid - 1) / $grid) * $grid + 2 * $margin}]
set die [list 0 0 [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
initialize_floorplan -die_area $die -core_area $die -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5

# Route every pin from the top's edge
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $work/route_drc.rpt
set violations [drt::detailed_route_num_drvs]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "views: routed [llength [$block getNets]] nets to the block's pins, $unrouted unrouted, $violations violations"
if {$unrouted || $violations} {
    utl::error FLW 571 "views: a router could not reach every pin of the abstract cleanly"
}
puts "views: abstract routed to in ${design}_top"
