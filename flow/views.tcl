# ------------------------------------------------------------------------------
# views.tcl
# Timing and abstract views of the final block
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_VIEW (lib or lef), FDXEC_DB, FDXEC_SDC,
# FDXEC_VIEWS (folder), FDXEC_CORNERS (one corner) and FDXEC_SPEF. A timing
# view is written in a session with its corner alone, since with several
# loaded the fast view takes the slow clock-to-output. The SDC has no
# set_driving_cell, which the model would otherwise count into every arc.

foreach name {FDXEC_DB FDXEC_SDC} {
    if {![file exists $::env($name)]} { error "missing input $::env($name)" }
}
set view  $::env(FDXEC_VIEW)
set views $::env(FDXEC_VIEWS)

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FDXEC_DB)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/fdxec.lef
    exit
}
if {[llength $fdxec_corners] != 1} { error "a timing view takes one corner, not $fdxec_corners" }
if {![file exists $::env(FDXEC_SPEF)]} { error "missing input $::env(FDXEC_SPEF)" }

set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FDXEC_SPEF)

# The model carries the tree's own delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
set corner [lindex $fdxec_corners 0]
write_timing_model -corner $corner -library_name fdxec_$corner $views/fdxec_$corner.lib
report_checks -path_delay min_max -group_path_count 1 -format end
