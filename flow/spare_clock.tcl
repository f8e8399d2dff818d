# ------------------------------------------------------------------------------
# spare_clock.tcl
# Spare flops held, and their clock arrivals reported
# ------------------------------------------------------------------------------

# The spare flops joined their clock before the tree (spares.tcl), so the
# tree builder balanced them with the registers. They are held now, like the
# other spare cells, and their arrivals at SS are reported against the
# registers' spread.
eval [exec python3 [file join [file dirname [info script]] cell_classes.py] --tcl]

set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![cell_classes::is_spare [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    lappend spare_flops [$inst getName]
}

foreach clock {core_clk apb_pclk} {
    set registers {}
    set spares {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[cell_classes::is_spare [get_full_name $cell]]} {
            lappend spares $arrival
        } else {
            lappend registers $arrival
        }
    }
    if {![llength $registers]} { error "spare clock: no register clocked by $clock" }
    set low  [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set inside 0
    foreach arrival $spares {
        if {$arrival >= $low && $arrival <= $high} { incr inside }
    }
    set spare_range [expr {[llength $spares] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$spares] \
                               [tcl::mathfunc::max {*}$spares]] : "none"}]
    puts [format "Spare clock: %s registers %.1f to %.1f ps at SS, %d spare flops at %s ps, %d inside" \
        $clock $low $high [llength $spares] $spare_range $inside]
}
puts "Spare clock: [llength $spare_flops] spare flops held"
