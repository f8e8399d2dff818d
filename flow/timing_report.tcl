# ------------------------------------------------------------------------------
# timing_report.tcl
# Setup and hold of one mode at SS and FF
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_DB, FDXEC_SDC, FDXEC_MODE, FDXEC_STAGE,
# FDXEC_REPORT, FDXEC_TREE (1 behind the clock tree) and FDXEC_PARASITICS:
# placement or global (estimated wires) or extract.
foreach name {FDXEC_DB FDXEC_SDC} {
    if {![file exists $::env($name)]} {
        puts "timing_report: missing input $::env($name)"
        exit 2
    }
}
set stage $::env(FDXEC_STAGE)
set mode  $::env(FDXEC_MODE)
set parasitics [expr {[info exists ::env(FDXEC_PARASITICS)] ? $::env(FDXEC_PARASITICS) : "placement"}]

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FDXEC_DB)

# Behind a tree the SDC counts port budgets from the mean clock arrival.
set ::clock_tree_built [expr {[info exists ::env(FDXEC_TREE)] && $::env(FDXEC_TREE)}]
read_sdc $::env(FDXEC_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
switch $parasitics {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    extract   {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef [file rootname $::env(FDXEC_REPORT)].spef
        read_spef [file rootname $::env(FDXEC_REPORT)].spef
    }
    default   { error "unknown parasitics $parasitics" }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc fdxec_slacks {delay corner} {
    set worst 1e9
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
    }
    if {!$count} {
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    list $worst $total $count
}

set out [open $::env(FDXEC_REPORT) w]
foreach corner {slow fast} {
    lassign [fdxec_slacks max $corner] setup_wns setup_tns setup_count
    lassign [fdxec_slacks min $corner] hold_wns hold_tns hold_count
    set line [format "%-6s %-5s %-4s setup %8.1f ps  tns %9.1f ps  %5d ends  hold %7.1f ps  tns %8.1f ps  %5d ends" \
        $stage $mode $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
    puts $line
    puts $out $line
}
close $out

report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
