# ------------------------------------------------------------------------------
# hold_cells.tcl
# Which ends the hold cells serve, and their need
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_DB (final database), FDXEC_SDC (functional
# mode), FDXEC_MARGIN (hold margin of the repair, ps) and FDXEC_OUT (folder).
# Hold cells are the instances that hold repair named hold<N>. Each is
# followed through buffers and delay cells to the pins it feeds. Every end is
# timed twice on placement wires: as laid, and with every hold cell taken out,
# which gives the slack that the repairs started from.
foreach name {FDXEC_DB FDXEC_SDC FDXEC_MARGIN FDXEC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold_cells: $name is not set"
        exit 2
    }
}
if {![file exists $::env(FDXEC_DB)]} {
    puts "hold_cells: missing input $::env(FDXEC_DB)"
    exit 2
}
set margin $::env(FDXEC_MARGIN)
set out    $::env(FDXEC_OUT)

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FDXEC_DB)
set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Hold cells and the ends they feed
# ------------------------------------------------------------------------------

proc hold_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        foreach bterm [$net getBTerms] { lappend loads $bterm }
    }
    return $loads
}

proc hold_is_repeater {inst} {
    regexp {^(HB|BUF)} [[$inst getMaster] getName]
}

set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_cells $inst }
}

# End pins of each hold cell, and the hold cells in front of each end
set ends [dict create]
foreach inst $hold_cells {
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        foreach load [hold_loads $cell] {
            if {[string match *dbBTerm* $load]} {
                dict lappend ends [$load getName] [$inst getName]
                continue
            }
            set next [$load getInst]
            if {[hold_is_repeater $next]} {
                lappend pending $next
            } else {
                dict lappend ends "[$next getName]/[[$load getMTerm] getName]" [$inst getName]
            }
        }
    }
}

# Kind of an end: scan link, data, clock gate enable, SRAM pin or port
proc hold_kind {end} {
    if {[string first / $end] < 0} { return port }
    set pin  [file tail $end]
    set inst [[ord::get_db_block] findInst [string range $end 0 end-[expr {[string length $pin] + 1}]]]
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} { return sram }
    if {[string match ICG* $master]} { return gate }
    if {[string match SDF* $master] && $pin eq "SI"} { return scan }
    if {[string match SDF* $master] && $pin eq "SE"} { return scan_en }
    if {[regexp {^(SDF|DFF)} $master]} { return data }
    return logic
}

proc hold_slack {end corner} {
    if {[string first / $end] < 0} {
        set pin [get_ports $end]
    } else {
        set pin [get_pins $end]
    }
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -to $pin -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set slack_now [dict create]
dict for {end cells} $ends {
    foreach corner {fast slow} {
        dict set slack_now $end $corner [hold_slack $end $corner]
    }
}

# ------------------------------------------------------------------------------
# The same ends without hold cells
# ------------------------------------------------------------------------------

set names [lmap inst $hold_cells { $inst getName }]
if {[llength $names] == 0} {
    puts "hold_cells: no hold cells in $::env(FDXEC_DB)"
} else {
    remove_buffers {*}$names
    estimate_parasitics -placement
}
set slack_bare [dict create]
dict for {end cells} $ends {
    foreach corner {fast slow} {
        dict set slack_bare $end $corner [hold_slack $end $corner]
    }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

set table [open $out/hold_ends.tsv w]
puts $table "end\tkind\tcells\tfast_now\tslow_now\tfast_bare\tslow_bare"
set kinds [dict create]
set cell_need [dict create]
dict for {end cells} $ends {
    set cells [lsort -unique $cells]
    set kind [hold_kind $end]
    lassign [list [dict get $slack_now $end fast] [dict get $slack_now $end slow] \
                  [dict get $slack_bare $end fast] [dict get $slack_bare $end slow]] fn sn fb sb
    puts $table [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $end $kind [llength $cells] $fn $sn $fb $sb]
    set need [expr {$fb < $margin || $sb < $margin}]
    set corner [expr {$fb < $margin && $sb < $margin ? "both" : ($fb < $margin ? "fast" : ($sb < $margin ? "slow" : "none"))}]
    dict incr kinds "$kind ends"
    dict incr kinds "$kind corner_$corner"
    foreach cell $cells {
        if {![dict exists $cell_need $cell] || $need} { dict set cell_need $cell [list $kind $need] }
    }
}
close $table
set cells_of [dict create]
set table [open $out/hold_cells.tsv w]
puts $table "cell\tkind\tneeded"
dict for {cell entry} $cell_need {
    lassign $entry kind need
    dict set cells_of $kind $need $cell 1
    puts $table "$cell\t$kind\t$need"
}
close $table

# A cell that serves several ends counts once, under the end that needs it most
set summary [open $out/hold_summary.txt w]
puts $summary [format "hold cells %d, ends %d, margin %s ps" [llength $hold_cells] [dict size $ends] $margin]
foreach kind {scan data gate sram port scan_en logic} {
    if {![dict exists $kinds "$kind ends"]} continue
    set needed 0
    set spare 0
    if {[dict exists $cells_of $kind 1]} { set needed [dict size [dict get $cells_of $kind 1]] }
    if {[dict exists $cells_of $kind 0]} { set spare [dict size [dict get $cells_of $kind 0]] }
    set corners {}
    foreach corner {fast slow both none} {
        set count 0
        if {[dict exists $kinds "$kind corner_$corner"]} { set count [dict get $kinds "$kind corner_$corner"] }
        lappend corners "$corner $count"
    }
    puts $summary [format "%-8s ends %5d  cells on ends under the margin %5d  on ends never under it %5d  ends by corner under it: %s" \
        $kind [dict get $kinds "$kind ends"] $needed $spare [join $corners ", "]]
}
close $summary
puts [exec cat $out/hold_summary.txt]
exit 0
