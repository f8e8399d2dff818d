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

proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no $delay path" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

lassign [worst max] setup setup_end
lassign [worst min] hold hold_end
set report [open $::env(FDXEC_REPORT) w]
puts $report [format "%s %s setup %.3f %s" $mode $kind $setup $setup_end]
puts $report [format "%s %s hold %.3f %s" $mode $kind $hold $hold_end]
close $report
report_checks -path_delay min_max -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "handoff_readback: %s %s setup %.3f ps, hold %.3f ps" $mode $kind $setup $hold]
