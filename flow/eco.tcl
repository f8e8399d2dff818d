# ------------------------------------------------------------------------------
# eco.tcl
# Last timing fixes on the routed block, and its final files
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_IN (routed database), FDXEC_OUT (folder),
# FDXEC_SDC (layout constraints), FDXEC_DEF (final DEF), and FDXEC_SETUP_MARGIN and
# FDXEC_HOLD_MARGIN in ps. The block is timed at SS and FF on extracted
# wires, and only when an end misses its margin is it repaired, routed and
# extracted again. The functional mode binds: scan shift has ten times the
# period and the same scan links.

foreach name {FDXEC_IN FDXEC_SDC} {
    if {![file exists $::env($name)]} { error "missing input $::env($name)" }
}
set out          $::env(FDXEC_OUT)
set setup_margin [expr {[info exists ::env(FDXEC_SETUP_MARGIN)] ? $::env(FDXEC_SETUP_MARGIN) : 10}]
# Sign-off's extraction read FF hold 2.6 ps below this stage's in run r13
# (+2.6 ps against +5.2 ps), so hold is repaired to 5 ps here.
set hold_margin  [expr {[info exists ::env(FDXEC_HOLD_MARGIN)] ? $::env(FDXEC_HOLD_MARGIN) : 5}]
set platform     $::env(FLOW_HOME)/platforms/asap7
set rules        $platform/rcx_patterns.rules

source [file join [file dirname [info script]] corners.tcl]
source $::env(PNR_HOOKS)
read_db $::env(FDXEC_IN)
set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

proc extract {spef} {
    global rules
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}

# Worst setup at SS and hold at FF, each over all path groups
proc worst {delay corner} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc figures {label} {
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures $corner setup [worst max $corner]
        dict set figures $corner hold [worst min $corner]
        puts [format "ECO: %-6s %-4s setup %7.1f ps  hold %7.1f ps" $label $corner \
            [dict get $figures $corner setup] [dict get $figures $corner hold]]
    }
    return $figures
}

extract $out/fdxec_before.spef
set before [figures before]
set setup [expr {min([dict get $before slow setup], [dict get $before fast setup])}]
set hold  [expr {min([dict get $before slow hold], [dict get $before fast hold])}]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set count [llength [[ord::get_db_block] getInsts]]
if {$setup < $setup_margin || $hold < $hold_margin} {
    puts "ECO: repairing, setup margin $setup_margin ps, hold margin $hold_margin ps"
    remove_fillers
    fdxec_routed_repair $setup_margin $hold_margin $rules
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    extract $out/fdxec.spef
    figures after
} else {
    puts "ECO: nothing to repair, setup margin $setup_margin ps, hold margin $hold_margin ps"
    file copy -force $out/fdxec_before.spef $out/fdxec.spef
}
puts "ECO: [expr {[llength [[ord::get_db_block] getInsts]] - $count}] instances added"

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# Sign-off read setup 6.6 ps below this stage on a trial layout recovered
# to 10 ps, so recovery keeps 5 ps more than the repair.
set vt_margin [expr {$setup_margin + 5}]
source [file join [file dirname [info script]] vt_recovery.tcl]
figures recovered

# ------------------------------------------------------------------------------
# Final files
# ------------------------------------------------------------------------------

# The database and DEF are written before any later extraction, which would
# drop the router's patches.
write_db $out/fdxec_final.odb
write_def $::env(FDXEC_DEF)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/fdxec_final.v
write_sdc -no_timestamp $out/fdxec_final.sdc
puts "ECO: wrote $out/fdxec_final.odb and $::env(FDXEC_DEF)"
