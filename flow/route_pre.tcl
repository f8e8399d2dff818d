# ------------------------------------------------------------------------------
# route_pre.tcl
# Through-bus nets on M7 alone, before global routing
# ------------------------------------------------------------------------------

# The 130 bus nets cross the SRAMs between the two stages of the bus. On M7
# they run straight over the EQ pair, clear of the M5 and M6 tracks that the
# other nets need over the macros.
source [file join [file dirname [info script]] floorplan.tcl]
source $::env(PNR_HOOKS)

# Once any end fails after global routing, the stock repair sizes every
# cell together, and took 9,418 cells to another threshold (SLVT from 22.7%
# to 36.8% of the cells, over the specification's 35%). Here it changes only
# the cells of failing paths.
# Every stack to the rails puts a pad on an M6 track, which global routing
# counts as blockage, so M6 keeps a third less of its tracks than the other
# layers. Its reserve for detailed routing is 0.20 in place of the
# platform's 0.25: with 0.25 one M6 edge stayed one track over, with free
# tracks, in four placements of release 1.4.
set_global_routing_layer_adjustment M6 0.20

fdxec_local_setup_repair

source [file join [file dirname [info script]] keepoff.tcl]
::fdxec::keepoff_move "setup repair"

# The repair after global routing legalizes its cells, and in run r30's first
# build that moved a leaf clock buffer onto a rail end, where the ECO stage
# found it. The drivers placed off the rail ends are held there from now on.
foreach inst [::fdxec::keepoff_drivers] { $inst setPlacementStatus FIRM }
puts "Keep-off: [llength [::fdxec::keepoff_drivers]] clock and port drivers held in place"

# The length bound, 15 um over the straight route from the south rows to the
# north rows, has the router lay these nets first, so that no other net
# takes a piece of their tracks over the SRAMs.
set fdxec_bus_nets [lmap net [::fdxec::bus_nets] { $net getName }]
fdxec_net_layers [get_nets $fdxec_bus_nets] M7 190

# The bus takes every third M7 track over the EQ pair, and nets that crossed
# it took short pieces of those tracks and made bus nets jog. Half of M7 in
# the bus area is held back in global routing, which leaves the other nets
# a few tracks there and sends the rest over M5.
set fdxec_geometry [::fdxec::geometry]
set fdxec_tracks [::fdxec::bus_tracks $fdxec_geometry]
set_global_routing_region_adjustment [list [expr {[lindex $fdxec_tracks 0] - 0.1}] \
    [dict get $fdxec_geometry sram_y] [expr {[lindex $fdxec_tracks end] + 0.2}] \
    [dict get $fdxec_geometry sram_top]] -layer M7 -adjustment 0.5

# Clock nets are routed before every other net, and a tree net between
# buffers in the EQ channel took a piece of a bus track on M7 (bit 84 of the
# first layout with SLVT-free registers). Tree nets whose pins span a bus
# track within the SRAM row stay on M2 to M6. A net whose pins all lie in the
# EQ channel, between the two halves of the bus, keeps M7.
set fdxec_bus_lx [expr {[lindex $fdxec_tracks 0] - 0.2}]
set fdxec_bus_ux [expr {[lindex $fdxec_tracks end] + 0.2}]
set fdxec_row_ly [dict get $fdxec_geometry sram_y]
set fdxec_row_uy [dict get $fdxec_geometry sram_top]
set fdxec_dbu    [dict get $fdxec_geometry dbu]
set fdxec_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs [expr {$x / double($fdxec_dbu)}]
        lappend ys [expr {$y / double($fdxec_dbu)}]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    if {[lindex $xs end] < $fdxec_bus_lx || [lindex $xs 0] > $fdxec_bus_ux} continue
    if {[lindex $ys end] < $fdxec_row_ly || [lindex $ys 0] > $fdxec_row_uy} continue
    set spans 0
    foreach track $fdxec_tracks {
        if {$track >= [lindex $xs 0] - 0.2 && $track <= [lindex $xs end] + 0.2} { set spans 1; break }
    }
    if {!$spans} continue
    lappend fdxec_clock_nets [$net getName]
}
if {[llength $fdxec_clock_nets] > 0} {
    fdxec_net_layers [get_nets $fdxec_clock_nets] M2-M6
}
puts "Through-bus: [llength $fdxec_bus_nets] nets on M7,\
    [llength $fdxec_clock_nets] clock nets across it kept to M2-M6: $fdxec_clock_nets"
