# ------------------------------------------------------------------------------
# vt_recovery.tcl
# Higher thresholds on paths with setup slack
# ------------------------------------------------------------------------------

# Sourced by eco.tcl on the routed block, with extracted wires read and
# vt_margin set (ps). The cells of each threshold share one layout, so a swap
# needs no routing. Logic cells go from SLVT to LVT and from LVT to RVT in
# rounds, the cells with the most slack first. A round whose swaps leave an
# end under the margin at SS takes back the swapped cells on those paths and
# on their nets.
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

set vt_swapped 0
foreach threshold {120 80 50 30 20} {
    set batch {}
    foreach inst $vt_cells {
        set master [[$inst getMaster] getName]
        set next [vt_next $master]
        if {$next eq ""} continue
        if {[vt_slack $inst] > $vt_margin + $threshold} {
            lappend batch [list $inst $master]
        }
    }
    foreach entry $batch {
        lassign $entry inst master
        replace_cell [$inst getName] [vt_next $master]
    }

    # Take back the swaps on paths that fell under the margin
    set undone 0
    set swapped [dict create]
    foreach entry $batch { dict set swapped [[lindex $entry 0] getName] [lindex $entry 1] }
    for {set round 0} {$round < 20} {incr round} {
        set worst [vt_worst_setup]
        if {$worst >= $vt_margin} break
        set back 0
        foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max $vt_margin] {
            # Cells on the path, and those beside it on its nets, whose
            # input load changed with their threshold
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set names [list [get_full_name [get_property $pin instance]]]
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    foreach load [get_pins -quiet -of_objects $net] {
                        lappend names [get_full_name [get_property $load instance]]
                    }
                }
                foreach name $names {
                    if {[dict exists $swapped $name]} {
                        replace_cell $name [dict get $swapped $name]
                        dict unset swapped $name
                        incr back
                    }
                }
            }
        }
        incr undone $back
        if {$back == 0} break
    }
    incr vt_swapped [expr {[llength $batch] - $undone}]
    puts [format "VT recovery: above %3d ps %5d swapped, %4d taken back, worst setup at SS %.1f ps" \
        $threshold [llength $batch] $undone [vt_worst_setup]]
}
puts "VT recovery: $vt_swapped cells moved to a higher threshold"
