# ------------------------------------------------------------------------------
# eco.tcl
# Last timing fixes on the routed block, and its final files
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_IN (routed database), FDXEC_OUT (folder),
# FDXEC_SDC (layout constraints), FDXEC_FUNC_SDC (functional constraints),
# FDXEC_DEF (final DEF), FDXEC_EXTRACT (OpenROAD), and FDXEC_SETUP_MARGIN and
# FDXEC_HOLD_MARGIN in ps. The block is timed at SS and FF on extracted
# wires, and only when an end misses its margin is it repaired, routed and
# extracted again. The functional mode binds: scan shift has ten times the
# period and the same scan links.

foreach name {FDXEC_IN FDXEC_SDC FDXEC_FUNC_SDC FDXEC_EXTRACT} {
    if {![file exists $::env($name)]} { error "missing input $::env($name)" }
}
set out          $::env(FDXEC_OUT)
set setup_margin [expr {[info exists ::env(FDXEC_SETUP_MARGIN)] ? $::env(FDXEC_SETUP_MARGIN) : 10}]
# Sign-off's sessions, one corner each, read FF hold on the input port path
# rx_data[22] 6.7 ps lower than one session with both corners loaded and the
# constraints read before the SPEF (+2.0 against +8.7 ps, run r16's layout).
# Timed in sign-off's way, release 1.2's routed block read FF hold +2.25 ps
# here and +2.251 ps at sign-off. The 1 ps kept covers the extraction, which
# the stage runs on its own DEF.
set hold_margin  [expr {[info exists ::env(FDXEC_HOLD_MARGIN)] ? $::env(FDXEC_HOLD_MARGIN) : 1}]
set platform     $::env(FLOW_HOME)/platforms/asap7
set rules        $platform/rcx_patterns.rules

source [file join [file dirname [info script]] corners.tcl]
source $::env(PNR_HOOKS)
read_db $::env(FDXEC_IN)
set ::clock_tree_built 1
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

# The stage is judged on wires extracted as sign-off extracts them, by
# OpenROAD from a DEF of the current layout (handoff_spef.tcl). The router's
# own extraction, which its repair uses, read one long net of the base 4 fF
# light and its path 28 ps early (run r15).
set ::fdxec_flow [file dirname [info script]]
proc extract {spef} {
    global out
    write_def $out/extract.def
    exec env FDXEC_DEF=$out/extract.def FDXEC_SPEF=$spef FLOW_HOME=$::env(FLOW_HOME) \
        $::env(FDXEC_EXTRACT) -threads 4 -exit $::fdxec_flow/handoff_spef.tcl > $out/extract.log 2>@1
    read_spef $spef
}

# Figures as sign-off reads them: one OpenROAD session for each corner, the
# two side by side, on a DEF of the current layout, the functional
# constraints and the given SPEF. The port delays count from the register
# nearest the mean clock arrival, which the SDC picks as it is read. In this
# session, with both corners loaded and no SPEF read yet, it picked one
# whose early arrival put the port paths' hold 6.7 ps too high at FF.
proc figures {label spef} {
    global out
    write_def $out/timing.def
    set sessions {}
    foreach corner {slow fast} {
        file delete $out/timing_$corner.txt
        lappend sessions [open |[list env FDXEC_DEF=$out/timing.def FDXEC_SPEF=$spef \
            FDXEC_SDC=$::env(FDXEC_FUNC_SDC) FDXEC_CORNERS=$corner FDXEC_REPORT=$out/timing_$corner.txt \
            FLOW_HOME=$::env(FLOW_HOME) $::env(FDXEC_EXTRACT) -threads 2 -exit \
            $::fdxec_flow/corner_timing.tcl > $out/timing_$corner.log 2>@1] w]
    }
    set failed {}
    foreach session $sessions corner {slow fast} {
        if {[catch { close $session }]} { lappend failed $out/timing_$corner.log }
    }
    if {[llength $failed]} { error "timing session failed, see [join $failed { and }]" }

    set figures [dict create]
    foreach corner {slow fast} {
        set report [open $out/timing_$corner.txt]
        foreach line [split [string trim [read $report]] \n] {
            lassign $line - side slack end
            dict set figures $corner [dict get {max setup min hold} $side] $slack
            dict set figures $corner [dict get {max setup_end min hold_end} $side] $end
        }
        close $report
        if {![dict exists $figures $corner setup] || ![dict exists $figures $corner hold]} {
            error "no setup or hold figure in $out/timing_$corner.txt"
        }
        puts [format "ECO: %-9s %-4s setup %7.1f ps  hold %7.1f ps at %s" $label $corner \
            [dict get $figures $corner setup] [dict get $figures $corner hold] [dict get $figures $corner hold_end]]
    }
    return $figures
}

proc worst_of {figures} {
    list [expr {min([dict get $figures slow setup], [dict get $figures fast setup])}] \
         [expr {min([dict get $figures slow hold], [dict get $figures fast hold])}]
}

# The router's session also reads the constraints after the first SPEF, and
# the SPEF again after them. Its port delays then count from a register near
# sign-off's: with both corners loaded it read FF hold at rx_data[22] +1.4
# ps on run r16's layout, against sign-off's +2.0 ps.
extract $out/fdxec_before.spef
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]
read_spef $out/fdxec_before.spef
lassign [worst_of [figures before $out/fdxec_before.spef]] setup hold

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The router repairs on its own extraction. Where a round leaves an end
# under the margins on sign-off's extraction, the next round's margins grow
# by the shortfall and 2 ps, for at most three rounds.
set count [llength [[ord::get_db_block] getInsts]]
set router_setup $setup_margin
set router_hold  $hold_margin
set round 0
while {($setup < $setup_margin || $hold < $hold_margin) && $round < 3} {
    incr round
    if {$round > 1 && $setup < $setup_margin} { set router_setup [expr {$router_setup + $setup_margin - $setup + 2}] }
    if {$round > 1 && $hold < $hold_margin}   { set router_hold  [expr {$router_hold + $hold_margin - $hold + 2}] }
    puts [format "ECO: round %d, router margins setup %.1f ps, hold %.1f ps" $round $router_setup $router_hold]
    remove_fillers
    fdxec_routed_repair $router_setup $router_hold $rules
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    extract $out/fdxec.spef
    lassign [worst_of [figures "round $round" $out/fdxec.spef]] setup hold
}
if {$round == 0} {
    puts "ECO: nothing to repair, setup margin $setup_margin ps, hold margin $hold_margin ps"
    file copy -force $out/fdxec_before.spef $out/fdxec.spef
}
puts "ECO: [expr {[llength [[ord::get_db_block] getInsts]] - $count}] instances added"

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# Recovery keeps 5 ps more than the repair. On the router's extraction,
# sign-off read setup 6.6 ps below a trial layout recovered to 10 ps (run
# r12); the step now judges on sign-off's extraction too.
set vt_margin [expr {$setup_margin + 5}]
source [file join [file dirname [info script]] vt_recovery.tcl]
figures recovered $out/fdxec.spef

# Clock and port drivers left on open rail ends, none expected: the repair
# only adds and resizes data-path cells
source [file join [file dirname [info script]] keepoff.tcl]
puts "ECO: [llength [::fdxec::keepoff_list ECO]] clock or port drivers on open rail ends"

# M7 pads on the stacks of the narrow edge straps, which the grid tool
# leaves without the kit's V7 enclosure; supply metal only
source [file join [file dirname [info script]] grid_patch.tcl]
puts "ECO: [::fdxec::patch_narrow_stacks] M7 pads added on narrow straps"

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
