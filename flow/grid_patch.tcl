# ------------------------------------------------------------------------------
# grid_patch.tcl
# M7 pads on the via stacks of narrow supply straps
# ------------------------------------------------------------------------------

# On a strap narrower than 0.2 um the grid tool gives the V7 cut of each
# stack no M7 enclosure of its own and puts the V6 cut on the nearest M6
# track, up to 30 nm away, so the deck's rule of 11 nm on two opposite sides
# (V7.M7.EN.1) fails where no fill pad covers the cut. Each such cut gets
# an M7 pad as wide as the cut and 11 nm longer at each end.

proc ::fdxec::patch_narrow_stacks {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set m7    [$tech findLayer M7]
    set narrow [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
    set added 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                if {[$box getDX] < $narrow} { lappend straps [list [$box xMin] [$box xMax]] }
            }
        }
        if {[llength $straps] == 0} continue
        foreach swire [$net getSWires] {
            set cuts {}
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M7"} continue
                lassign [$box getViaXY] x y
                foreach strap $straps {
                    lassign $strap left right
                    if {$x > $left && $x < $right} { lappend cuts [list $x $y [$via getBoxes]] }
                }
            }
            foreach cut $cuts {
                lassign $cut x y boxes
                foreach shape $boxes {
                    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "V7"} continue
                    set x0 [expr {$x + [$shape xMin]}]
                    set x1 [expr {$x + [$shape xMax]}]
                    set y0 [expr {$y + [$shape yMin] - 11}]
                    set y1 [expr {$y + [$shape yMax] + 11}]
                    odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE
                    incr added
                }
            }
        }
    }
    puts "Grid patch: $added M7 pads on the stacks of narrow straps"
    return $added
}
