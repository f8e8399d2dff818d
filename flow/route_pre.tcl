# ------------------------------------------------------------------------------
# route_pre.tcl
# Through-bus nets on M7 alone, before global routing
# ------------------------------------------------------------------------------

# The 130 bus nets cross the SRAMs between the two stages of the bus. On M7
# they run straight over the EQ pair, clear of the M5 and M6 tracks that the
# other nets need over the macros.
source [file join [file dirname [info script]] floorplan.tcl]
source $::env(PNR_HOOKS)

set fdxec_bus_nets [lmap net [::fdxec::bus_nets] { $net getName }]
fdxec_net_layers [get_nets $fdxec_bus_nets] M7
puts "Through-bus: [llength $fdxec_bus_nets] nets on M7"
