# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid: M1 and M2 rails, straps on M9
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan.tcl]

global fdxec_geometry

set fdxec_geometry [::fdxec::geometry]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# No straps on M3 to M7: they belong to the signals. Each M9 strap drops a via
# stack to the rails wherever it crosses a rail of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set fdxec_lx [dict get $fdxec_geometry core_lx]
foreach strap [::fdxec::straps $fdxec_geometry] {
    lassign $strap net centre width
    # pdngen takes the offset to the centre of the strap
    set offset [format %.3f [expr {$centre - $fdxec_lx}]]
    add_pdn_stripe -grid core -layer M9 -width $width -pitch 1000 \
        -offset $offset -number_of_straps 1 -nets $net
}

# No straps on M8: over the rows they would stand in the way of the stacks
# from M9 to the rails, and running along the rails they would feed only the
# rails under them. The M9 straps are the block's supply pins, so each is
# fed along its whole length.
# The stacks keep their cuts 114 nm apart on every layer: pdngen's own
# arrays stand too close for the kit's rules on V6 and V8. A stack as wide
# as its strap closed a 1.6 um column of M3, M5 and M7 at every rail it met,
# which crowded M2 beside every strap and overflowed global routing there.
# Three columns of cuts, 0.26 um wide, still leave the column open. V5 keeps
# a single cut, because its M5 pad is too short for a second one at this
# pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 3 -ongrid {M6}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The M9 straps over each SRAM land on its M4 supply pins. The grid keeps to
# the SRAM's outline: a halo would reach over the abutting neighbour and cut
# the strap that stands near its back. Stacks as wide as the strap left M7
# pads wider than the kit's 640 nm, so these take two columns of cuts too.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo 0.1
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
