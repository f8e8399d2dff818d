# ------------------------------------------------------------------------------
# eco_change.tcl
# Abandoned-transfer change mapped onto spare cells
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_IN (the base's final database), FDXEC_OUT
# (folder) and FDXEC_DEF (final DEF).
# Every cell of the base keeps its place and master. The change joins one
# spare group in the APB region to four nets of the APB block and reroutes
# the nets that it touches.

foreach name {FDXEC_IN} {
    if {![file exists $::env($name)]} { error "missing input $::env($name)" }
}
set out $::env(FDXEC_OUT)
file mkdir $out

read_db $::env(FDXEC_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Nets and registers of the APB block
# ------------------------------------------------------------------------------

proc one_inst {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
    lindex $found 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] has no output"
}

# Clock port that reaches a clock pin through the tree
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$driver findITerm $pin] getNet]
    }
    return ""
}

set pready  [one_inst {u_apb.pready_reg$*}]
set pslverr [one_inst {u_apb.pslverr_reg$*}]
set waiting [one_inst {u_apb.waiting$*}]

# apb_psel after its port buffer
set psel_port [[$block findBTerm apb_psel] getNet]
set psel ""
foreach iterm [$psel_port getITerms] {
    if {[$iterm isInputSignal]} { set psel [output_net [$iterm getInst]] }
}
if {$psel eq "" || [llength [$psel_port getITerms]] != 1} { error "apb_psel has no single port buffer" }

set pready_d  [[$pready findITerm D] getNet]
set pslverr_d [[$pslverr findITerm D] getNet]
set waiting_d [[$waiting findITerm D] getNet]
if {[clock_port [[$pready findITerm CLK] getNet]] ne "apb_pclk"} { error "pready_reg is not on apb_pclk" }

# ------------------------------------------------------------------------------
# Spare group
# ------------------------------------------------------------------------------

# The apb_pclk group nearest to the answer registers
lassign [$pready getLocation] answer_x answer_y
set group ""
set best 1e12
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_sdfh_[0-9]+$} [$inst getName] -> name]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "apb_pclk"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $answer_x) + abs($y - $answer_y)}]
    if {$distance < $best} { set best $distance; set group $name }
}
if {$group eq ""} { error "no spare flop on apb_pclk" }

# Unused spares of the group by kind, in name order
proc take {kind} {
    global block group used
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match ${group}_${kind}_* [$inst getName]]} continue
        if {[info exists used([$inst getName])]} continue
        set used([$inst getName]) 1
        return $inst
    }
    error "group $group has no spare $kind left"
}

set flop   [take sdfh]
set nand   [take nand2]
set and2   [take and2]
set inv_r  [take inv]
set inv_e  [take inv]
set nor_r  [take nor2]
set nor_e  [take nor2]
set tie    [one_inst ${group}_tielo_*]
set tie_net [output_net $tie]

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

# abandoned' = waiting' & (abandoned | ~psel); the flop holds abandoned and
# gives its complement on QN. pready' and pslverr' keep their old function
# and fall when psel is low or the transfer is abandoned.
global_route -start_incremental

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

set touched [list $pready_d $pslverr_d $waiting_d $psel $tie_net]
set spares [list $flop $nand $and2 $inv_r $inv_e $nor_r $nor_e]

# The spares and their tie net are dont_touch, which also bars edits here.
$tie_net setDoNotTouch 0
foreach inst $spares { $inst setDoNotTouch 0 }

set abandoned_n [new_net eco_abandoned_n]
set open_n      [new_net eco_open_n]
set abandoned_d [new_net eco_abandoned_d]
set pready_n    [new_net eco_pready_n]
set pready_new  [new_net eco_pready_d]
set pslverr_n   [new_net eco_pslverr_n]
set pslverr_new [new_net eco_pslverr_d]

join_pin $flop  QN $abandoned_n
join_pin $flop  D  $abandoned_d

join_pin $nand  A  $abandoned_n
join_pin $nand  B  $psel
join_pin $nand  Y  $open_n

join_pin $and2  A  $waiting_d
join_pin $and2  B  $open_n
join_pin $and2  Y  $abandoned_d

join_pin $inv_r A  $pready_d
join_pin $inv_r Y  $pready_n
join_pin $nor_r A  $pready_n
join_pin $nor_r B  $open_n
join_pin $nor_r Y  $pready_new
join_pin $pready D $pready_new

join_pin $inv_e A  $pslverr_d
join_pin $inv_e Y  $pslverr_n
join_pin $nor_e A  $pslverr_n
join_pin $nor_e B  $open_n
join_pin $nor_e Y  $pslverr_new
join_pin $pslverr D $pslverr_new

foreach inst $spares { $inst setDoNotTouch 1 }
$tie_net setDoNotTouch 1

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/eco_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Report and files
# ------------------------------------------------------------------------------

puts "Change: group $group, [format %.1f [expr {$best / double($dbu)}]] um from pready_reg"
foreach inst $spares {
    lassign [$inst getLocation] x y
    set far 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lassign [[$other getInst] getLocation] ox oy
                set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
            }
        }
    }
    puts [format "Change: %-24s %-20s at (%.2f, %.2f), farthest driver %.1f um" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$far / double($dbu)}]]
}
foreach net [concat $touched [list $abandoned_n $open_n $abandoned_d $pready_n $pready_new $pslverr_n $pslverr_new]] {
    puts "Change: net [$net getName] rerouted"
}

write_db $out/fdxec_final.odb
write_def $::env(FDXEC_DEF)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/fdxec_final.v
puts "Change: wrote $out/fdxec_final.odb and $::env(FDXEC_DEF)"
