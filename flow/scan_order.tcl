# ------------------------------------------------------------------------------
# scan_order.tcl
# Orders each scan chain by clock leaf after the tree
# ------------------------------------------------------------------------------

# The chains were stitched by place before the clock tree existed, so one
# link in two joined flops on different leaves, and the skew of the two
# branches, derated, ate the hold margin of the direct QN to SI wire. Each
# chain keeps its flops and its last flop, but the flops of one
# clock net now follow each other, the nets in falling order of their mean
# clock arrival. Every link is then a direct wire again, and the buffers
# that placement had put on the old links go.

global block scan_order_dropped

set block [ord::get_db_block]
eval [exec python3 [file join [file dirname [info script]] cell_classes.py] --tcl]

proc scan_order_driver {net} {
    if {$net eq "NULL" || $net eq ""} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Net that starts a chain: the port's net, or the output of its port buffer
proc scan_order_head {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} { return [$pin getNet] }
            }
        }
    }
    return $net
}

# Walks back from a scan input through buffers and inverters to the flop or
# head net that feeds it; returns {flop-or-"" net cells inversions}
proc scan_order_source {si heads} {
    set net [$si getNet]
    set cells {}
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[dict exists $heads [$net getName]]} { return [list "" $net $cells $inversions] }
        set driver [scan_order_driver $net]
        if {$driver eq ""} { error "scan input [[$si getInst] getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [list $inst $net $cells $inversions] }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            error "scan input [[$si getInst] getName] is fed by $master"
        }
        if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
    error "scan input [[$si getInst] getName] lies too deep behind buffers"
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set heads [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    dict set heads [[scan_order_head "scan_in\[$chain\]"] getName] $chain
}

set next [dict create]
set first [dict create]
set old_cells {}
# Spare flops stay off the chains.
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[cell_classes::is_spare [$inst getName]]} continue
    lappend scan_flops $inst
}
foreach inst $scan_flops {
    lassign [scan_order_source [$inst findITerm SI] $heads] source net cells inversions
    if {$inversions % 2} { error "the link into [$inst getName] inverts" }
    lappend old_cells {*}$cells
    if {$source eq ""} {
        dict set first [dict get $heads [$net getName]] $inst
    } else {
        if {[dict exists $next $source]} { error "[$source getName] feeds two scan inputs" }
        dict set next $source $inst
    }
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {![dict exists $first $chain]} { error "scan chain $chain has no first flop" }
    set members [list [dict get $first $chain]]
    while {[dict exists $next [lindex $members end]]} {
        lappend members [dict get $next [lindex $members end]]
    }
    lappend chains $members
}
set stitched [tcl::mathop::+ {*}[lmap members $chains { llength $members }]]
set flops [llength $scan_flops]
if {$stitched != $flops} { error "the chains hold $stitched of $flops scan flops" }

# ------------------------------------------------------------------------------
# New order and wiring
# ------------------------------------------------------------------------------

set moved_links 0
set chain_index 0
foreach members $chains {
    set last [lindex $members end]
    set order [dict create]
    foreach inst [lrange $members 0 end-1] {
        dict lappend order [[[$inst findITerm CLK] getNet] getName] $inst
    }
    # Latest clock first: every link between two clock nets then launches
    # no earlier than it captures, and only the link from scan_in and the
    # one into the last flop can meet a later capture clock.
    set arrivals {}
    dict for {clock_net insts} $order {
        set total 0.0
        foreach inst $insts {
            set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
        }
        lappend arrivals [list $clock_net [expr {$total / [llength $insts]}]]
    }
    set ordered {}
    foreach entry [lsort -real -decreasing -index 1 $arrivals] {
        lappend ordered {*}[dict get $order [lindex $entry 0]]
    }
    lappend ordered $last

    set net [scan_order_head "scan_in\[$chain_index\]"]
    foreach inst $ordered {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $net} {
            # The bus registers are held in place and size, not in wiring.
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $si disconnect
            $si connect $net
            $inst setDoNotTouch $held
            incr moved_links
        }
        set net [[$inst findITerm QN] getNet]
    }
    puts [format "Scan chain %d: %d flops on %d clock nets" $chain_index [llength $ordered] [dict size $order]]
    incr chain_index
}

# Buffers of the old links that now drive nothing
set scan_order_dropped 0
set pending [lsort -unique [lmap inst $old_cells { $inst getName }]]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} continue
    set out [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
    if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} continue
    set in [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr scan_order_dropped
    set driver [scan_order_driver $in]
    if {$driver ne "" && [regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        lappend pending [[$driver getInst] getName]
    }
}
puts "Scan order: $moved_links links moved, $scan_order_dropped link buffers removed"
