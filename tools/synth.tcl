# ------------------------------------------------------------------------------
# synth.tcl
# gatesyn script: receive port at the SS corner
# ------------------------------------------------------------------------------

# Run from the repository root: gatesyn tools/synth.tcl OUT_DIR [THREADS]
set out     [lindex $argv 0]
set threads [expr {[llength $argv] > 1 ? [lindex $argv 1] : 6}]
file mkdir $out
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The SRAM's view counts in ns, so it goes last.
lappend libs $lib_dir/fakeram7_2048x39.lib
read_liberty {*}$libs

# Cells barred from the netlist:
#  - the platform's weak and congesting sizes
#  - flops without a scan twin (DFFHQx4 has Q, the others set, reset or latch)
#  - SLVT flops, latches and clock gates, so that sequential cells leak less
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
    SDF*
    DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_design_rules -keep_tap_names -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Packages first, then the modules in name order.
set sources [concat [lsort [glob rtl/*_pkg.sv]] \
    [lsort [lsearch -all -inline -not [glob rtl/*.sv] *_pkg.sv]]]
read_rtl -top fdxec -ignore_assertions {*}$sources

# The stall copies and other registers that equal each other must survive, so
# that every group of users keeps its own copy.
set_register_policy keep
set_keep_registers

# Per-unit cell counts come from the kept module borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/fdxec_func.sdc

# Every instantiated clock gate stays, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -effort high

report_results               > $out/results.txt
report_cell_usage            > $out/cell_usage.txt
report_cell_usage -flat      > $out/cell_usage_flat.txt
report_checks -group_path_count 20 > $out/paths.txt
write_netlist -flat -paths -noattr $out/fdxec.v
