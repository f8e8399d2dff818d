# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid: M1 and M2 rails, straps on M9, band feeds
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

# M3 to M6 belong to the signals, and M7 too but for the narrow band feeds
# below. Each M9 strap drops a via stack to the rails wherever it crosses a
# rail of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set fdxec_lx [dict get $fdxec_geometry core_lx]
foreach strap [::fdxec::straps $fdxec_geometry] {
    lassign $strap net centre width
    # pdngen takes the offset to the centre of the strap
    set offset [expr {$centre - $fdxec_lx}]
    add_pdn_stripe -grid core -layer M9 -width $width -pitch 1000 \
        -offset $offset -number_of_straps 1 -nets $net
}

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
# Band feeds between the M9 straps
# ------------------------------------------------------------------------------

# A rail of the bands that runs more than 12 um between two straps of its
# net, or past the last strap to the core edge, and every channel rail, gets
# a further feed from a narrow M7 strap: at the middle of the gap, a third
# of the way in from the core edge, or 3 um inside the channel's rail end.
# The M7 straps are fed from the M9 straps over M8 straps that lie half a
# row off the rails, so that they cross no stack from M9 to a rail. An M8
# strap over a rail takes the place of that rail's stacks at every M9 strap
# it crosses, and pdngen joins it to the rail at one point only. pdngen
# trims the M7 straps to the rows they feed, so none crosses an SRAM, and
# none stands among the through-bus tracks.
set band_row    0.27
set band_every  4
set band_m8     0.12
set band_m7     0.288
set band_gap    12.0
set band_lx     [dict get $fdxec_geometry core_lx]
set band_ly     [dict get $fdxec_geometry core_ly]
set band_ux     [dict get $fdxec_geometry core_ux]
set band_south  [expr {int(floor(([dict get $fdxec_geometry sram_y] - [dict get $fdxec_geometry halo_y] - $band_ly) / $band_row))}]
set band_north  [expr {int(ceil(([dict get $fdxec_geometry sram_top] + [dict get $fdxec_geometry halo_y] - $band_ly) / $band_row))}]
set band_top    [expr {int(floor(([dict get $fdxec_geometry core_uy] - $band_ly) / $band_row))}]

# M8: VDD above rows 0, 4, 8 and on, VSS above rows 2, 6, 10 and on
foreach {net start} [list VDD 0 VSS [expr {$band_every / 2}]] {
    foreach {first last} [list $start $band_south [expr {$band_north + $start}] $band_top] {
        add_pdn_stripe -grid core -layer M8 -width $band_m8 -pitch [expr {$band_every * $band_row}] \
            -offset [expr {($first + 0.5) * $band_row}] \
            -number_of_straps [expr {($last - 1 - $first) / $band_every + 1}] -nets $net
    }
}

# M7 at each long gap, and near the channel rails' far ends
set band_bus    [::fdxec::bus_tracks $fdxec_geometry]
set band_straps [::fdxec::straps $fdxec_geometry]
set band_feeds  {}
foreach net {VDD VSS} {
    set centres [list $band_lx]
    foreach strap $band_straps {
        lassign $strap strap_net centre width
        if {$strap_net eq $net} { lappend centres $centre }
    }
    lappend centres $band_ux
    foreach west [lrange $centres 0 end-1] east [lrange $centres 1 end] {
        if {$west == $band_lx} {
            lappend band_feeds $net [expr {$west + ($east - $west) / 3.0}]
        } elseif {$east == $band_ux} {
            lappend band_feeds $net [expr {$east - ($east - $west) / 3.0}]
        } elseif {$east - $west > $band_gap} {
            lappend band_feeds $net [expr {($west + $east) / 2.0}]
        }
    }
}

# A channel rail ends 2 um short of the SRAM and 5.5 um past the VDD strap
# at its west end and the VSS strap at its east end, where the SRAM clock
# buffers stand. The feed stands 2 um clear of the other net's strap there:
# at 1 um, pdngen left out that strap's stacks to the top channel rails.
foreach channel [dict get $fdxec_geometry channels] {
    lassign $channel west east
    lappend band_feeds VDD [expr {$west + 5.0}] VSS [expr {$east - 5.0}]
}

foreach {net x} $band_feeds {
    foreach strap $band_straps {
        set centre [lindex $strap 1]
        if {abs($x - $centre) < 1.0} { set x [expr {$centre + ($x < $centre ? -1.0 : 1.0)}] }
    }
    if {($x > [lindex $band_bus 0] - 1.0 && $x < [lindex $band_bus 64] + 1.0) ||
        ($x > [lindex $band_bus 65] - 1.0 && $x < [lindex $band_bus end] + 1.0)} continue
    add_pdn_stripe -grid core -layer M7 -width $band_m7 -pitch 1000 \
        -offset [expr {$x - $band_lx}] -number_of_straps 1 -nets $net
}

add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.114 -max_columns 3 -ongrid {M6}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The M9 straps over each SRAM land on its M4 supply pins. The grid keeps to
# the SRAM's outline: a halo would reach over the abutting neighbour and cut
# the strap that stands near its back. Stacks as wide as the strap left M7
# pads wider than the kit's 640 nm, so these take two columns of cuts too.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo 0.1
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
