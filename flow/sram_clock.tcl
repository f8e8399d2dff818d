# ------------------------------------------------------------------------------
# sram_clock.tcl
# SRAM clocks ahead of their registers
# ------------------------------------------------------------------------------

# Sourced by cts.tcl on the built tree, with the clocks propagated. The
# SRAMs ask about 50 ps of hold on every input at every corner, which took
# 467 delay cells in the first release, while their inputs had 120 to 190 ps
# of setup slack and their outputs over 400 ps. Each SRAM's clock pin gets a
# buffer of its own, fed from the tree net that is reached by going up its
# branch a buffer at a time until the SRAM is clocked at least
# sram_clock_lead ps before the mean clock arrival at the core_clk
# registers. The tree builder had hung some SRAMs on leaves 150 ps later
# than that mean. Without the buffer, the 25 fF clock pin and its wire
# slowed the net above, and registers under it came 68 ps after the mean.

set sram_clock_lead 50
set sram_buffer_delay 30
set sram_wire_delay 0.7
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_block [ord::get_db_block]

set sram_total 0.0
set sram_count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[get_full_name [get_property $pin clocks]] ne "core_clk"} continue
    set sram_total [expr {$sram_total + [get_property $pin arrival_max_rise]}]
    incr sram_count
}
if {$sram_count == 0} { error "no core_clk register clock pins" }
set sram_target [expr {$sram_total / $sram_count - $sram_clock_lead}]
puts [format "SRAM clock: mean arrival at %d core_clk registers %.1f ps, target %.1f ps" \
    $sram_count [expr {$sram_total / $sram_count}] $sram_target]

proc sram_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set sram_buffers 0
foreach inst [$sram_block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set name  [$inst getName]
    set clock [$inst findITerm clk]
    set start [get_property [get_pins "$name/clk"] arrival_max_rise]
    lassign [$clock getAvgXY] found sram_x sram_y
    set net   [$clock getNet]
    set estimate $start
    set levels 0
    while {$estimate > $sram_target} {
        set driver [sram_clock_driver $net]
        if {$driver eq ""} break
        set buffer [$driver getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} break
        set input [$buffer findITerm A]
        set arrival [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]
        set net [$input getNet]
        lassign [$buffer getLocation] x y
        set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / double([$sram_block getDbUnitsPerMicron])}]
        set estimate [expr {$arrival + $sram_buffer_delay + $sram_wire_delay * $distance}]
        incr levels
    }
    if {$levels == 0} continue

    # The buffer stands beside the tree buffer that it taps past, where the
    # tapped net already runs, and drives the long wire to the SRAM itself.
    # Standing at the SRAM, it hung that wire on a net high in the tree, and
    # every register below that net came up to 90 ps late.
    set buffer [odb::dbInst_create $sram_block $sram_buffer_master "sram_clock_buffer_$sram_buffers"]
    set output [odb::dbNet_create $sram_block "sram_clock_net_$sram_buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock disconnect
    $clock connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr sram_buffers
    puts [format "SRAM clock: %s fed from %s, %d buffers up, %.0f um, %.1f ps to about %.1f ps" \
        $name [$net getName] $levels $distance $start $estimate]
}
global_connect

estimate_parasitics -placement
foreach inst [$sram_block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    puts [format "SRAM clock: %s at %.1f ps, %.1f ps before the mean" [$inst getName] $arrival \
        [expr {$sram_target + $sram_clock_lead - $arrival}]]
}
