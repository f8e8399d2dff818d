# ------------------------------------------------------------------------------
# spare_clock.tcl
# Spare flops onto the nearest leaf of the built tree
# ------------------------------------------------------------------------------

# Sourced by cts.tcl once the tree stands. The spare flops wait on their tie
# cell through clock tree synthesis, since as sinks the 45 scattered flops
# took about 115 buffers more. Each now joins the free-running tree net of
# its clock with the nearest pin in reach, as one more load.

source [file join [file dirname [info script]] floorplan.tcl]

# Hooks are sourced inside a procedure, so the shared names are global.
global spare_geometry spare_dbu
set spare_block [ord::get_db_block]

# Area of a place: the south or north band, or the channel between two SRAM
# pairs. A spare joins only a net with a pin in its own area, or, from a
# channel, in a band below or above it, so that its clock wire never
# crosses an SRAM.
set spare_geometry [::fdxec::geometry]
set spare_dbu [$spare_block getDbUnitsPerMicron]
proc spare_area {x y} {
    global spare_geometry spare_dbu
    set ux [expr {$x / double($spare_dbu)}]
    set uy [expr {$y / double($spare_dbu)}]
    if {$uy < [dict get $spare_geometry sram_y]} { return south }
    if {$uy > [dict get $spare_geometry sram_top]} { return north }
    set index 0
    foreach channel [dict get $spare_geometry channels] {
        lassign $channel west east
        if {$ux >= $west && $ux <= $east} { return channel$index }
        incr index
    }
    return sram
}

proc spare_reach {from x y} {
    global spare_geometry spare_dbu
    set to [spare_area $x $y]
    if {$to eq $from} { return 1 }
    if {[string match channel* $from] && $to in {south north}} {
        lassign [lindex [dict get $spare_geometry channels] [string range $from 7 end]] west east
        set ux [expr {$x / double($spare_dbu)}]
        return [expr {$ux >= $west && $ux <= $east}]
    }
    return 0
}

# Clock port of a tree net, up through buffers and inverters; empty behind
# a clock gate, whose branch runs only while the gate is enabled
proc spare_clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Free-running tree nets of each clock, with the places of their pins. A net
# takes one spare flop at most, so that no leaf's slew grows by more than
# one clock pin and its wire.
set spare_points [dict create]
set spare_nets [dict create]
foreach net [$spare_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set clock [spare_clock_port $net]
    if {$clock eq ""} continue
    # SRAM clock nets keep their own lead
    set sram 0
    foreach iterm [$net getITerms] {
        if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} { set sram 1 }
    }
    if {$sram} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { dict lappend spare_points $clock [list $x $y $net $leaf] }
    }
}

set spare_apb_box ""
foreach region [$spare_block getRegions] {
    if {[$region getName] eq "apb_north"} { set spare_apb_box [lindex [$region getBoundaries] 0] }
}
if {$spare_apb_box eq ""} { error "spare clock: no apb_north region" }

set spare_joined 0
set spare_far 0
foreach inst [$spare_block getInsts] {
    if {![regexp {^spare_g[0-9]+_sdfh_} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set in_apb [expr {$x >= [$spare_apb_box xMin] && $x < [$spare_apb_box xMax] \
                   && $y >= [$spare_apb_box yMin] && $y < [$spare_apb_box yMax]}]
    set clock [expr {$in_apb ? "apb_pclk" : "core_clk"}]
    # A net higher in the tree counts 40 um farther than a leaf, so that the
    # flop is clocked about as late as the registers that it will feed: hung
    # near the root, the change's flop came 58 ps before its register and
    # left 3.6 ps of hold.
    set best ""
    set distance 1e18
    set from [spare_area $x $y]
    set penalty [expr {40 * $spare_dbu}]
    foreach point [dict get $spare_points $clock] {
        lassign $point px py net leaf
        if {[dict exists $spare_nets [$net getName]]} continue
        if {![spare_reach $from $px $py]} continue
        set d [expr {abs($px - $x) + abs($py - $y) + ($leaf ? 0 : $penalty)}]
        if {$d < $distance} { set distance $d; set best $net; set best_leaf $leaf }
    }
    if {$best ne "" && !$best_leaf} { set distance [expr {$distance - $penalty}] }
    if {$best eq ""} { error "spare clock: no free $clock net for [$inst getName]" }
    dict set spare_nets [$best getName] 1
    set spare_far [expr {max($spare_far, $distance)}]
    set pin [$inst findITerm CLK]
    set tie [$pin getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $pin disconnect
    $pin connect $best
    $tie setDoNotTouch 1
    $inst setDoNotTouch 1
    incr spare_joined
}
puts [format "Spare clock: %d spare flops on free-running tree nets, the farthest %.1f um from a pin of its net" \
    $spare_joined [expr {$spare_far / double([$spare_block getDbUnitsPerMicron])}]]
