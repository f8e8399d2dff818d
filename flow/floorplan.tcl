# ------------------------------------------------------------------------------
# floorplan.tcl
# Band, channel and SRAM geometry from the core box
# ------------------------------------------------------------------------------

# Sourced by the macro, pin and grid hooks and by the floorplan check. Every
# size follows from the core box that initialize_floorplan made from the
# utilization, so the plan moves with the netlist.

namespace eval ::fdxec {
    variable sram_master fakeram7_2048x39
    variable fields      {xh ec eq eg qg}
}

proc ::fdxec::env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc ::fdxec::snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# SRAM instances by field and bank, found from the master and the hierarchy
proc ::fdxec::srams {} {
    variable sram_master
    variable fields
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set name [string tolower [string map {\\ {}} [$inst getName]]]
        set field ""
        foreach candidate $fields {
            if {[regexp "(^|\[^a-z\])${candidate}(\[^a-z\]|$)" $name]} { set field $candidate }
        }
        if {$field eq "" && [regexp {field[_\[]?([0-4])\]?} $name -> index]} {
            set field [lindex $fields $index]
        }
        if {![regexp {(?:bank|b)[_\[]?([01])\]?} $name -> bank]} { set bank "" }
        if {$field eq "" || $bank eq ""} {
            error "SRAM [$inst getName] names no field or bank"
        }
        if {[dict exists $found $field $bank]} {
            error "two SRAMs for field $field bank $bank"
        }
        dict set found $field $bank $inst
    }
    foreach field $fields {
        foreach bank {0 1} {
            if {![dict exists $found $field $bank]} { error "no SRAM for field $field bank $bank" }
        }
    }
    return $found
}

# Geometry in microns, as a dict
proc ::fdxec::geometry {} {
    variable sram_master
    variable fields
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]
    set master [[ord::get_db] findMaster $sram_master]

    set g [dict create]
    dict set g dbu      $dbu
    dict set g core_lx  [expr {[$core xMin] / double($dbu)}]
    dict set g core_ly  [expr {[$core yMin] / double($dbu)}]
    dict set g core_ux  [expr {[$core xMax] / double($dbu)}]
    dict set g core_uy  [expr {[$core yMax] / double($dbu)}]
    dict set g die_lx   [expr {[$die xMin] / double($dbu)}]
    dict set g die_ly   [expr {[$die yMin] / double($dbu)}]
    dict set g die_ux   [expr {[$die xMax] / double($dbu)}]
    dict set g die_uy   [expr {[$die yMax] / double($dbu)}]
    dict set g sram_w   [expr {[$master getWidth] / double($dbu)}]
    dict set g sram_h   [expr {[$master getHeight] / double($dbu)}]
    dict set g halo_x   [env MACRO_ROWS_HALO_X 2]
    dict set g halo_y   [env MACRO_ROWS_HALO_Y 2]
    dict set g north    [env FDXEC_NORTH_BAND 24]

    set width  [expr {[dict get $g core_ux] - [dict get $g core_lx]}]
    set height [expr {[dict get $g core_uy] - [dict get $g core_ly]}]
    dict set g width  $width
    dict set g height $height

    # One row of five pairs; backs abut, so each pair takes a fifth of the width
    set pitch [expr {$width / 5.0}]
    dict set g pair_pitch $pitch
    set sram_w [dict get $g sram_w]
    set lx [dict get $g core_lx]
    set places {}
    set channels {}
    for {set pair 0} {$pair < 5} {incr pair} {
        set west [expr {$lx + [snap [expr {$pair * $pitch}] 0.001]}]
        set east [expr {$lx + [snap [expr {($pair + 1) * $pitch}] 0.001] - $sram_w}]
        set field [lindex $fields $pair]
        lappend places [list $field 0 $west MY]
        lappend places [list $field 1 $east R0]
        lappend channels [list [expr {$west + $sram_w}] $east]
    }
    dict set g places   $places
    dict set g channels $channels

    # SRAM row under the north band; its pins stay on the M4 tracks (0.048 um)
    set top    [expr {[dict get $g core_uy] - [dict get $g north]}]
    set ly     [dict get $g die_ly]
    set sram_y [expr {$ly + floor(($top - [dict get $g sram_h] - $ly) / 0.048) * 0.048}]
    dict set g sram_y $sram_y
    dict set g sram_top [expr {$sram_y + [dict get $g sram_h]}]
    dict set g south  [expr {$sram_y - [dict get $g core_ly]}]
    dict set g north  [expr {[dict get $g core_uy] - $sram_y - [dict get $g sram_h]}]
    return $g
}

# Supply straps on M9 as {net centre width} lists: one of each net near the
# two edges of every SRAM, which leaves the middle of each SRAM free for M7,
# and two of each net in every channel. The rails of a channel reach no SRAM
# strap, so each net needs two straps there to keep its rail ends short, and
# the outer ones keep the straps of one net about 21 um apart across the
# bands.
# The through-bus drivers and first stage load the top rail of the south
# band under the EQ pair, where no strap can stand between the bus tracks.
# Each EQ SRAM therefore carries both nets at both edges, on narrower
# straps, with VDD, the net of that rail, nearer the bus. Their centres
# stand 2 um apart: pdngen left out, without a warning, a narrow strap
# 1 um or less from its neighbour.
proc ::fdxec::straps {g} {
    set edge   [env FDXEC_STRAP_EDGE 2.0]
    set width  [env FDXEC_M9_WIDTH 1.6]
    set outer  [env FDXEC_CHANNEL_OUTER 3.0]
    set inner  [env FDXEC_CHANNEL_INNER 7.5]
    set narrow [env FDXEC_BUS_STRAP_WIDTH 0.8]
    set near   [env FDXEC_BUS_STRAP_NEAR 0.8]
    set far    [env FDXEC_BUS_STRAP_FAR 2.8]
    set sram_w [dict get $g sram_w]
    set straps {}
    foreach place [dict get $g places] {
        lassign $place field bank x orient
        if {$field eq "eq"} {
            lappend straps [list VSS [expr {$x + $near}] $narrow]
            lappend straps [list VDD [expr {$x + $far}] $narrow]
            lappend straps [list VDD [expr {$x + $sram_w - $far}] $narrow]
            lappend straps [list VSS [expr {$x + $sram_w - $near}] $narrow]
        } else {
            lappend straps [list VSS [expr {$x + $edge}] $width]
            lappend straps [list VDD [expr {$x + $sram_w - $edge}] $width]
        }
    }
    foreach channel [dict get $g channels] {
        lassign $channel west east
        lappend straps [list VSS [expr {$west + $outer}] $width]
        lappend straps [list VDD [expr {$west + $inner}] $width]
        lappend straps [list VSS [expr {$east - $inner}] $width]
        lappend straps [list VDD [expr {$east - $outer}] $width]
    }
    set straps [lsort -real -index 1 $straps]
    if {[env FDXEC_EDGE_STRAPS 1]} {
        set straps [lsort -real -index 1 [concat $straps [edge_straps $g $straps]]]
    }
    return $straps
}

# Straps of the missing net at the core edges. The outer SRAMs carry only
# VSS near the west edge and only VDD near the east edge, so the band rails
# of the other net would run 18 um past their last stack to the core edge.
# Each added strap keeps M9's 1 um spacing to the wide strap beside it, so
# it stands mostly outside the core and meets the rails over its inner
# 0.2 um. The straps of release 1.3 keep their places.
proc ::fdxec::edge_straps {g straps} {
    set width [env FDXEC_EDGE_STRAP_WIDTH 0.08]
    set gap   [env FDXEC_EDGE_STRAP_GAP 1.08]
    lassign [lindex $straps 0] west_net west_centre west_width
    lassign [lindex $straps end] east_net east_centre east_width
    set added {}
    set net [dict get {VDD VSS VSS VDD} $west_net]
    lappend added [list $net [expr {$west_centre - $west_width / 2.0 - $gap - $width / 2.0}] $width]
    set net [dict get {VDD VSS VSS VDD} $east_net]
    lappend added [list $net [expr {$east_centre + $east_width / 2.0 + $gap + $width / 2.0}] $width]
    foreach strap $added {
        lassign $strap net centre
        if {$centre + $width / 2.0 <= [dict get $g core_lx] || $centre - $width / 2.0 >= [dict get $g core_ux]} {
            error "edge strap of $net at $centre um misses the core"
        }
    }
    return $added
}

# M7 tracks over the EQ pair for the through-bus: each of its two SRAMs
# carries half of the 130 bits between its edge straps
proc ::fdxec::bus_tracks {g} {
    set clear [env FDXEC_BUS_CLEAR 3.2]
    set step  0.192
    set tracks {}
    foreach place [dict get $g places] {
        lassign $place field bank x orient
        if {$field ne "eq"} continue
        set first [expr {$x + $clear}]
        set last  [expr {$x + [dict get $g sram_w] - $clear}]
        set lx    [dict get $g die_lx]
        set k [expr {int(ceil(($first - $lx - 0.016) / 0.064))}]
        for {set pos [expr {$lx + 0.016 + $k * 0.064}]} {$pos <= $last && [llength $tracks] < 130} \
            {set pos [expr {$pos + $step}]} {
            if {[llength $tracks] == 65 && $bank == 0} break
            lappend tracks $pos
        }
    }
    if {[llength $tracks] != 130} { error "only [llength $tracks] M7 tracks for the through-bus" }
    return $tracks
}

# Regions that hold a few groups of flops in their bands. The placer keeps
# every other cell out of a region, so each is kept small and the datapath,
# in none, is free; fencing whole units cost far more slack than it saved.
#  - the through-bus first stage and skid register under the bus tracks,
#    with the inverters that drive the bus, and its second stage over them,
#    so that only the 130 bus nets cross the SRAMs, straight on M7. The
#    strip under the tracks is 12 um deep, since in 6 um its cells drew
#    from rails fed only by stacks 18.7 um apart. Both regions stand over
#    the two EQ SRAMs alone and leave the mouths of their channel free:
#    12 um across the south mouth doubled the overflow of the first global
#    routes, and with the north band closed as well one edge stayed over.
#  - the APB flops and the APB reset synchronizer under the APB pins
proc ::fdxec::regions {g} {
    set bus [lmap place [dict get $g places] {
        lassign $place field bank x
        if {$field ne "eq"} continue
        set x
    }]
    set clear [env FDXEC_BUS_CLEAR 3.2]
    set sram_w [dict get $g sram_w]
    set bus_west [expr {[lindex $bus 0] + $clear}]
    set bus_east [expr {[lindex $bus 1] + $sram_w - $clear}]
    set south_top    [expr {[dict get $g sram_y] - [dict get $g halo_y]}]
    set strip        [env FDXEC_BUS_STRIP 12.0]
    set north_bottom [expr {[dict get $g sram_top] + [dict get $g halo_y]}]
    set lx    [dict get $g core_lx]
    set width [dict get $g width]
    list \
        [list thru_south [list [list $bus_west [expr {$south_top - $strip}] [expr {[lindex $bus 0] + $sram_w}] $south_top] \
                               [list [lindex $bus 1] [expr {$south_top - $strip}] $bus_east $south_top]] \
            {u_thru.first_* u_thru.s_ready* u_thru.skid_* u_thru.u_first_gate.* u_thru.u_skid_gate.* %bus}] \
        [list thru_north [list [list $bus_west $north_bottom [expr {[lindex $bus 0] + $sram_w}] [dict get $g core_uy]] \
                               [list [lindex $bus 1] $north_bottom $bus_east [dict get $g core_uy]]] \
            {u_thru.second_* u_thru.n_data* u_thru.u_second_gate.*}] \
        [list apb_north [list [expr {$lx + 0.12 * $width}] $north_bottom [expr {$lx + 0.38 * $width}] \
                             [dict get $g core_uy]] \
            {u_apb_reset_sync.* @apb_pclk}]
}

# Flops and clock gates that apb_pclk reaches, through gates and buffers
proc ::fdxec::clocked_by {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                dict set found $inst 1
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(DFF|SDF)} $master]} {
                dict set found $inst 1
            }
        }
    }
    dict keys $found
}

# Bus nets: the data inputs of the second stage, which come from the first
# stage across the SRAMs
proc ::fdxec::bus_nets {} {
    lmap inst [bus_registers] { [$inst findITerm D] getNet }
}

# Second-stage registers of the bus by bit
proc ::fdxec::bus_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_thru\.n_data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} continue
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        lappend found [list $bit $inst]
    }
    if {[llength $found] != 130} { error "[llength $found] through-bus registers, not 130" }
    lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

proc ::fdxec::bus_drivers {} {
    set drivers {}
    foreach net [bus_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
    }
    return $drivers
}

proc ::fdxec::make_regions {g} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set names {}
    foreach inst [$block getInsts] { lappend names [string map {\\ {}} [$inst getName]] $inst }
    foreach entry [regions $g] {
        lassign $entry name box patterns
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        set boxes [expr {[llength [lindex $box 0]] > 1 ? $box : [list $box]}]
        foreach part $boxes {
            lassign [lmap value $part { expr {round($value * $dbu)} }] x0 y0 x1 y1
            odb::dbBox_create $region $x0 $y0 $x1 $y1
        }
        set count 0
        set taken [dict create]
        if {"%bus" in $patterns} {
            foreach inst [bus_drivers] {
                $region addInst $inst
                dict set taken $inst 1
                incr count
            }
        }
        foreach pattern $patterns {
            if {[string index $pattern 0] ne "@"} continue
            foreach inst [clocked_by [string range $pattern 1 end]] {
                if {[string match u_apb.* [string map {\\ {}} [$inst getName]]]} {
                    $region addInst $inst
                    incr count
                }
            }
        }
        foreach {plain inst} $names {
            if {[dict exists $taken $inst]} continue
            foreach pattern $patterns {
                if {[string match $pattern $plain]} {
                    $region addInst $inst
                    incr count
                    break
                }
            }
        }
        foreach part $boxes {
            puts [format "Region %-14s %5d cells in %.2f %.2f %.2f %.2f" $name $count {*}$part]
        }
    }
}
