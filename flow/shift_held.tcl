# ------------------------------------------------------------------------------
# shift_held.tcl
# Unconstrained ends of shift mode with scan_en held
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_NETLIST, FDXEC_SPEF, FDXEC_SDC (a hand-off
# SDC of the shift mode at the slow corner) and FDXEC_REPORT.

foreach name {FDXEC_NETLIST FDXEC_SPEF FDXEC_SDC} {
    if {![file exists $::env($name)]} {
        puts "shift_held: missing input $::env($name)"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The kit's own register libraries, whose clock-gate arc carries the
# condition on ENA and SE, as an SoC timing run would read them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach file [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                      OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
                      SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
read_liberty $lib_dir/fakeram7_2048x39.lib

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_verilog $::env(FDXEC_NETLIST)
link_design fdxec
read_spef $::env(FDXEC_SPEF)
read_sdc $::env(FDXEC_SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

# Each check returns a list of findings, a message followed by its pins. The
# count is the number of pins, and it must agree with the message.
proc findings {no_clock unconstrained} {
    set count 0
    foreach finding [sta::check_timing_cmd 0 0 0 $no_clock $unconstrained 0 0] {
        set pins [llength [lrange $finding 1 end]]
        if {![regexp {There (?:is|are) (\d+) } [lindex $finding 0] -> stated] || $stated != $pins} {
            error "unparsed finding: [lindex $finding 0] ($pins pins listed)"
        }
        incr count $pins
    }
    return $count
}

proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no $delay path" }
    get_property [lindex $paths 0] slack
}

set report [open $::env(FDXEC_REPORT) w]
foreach state {switching held} {
    if {$state eq "held"} { set_case_analysis 1 [get_ports scan_en] }
    set unconstrained [findings 0 1]
    set unclocked     [findings 1 0]
    set endpoints     [sta::endpoint_count]
    set setup [worst max]
    set hold  [worst min]
    puts $report [format "%s endpoints %d unconstrained %d unclocked %d setup %.3f hold %.3f" \
                      $state $endpoints $unconstrained $unclocked $setup $hold]
    puts [format "shift_held: scan_en %-9s %d of %d endpoints unconstrained, %d clock pins without a clock,\
                  setup %.1f ps, hold %.1f ps" $state $unconstrained $endpoints $unclocked $setup $hold]
}
close $report
