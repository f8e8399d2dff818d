# ------------------------------------------------------------------------------
# handoff_readback.tcl
# Hand-off netlist, SPEF and SDC timed in a fresh session
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_NETLIST, FDXEC_SPEF, FDXEC_SDC, FDXEC_MODE,
# FDXEC_CORNER (slow or fast), FDXEC_SEQ_DIR (run-time copies of the register
# libraries) and FDXEC_REPORT (figures to write). Nothing but the hand-off
# views and the kit's libraries is read.

foreach name {FDXEC_NETLIST FDXEC_SPEF FDXEC_SDC FDXEC_SEQ_DIR} {
    if {![file exists $::env($name)]} {
        puts "handoff_readback: missing input $::env($name)"
        exit 2
    }
}
set mode   $::env(FDXEC_MODE)
set corner $::env(FDXEC_CORNER)
set kind   [dict get {slow SS fast FF} $corner]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The register libraries come from FDXEC_SEQ_DIR, where the clock gates'
# CLK to GCLK arc has no condition: with scan_en held at 1, as the shift
# mode held it through release 1.1, the timer would otherwise pass no edge
# through a gate and leave its registers untimed.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach file [list AO_${vt}VT_${kind}_nldm_211120.lib.gz INVBUF_${vt}VT_${kind}_nldm_220122.lib.gz \
                      OA_${vt}VT_${kind}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kind}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
    read_liberty $::env(FDXEC_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}VT_${kind}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_2048x39.lib

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_verilog $::env(FDXEC_NETLIST)
link_design fdxec
read_spef $::env(FDXEC_SPEF)
read_sdc $::env(FDXEC_SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Sign-off gives the paths to output ports figures of their own, so the
# worst path to a register or macro pin and the worst path to an output are
# taken apart. A path to an output loses the reconvergence credit of the
# reference register's clock in the hand-off SDC.
set outputs [dict create]
foreach port [all_outputs] { dict set outputs [get_full_name $port] 1 }

proc worst_inner {delay} {
    global outputs
    set paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $outputs $name]} { return [list [get_property $path slack] $name] }
    }
    error "no $delay path to a register or macro among [llength $paths]"
}

proc worst_output {delay} {
    set paths [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no $delay path to an output" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

set report [open $::env(FDXEC_REPORT) w]
foreach {check delay kind_of} {setup max inner hold min inner output_setup max output output_hold min output} {
    lassign [worst_$kind_of $delay] slack endpoint
    puts $report [format "%s %s %s %.3f %s" $mode $kind $check $slack $endpoint]
    set figure($check) $slack
}
close $report
report_checks -path_delay min_max -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "handoff_readback: %s %s setup %.3f ps, hold %.3f ps, output setup %.3f ps, output hold %.3f ps" \
    $mode $kind $figure(setup) $figure(hold) $figure(output_setup) $figure(output_hold)]
