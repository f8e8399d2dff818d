# ------------------------------------------------------------------------------
# keepoff.tcl
# Clock and port drivers off the open rail ends
# ------------------------------------------------------------------------------

# A rail that runs past its last via stack is fed from one side, so its drop
# grows with the current drawn on that stretch and with the distance. Clock
# drivers switch every cycle and draw the most, so every clock-net driver and
# every port buffer of a set drive or more stands within a reach of a stack
# of each of its rails. Placement blockages would stop every cell, so the
# drivers are moved here and the rows legalized around them.

source [file join [file dirname [info script]] floorplan.tcl]

namespace eval ::fdxec {
    variable keepoff_reach [env FDXEC_KEEPOFF_REACH 1.5]
    variable keepoff_drive [env FDXEC_KEEPOFF_PORT_DRIVE 4]
}

# M9 strap spans by net, in dbu
proc ::fdxec::strap_spans {} {
    set block [ord::get_db_block]
    set spans [dict create VDD {} VSS {}]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no supply net $name" }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] ne "M9"} continue
                dict lappend spans $name [list [$box xMin] [$box xMax]]
            }
        }
        if {[llength [dict get $spans $name]] == 0} { error "no M9 straps on $name" }
    }
    return $spans
}

# Keep-off zones by row: {y0 y1 x0 x1 end} in dbu, end being the row end
# that the zone touches
proc ::fdxec::keepoff_zones {} {
    variable keepoff_reach
    set block [ord::get_db_block]
    set reach [expr {round($keepoff_reach * [$block getDbUnitsPerMicron])}]
    set spans [strap_spans]
    set zones {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        foreach net {VDD VSS} {
            set stacks {}
            foreach span [dict get $spans $net] {
                lassign $span left right
                if {$right <= $x0 || $left >= $x1} continue
                lappend stacks [expr {(max($left, $x0) + min($right, $x1)) / 2}]
            }
            if {[llength $stacks] == 0} {
                error "row [$row getName] has no $net stack"
            }
            set stacks [lsort -integer $stacks]
            set west [expr {[lindex $stacks 0] - $reach}]
            set east [expr {[lindex $stacks end] + $reach}]
            if {$west > $x0} { lappend zones [list [$box yMin] [$box yMax] $x0 $west west] }
            if {$east < $x1} { lappend zones [list [$box yMin] [$box yMax] $east $x1 east] }
        }
    }
    return $zones
}

# Every buffer, inverter and clock gate on a clock net, from the clock ports
proc ::fdxec::clock_drivers {} {
    set block [ord::get_db_block]
    set found [dict create]
    set nets {}
    foreach port {core_clk apb_pclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "no clock port $port" }
        lappend nets [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                dict set found $inst 1
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                dict set found $inst 1
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    dict keys $found
}

# Buffers and inverters on port nets, of the set drive or more
proc ::fdxec::port_drivers {} {
    variable keepoff_drive
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)[^x]*x(\d+)} [[$inst getMaster] getName] -> kind drive]} continue
            if {$drive >= $keepoff_drive} { dict set found $inst 1 }
        }
    }
    dict keys $found
}

proc ::fdxec::zone_of {inst zones} {
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone y0 y1 x0 x1
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        return $zone
    }
    return ""
}

proc ::fdxec::keepoff_drivers {} {
    lsort -unique [concat [clock_drivers] [port_drivers]]
}

# Drivers in a zone, as {name master x y} in um
proc ::fdxec::keepoff_list {{label ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set zones [keepoff_zones]
    set left {}
    foreach inst [keepoff_drivers] {
        if {[zone_of $inst $zones] eq ""} continue
        lassign [$inst getLocation] x y
        lappend left [list [$inst getName] [[$inst getMaster] getName] \
            [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]]
    }
    puts [format "Keep-off %s: %d zones, %d drivers in them" $label [llength $zones] [llength $left]]
    foreach entry $left { puts "Keep-off $label: [join $entry { }]" }
    return $left
}

# Moves each driver in a zone to the nearest free sites past the zone's inner
# edge, holds it there while the rows are legalized, and tries again from
# further in where a driver is still in a zone.
proc ::fdxec::keepoff_move {label} {
    spread_move $label
    set block [ord::get_db_block]
    set zones [keepoff_zones]
    set drivers [keepoff_drivers]
    set origins [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set origins $row_y [list $row_x [$row getSpacing]]
    }
    set moved 0
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        set taken [dict create]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
        set held {}
        foreach inst $drivers {
            set zone [zone_of $inst $zones]
            if {$zone eq ""} continue
            lassign $zone y0 y1 x0 x1 end
            lassign [$inst getLocation] x y
            if {![dict exists $origins $y]} { error "[$inst getName] stands on no row" }
            lassign [dict get $origins $y] row_x site
            set width [[$inst getMaster] getWidth]
            set step [expr {$attempt * 4 * $site}]
            if {$end eq "west"} {
                set sites [expr {int(ceil(double($x1 + $step - $row_x) / $site))}]
                set direction 1
            } else {
                set sites [expr {int(floor(double($x0 - $width - $step - $row_x) / $site))}]
                set direction -1
            }
            set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
            for {set tries 0} {$tries < 200} {incr tries} {
                set left [expr {$row_x + $sites * $site}]
                set clash 0
                foreach span $used {
                    lassign $span a b
                    if {$left < $b && $left + $width > $a} { set clash 1; break }
                }
                if {!$clash} break
                incr sites $direction
            }
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $left [expr {$left + $width}]]
            lappend held $inst
            incr moved
        }
        if {[llength $held] == 0} break
        detailed_placement
        foreach inst $held { $inst setPlacementStatus PLACED }
    }
    puts "Keep-off $label: $moved moves"
    keepoff_list $label
}

# ------------------------------------------------------------------------------
# Large clock drivers spread over the rail spans
# ------------------------------------------------------------------------------

# Between two stacks a rail is fed from both ends, and its drop peaks where
# large drivers share one span. The tree and the SRAM clock step put two or
# more BUFx8 and larger side by side on one span (138 uA on 14.7 um under the
# through-bus strip), so each span of each rail keeps at most one of them,
# and the others move to the nearest row above or below whose spans of both
# nets are free.

namespace eval ::fdxec {
    variable spread_drive [env FDXEC_SPREAD_DRIVE 8]
    variable spread_rows  [env FDXEC_SPREAD_ROWS 6]
}

# Rail heights of each net, in dbu, from the M1 rails
proc ::fdxec::rail_heights {} {
    set block [ord::get_db_block]
    set heights [dict create VDD {} VSS {}]
    foreach name {VDD VSS} {
        set found [dict create]
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] ne "M1"} continue
                dict set found [expr {([$box yMin] + [$box yMax]) / 2}] 1
            }
        }
        dict set heights $name $found
    }
    return $heights
}

proc ::fdxec::big_clock_drivers {} {
    variable spread_drive
    set big {}
    foreach inst [clock_drivers] {
        if {![regexp {^BUF[^x]*x(\d+)} [[$inst getMaster] getName] -> drive]} continue
        if {$drive >= $spread_drive} { lappend big [list $drive $inst] }
    }
    lmap entry [lsort -integer -decreasing -index 0 $big] { lindex $entry 1 }
}

# Span keys {net rail_y index} of a cell standing at x in the row at y
proc ::fdxec::span_keys {row x spans heights} {
    set box [$row getBBox]
    set keys {}
    foreach net {VDD VSS} {
        set rail ""
        foreach edge [list [$box yMin] [$box yMax]] {
            if {[dict exists [dict get $heights $net] $edge]} { set rail $edge }
        }
        if {$rail eq ""} { return {} }
        set index 0
        foreach span [lsort -integer -index 0 [dict get $spans $net]] {
            lassign $span left right
            if {$right <= [$box xMin] || $left >= [$box xMax]} continue
            if {($left + $right) / 2 < $x} { incr index }
        }
        lappend keys [list $net $rail $index]
    }
    return $keys
}

proc ::fdxec::spread_move {label} {
    variable spread_rows
    set block [ord::get_db_block]
    set spans [strap_spans]
    set heights [rail_heights]
    set zones [keepoff_zones]
    set rows [dict create]
    foreach row [$block getRows] {
        dict lappend rows [lindex [$row getOrigin] 1] $row
    }
    set heights_sorted [lsort -integer [dict keys $rows]]
    set row_height [expr {[lindex $heights_sorted 1] - [lindex $heights_sorted 0]}]
    set taken [dict create]
    set moved 0
    set stuck 0
    set held {}
    foreach inst [big_clock_drivers] {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set centre [expr {$x + $width / 2}]
        set placed 0
        foreach step [list 0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6] {
            if {abs($step) > $spread_rows} continue
            set row_y [expr {$y + $step * $row_height}]
            if {![dict exists $rows $row_y]} continue
            set row ""
            foreach candidate [dict get $rows $row_y] {
                set box [$candidate getBBox]
                if {$x >= [$box xMin] && $x + $width <= [$box xMax]} { set row $candidate }
            }
            if {$row eq ""} continue
            set keys [span_keys $row $centre $spans $heights]
            if {[llength $keys] != 2} continue
            set free 1
            foreach key $keys { if {[dict exists $taken $key]} { set free 0 } }
            if {!$free} continue
            if {$step != 0} {
                set box [$row getBBox]
                set inside 0
                foreach zone $zones {
                    lassign $zone y0 y1 x0 x1
                    if {$y0 == [$box yMin] && $x < $x1 && $x + $width > $x0} { set inside 1 }
                }
                if {$inside} continue
                lassign [$row getOrigin] row_x
                set site [$row getSpacing]
                set snapped [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
                $inst setOrient [$row getOrient]
                $inst setLocation $snapped $row_y
                $inst setPlacementStatus FIRM
                lappend held $inst
                incr moved
            }
            foreach key $keys { dict set taken $key $inst }
            set placed 1
            break
        }
        if {!$placed} { incr stuck }
    }
    if {[llength $held] > 0} {
        detailed_placement
        foreach inst $held { $inst setPlacementStatus PLACED }
    }
    puts "Spread $label: [llength [big_clock_drivers]] large clock drivers, $moved moved to rows of their own spans, $stuck sharing a span"
}
