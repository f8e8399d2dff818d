# ------------------------------------------------------------------------------
# macros.tcl
# Places the ten SRAMs as five facing pairs
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan.tcl]

global fdxec_geometry fdxec_srams

set fdxec_geometry [::fdxec::geometry]
set fdxec_srams    [::fdxec::srams]
set fdxec_y        [dict get $fdxec_geometry sram_y]

# West bank mirrored (MY) so that both banks of a pair show their pins to the channel
foreach place [dict get $fdxec_geometry places] {
    lassign $place field bank x orient
    set inst [dict get $fdxec_srams $field $bank]
    place_macro -macro_name [$inst getName] -location [list $x $fdxec_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "SRAM %-3s bank %s  %-40s x %9.3f y %9.3f %s" $field $bank [$inst getName] $x $fdxec_y $orient]
}

foreach channel [dict get $fdxec_geometry channels] {
    lassign $channel west east
    puts [format "Channel %9.3f to %9.3f, %.3f um" $west $east [expr {$east - $west}]]
}
puts [format "South band %.3f um, north band %.3f um" [dict get $fdxec_geometry south] [dict get $fdxec_geometry north]]

if {[::fdxec::env FDXEC_REGIONS 1]} {
    ::fdxec::make_regions $fdxec_geometry
}

# The bus nets run unbuffered over the SRAMs, where no cell can stand.
foreach net [::fdxec::bus_nets] { $net setDoNotTouch 1 }
