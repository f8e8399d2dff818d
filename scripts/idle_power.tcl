# ------------------------------------------------------------------------------
# idle_power.tcl
# Power of one activity window at the SS corner
# ------------------------------------------------------------------------------

# Inputs come from the environment: FDXEC_NETLIST, FDXEC_VCD, FDXEC_SCOPE,
# FDXEC_SDC, FDXEC_REPORT, FLOW_HOME, and FDXEC_SPEF where parasitics exist.

foreach name {FDXEC_NETLIST FDXEC_VCD FDXEC_SCOPE FDXEC_SDC FDXEC_REPORT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "idle_power: $name is not set"
        exit 2
    }
}
foreach name {FDXEC_NETLIST FDXEC_VCD FDXEC_SDC} {
    if {![file readable $::env($name)]} {
        puts "idle_power: cannot read $::env($name)"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt]]
    }
}
read_liberty [file join $lib_dir fakeram7_2048x39.lib]

read_verilog $::env(FDXEC_NETLIST)
link_design fdxec
read_sdc $::env(FDXEC_SDC)
if {[info exists ::env(FDXEC_SPEF)] && $::env(FDXEC_SPEF) ne ""} {
    read_spef $::env(FDXEC_SPEF)
}

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

read_vcd -scope $::env(FDXEC_SCOPE) $::env(FDXEC_VCD)

set report [open $::env(FDXEC_REPORT) w]
with_output_to_variable annotation { report_activity_annotation }
puts $report $annotation
with_output_to_variable power { report_power -digits 6 }
puts $report $power
close $report
puts "idle_power: wrote $::env(FDXEC_REPORT)"
exit 0
