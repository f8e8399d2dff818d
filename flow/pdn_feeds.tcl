# ------------------------------------------------------------------------------
# pdn_feeds.tcl
# M6 rail feeds under the through-bus, after the grid
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan.tcl]

# The top rails of the south band under the bus tracks are fed only by the
# stacks of the EQ SRAMs' edge straps, 14.7 um apart, and no stack can reach
# M7 between the bus wires. Each of these rails gets an M6 strap over it
# between its two stacks, with stacks from M2 to M6 along it. The stacks are
# copies of pdngen's own stack on that rail below V6, so that their cuts and
# pads are those that pdngen drew and the deck passed.

global fdxec_geometry

set fdxec_geometry [::fdxec::geometry]
set feed_block [ord::get_db_block]
set feed_dbu   [$feed_block getDbUnitsPerMicron]
set feed_m2    [[ord::get_db_tech] findLayer M2]
set feed_m6    [[ord::get_db_tech] findLayer M6]
set feed_rails [::fdxec::env FDXEC_BUS_FEED_RAILS 4]
set feed_step  [::fdxec::env FDXEC_BUS_FEED_STEP 3.7]
set feed_width [::fdxec::env FDXEC_BUS_FEED_WIDTH 0.16]

# Rails of the south band by net, as y in DBU
proc ::fdxec::south_rails {block net below} {
    set rails {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} continue
            if {[[$box getTechLayer] getName] ne "M2" || [$box yMax] > $below} continue
            lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    lsort -integer -unique $rails
}

# Shapes of pdngen's stack at (x, y) from M2 up to the V5 cut and its M5 pad
proc ::fdxec::stack_below_v6 {block net x y} {
    set shapes {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($cx - $x) > 20 || abs($cy - $y) > 60} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![regexp {^(VIA23|VIA34|VIA45|via5_6)} [$via getName]]} continue
                lassign [$box getViaXY] vx vy
                lappend shapes [list via $via [expr {$vx - $x}] [expr {$vy - $y}]]
            } elseif {[[$box getTechLayer] getName] eq "M5"} {
                lappend shapes [list box [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
                                    [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
            }
        }
    }
    return $shapes
}

set feed_vias 0
set feed_straps 0
set feed_sram_w [dict get $fdxec_geometry sram_w]
set feed_below [expr {round(([dict get $fdxec_geometry sram_y] - [dict get $fdxec_geometry halo_y]) * $feed_dbu)}]
foreach place [dict get $fdxec_geometry places] {
    lassign $place field bank x orient
    if {$field ne "eq"} continue

    # VDD stands 2.8 um and VSS 0.8 um inside each edge (floorplan.tcl)
    set ends [dict create \
        VDD [list [expr {$x + 2.8}] [expr {$x + $feed_sram_w - 2.8}]] \
        VSS [list [expr {$x + 0.8}] [expr {$x + $feed_sram_w - 0.8}]]]
    set rails {}
    foreach net {VDD VSS} {
        foreach y [::fdxec::south_rails $feed_block $net $feed_below] { lappend rails [list $y $net] }
    }
    set rails [lrange [lsort -integer -decreasing -index 0 $rails] 0 [expr {$feed_rails - 1}]]

    foreach rail $rails {
        lassign $rail y net
        lassign [dict get $ends $net] west east
        set west [expr {round($west * $feed_dbu)}]
        set east [expr {round($east * $feed_dbu)}]
        set template [::fdxec::stack_below_v6 $feed_block $net $west $y]
        if {[llength $template] < 5} { error "no stack of $net at [expr {$west / double($feed_dbu)}] on the rail at [expr {$y / double($feed_dbu)}]" }

        # M6 strap on the track of the stacks' M6 pads, over both end stacks
        set track $y
        foreach shape $template {
            if {[lindex $shape 0] eq "via" && [string match via5_6* [[lindex $shape 1] getName]]} {
                set track [expr {$y + [lindex $shape 3]}]
            }
        }
        set wire [odb::dbSWire_create [$feed_block findNet $net] ROUTED]
        set half [expr {round($feed_width * $feed_dbu / 2)}]
        odb::dbSBox_create $wire $feed_m6 [expr {$west - 141}] [expr {$track - $half}] \
            [expr {$east + 141}] [expr {$track + $half}] STRIPE
        incr feed_straps

        set count [expr {int(floor(($east - $west) / ($feed_step * $feed_dbu)))}]
        for {set k 1} {$k <= $count} {incr k} {
            set at [expr {$west + round($k * ($east - $west) / double($count + 1))}]
            foreach shape $template {
                if {[lindex $shape 0] eq "via"} {
                    lassign $shape kind via dx dy
                    odb::dbSBox_create $wire $via [expr {$at + $dx}] [expr {$y + $dy}] STRIPE
                    incr feed_vias
                } else {
                    lassign $shape kind layer x0 y0 x1 y1
                    odb::dbSBox_create $wire $layer [expr {$at + $x0}] [expr {$y + $y0}] \
                        [expr {$at + $x1}] [expr {$y + $y1}] DRCFILL
                }
            }
        }
    }
}
puts "Bus rail feeds: $feed_straps M6 straps, $feed_vias vias"
