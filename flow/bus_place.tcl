# ------------------------------------------------------------------------------
# bus_place.tcl
# Lines up the through-bus drivers and registers with their tracks
# ------------------------------------------------------------------------------

# Each bus net runs from an inverter in the south band to the D pin of a
# second-stage register in the north band. With both pins on one M7 track
# the net's shortest route is one straight M7 wire over the SRAMs. Placed
# freely, a third of the nets jogged on M6 over the macros. The pin tracks
# themselves are left to the port nets in the bands.
# The inverters stand in rows just under the SRAMs and the registers just
# over them, staggered over as many rows as their width needs. Both are held
# in place and size: the placer, legalizer and repair leave them alone.

source [file join [file dirname [info script]] floorplan.tcl]

global block dbu bus_site bus_taken

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bus_geometry [::fdxec::geometry]
set bus_tracks [::fdxec::bus_tracks $bus_geometry]
set bus_driver [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
set bus_site [[[lindex [$block getRows] 0] getSite] getWidth]

# Rows by their y, and the boxes that fixed cells already take in each
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $x [$row getOrient]]
}
set bus_taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bus_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc bus_free {y x0 x1} {
    global bus_taken
    if {![dict exists $bus_taken $y]} { return 1 }
    foreach span [dict get $bus_taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# x of a pin in its cell: the middle of its tallest shape, where the router
# reaches it from above
proc bus_pin_offset {master pin} {
    set best 0
    set offset ""
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$height > $best} {
                set best $height
                set offset [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    if {$offset eq ""} { error "pin $pin of [$master getName] has no shape" }
    return $offset
}

# Places a cell so that one of its pins lies on x, in the first row of the
# list where it fits, and returns the row's y
proc bus_put {inst pin x candidates rows} {
    global block dbu bus_site bus_taken
    set width [[$inst getMaster] getWidth]
    foreach y $candidates {
        lassign [dict get $rows $y] origin orient
        $inst setOrient $orient
        set offset [bus_pin_offset [$inst getMaster] $pin]
        set left [expr {$origin + round(($x * $dbu - $offset - $origin) / double($bus_site)) * $bus_site}]
        set right [expr {$left + $width}]
        if {![bus_free $y [expr {$left - 2 * $bus_site}] [expr {$right + 2 * $bus_site}]]} continue
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        dict lappend bus_taken $y [list $left $right]
        return $y
    }
    error "no row has room for [$inst getName] at x $x"
}

set height [[[lindex [$block getRows] 0] getSite] getHeight]
set south_top [expr {round(([dict get $bus_geometry sram_y] - [dict get $bus_geometry halo_y]) * $dbu)}]
set north_bottom [expr {round(([dict get $bus_geometry sram_top] + [dict get $bus_geometry halo_y]) * $dbu)}]
set south_rows [lsort -integer -decreasing [lmap y [dict keys $rows] {
    if {$y + $height > $south_top || $y < $south_top - 6 * $dbu} continue
    set y
}]]
set north_rows [lsort -integer [lmap y [dict keys $rows] {
    if {$y < $north_bottom} continue
    set y
}]]

# ------------------------------------------------------------------------------
# Drivers and registers, bit by bit
# ------------------------------------------------------------------------------

set bit 0
# Of the two M7 tracks between a bit's pin track and the next, the bus net
# takes the one that the pins, on the site grid, come nearest to: both pins
# then stand under it, and the router needs no jog to reach it.
set site_um [expr {$bus_site / double($dbu)}]
set row_x [expr {[lindex [dict get $rows [lindex $south_rows 0]] 0] / double($dbu)}]
proc bus_miss {x origin site offset} {
    set left [expr {$origin + round(($x - $offset - $origin) / $site) * $site}]
    expr {abs($left + $offset - $x)}
}
set pin_offset [expr {[bus_pin_offset $bus_driver Y] / double($dbu)}]

foreach register [::fdxec::bus_registers] {
    set x [expr {[lindex $bus_tracks $bit] + 0.064}]
    if {[bus_miss [expr {$x + 0.064}] $row_x $site_um $pin_offset] < [bus_miss $x $row_x $site_um $pin_offset]} {
        set x [expr {$x + 0.064}]
    }
    set net [[$register findITerm D] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
        error "bus bit $bit is driven by [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}], not an inverter"
    }
    $driver swapMaster $bus_driver

    # The staggered rows of each kind are tried from the SRAM side outward.
    set driver_rows [concat [lrange $south_rows [expr {$bit % 2}] end] [lrange $south_rows 0 [expr {$bit % 2 - 1}]]]
    set register_rows [concat [lrange $north_rows [expr {$bit % 8}] end] [lrange $north_rows 0 [expr {$bit % 8 - 1}]]]
    bus_put $driver Y $x $driver_rows $rows
    bus_put $register D $x $register_rows $rows
    incr bit
}
puts "Through-bus: $bit drivers and registers on their tracks"
