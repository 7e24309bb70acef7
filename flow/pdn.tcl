# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M9, pins on M9
# Straps of 1.8 um with the 1.0 um that wide M9 needs between them give each net a third of
# M9; doc/plan.rst (Power) derives the widths and pitches. The M8 mesh follows in pdn_mesh.tcl.
set strap_width 1.8
set strap_spacing 1.0
set strap_pitch [expr {2 * ($strap_width + $strap_spacing)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
    -spacing $strap_spacing -offset 1.0

# Join rails to M9 by via stacks
# One cut a level keeps each stack to a few tracks of M3 to M7; a rail stack carries microamperes.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 1 -max_rows 1

# Reach the macros' M4 supply pins from M9
# Four cuts a level: each macro draws about 7 mA through the stacks on its pins. Across M5
# and M7 a pad must stay under 0.48 and 0.64 um and must not be an even multiple of the
# layer's minimum width: four cuts at 0.114 um make 0.366 and 0.374 um.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
# A halo of 0.1 um above and below keeps the stacks of the rail 0.27 um from a macro's edge.
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE \
    -halo {0.54 0.1 0.54 0.1}
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch 0.114 -max_columns 4 -max_rows 1
