# ------------------------------------------------------------------------------
# gate_clone.tcl
# Clock gates cloned beside their registers
# ------------------------------------------------------------------------------

# A gate whose registers are spread over the die gets a deep tree of its own,
# and the tree builder then hangs the gate far up the trunk: a port register
# bank along an edge had its gate 160 ps ahead of the registers, and that lead
# comes off the enable's path. Each gate is cloned into one copy for each
# square of the grid below that holds its registers, and each copy is placed
# at the middle of its registers, so that it leads them by its own delay and
# a short tree. Every copy takes the gate's enable, test enable and clock,
# so the function is unchanged.
#
# A gate whose enable comes from an input port within the cycle has the port's
# share of the period less its lead. Its copies drive at most clone_port_sinks
# registers each, so that no tree stands below them, and they take the SLVT
# cell, whose setup at SS is about 25 ps shorter.
set clone_grid       40.0
set clone_port_sinks 16

set clone_block [ord::get_db_block]
set clone_units [[ord::get_db_tech] getDbUnitsPerMicron]
set clone_step  [expr {int($clone_grid * $clone_units)}]

# True if the net is driven, through logic alone, from an input port
proc clone_from_port {net depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} { return 0 }
        foreach input [$driver getITerms] {
            if {![$input isInputSignal]} continue
            set source [$input getNet]
            if {$source ne "NULL" && [clone_from_port $source [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

proc clone_connect {iterm net} {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    set net_held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch $inst_held
    $net setDoNotTouch $net_held
}

set clone_gates  0
set clone_copies 0
set clone_fast   0
foreach gate [$clone_block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set out_net [[$gate findITerm GCLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    if {$out_net eq "NULL" || $enable_net eq "NULL"} continue

    # Registers behind the gate, by square
    set squares [dict create]
    set others 0
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {![[$sink getMaster] isSequential] || [string match ICG* [[$sink getMaster] getName]]} {
            incr others
            continue
        }
        lassign [$sink getLocation] x y
        dict lappend squares "[expr {$x / $clone_step}],[expr {$y / $clone_step}]" [list $x $y $iterm]
    }
    if {$others} continue

    # Groups: a square each, split by position for a port-driven gate
    set from_port [clone_from_port $enable_net 8]
    set groups {}
    foreach key [lsort [dict keys $squares]] {
        set sinks [lsort -integer -index 0 [lsort -integer -index 1 [dict get $squares $key]]]
        if {$from_port} {
            for {set first 0} {$first < [llength $sinks]} {incr first $clone_port_sinks} {
                lappend groups [lrange $sinks $first [expr {$first + $clone_port_sinks - 1}]]
            }
        } else {
            lappend groups $sinks
        }
    }
    if {$from_port} {
        set fast [[ord::get_db] findMaster [regsub {_R$|_L$} [$master getName] _SL]]
        if {$fast ne "NULL" && $fast ne $master} {
            $gate swapMaster $fast
            set master $fast
            incr clone_fast
        }
    }
    if {[llength $groups] < 2} continue

    incr clone_gates
    set copy 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        set target_x [expr {$sum_x / [llength $group]}]
        set target_y [expr {$sum_y / [llength $group]}]

        # The first group keeps the gate itself
        if {$copy == 0} {
            set target_gate $gate
        } else {
            set target_gate [odb::dbInst_create $clone_block $master "[$gate getName]_copy$copy"]
            foreach term {CLK ENA SE} {
                clone_connect [$target_gate findITerm $term] [[$gate findITerm $term] getNet]
            }
            set net [odb::dbNet_create $clone_block "[$out_net getName]_copy$copy"]
            clone_connect [$target_gate findITerm GCLK] $net
            foreach sink $group {
                clone_connect [lindex $sink 2] $net
            }
            incr clone_copies
        }
        $target_gate setLocation $target_x $target_y
        $target_gate setPlacementStatus PLACED
        incr copy
    }
}
puts "Gate clones: $clone_gates gates cloned, $clone_copies copies added, $clone_fast port-driven gates made SLVT"

detailed_placement
