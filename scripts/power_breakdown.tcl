# ------------------------------------------------------------------------------
# power_breakdown.tcl
# Power of every instance for one activity window
# ------------------------------------------------------------------------------

# Inputs come from the environment: FDXEC_NETLIST, FDXEC_VCD, FDXEC_SCOPE,
# FDXEC_SDC, FDXEC_CORNER (SS or TT), FDXEC_REPORT, FDXEC_INSTANCES,
# FLOW_HOME, FDXEC_SPEF where parasitics exist, and FDXEC_SEQ_DIR for
# register libraries other than the kit's.

foreach name {FDXEC_NETLIST FDXEC_VCD FDXEC_SCOPE FDXEC_SDC FDXEC_CORNER FDXEC_REPORT FDXEC_INSTANCES FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_breakdown: $name is not set"
        exit 2
    }
}
set with_spef [expr {[info exists ::env(FDXEC_SPEF)] && $::env(FDXEC_SPEF) ne ""}]
set inputs {FDXEC_NETLIST FDXEC_VCD FDXEC_SDC}
if {$with_spef} {
    lappend inputs FDXEC_SPEF
}
foreach name $inputs {
    if {![file readable $::env($name)]} {
        puts "power_breakdown: cannot read $::env($name)"
        exit 2
    }
}
# The SDC sources a helper that sets a global corner, hence the longer name
set power_corner $::env(FDXEC_CORNER)
if {$power_corner ni {SS TT}} {
    puts "power_breakdown: corner $power_corner is neither SS nor TT"
    exit 2
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set seq_dir $lib_dir
if {[info exists ::env(FDXEC_SEQ_DIR)] && $::env(FDXEC_SEQ_DIR) ne ""} {
    set seq_dir $::env(FDXEC_SEQ_DIR)
}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt $power_corner]]
    }
    set seq_lib [file join $seq_dir asap7sc7p5t_SEQ_${vt}_${power_corner}_nldm_220123.lib]
    if {![file readable $seq_lib]} {
        puts "power_breakdown: cannot read $seq_lib"
        exit 2
    }
    read_liberty $seq_lib
}
read_liberty [file join $lib_dir fakeram7_2048x39.lib]

read_verilog $::env(FDXEC_NETLIST)
link_design fdxec
read_sdc $::env(FDXEC_SDC)
if {$with_spef} {
    read_spef $::env(FDXEC_SPEF)
}

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

read_vcd -scope $::env(FDXEC_SCOPE) $::env(FDXEC_VCD)

set report [open $::env(FDXEC_REPORT) w]
puts $report "Corner $power_corner"
with_output_to_variable annotation { report_activity_annotation }
puts $report $annotation
with_output_to_variable power { report_power -digits 6 }
puts $report $power
close $report

# Leaf instances only; the netlist is flat
set scene [sta::cmd_scene]
set table [open $::env(FDXEC_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach instance [get_cells *] {
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] \
                           $internal $switching $leakage $total] "\t"]
    incr count
}
close $table
puts "power_breakdown: $count instances at $power_corner in $::env(FDXEC_INSTANCES)"
exit 0
