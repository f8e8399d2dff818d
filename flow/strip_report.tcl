# ------------------------------------------------------------------------------
# strip_report.tcl
# Through-bus first stage slack at one corner
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_DB, or FDXEC_DEF with the kit's LEFs,
# FDXEC_SDC, FDXEC_SPEF, FDXEC_CORNERS (slow or fast) and FDXEC_REPORT.
# FDXEC_CORE_PERIOD, where set, is read by the SDC. The slow corner gives
# setup and the fast corner hold.

set layout [expr {[info exists ::env(FDXEC_DB)] ? "FDXEC_DB" : "FDXEC_DEF"}]
foreach name [list $layout FDXEC_SDC FDXEC_SPEF FDXEC_CORNERS FDXEC_REPORT] {
    if {![info exists ::env($name)] ||
        ($name ni {FDXEC_CORNERS FDXEC_REPORT} && ![file readable $::env($name)])} {
        puts "strip_report: missing input [expr {[info exists ::env($name)] ? $::env($name) : $name}]"
        exit 2
    }
}
set corner $::env(FDXEC_CORNERS)
if {$corner ni {slow fast}} {
    puts "strip_report: FAIL corner '$corner' is neither slow nor fast"
    exit 1
}
set side  [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

# A failed run leaves no figures behind.
file delete $::env(FDXEC_REPORT)

proc fail {message} {
    puts "strip_report: FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
if {$layout eq "FDXEC_DB"} {
    source [file join [file dirname [info script]] corners.tcl]
    read_db $::env(FDXEC_DB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram7_2048x39.lef
    source [file join [file dirname [info script]] corners.tcl]
    read_def $::env(FDXEC_DEF)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Strip
# ------------------------------------------------------------------------------

# Flops and clock gates: the cells whose library view holds a setup check
proc is_register {cell} {
    set master [get_lib_cells -of_objects $cell]
    set name [get_full_name $master]
    if {![info exists ::checked($name)]} {
        set ::checked($name) [expr {"setup" in [lmap arcs [$master timing_arc_sets] { $arcs role }]}]
    }
    return $::checked($name)
}

proc registers {patterns} {
    lmap cell [get_cells -quiet $patterns] { if {![is_register $cell]} continue; set cell }
}

proc plain {inst} {
    string map {\\ {}} [$inst getName]
}

set registers [registers {u_thru.first_* u_thru.skid_*}]
set data_d {}
foreach stage {first skid} {
    set found [registers u_thru.${stage}_data*]
    if {[llength $found] != 130} { fail "[llength $found] u_thru.${stage}_data registers, not 130" }
    lappend data_d {*}[get_pins -of_objects $found -filter "lib_pin_name==D"]
}
set second_d [get_pins -of_objects [registers {u_thru.n_data* u_thru.second_*}] -filter "lib_pin_name==D"]
if {[llength $second_d] != 131} { fail "[llength $second_d] second-stage registers, not 131" }

set region [$block findRegion thru_south]
if {$region eq "NULL"} { fail "no region thru_south" }
set members [$region getRegionInsts]
if {![llength $members]} { fail "region thru_south holds no cells" }
set inside [dict create]
foreach inst $members { dict set inside [plain $inst] $inst }
foreach cell $registers {
    if {![dict exists $inside [get_full_name $cell]]} { fail "[get_full_name $cell] is not in region thru_south" }
}

# Bus drivers: the cells that drive the second stage's D nets
set drivers [dict create]
foreach pin $second_d {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
}

# Cells by role, and the box that they fill
set first_skid [lmap cell $registers { get_full_name $cell }]
set roles [dict create]
foreach role {first_skid register gate driver buffer logic} { dict set roles $role 0 }
set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
foreach inst $members {
    if {![$inst isPlaced]} { fail "[plain $inst] is not placed" }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($micron))}]
    set y0 [expr {min($y0, [$box yMin] / double($micron))}]
    set x1 [expr {max($x1, [$box xMax] / double($micron))}]
    set y1 [expr {max($y1, [$box yMax] / double($micron))}]
    set name   [plain $inst]
    set master [[$inst getMaster] getName]
    if {$name in $first_skid} {
        set role first_skid
    } elseif {[dict exists $drivers $name]} {
        set role driver
    } elseif {[string match ICG* $master]} {
        set role gate
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        set role register
    } elseif {[regexp {^(BUF|HB)} $master]} {
        set role buffer
    } else {
        set role logic
    }
    dict incr roles $role
}
set depth 0
foreach boundary [$region getBoundaries] {
    set depth [expr {max($depth, ([$boundary yMax] - [$boundary yMin]) / double($micron))}]
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# SPEF, then SDC, then SPEF again, as sign-off's sessions read them
read_spef $::env(FDXEC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(FDXEC_SPEF)
set period [get_property [get_clocks core_clk] period]

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# Timing checks and output ports that a set of pins reaches through
# combinational cells. The timer leaves out a false path, so this netlist
# walk is what tells an untimed end from one that is not there.
proc reached_ends {pins} {
    set ends [dict create]
    set seen [dict create]
    while {[llength $pins]} {
        set pins [lassign $pins pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            set net [get_nets -quiet [get_full_name $pin]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {![llength $net]} { continue }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} { dict set ends [get_full_name $port] $port }
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            if {[is_register $cell]} {
                dict set ends [get_full_name $load] $load
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                set name [get_full_name $output]
                if {[dict exists $seen $name]} { continue }
                dict set seen $name 1
                lappend pins $output
            }
        }
    }
    return $ends
}

set in_ends  [reached_ends [get_ports dsb_s_data*]]
set out_ends [reached_ends [get_pins -of_objects $registers -filter "direction==output"]]
foreach pin $data_d {
    if {![dict exists $in_ends [get_full_name $pin]]} { fail "[get_full_name $pin] is not reached from dsb_s_data" }
}
foreach pin $second_d {
    if {![dict exists $out_ends [get_full_name $pin]]} {
        fail "[get_full_name $pin] is not reached from the first stage"
    }
}

# Each reached end goes to one group: into the strip, out to the second
# stage, out on the scan links (SI pins and ports), or out to other loads.
set second_names [lmap pin $second_d { get_full_name $pin }]
set groups [dict create]
dict for {name pin} $in_ends { dict set groups in $name $pin }
dict for {name pin} $out_ends {
    if {$name in $second_names} {
        dict set groups second $name $pin
    } elseif {[regexp {/SI$} $name] || [llength [get_ports -quiet $name]]} {
        dict set groups scan $name $pin
    } else {
        dict set groups other $name $pin
    }
}
foreach group {in second scan other} {
    if {![dict exists $groups $group]} { fail "no $group ends" }
}
if {![dict exists $groups other {u_thru.s_ready$_DFF_P_/D}]} { fail "u_thru.s_ready is not a load of the first stage" }

# ------------------------------------------------------------------------------
# Worst path of each group
# ------------------------------------------------------------------------------

proc bit_of {name} {
    if {[regexp {\[(\d+)\]} $name -> bit]} { return $bit }
    return ""
}

set clock_pins [get_pins -of_objects $registers -filter "lib_pin_name==CLK"]
set sources [dict create in [get_ports dsb_s_data*] second $clock_pins scan $clock_pins other $clock_pins]
set labels  [dict create in dsb_s_data second "the first stage" scan "the first stage" other "the first stage"]

set paths_file [file rootname $::env(FDXEC_REPORT)].paths
close [open $paths_file w]
set lines {}
foreach group {in second scan other} {
    set ends [dict get $groups $group]
    set found [dict create]
    foreach path [find_timing_paths -from [dict get $sources $group] -to [dict values $ends] -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set end   [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "$check slack '$slack' at $end" }
        if {$group eq "in" && [bit_of $start] ne [bit_of $end]} { fail "$end is fed by $start" }
        if {$group eq "second" && [string match u_thru.n_data* $end] &&
            ![string match "u_thru.first_data\\\[[bit_of $end]\\\]*" $start]} {
            fail "$end is fed by $start"
        }
        if {![dict exists $found $end] || $slack < [lindex [dict get $found $end] 0]} {
            dict set found $end [list $slack $start $path]
        }
    }

    # An untimed end has no path here, and fails the report.
    foreach name [lsort -dictionary [dict keys $ends]] {
        if {![dict exists $found $name]} { fail "no constrained $check path from [dict get $labels $group] to $name" }
    }

    set worst ""
    dict for {name item} $found {
        if {$worst eq "" || [lindex $item 0] < [lindex $worst 1]} { set worst [list $name {*}$item] }
    }
    lassign $worst end slack start path
    set clock [get_property [get_property $path endpoint_clock] name]
    if {$clock ne "core_clk"} { fail "$end is timed against $clock, not core_clk" }
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay $side \
        -fields {input_pins slew cap} -digits 1 >> $paths_file
    lappend lines [join [list path $group $check [format %.1f $slack] $end $start [dict size $ends]] \t]
    puts [format "strip_report: %-6s %-5s %7.1f ps  %4d ends  %s from %s" $group $check $slack \
        [dict size $ends] $end $start]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

lappend lines [join [list period [format %.0f $period]] \t]
lappend lines [join [list strip [llength $members] {*}[dict values $roles] \
    [format %.2f $x0] [format %.2f $y0] [format %.2f $x1] [format %.2f $y1] [format %.2f $depth]] \t]
set out [open $::env(FDXEC_REPORT) w]
puts $out [join $lines \n]
close $out
puts [format "strip_report: %d cells in thru_south, %.2f um high (region %.2f um)" [llength $members] \
    [expr {$y1 - $y0}] $depth]
