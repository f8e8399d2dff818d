# ------------------------------------------------------------------------------
# route_post.tcl
# Reroutes the through-bus nets that jog over the SRAMs
# ------------------------------------------------------------------------------

# Detailed routing now and then lets another net take a short piece of a bus
# track over the SRAMs, and the bus net then jogs on M6. The wires of such a
# bus net and of the nets on its tracks are removed and routed again. The
# bus nets carry a length bound, so the router lays them first, on their
# free tracks. Three rounds at most.

global fdxec_flow
set fdxec_flow [file dirname [info script]]

for {set round 1} {$round <= 3} {incr round} {
    set def_file $::env(RESULTS_DIR)/5_2_bus_check.def
    write_def $def_file
    catch {exec python3 $fdxec_flow/check_bus.py --blockers $def_file} report
    set nets {}
    foreach line [split $report \n] {
        # split, not list commands, keeps the escapes of the DEF's names
        set words [split [string trim $line] " "]
        if {[lindex $words 0] eq "BLOCKED"} { lappend nets {*}[lrange $words 1 end] }
    }
    puts "Through-bus, round $round: [lsearch -inline [split $report \n] {SRAM row*}]"
    if {![llength $nets]} break

    foreach name [lsort -unique $nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || $net eq ""} { error "no net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
    puts "Through-bus: routing [llength [lsort -unique $nets]] nets again"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_bus.rpt -verbose 1
}
file delete $def_file
