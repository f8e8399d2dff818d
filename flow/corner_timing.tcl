# ------------------------------------------------------------------------------
# corner_timing.tcl
# Worst setup and hold of one mode at one corner
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_DEF, FDXEC_SPEF, FDXEC_SDC, FDXEC_CORNERS (one
# corner) and FDXEC_REPORT. The session loads one corner alone and reads the
# SPEF both before and after the SDC, as sign-off's timing does. The SDC
# picks the register that the port delays count from as it is read, and
# with another corner loaded or no SPEF read a different one was picked.

foreach name {FDXEC_DEF FDXEC_SPEF FDXEC_SDC} {
    if {![file exists $::env($name)]} { error "missing input $::env($name)" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(FDXEC_CORNERS)
if {[llength $corner] != 1} { error "one corner a session, not '$corner'" }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_2048x39.lef
source [file join [file dirname [info script]] corners.tcl]
read_def $::env(FDXEC_DEF)

# Parasitics, constraints, parasitics again
read_spef $::env(FDXEC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(FDXEC_SPEF)

# Worst end of each side, in ps
set report [open $::env(FDXEC_REPORT) w]
foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    if {$worst eq ""} { error "no $side path at $corner" }
    puts $report [format "%s %s %.2f %s %s" $corner $side [expr {[$worst slack] * 1e12}] \
        [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
}
close $report
