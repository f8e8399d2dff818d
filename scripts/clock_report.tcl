# ------------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew at the port registers
# ------------------------------------------------------------------------------

# Run by make clock-report in the router's shell. Inputs by environment:
#   CLOCK_DB      layout database with its clock tree
#   CLOCK_SDC     functional SDC
#   CLOCK_REPORT  report to write
#   CLOCK_SPEF_SLOW, CLOCK_SPEF_FAST   extracted parasitics (optional)
# Exits 2 on a missing input and 1 when the layout has no clock tree.

proc fail {code message} {
    puts "clock_report: $message"
    exit $code
}

foreach name {CLOCK_DB CLOCK_SDC CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail 2 "$name is not set" }
}
foreach name {CLOCK_DB CLOCK_SDC CLOCK_SPEF_SLOW CLOCK_SPEF_FAST} {
    if {[info exists ::env($name)] && ![file readable $::env($name)]} {
        fail 2 "missing input $::env($name)"
    }
}

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/corners.tcl
eval [exec python3 $root/flow/cell_classes.py --tcl]
if {[catch {read_db $::env(CLOCK_DB)} message]} { fail 2 "unreadable database: $message" }

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_SPEF_SLOW)]} {
    read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
    read_spef -corner fast $::env(CLOCK_SPEF_FAST)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

set clock core_clk
set period [get_property [get_clocks $clock] period]
set clock_ports [get_ports {core_clk apb_pclk}]

# A tree is built when no register clock pin hangs on the port's own net.
set port_net [get_nets -of_objects [get_ports $clock]]
set direct 0
foreach pin [get_pins -of_objects $port_net] {
    if {[get_property $pin is_register_clock]} { incr direct }
}

set macro_pins {}
set macro_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cell [get_full_name [get_cells [$inst getName]]]
        lappend macro_pins [get_pins $cell/clk]
        dict set macro_cells $cell 1
    }
}

# Spare flops hang where the tree had a net near them, and are counted apart.
set registers {}
set spares {}
foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    # The SRAMs are reported apart; is_macro does not mark them.
    if {[get_property $cell is_macro] || [dict exists $macro_cells [get_full_name $cell]]} continue
    if {[cell_classes::is_spare [get_full_name $cell]]} { lappend spares $pin; continue }
    lappend registers [get_full_name $cell] $pin
}
if {![llength $registers]} { fail 1 "no register is clocked by $clock" }
if {$direct} { fail 1 "$direct register clock pins hang on the port net of $clock: no clock tree" }

# Registers that a data port reaches or that reach one. Scan and reset
# ports reach nearly every register and are left out.
set skip {core_clk apb_pclk scan_en scan_in* core_rst_n apb_presetn}
set inputs  [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] \
    [join [lmap pattern $skip { string map {* .*} "^$pattern\$" }] |]]
set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] scan_out*]
set port_cells [dict create]
foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}

# ------------------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------------------

# Midway between the early and late arrival of the rising edge
proc latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail 1 "no arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2.0}
}

proc stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "Clock report of $::env(CLOCK_DB)"
puts $out [format "Clock %s, period %.0f ps, wires %s" $clock $period $wires]
puts $out ""
puts $out [format "%-6s %-15s %6s %9s %9s %9s %9s %11s" \
    corner group count min mean max skew "off mean"]
foreach corner {slow fast} {
    set all {}
    set ports {}
    foreach {name pin} $registers {
        set value [latency $pin $corner]
        lappend all $value
        if {[dict exists $port_cells $name]} { lappend ports [list $value $name] }
    }
    lassign [stats $all] count low mean high
    puts $out [format "%-6s %-15s %6d %9.1f %9.1f %9.1f %9.1f %11.1f" $corner registers \
        $count $low $mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
    if {[llength $ports]} {
        lassign [stats [lmap item $ports { lindex $item 0 }]] count low port_mean high
        puts $out [format "%-6s %-15s %6d %9.1f %9.1f %9.1f %9.1f %11.1f" $corner "port registers" \
            $count $low $port_mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
        set sorted [lsort -real -index 0 $ports]
        foreach item [list [lindex $sorted 0] [lindex $sorted end]] {
            lassign $item value name
            puts $out [format "%-6s   %+7.1f  %s" $corner [expr {$value - $mean}] $name]
        }
    }
    if {[llength $spares]} {
        lassign [stats [lmap pin $spares { expr {[latency $pin $corner] - $mean} }]] count low spare_mean high
        puts $out [format "%-6s %-15s %6d %+9.1f %+9.1f %+9.1f   (from the register mean)" \
            $corner "spare flops" $count $low $spare_mean $high]
    }
    set macros {}
    foreach pin $macro_pins {
        lappend macros [expr {[latency $pin $corner] - $mean}]
    }
    if {[llength $macros]} {
        lassign [stats $macros] count low macro_mean high
        puts $out [format "%-6s %-15s %6d %+9.1f %+9.1f %+9.1f   (from the register mean)" \
            $corner SRAMs $count $low $macro_mean $high]
    }
}
close $out
puts [read [set in [open $::env(CLOCK_REPORT)]]]
close $in
