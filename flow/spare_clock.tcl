# ------------------------------------------------------------------------------
# spare_clock.tcl
# Spare flops onto tree nets inside the registers' spread
# ------------------------------------------------------------------------------

# Sourced by cts.tcl once the tree stands, with the clocks propagated. The
# spare flops wait on their tie cell through clock tree synthesis, since as
# sinks the 45 scattered flops took about 115 buffers more. Each now joins a
# free-running tree net of its clock as one more load.

source [file join [file dirname [info script]] floorplan.tcl]

# Hooks are sourced inside a procedure, so the shared names are global.
global spare_geometry spare_dbu spare_spread spare_net_arrival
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

# Rising-edge arrival at a pin in one corner, midway between early and late
proc spare_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "spare clock: no $clock arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2.0}
}

# True where rank a comes before rank b, element by element
proc spare_before {a b} {
    foreach x $a y $b {
        if {$x < $y} { return 1 }
        if {$x > $y} { return 0 }
    }
    return 0
}

proc spare_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ------------------------------------------------------------------------------
# Registers' spread
# ------------------------------------------------------------------------------

# Every register of each clock but the SRAMs, at SS and FF. The spares are
# still on their tie cells, so none is counted.
set spare_corners {slow fast}
set spare_spread [dict create]
foreach clock {core_clk apb_pclk} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "spare clock: no register clocked by $clock" }
    foreach corner $spare_corners {
        set values [lmap pin $pins { spare_arrival $pin $clock $corner }]
        dict set spare_spread $clock $corner [list [tcl::mathfunc::min {*}$values] [spare_mean $values] \
                                                  [tcl::mathfunc::max {*}$values]]
    }
    lassign [dict get $spare_spread $clock slow] low mean high
    puts [format "Spare clock: %d %s registers from %.1f to %.1f ps at SS, mean %.1f ps" \
        [llength $pins] $clock $low $high $mean]
}

# ------------------------------------------------------------------------------
# Free-running tree nets
# ------------------------------------------------------------------------------

# A net takes one spare flop at most, so that no leaf's slew grows by more
# than one clock pin and its wire. SRAM clock nets keep their own lead.
set spare_points [dict create]
set spare_net_arrival [dict create]
foreach net [$spare_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set clock [spare_clock_port $net]
    if {$clock eq ""} continue
    set sram 0
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match fakeram* $master]} { set sram 1 }
        if {[regexp {^(SDFH|DFF)} $master]} { set leaf 1 }
    }
    if {$sram} continue
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {![llength $loads]} continue
    foreach corner $spare_corners {
        dict set spare_net_arrival [$net getName] $corner \
            [spare_mean [lmap pin $loads { spare_arrival $pin $clock $corner }]]
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { dict lappend spare_points $clock [list $x $y $net $leaf] }
    }
}

# Ps that a net's arrival at SS lies outside the registers' spread less a
# tenth of it at each end, which the spare's own pin and wire take up
proc spare_outside {clock net} {
    global spare_spread spare_net_arrival
    lassign [dict get $spare_spread $clock slow] low mean high
    set margin [expr {($high - $low) / 10.0}]
    set arrival [dict get $spare_net_arrival [$net getName] slow]
    expr {max(0.0, $low + $margin - $arrival, $arrival - $high + $margin)}
}

# ------------------------------------------------------------------------------
# Joins
# ------------------------------------------------------------------------------

set spare_apb_box ""
foreach region [$spare_block getRegions] {
    if {[$region getName] eq "apb_north"} { set spare_apb_box [lindex [$region getBoundaries] 0] }
}
if {$spare_apb_box eq ""} { error "spare clock: no apb_north region" }

# A net whose arrival lies inside the spread is taken, so that a change may
# feed any register from a spare flop without a hold study of its own. Of
# those within 40 um a leaf wins ahead of a net higher up, then the nearest,
# since a longer wire delays the whole net. Where none lies inside, the net
# nearest the spread in time is taken, and where none lies within 40 um, the
# nearest net; both are named in the log. Flops with the fewest nets inside
# the spread choose first.
set spare_reach_limit [expr {40 * $spare_dbu}]
set spare_penalty [expr {40 * $spare_dbu}]
set spare_queue {}
foreach inst [$spare_block getInsts] {
    if {![regexp {^spare_g[0-9]+_sdfh_} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set in_apb [expr {$x >= [$spare_apb_box xMin] && $x < [$spare_apb_box xMax] \
                   && $y >= [$spare_apb_box yMin] && $y < [$spare_apb_box yMax]}]
    set clock [expr {$in_apb ? "apb_pclk" : "core_clk"}]
    set from [spare_area $x $y]
    set candidates {}
    set inside [dict create]
    foreach point [dict get $spare_points $clock] {
        lassign $point px py net leaf
        if {![spare_reach $from $px $py]} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        set outside [spare_outside $clock $net]
        if {$distance <= $spare_reach_limit && $outside == 0} { dict set inside [$net getName] 1 }
        lappend candidates [list $net $distance $outside [expr {$distance + ($leaf ? 0 : $spare_penalty)}]]
    }
    lappend spare_queue [list $inst $clock [dict size $inside] $candidates]
}

set spare_nets [dict create]
set spare_flops {}
set spare_far 0
foreach entry [lsort -integer -index 2 $spare_queue] {
    lassign $entry inst clock inside candidates
    set best ""
    foreach candidate $candidates {
        lassign $candidate net distance outside cost
        if {[dict exists $spare_nets [$net getName]]} continue
        set far [expr {$distance > $spare_reach_limit}]
        set rank [list $far [expr {$far ? $distance : $outside}] $cost]
        if {$best eq "" || [spare_before $rank $best_rank]} {
            set best $net
            set best_rank $rank
            set best_distance $distance
            set best_outside $outside
        }
    }
    if {$best eq ""} { error "spare clock: no free $clock net for [$inst getName]" }
    if {$best_outside > 0 || $best_distance > $spare_reach_limit} {
        puts [format "Spare clock: %s on %s, %.1f um away, %.1f ps outside the %s registers' spread less its margin" \
            [$inst getName] [$best getName] [expr {$best_distance / double($spare_dbu)}] $best_outside $clock]
    }
    dict set spare_nets [$best getName] 1
    set spare_far [expr {max($spare_far, $best_distance)}]
    set pin [$inst findITerm CLK]
    set tie [$pin getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $pin disconnect
    $pin connect $best
    $tie setDoNotTouch 1
    $inst setDoNotTouch 1
    lappend spare_flops [list [$inst getName] $clock]
}
puts [format "Spare clock: %d spare flops on free-running tree nets, the farthest %.1f um from a pin of its net" \
    [llength $spare_flops] [expr {$spare_far / double($spare_dbu)}]]

# ------------------------------------------------------------------------------
# Arrivals after the joins
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $spare_corners {
    set inside 0
    set low_offset 1e9
    set high_offset -1e9
    foreach flop $spare_flops {
        lassign $flop name clock
        lassign [dict get $spare_spread $clock $corner] low mean high
        set arrival [spare_arrival [get_pins $name/CLK] $clock $corner]
        if {$arrival >= $low && $arrival <= $high} {
            incr inside
        } else {
            puts [format "Spare clock: %s at %.1f ps in %s, outside the %s registers' %.1f to %.1f ps" \
                $name $arrival $corner $clock $low $high]
        }
        set low_offset [expr {min($low_offset, $arrival - $mean)}]
        set high_offset [expr {max($high_offset, $arrival - $mean)}]
    }
    puts [format "Spare clock: %d of %d spare flops inside the registers' spread in %s, from %+.1f to %+.1f ps of their clock's register mean" \
        $inside [llength $spare_flops] $corner $low_offset $high_offset]
}
