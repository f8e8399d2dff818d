# ------------------------------------------------------------------------------
# scan_tree.tcl
# Buffer tree for scan_en, built by place
# ------------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate within 60% of a core period.
# The repair steps grow long chains of small buffers on a net of this size,
# so the tree is built here: the sinks are split by place into groups of at
# most 32 under one buffer, six groups to a buffer above, up to the root.

global block dbu scan_tree_count scan_tree_masters sinks apb_insts apb_sinks core_sinks

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_tree_count 0
set scan_tree_masters [dict create leaf BUFx12f_ASAP7_75t_L inner BUFx16f_ASAP7_75t_L]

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
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            lappend scan_tree_old $inst
            set flip [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
            if {$out ne "NULL" && $out ne ""} { lappend pins {*}[scan_tree_collect $out $flip] }
        } elseif {$inverted} {
            error "[[$iterm getInst] getName] ($master) sees scan_en inverted"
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

# The APB-clocked pins get one level of buffers behind the port buffer, and
# the core_clk pins a balanced tree.
source [file join [file dirname [info script]] floorplan.tcl]
set apb_insts [dict create]
foreach inst [::fdxec::clocked_by apb_pclk] { dict set apb_insts $inst 1 }
set apb_sinks {}
set core_sinks {}
foreach sink $sinks {
    if {[dict exists $apb_insts [[lindex $sink 0] getInst]]} {
        lappend apb_sinks $sink
    } else {
        lappend core_sinks $sink
    }
}

set apb_leaves [lmap group [scan_tree_split $apb_sinks 16] { scan_tree_buffer leaf $group }]
foreach member $apb_leaves {
    [lindex $member 0] connect $source_net
}
set apb_buffers $scan_tree_count

set level [lmap group [scan_tree_split $core_sinks 32] { scan_tree_buffer leaf $group }]
set levels 1
while {[llength $level] > 1} {
    set level [lmap group [scan_tree_split $level 6] { scan_tree_buffer inner $group }]
    incr levels
}

# The root lies near the middle of the core pins and the port on the north
# edge, so a trunk of strong buffers, one every 100 um, carries scan_en down
# from the port.
if {$port_buffer eq ""} { error "scan_en has no port buffer" }
$port_buffer swapMaster [[ord::get_db] findMaster [dict get $scan_tree_masters inner]]
lassign [scan_tree_centre $apb_leaves] from_x from_y
$port_buffer setLocation [expr {round($from_x)}] [expr {round($from_y)}]
lassign [lindex $level 0] root_pin to_x to_y
set steps [expr {int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / (100.0 * $dbu)))}]
set pin $root_pin
for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / double($steps)}]
    set pin [lindex [scan_tree_buffer inner [list [list $pin $x $y]]] 0]
    incr levels
}
set pin [lindex [scan_tree_buffer inner [list [list $pin $from_x $from_y]]] 0]
incr levels
$pin connect $port_net
puts "Scan enable tree: [llength $apb_sinks] APB pins under $apb_buffers buffers,\
    [llength $core_sinks] core pins under [expr {$scan_tree_count - $apb_buffers}] buffers in $levels levels"

# The APB pins count as a crossing from the port's arrival, which after the
# clock tree includes the whole core_clk latency. So the port buffer drives
# their leaves alone, of 16 pins each, the trunk starts with a buffer of its
# own beside it, and repair keeps this branch as built.
foreach net [list $port_net $source_net] { $net setDoNotTouch 1 }
$port_buffer setDoNotTouch 1
foreach iterm [$source_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set leaf [$iterm getInst]
    $leaf setDoNotTouch 1
    [[$leaf findITerm Y] getNet] setDoNotTouch 1
}

# The new buffers join the supply nets.
global_connect
