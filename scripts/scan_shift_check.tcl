# ------------------------------------------------------------------------------
# scan_shift_check.tcl
# Writes the stitched netlist from a placed DEF
# ------------------------------------------------------------------------------

# Inputs come from the environment: FDXEC_DEF, FDXEC_NETLIST_OUT, FLOW_HOME.

foreach name {FDXEC_DEF FDXEC_NETLIST_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_shift_check: $name is not set"
        exit 2
    }
}
if {![file readable $::env(FDXEC_DEF)]} {
    puts "scan_shift_check: cannot read $::env(FDXEC_DEF)"
    exit 2
}

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $lef_dir fakeram7_2048x39.lef]
read_def $::env(FDXEC_DEF)

write_verilog $::env(FDXEC_NETLIST_OUT)
puts "scan_shift_check: wrote $::env(FDXEC_NETLIST_OUT)"
exit 0
