# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Stitches the scan flops into eight chains by place
# ------------------------------------------------------------------------------

# Chains 0 to 6 take the core_clk flops, each a seventh of them by x, and
# chain 7 the apb_pclk flops. SDFH has only QN, so every stage inverts.
# Each core_clk chain ends on a flop that the core reset forces, so that
# scan_out is known after reset in functional mode.

# Synchronizers stand together before the chains are ordered by place.
source [file join [file dirname [info script]] sync_place.tcl]

# Hooks are sourced inside a procedure, so the shared names are global.
global block dbu flops clock_of first_stage scan_clock_memo scan_cone_memo chains

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc scan_driver {net} {
    if {$net eq "NULL" || $net eq ""} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc scan_port_of {net} {
    if {$net eq "NULL" || $net eq ""} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Clock port that reaches a clock net, through buffers, inverters and gates
proc scan_clock_of {net} {
    global scan_clock_memo
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists scan_clock_memo($net)]} { break }
        set port [scan_port_of $net]
        if {$port ne ""} { set scan_clock_memo($start) $port; return $port }
        set driver [scan_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            if {[llength $inputs] != 1} { return "" }
            set net [[lindex $inputs 0] getNet]
        }
    }
    if {[info exists scan_clock_memo($net)]} {
        set scan_clock_memo($start) $scan_clock_memo($net)
        return $scan_clock_memo($net)
    }
    return ""
}

# Source of a data net through buffers and inverters: a flop or a port
proc scan_source_of {net} {
    # Eight, since placement left four cells between the core reset synchronizer's stages in run r15
    for {set depth 0} {$depth < 8} {incr depth} {
        set port [scan_port_of $net]
        if {$port ne ""} { return [list port $port] }
        set driver [scan_driver $net]
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return {} }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set flops(core_clk) {}
set flops(apb_pclk) {}
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_clock_of [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk apb_pclk}} {
        error "scan flop [$inst getName] is clocked by '$clock'"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    dict set clock_of $inst $clock
}

# First stages of synchronizers: data from the other clock or a raw reset
set first_stage [dict create]
dict for {inst clock} $clock_of {
    set source [scan_source_of [[$inst findITerm D] getNet]]
    lassign $source kind what
    if {($kind eq "port" && $what in {core_rst_n apb_presetn}) ||
        ($kind eq "flop" && [dict get $clock_of $what] ne $clock)} {
        dict set first_stage $inst 1
    }
}
puts "Scan stitch: [llength $flops(core_clk)] core_clk flops, [llength $flops(apb_pclk)] apb_pclk flops,\
    [dict size $first_stage] synchronizer first stages"

# ------------------------------------------------------------------------------
# Flops with a reset value
# ------------------------------------------------------------------------------

# Output flop of the core reset synchronizer
set reset_flop ""
dict for {inst clock} $clock_of {
    lassign [scan_source_of [[$inst findITerm D] getNet]] kind what
    if {$kind ne "flop" || ![dict exists $first_stage $what]} continue
    if {[scan_source_of [[$what findITerm D] getNet]] eq {port core_rst_n}} { set reset_flop $inst }
}
if {$reset_flop eq ""} { error "no output flop of the core reset synchronizer" }

proc scan_d_value {inst} {
    sta::pin_sim_logic_value [get_pins "[$inst getName]/D"]
}

# A flop has a reset value where the timer's constant propagation, with the
# synchronizer held in reset, makes its D constant, and D is not constant
# without it. Synthesis keeps each register's polarity, so the synchronizer
# holds 0 in reset and its QN is 1.
set constant [dict create]
foreach member $flops(core_clk) {
    set inst [lindex $member 0]
    if {[scan_d_value $inst] ne "X"} { dict set constant $inst 1 }
}
set reset_pin [get_pins "[$reset_flop getName]/QN"]
set_case_analysis 1 $reset_pin
set forced [dict create]
foreach member $flops(core_clk) {
    set inst [lindex $member 0]
    set value [scan_d_value $inst]
    if {$value in {0 1} && ![dict exists $constant $inst]} { dict set forced $inst $value }
}
unset_case_analysis $reset_pin

# Start points of a D cone: flops, macros and input ports
array unset scan_cone_memo
proc scan_cone {net} {
    global scan_cone_memo
    if {$net eq "NULL" || $net eq ""} { return {} }
    set name [$net getName]
    if {[info exists scan_cone_memo($name)]} { return $scan_cone_memo($name) }
    set scan_cone_memo($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
    }
    set driver [scan_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]] || [$master isBlock]} {
            lappend found [list cell $inst]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend found {*}[scan_cone [$iterm getNet]] }
            }
        }
    }
    set scan_cone_memo($name) [lsort -unique $found]
}

# A flop fed from the other clock or a raw reset would end a chain on a
# crossing, which sign-off fails.
dict for {inst value} $forced {
    foreach start [scan_cone [[$inst findITerm D] getNet]] {
        lassign $start kind what
        if {($kind eq "port" && $what in {core_rst_n apb_presetn}) ||
            ($kind eq "cell" && [dict exists $clock_of $what] && [dict get $clock_of $what] ne "core_clk")} {
            dict unset forced $inst
            break
        }
    }
}
# A forced flop can turn unknown again once the reset is released, as a
# field unit's parity flop did through the tone register that it shifts in
# (chain 2 of run r29, whose scan_out stayed unknown). A chain therefore ends
# only on a flop that holds its reset value while every interface is idle
# (valids, APB select and scan_en low, readys high, data free). With the
# reset released and the flops still kept at their reset values, a flop is
# dropped where its D is not that value; this repeats until none drops, so
# by induction the flops left never leave their reset values.
set idle_inputs {rx_valid 0 ref_valid 0 dsb_s_valid 0 sb_cmd_valid 0 apb_psel 0 apb_penable 0
                 scan_en 0 eq_ready 1 sb_pe_ready 1 dsb_n_ready 1}
set dropped 1
while {$dropped} {
    set dropped 0
    set held_pins {}
    foreach {port value} $idle_inputs {
        set_case_analysis $value [get_ports $port]
        lappend held_pins [get_ports $port]
    }
    set_case_analysis 0 $reset_pin
    lappend held_pins $reset_pin
    dict for {inst value} $forced {
        set pin [get_pins "[$inst getName]/QN"]
        set_case_analysis [expr {1 - $value}] $pin
        lappend held_pins $pin
    }
    dict for {inst value} $forced {
        if {[scan_d_value $inst] ne $value} {
            dict unset forced $inst
            set dropped 1
        }
    }
    foreach pin $held_pins { unset_case_analysis $pin }
}
if {[dict size $forced] < 7} { error "only [dict size $forced] core_clk flops keep a reset value" }
puts "Scan stitch: [dict size $forced] core_clk flops hold their reset value when idle, [$reset_flop getName] the core reset"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Up the west half of the strip, down the east half, so the chain ends near its pins
proc scan_order {members} {
    set members [lsort -real -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set up   [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $members $half end]]
    return [concat $up $down]
}

# A chain may not end on a synchronizer's first stage
proc scan_fix_end {chain} {
    global first_stage
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![dict exists $first_stage [lindex [lindex $chain $i] 0]]} break
    }
    if {$i < 0} { error "a chain of synchronizer first stages alone" }
    set last [lindex $chain $i]
    return [concat [lreplace $chain $i $i] [list $last]]
}

set chains {}
set core [lsort -real -index 1 $flops(core_clk)]
set count [llength $core]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {($chain * $count) / 7}]
    set last  [expr {(($chain + 1) * $count) / 7 - 1}]
    lappend chains [scan_fix_end [scan_order [lrange $core $first $last]]]
}
lappend chains [scan_fix_end [scan_order $flops(apb_pclk)]]

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

proc scan_pin_point {port} {
    global block dbu
    set box [[$block findBTerm $port] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Each core_clk chain ends on the flop with a reset value whose move costs
# the least scan wire: the gap it leaves is closed, and it goes between the
# chain's old last flop and the output pin. It may come from a neighbouring
# chain, since the strips are cut by x alone. Lengths are Manhattan, from
# cell origins after global placement.
set extra_total 0.0
for {set index 0} {$index < 7} {incr index} {
    set chain [lindex $chains $index]
    set last  [lrange [lindex $chain end] 1 2]
    set tail  [scan_pin_point "scan_out\[$index\]"]
    set best ""
    if {[dict exists $forced [lindex $chain end 0]]} {
        set best [list $index [expr {[llength $chain] - 1}] 0.0]
    }
    if {$best eq ""} {
        set best_cost 1e9
        for {set from 0} {$from < 7} {incr from} {
            set members [lindex $chains $from]
            set previous [scan_pin_point "scan_in\[$from\]"]
            for {set position 0} {$position < [llength $members] - 1} {incr position} {
                set member [lindex $members $position]
                set here [lrange $member 1 2]
                if {[dict exists $forced [lindex $member 0]]} {
                    set next [lrange [lindex $members $position+1] 1 2]
                    set cost [expr {[scan_distance $previous $next] - [scan_distance $previous $here]
                                    - [scan_distance $here $next] + [scan_distance $last $here]
                                    + [scan_distance $here $tail] - [scan_distance $last $tail]}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $from $position $cost]
                    }
                }
                set previous $here
            }
        }
    }
    if {$best eq ""} { error "no flop with a reset value can end scan chain $index" }

    lassign $best from position cost
    set member [lindex $chains $from $position]
    if {$position != [llength [lindex $chains $from]] - 1} {
        lset chains $from [lreplace [lindex $chains $from] $position $position]
        lset chains $index [concat [lindex $chains $index] [list $member]]
    }
    set extra_total [expr {$extra_total + $cost}]
    puts [format "Scan chain %d ends on %s (D %s in reset), from chain %d, %.1f um more scan wire" \
        $index [[lindex $member 0] getName] [dict get $forced [lindex $member 0]] $from $cost]
}
puts [format "Scan chain ends: %.1f um more scan wire in all" $extra_total]

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

proc scan_output_net {inst} {
    global block
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# Net that a chain starts from: the port's net, or the output of its port buffer
proc scan_head_net {port} {
    global block
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [scan_driver_out $inst]
            if {$out ne ""} { return $out }
        }
    }
    return $net
}

proc scan_driver_out {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne ""} { return $net }
        }
    }
    return ""
}

# Pin that drives a chain's output port: the port itself, or its port buffer's
# input. Whatever drove it before (the RTL's tie-off) is removed.
proc scan_tail_pin {port} {
    global block
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set pin $bterm
    set driver [scan_driver $net]
    if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm A]
        set net [$pin getNet]
        set driver [scan_driver $net]
    }
    if {$net ne "NULL" && $net ne ""} {
        $pin disconnect
        if {$driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $net
            }
        }
    }
    return $pin
}

# Buffer that drives a chain's output port where it has none, next to its
# pin: the port's net then never reaches a flop, and sign-off wants a cell
# at every port. The RTL ties scan_out low, so the port buffering leaves
# these ports bare.
proc scan_port_buffer {bterm index} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_out_buffer_$index"]
    set net [odb::dbNet_create $block "scan_out_buffer_${index}_out"]
    $bterm connect $net
    [$buffer findITerm Y] connect $net
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

set index 0
foreach chain $chains {
    set head [scan_head_net "scan_in\[$index\]"]
    set net $head
    foreach member $chain {
        set inst [lindex $member 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL" && [$si getNet] ne ""} { $si disconnect }
        $si connect $net
        set net [scan_output_net $inst]
    }
    set tail [scan_tail_pin "scan_out\[$index\]"]
    if {[$tail getTypeName] eq "dbBTerm"} { set tail [scan_port_buffer $tail $index] }
    $tail connect $net
    puts "Scan chain $index: [llength $chain] flops"
    incr index
}

source [file join [file dirname [info script]] scan_tree.tcl]

source [file join [file dirname [info script]] bus_place.tcl]

# Spare cells once the chains stand, so that none joins them
source [file join [file dirname [info script]] spares.tcl]
