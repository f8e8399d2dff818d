# ------------------------------------------------------------------------------
# place_checks.tcl
# Constraint, macro and supply checks on the placed block
# ------------------------------------------------------------------------------

set db_file  $::env(FDXEC_DB)
set sdc_file $::env(FDXEC_SDC)
set def_file $::env(FDXEC_DEF)
set reports  $::env(FDXEC_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set faults {}

foreach file [list $db_file $sdc_file] {
    if {![file exists $file]} { error "missing input $file" }
}

read_db $db_file
foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Each object query of the SDC is watched: every pattern that it names must
# match something on its own.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::watched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::watched_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        } elseif {[llength $args] && [string index [lindex $args end] 0] ne "-" &&
                  "-of_objects" ni $args && "-filter" ni $args} {
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::watched_QUERY -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return $found
    }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::watched_$query $query
}
foreach item $unmatched { lappend faults "constraint matches nothing: $item" }

# ------------------------------------------------------------------------------
# Unconstrained ends
# ------------------------------------------------------------------------------

source $platform/setRC.tcl
estimate_parasitics -placement

set setup_file $reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_file
set text [string trim [read [set in [open $setup_file]]]]
close $in

if {$text ne ""} { lappend faults "check_setup: [lindex [split $text \n] 0] (see $setup_file)" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "macro $name is turned ([$inst getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name $box]
}
if {[llength $boxes] != 10} { lappend faults "[llength $boxes] macros, not 10" }

if {[catch {check_placement -verbose -report_file_name $reports/check_placement.txt} message]} {
    lappend faults "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} { incr open_supply }
    }
}
if {$open_supply} { lappend faults "$open_supply supply pins on no net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.txt} message]} {
        lappend faults "supply $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Placed timing at SS
# ------------------------------------------------------------------------------

set timing_file $reports/timing_placed.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $timing_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_file
report_wns -digits 1 >> $timing_file
report_tns -digits 1 >> $timing_file
puts "Placed worst setup slack [sta::worst_slack -max] ps, total [sta::total_negative_slack -max] ps"

# Threshold mix
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
dict for {vt count} $counts {
    puts [format "Cells %-2s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}

write_def $def_file

foreach fault $faults { puts "FAULT: $fault" }
if {[llength $faults]} {
    puts "Place checks: [llength $faults] faults"
    exit 1
}
puts "Place checks: pass"
