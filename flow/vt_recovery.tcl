# ------------------------------------------------------------------------------
# vt_recovery.tcl
# Higher thresholds on paths with setup slack
# ------------------------------------------------------------------------------

# Sourced by eco.tcl on the routed block, with extracted wires read and
# vt_margin set (ps). The cells of each threshold share one layout, so a swap
# needs no routing. Logic cells go from SLVT to LVT and from LVT to RVT, the
# cells with the most slack first, and a group of swaps stands only if the
# worst end at SS keeps the margin.
# Registers, clock gates, the clock tree and cells held by dont_touch keep
# their cells.

proc vt_next {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_R }
    return ""
}

proc vt_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Worst slew on the nets that a cell drives
proc vt_net_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew ne "INF"} { set worst [expr {max($worst, $slew)}] }
        }
    }
    return $worst
}

proc vt_worst_setup {} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Logic cells that may move: not sequential, not on a clock net
set vt_db [ord::get_db]
set vt_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE|fakeram)} $master]} continue
    if {[vt_next $master] eq "" || [$inst isDoNotTouch]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {!$clock} { lappend vt_cells $inst }
}
puts "VT recovery: [llength $vt_cells] logic cells in SLVT or LVT, setup margin $vt_margin ps"

# A higher threshold slows the edges that a cell drives by up to a third;
# nets with slew over 200 ps keep their drivers, below the 320 ps limit.
set vt_slew_bound 200.0
set vt_slew_before [sta::max_slew_violation_count]

# Swaps a group of cells one threshold up and keeps it if the worst end at
# SS keeps the margin; else it tries each half, down to single cells
proc vt_try {cells} {
    global vt_floor
    set masters {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        lappend masters $master
        replace_cell [$inst getName] [vt_next $master]
    }
    if {[vt_worst_setup] >= $vt_floor} { return [llength $cells] }
    foreach inst $cells master $masters {
        replace_cell [$inst getName] $master
    }
    if {[llength $cells] <= 8} { return 0 }
    set half [expr {[llength $cells] / 2}]
    expr {[vt_try [lrange $cells 0 [expr {$half - 1}]]] + [vt_try [lrange $cells $half end]]}
}

# Two passes, so that a cell can go from SLVT to RVT; the cells with the
# most slack go first, in groups of 500, and groups of eight or fewer that
# fail are left as they are. Where the repair left the worst end under the
# margin, that end's slack is the floor.
set vt_floor [expr {min($vt_margin, [vt_worst_setup])}]
set vt_swapped 0
foreach pass {1 2} {
    set ranked {}
    foreach inst $vt_cells {
        if {[vt_next [[$inst getMaster] getName]] eq ""} continue
        set slack [vt_slack $inst]
        if {$slack > $vt_margin + 5 && [vt_net_slew $inst] < $vt_slew_bound} {
            lappend ranked [list $inst $slack]
        }
    }
    set ranked [lmap entry [lsort -real -decreasing -index 1 $ranked] { lindex $entry 0 }]
    set kept 0
    for {set first 0} {$first < [llength $ranked]} {incr first 500} {
        set group {}
        foreach inst [lrange $ranked $first [expr {$first + 499}]] {
            if {[vt_slack $inst] > $vt_margin + 5} { lappend group $inst }
        }
        if {[llength $group]} { incr kept [vt_try $group] }
    }
    incr vt_swapped $kept
    puts [format "VT recovery: pass %d, %d of %d cells moved up, worst setup at SS %.1f ps" \
        $pass $kept [llength $ranked] [vt_worst_setup]]
}
puts "VT recovery: $vt_swapped threshold steps"
if {[sta::max_slew_violation_count] > $vt_slew_before} {
    report_check_types -max_slew -violators
    error "VT recovery added slew violations"
}
