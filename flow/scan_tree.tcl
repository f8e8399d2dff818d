# ------------------------------------------------------------------------------
# scan_tree.tcl
# Buffer tree for scan_en, built by place
# ------------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate within 60% of a core period.
# The repair steps grow long chains of small buffers on a net of this size,
# so the tree is built here: the sinks are split by place into groups of at
# most 24 under one buffer, four groups to a buffer above, up to the root.

global block dbu scan_tree_count scan_tree_masters sinks

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_tree_count 0
set scan_tree_masters [dict create leaf BUFx6f_ASAP7_75t_L inner BUFx12f_ASAP7_75t_L]

proc scan_tree_centre {members} {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
    }
    set count [llength $members]
    list [expr {$x / $count}] [expr {$y / $count}]
}

# A buffer at the centre of its loads; returns {input-iterm x y}
proc scan_tree_buffer {kind members} {
    global block scan_tree_count scan_tree_masters
    set master [[ord::get_db] findMaster [dict get $scan_tree_masters $kind]]
    set name "scan_en_tree_$scan_tree_count"
    incr scan_tree_count
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm Y] connect $net
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [scan_tree_centre $members] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    list [$inst findITerm A] $x $y
}

# Split along the longer side at the median until a group fits one buffer
proc scan_tree_split {members limit} {
    if {[llength $members] <= $limit} { return [list $members] }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [scan_tree_split [lrange $sorted $half end] $limit]
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Pins under a net, through the buffers and inverters that placement has
# already put there; every pin must see scan_en itself, not its complement
proc scan_tree_collect {net {inverted 0}} {
    global scan_tree_old
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            lappend scan_tree_old $inst
            set flip [expr {$inverted ^ [string match INV* $master]}]
            if {$out ne "NULL" && $out ne ""} { lappend pins {*}[scan_tree_collect $out $flip] }
        } elseif {$inverted} {
            error "[[$iterm getInst] getName] sees scan_en inverted"
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

# The port buffer stays; what lies below it is built anew.
global scan_tree_old
set scan_tree_old {}
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
    }
}
set source_net [expr {$port_buffer eq "" ? $port_net : [[$port_buffer findITerm Y] getNet]}]

set sinks {}
foreach iterm [scan_tree_collect $source_net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
}
if {[llength $sinks] < 100} {
    set found [lmap sink $sinks { [[[lindex $sink 0] getInst] getMaster] getName }]
    error "scan_en reaches only [llength $sinks] pins ($found)"
}
foreach inst $scan_tree_old {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && $out ne "" && ![llength [$out getITerms]]} { odb::dbNet_destroy $out }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set level [lmap group [scan_tree_split $sinks 24] { scan_tree_buffer leaf $group }]
set levels 1
while {[llength $level] > 4} {
    set level [lmap group [scan_tree_split $level 4] { scan_tree_buffer inner $group }]
    incr levels
}
foreach member $level {
    [lindex $member 0] connect $source_net
}
puts "Scan enable tree: [llength $sinks] pins under $scan_tree_count buffers in $levels levels"

# The new buffers join the supply nets.
global_connect
