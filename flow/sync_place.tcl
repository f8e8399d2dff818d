# ------------------------------------------------------------------------------
# sync_place.tcl
# Synchronizer stages placed as groups
# ------------------------------------------------------------------------------

# Global placement pulls a synchronizer's first stage toward its source and
# its second toward the loads, which spent up to 200 um of wire inside the
# core reset synchronizer. Each synchronizer is moved, with the cells between
# its stages, to the mean place of its second stages, one bit to a row, and
# legalized there with the rest. Its second stages already stand in the
# region that holds the synchronizer, so the group stays inside it.

global sync_block sync_dbu

set sync_block [ord::get_db_block]
set sync_dbu   [$sync_block getDbUnitsPerMicron]
set sync_groups {
    u_core_reset_sync      rst_n
    u_apb_reset_sync       rst_n
    u_apb.u_request_sync   sync_out
    u_apb.u_status_sync    sync_out
}

proc sync_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# First stage and the cells between, from a second stage's D
proc sync_path {inst prefix} {
    set between {}
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [sync_driver $net]
        if {$driver eq ""} break
        set name [string map {\\ {}} [$driver getName]]
        if {[string match "$prefix.meta*" $name]} { return [list $driver $between] }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        lappend between $driver
        set net [[$driver findITerm A] getNet]
    }
    error "no first stage of $prefix before [$inst getName]"
}

set sync_row [[lindex [$sync_block getRows] 0] getBBox]
set sync_row_height [expr {[$sync_row yMax] - [$sync_row yMin]}]

foreach {prefix output} $sync_groups {
    set seconds {}
    foreach inst [$sync_block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match "$prefix.$output*" $name] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend seconds [list $name $inst]
        }
    }
    if {[llength $seconds] == 0} { error "no second stage of $prefix" }
    set seconds [lmap entry [lsort -index 0 $seconds] { lindex $entry 1 }]

    set sum_x 0
    set sum_y 0
    foreach inst $seconds {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set anchor_x [expr {$sum_x / [llength $seconds]}]
    set anchor_y [expr {$sum_y / [llength $seconds]}]

    set bit 0
    foreach inst $seconds {
        lassign [sync_path $inst $prefix] first between
        set x $anchor_x
        set y [expr {$anchor_y + $bit * $sync_row_height}]
        foreach cell [concat [list $first] $between [list $inst]] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr x [[$cell getMaster] getWidth]
        }
        puts [format "Synchronizer %s: %s and %s at %.2f %.2f, %d cells between" $prefix \
            [$first getName] [$inst getName] [expr {$anchor_x / double($sync_dbu)}] \
            [expr {$y / double($sync_dbu)}] [llength $between]]
        incr bit
    }
}
