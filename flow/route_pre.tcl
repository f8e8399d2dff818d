# ------------------------------------------------------------------------------
# route_pre.tcl
# Through-bus nets on M7 alone, before global routing
# ------------------------------------------------------------------------------

# The 130 bus nets cross the SRAMs between the two stages of the bus. On M7
# they run straight over the EQ pair, clear of the M5 and M6 tracks that the
# other nets need over the macros.
source [file join [file dirname [info script]] floorplan.tcl]
source $::env(PNR_HOOKS)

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
puts "Through-bus: [llength $fdxec_bus_nets] nets on M7"
