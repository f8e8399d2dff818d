# ------------------------------------------------------------------------------
# port_slacks.tcl
# Worst port-path slacks of one SDC, per clock
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_NETLIST, FDXEC_SPEF, FDXEC_SDC, FDXEC_SEQ_DIR,
# FDXEC_CORNER (slow or fast), FDXEC_LABEL and FDXEC_REPORT. The same session
# times the hand-off SDC or the block's own, so that the two differ in the
# constraints alone.

foreach name {FDXEC_NETLIST FDXEC_SPEF FDXEC_SDC FDXEC_SEQ_DIR} {
    if {![file exists $::env($name)]} {
        puts "port_slacks: missing input $::env($name)"
        exit 2
    }
}
set corner $::env(FDXEC_CORNER)
set kind   [dict get {slow SS fast FF} $corner]
set label  $::env(FDXEC_LABEL)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Register libraries without the clock gates' arc condition, as the
# read-back and sign-off read them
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
# Design and constraints
# ------------------------------------------------------------------------------

read_verilog $::env(FDXEC_NETLIST)
link_design fdxec
read_spef $::env(FDXEC_SPEF)

# The block's SDC takes its port references from the propagated tree, which
# the helper that it sources measures only once it is told the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SPEF is read again because a net whose delay the helper asked for
# keeps its reduced model, which a later set_load does not reach.
read_spef $::env(FDXEC_SPEF)

# ------------------------------------------------------------------------------
# Worst slack per clock
# ------------------------------------------------------------------------------

# Setup counts at SS and hold at FF. Output paths are grouped by the
# capturing clock and input paths by the launching one. Only the clocks'
# own path groups are searched: the raw resets and the crossings are bounded
# by set_max_delay without clock latency, so no credit applies to them.
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
set ports(output) [all_outputs]
set ports(input)  [all_inputs -no_clocks]
set groups [lmap clock [all_clocks] { get_name $clock }]

set report [open $::env(FDXEC_REPORT) w]
foreach side {output input} {
    set ends [expr {$side eq "output" ? "-to" : "-from"}]
    set clock_of [expr {$side eq "output" ? "endpoint_clock" : "startpoint_clock"}]
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $delay $ends $ports($side) \
                      -path_group $groups -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property $path $clock_of]
        if {$clock eq ""} continue
        set clock [get_name $clock]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
            set pin [expr {$side eq "output" ? [get_property $path endpoint] : [get_property $path startpoint]}]
            dict set worst $clock [list $slack [get_full_name $pin]]
        }
    }
    if {![dict size $worst]} { error "no $side path timed" }
    foreach clock [lsort [dict keys $worst]] {
        lassign [dict get $worst $clock] slack pin
        puts $report [format "%s %s %s %s %s %.3f %s" $label $kind $check $side $clock $slack $pin]
        puts [format "port_slacks: %s %s %s %-6s %-8s %9.3f ps  %s" $label $kind $check $side $clock $slack $pin]
    }
}
close $report
