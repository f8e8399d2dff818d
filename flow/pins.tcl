# ------------------------------------------------------------------------------
# pins.tcl
# Places every port on its edge of the block
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan.tcl]

global fdxec_geometry

set fdxec_geometry [::fdxec::geometry]

proc fdxec_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Spread pins evenly from first to last along one edge
proc fdxec_spread {pins first last} {
    set count [llength $pins]
    set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0}]
    set placed {}
    set i 0
    foreach pin $pins {
        lappend placed [list $pin [expr {$first + $i * $step}]]
        incr i
    }
    return $placed
}

proc fdxec_place {edge layer placed} {
    global fdxec_geometry
    foreach item $placed {
        lassign $item pin pos
        switch $edge {
            west  { set xy [list [dict get $fdxec_geometry die_lx] $pos] }
            east  { set xy [list [dict get $fdxec_geometry die_ux] $pos] }
            south { set xy [list $pos [dict get $fdxec_geometry die_ly]] }
            north { set xy [list $pos [dict get $fdxec_geometry die_uy]] }
        }
        place_pin -pin_name $pin -layer $layer -location $xy -force_to_die_boundary
    }
}

set lx    [dict get $fdxec_geometry core_lx]
set width [dict get $fdxec_geometry width]
set low   [expr {[dict get $fdxec_geometry core_ly] + 1.0}]
set high  [expr {[dict get $fdxec_geometry sram_y] - [dict get $fdxec_geometry halo_y]}]
set channels [dict get $fdxec_geometry channels]
lassign [lindex $channels 2] eq_west eq_east
set middle [expr {($eq_west + $eq_east) / 2.0}]

# ------------------------------------------------------------------------------
# West and east edges, beside the south band
# ------------------------------------------------------------------------------

set west_pins [concat rx_valid rx_ready [fdxec_bits rx_data 46] ref_valid ref_ready [fdxec_bits ref_data 32]]
fdxec_place west M4 [fdxec_spread $west_pins $low $high]

set east_pins [concat eq_valid eq_ready [fdxec_bits eq_data 58]]
fdxec_place east M4 [fdxec_spread $east_pins $low $high]

# ------------------------------------------------------------------------------
# Through-bus, straight across on M7
# ------------------------------------------------------------------------------

set bus_tracks [::fdxec::bus_tracks $fdxec_geometry]
set bus_south {}
set bus_north {}
for {set i 0} {$i < 130} {incr i} {
    lappend bus_south [list "dsb_s_data\[$i\]" [lindex $bus_tracks $i]]
    lappend bus_north [list "dsb_n_data\[$i\]" [lindex $bus_tracks $i]]
}
fdxec_place south M7 $bus_south
fdxec_place north M7 $bus_north
fdxec_place south M5 [list [list dsb_s_valid [expr {$eq_west + 1.0}]] [list dsb_s_ready [expr {$eq_west + 1.5}]]]
fdxec_place north M5 [list [list dsb_n_valid [expr {$eq_west + 1.0}]] [list dsb_n_ready [expr {$eq_west + 1.5}]]]

# ------------------------------------------------------------------------------
# South edge: clock, reset, sideband and scan chains 0 to 6
# ------------------------------------------------------------------------------

fdxec_place south M5 [list [list core_clk $middle] [list core_rst_n [expr {$middle + 2.0}]]]

set sb_cmd [concat sb_cmd_valid sb_cmd_ready [fdxec_bits sb_cmd_data 20]]
fdxec_place south M5 [fdxec_spread $sb_cmd [expr {$lx + 0.03 * $width}] [expr {$lx + 0.12 * $width}]]
set sb_pe [concat sb_pe_valid sb_pe_ready [fdxec_bits sb_pe_data 24]]
fdxec_place south M5 [fdxec_spread $sb_pe [expr {$lx + 0.84 * $width}] [expr {$lx + 0.94 * $width}]]

# Each core chain has its own seventh of the width, in and out at its foot
set strip [expr {$width / 7.0}]
for {set chain 0} {$chain < 7} {incr chain} {
    set base [expr {$lx + $chain * $strip}]
    fdxec_place south M5 [list [list "scan_in\[$chain\]" [expr {$base + 0.45 * $strip}]] \
        [list "scan_out\[$chain\]" [expr {$base + 0.55 * $strip}]]]
}

# ------------------------------------------------------------------------------
# North edge: APB, scan_en and scan chain 7
# ------------------------------------------------------------------------------

# scan_en enters in the middle of the APB pins: its APB-clocked loads count
# as a crossing, bounded from the port's core_clk budget, so they need the
# shortest branch of its tree.
set apb_pins [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [fdxec_bits apb_paddr 12] \
    [fdxec_bits apb_pwdata 32] [fdxec_bits apb_prdata 32] apb_pready apb_pslverr]
set apb_pins [linsert $apb_pins [expr {[llength $apb_pins] / 2}] scan_en]
fdxec_place north M5 [fdxec_spread $apb_pins [expr {$lx + 0.14 * $width}] [expr {$lx + 0.36 * $width}]]
fdxec_place north M5 [list [list "scan_in\[7\]" [expr {$lx + 0.12 * $width}]] \
    [list "scan_out\[7\]" [expr {$lx + 0.125 * $width}]]]
